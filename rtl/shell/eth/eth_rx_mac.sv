// Ethernet receive MAC
module eth_rx_mac #(
  parameter int DEPTH_BITS = 12
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rx_dv,
  input  logic                rx_er,
  input  logic [7:0]          rx_data,

  output logic                fifo_write,
  output logic [8:0]          fifo_data,
  output logic                fifo_commit,
  output logic                fifo_discard,
  input  logic [DEPTH_BITS:0] fifo_free,

  output logic                drop_toggle
);

  import eth_pkg::*;

  localparam int MIN_FRAME = 64;
  localparam int MAX_FRAME = 1522;

  typedef enum logic [1:0] {IDLE, DATA, FLUSH} state_t;

  state_t      state;
  logic [7:0]  held;
  logic        held_valid;
  logic [10:0] length;
  logic [31:0] crc;
  logic        error;
  logic        space;
  logic        frame_good;

  assign frame_good = !error && crc == CRC_RESIDUE && length >= 11'(MIN_FRAME);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= IDLE;
      held         <= '0;
      held_valid   <= 1'b0;
      length       <= '0;
      crc          <= '1;
      error        <= 1'b0;
      fifo_write   <= 1'b0;
      fifo_data    <= '0;
      fifo_commit  <= 1'b0;
      fifo_discard <= 1'b0;
      space        <= 1'b0;
    end else begin
      // Register the room check, less the byte written this cycle. It then only lags the
      // reader by a cycle. The held byte counts too, it is written when the next one arrives.
      // The compares with 2 and 1 are written as bit tests to keep a carry chain off the path.
      space <= fifo_write ? |fifo_free[DEPTH_BITS:2] || &fifo_free[1:0]
                          : |fifo_free[DEPTH_BITS:1];

      fifo_write   <= 1'b0;
      fifo_commit  <= 1'b0;
      fifo_discard <= 1'b0;

      case (state)
        // wait for the start frame delimiter
        IDLE: begin
          held_valid <= 1'b0;
          length     <= '0;
          crc        <= '1;
          error      <= 1'b0;
          if (rx_dv && rx_data == 8'hD5)
            state <= DATA;
          else if (rx_dv && rx_data != 8'h55)
            state <= FLUSH;
        end

        // pass each byte on one byte late, so the last one carries the end flag
        DATA: begin
          if (rx_dv) begin
            held       <= rx_data;
            held_valid <= 1'b1;
            crc        <= crc32_byte(crc, rx_data);
            if (length != 11'h7FF) length <= length + 1'b1;
            if (rx_er || length >= 11'(MAX_FRAME) || !space) error <= 1'b1;
            if (held_valid && !error && space) begin
              fifo_write <= 1'b1;
              fifo_data  <= {1'b0, held};
            end
          end else begin
            state <= IDLE;
            if (held_valid) begin
              if (frame_good) begin
                fifo_write  <= 1'b1;
                fifo_data   <= {1'b1, held};
                fifo_commit <= 1'b1;
              end else begin
                fifo_discard <= 1'b1;
              end
            end
          end
        end

        // ignore a burst that started with anything but preamble
        default: if (!rx_dv) state <= IDLE;
      endcase
    end

  // Each discarded frame toggles the drop flag a cycle later. The flag takes
  // no reset, so a receive reset never changes it and the transmit side
  // counts only discarded frames, whichever side is reset first.
  /* verilator lint_off PROCASSINIT */
  logic drop_flag = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk)
    if (fifo_discard) drop_flag <= !drop_flag;

  assign drop_toggle = drop_flag;

endmodule
