// Ethernet transmit MAC
module eth_tx_mac (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       frame_valid,
  input  logic [7:0] frame_byte,
  input  logic       frame_last,
  output logic       frame_start,
  output logic       frame_done,

  output logic       tx_en,
  output logic [7:0] tx_data
);

  import eth_pkg::*;

  localparam int MIN_DATA = 60;
  localparam int GAP      = 12;

  typedef enum logic [2:0] {IDLE, PREAMBLE, DATA, PAD, FCS, GAP_WAIT} state_t;

  state_t      state;
  logic [3:0]  count;
  logic [6:0]  length;
  logic [31:0] crc;
  logic [31:0] crc_final;
  logic        crc_pending;

  // The CRC runs one byte behind the output register, to keep block RAM reads off its path.
  assign crc_final = crc32_byte(crc, tx_data);

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state      <= IDLE;
      count      <= '0;
      length     <= '0;
      crc         <= '1;
      crc_pending <= 1'b0;
      tx_en       <= 1'b0;
      tx_data     <= '0;
      frame_done  <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      frame_done  <= 1'b0;
      frame_start <= 1'b0;
      if (crc_pending) crc <= crc_final;

      case (state)
        IDLE: begin
          tx_en <= 1'b0;
          count <= '0;
          if (frame_valid) state <= PREAMBLE;
        end

        // seven preamble bytes and the delimiter
        PREAMBLE: begin
          tx_en   <= 1'b1;
          tx_data <= count == 4'd7 ? 8'hD5 : 8'h55;
          count       <= count + 1'b1;
          length      <= '0;
          crc         <= '1;
          crc_pending <= 1'b0;
          // Start the framer two cycles before DATA, because it registers each byte a cycle
          // before the MAC takes it.
          if (count == 4'd5) frame_start <= 1'b1;
          if (count == 4'd7) state <= DATA;
        end

        // Count only up to the minimum length, longer frames need no padding.
        DATA: begin
          tx_data     <= frame_byte;
          crc_pending <= 1'b1;
          if (length != 7'(MIN_DATA)) length <= length + 1'b1;
          if (frame_last) begin
            count <= '0;
            if (length >= 7'(MIN_DATA - 1)) state <= FCS;
            else                            state <= PAD;
          end
        end

        PAD: begin
          tx_data <= 8'h00;
          length  <= length + 1'b1;
          if (length == 7'(MIN_DATA - 1)) state <= FCS;
        end

        // frame check sequence, low byte first
        FCS: begin
          crc_pending <= 1'b0;
          if (crc_pending) tx_data <= ~crc_final[7:0];
          else             tx_data <= ~crc[8*count[1:0] +: 8];
          count <= count + 1'b1;
          if (count == 4'd3) begin
            count <= '0;
            state <= GAP_WAIT;
          end
        end

        default: begin
          tx_en <= 1'b0;
          count <= count + 1'b1;
          if (count == 4'(GAP - 1)) begin
            frame_done <= 1'b1;
            state      <= IDLE;
          end
        end
      endcase
    end

endmodule
