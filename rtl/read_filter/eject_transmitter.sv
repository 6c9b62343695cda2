// Eject line transmitter
module eject_transmitter
  import rf_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        eject_valid,
  output logic        eject_ready,
  input  logic [10:0] eject_channel,
  input  logic [15:0] eject_read,

  output logic        eject_clk,
  output logic        eject_phase,
  output logic        eject_data,

  output logic        eject_sent,
  output logic        eject_dropped
);

  localparam int QUEUE_DEPTH    = 64;
  localparam int IDLE_HALF_BITS = 8;

  function automatic logic [39:0] eject_frame(input logic [10:0] channel, input logic [15:0] read);
    logic [27:0] body;
    logic [7:0]  crc;
    body = {channel, read, 1'b0};
    crc  = 8'h00;
    for (int i = 27; i >= 0; i--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ body[i]) ? 8'h07 : 8'h00);
    return {4'b0101, body, crc};
  endfunction

  // ---------------------------------------------------------------- queue

  logic [5:0]  queue_head, queue_tail;
  logic [6:0]  queue_count;
  logic        push, pop;
  logic        fetching;
  logic [26:0] queue_data;

  logic        offer_req;
  logic [39:0] offer_frame;
  logic        taken_ack;
  logic        done_toggle;
  logic        done_seen;
  logic        divided_ready;

  assign eject_ready = rst_core_n && queue_count != 7'(QUEUE_DEPTH);
  assign push        = eject_valid && eject_ready;
  assign pop         = divided_ready && !fetching && offer_req == taken_ack && queue_count != 7'd0;

  ram_1r1w #(.WIDTH(27), .DEPTH(QUEUE_DEPTH)) queue_ram (
    .wr_clk  (clk_core),
    .wr_en   (push),
    .wr_addr (queue_tail),
    .wr_data ({eject_channel, eject_read}),
    .rd_clk  (clk_core),
    .rd_en   (pop),
    .rd_addr (queue_head),
    .rd_data (queue_data)
  );

  always_ff @(posedge clk_core)
    if (!rst_core_n) begin
      queue_head    <= '0;
      queue_tail    <= '0;
      queue_count   <= '0;
      fetching      <= 1'b0;
      offer_req     <= 1'b0;
      offer_frame   <= '0;
      eject_dropped <= 1'b0;
    end else begin
      queue_tail    <= queue_tail + 6'(push);
      queue_head    <= queue_head + 6'(pop);
      queue_count   <= queue_count + 7'(push) - 7'(pop);
      fetching      <= pop;
      eject_dropped <= eject_valid && !eject_ready;

      // offer the fetched frame to the line
      if (fetching) begin
        offer_frame <= eject_frame(queue_data[26:16], queue_data[15:0]);
        offer_req   <= !offer_req;
      end
    end

  // count frames once they have left the line
  always_ff @(posedge clk_core)
    if (!rst_core_n || !divided_ready) begin
      done_seen  <= 1'b0;
      eject_sent <= 1'b0;
    end else begin
      eject_sent <= done_seen != done_toggle;
      done_seen  <= done_toggle;
    end

  // ---------------------------------------------------------------- line

  logic        clk_divided;
  logic        phase;
  logic        divider_run;
  logic [3:0]  reset_count;
  logic        line;

  // start the divider one cycle after the core reset from a register
  always_ff @(posedge clk_core) divider_run <= rst_core_n;

  clock_divider half_bit_clock (
    .clk_in  (clk_core),
    .rst_n   (divider_run),
    .clk_out (clk_divided),
    .phase   (phase)
  );

  assign eject_clk   = clk_divided;
  assign eject_phase = phase;

  // The divided clock stops while the core is in reset, so the divided
  // domain is held in reset for ten core cycles after it, which gives it
  // at least three active edges in both builds.
  always_ff @(posedge clk_core)
    if (!rst_core_n)              reset_count <= '0;
    else if (reset_count != 4'd10) reset_count <= reset_count + 4'd1;

  assign divided_ready = reset_count == 4'd10;

  // Force the line low from the first reset cycle, because the divided
  // registers keep their last half-bit until the clock runs again.
  assign eject_data = line && divided_ready;

  logic [39:0] shift;
  logic [5:0]  bit_count;
  logic        second_half;
  logic        busy;
  logic [2:0]  idle_count;

  always_ff @(posedge clk_divided)
    if (phase) begin
      if (!divided_ready) begin
        taken_ack   <= 1'b0;
        done_toggle <= 1'b0;
        line        <= 1'b0;
        busy        <= 1'b0;
        second_half <= 1'b0;
        bit_count   <= '0;
        idle_count  <= 3'(IDLE_HALF_BITS - 1);
        shift       <= '0;
      end else if (!busy) begin
        line <= 1'b0;
        if (idle_count != 3'd0) begin
          idle_count <= idle_count - 3'd1;
        end else if (offer_req != taken_ack) begin
          shift       <= offer_frame;
          taken_ack   <= offer_req;
          busy        <= 1'b1;
          bit_count   <= '0;
          second_half <= 1'b0;
        end
      end else if (!second_half) begin
        // send a 0 as high then low
        line        <= !shift[39];
        second_half <= 1'b1;
      end else begin
        line        <= shift[39];
        second_half <= 1'b0;
        shift       <= {shift[38:0], 1'b0};
        bit_count   <= bit_count + 6'd1;
        if (bit_count == 6'd39) begin
          busy        <= 1'b0;
          idle_count  <= 3'(IDLE_HALF_BITS - 1);
          done_toggle <= !done_toggle;
        end
      end
    end

endmodule
