// Event normalizer
module event_normalizer
  import rf_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        seg_valid,
  output logic        seg_ready,
  input  event_kind_t seg_kind,
  input  logic [10:0] seg_channel,
  input  logic [16:0] seg_mean,

  output logic [10:0] norm_rd_channel,
  input  logic [15:0] norm_rd_offset,
  input  logic [15:0] norm_rd_scale,

  output logic        ev_valid,
  input  logic        ev_ready,
  output event_kind_t ev_kind,
  output logic [10:0] ev_channel,
  output logic [7:0]  ev_level
);

  localparam int QUEUE_DEPTH = 4;

  typedef struct packed {
    event_kind_t kind;
    logic [10:0] channel;
    logic [7:0]  level;
  } record_t;

  logic [2:0] queue_count;
  logic       s1_valid, s2_valid;
  logic       take;

  // accept only what the queue is sure to hold
  assign seg_ready       = rst_core_n && (queue_count + 3'(s1_valid) + 3'(s2_valid) < 3'(QUEUE_DEPTH));
  assign take            = seg_valid && seg_ready;
  assign norm_rd_channel = seg_channel;

  event_kind_t s1_kind;
  logic [10:0] s1_channel;
  logic [16:0] s1_mean;

  always_ff @(posedge clk_core)
    if (!rst_core_n) begin
      s1_valid   <= 1'b0;
      s1_kind    <= EV_START;
      s1_channel <= '0;
      s1_mean    <= '0;
    end else begin
      s1_valid <= take;
      if (take) begin
        s1_kind    <= seg_kind;
        s1_channel <= seg_channel;
        s1_mean    <= seg_mean;
      end
    end

  // scale the offset level, settings arrive this cycle
  logic signed [17:0] difference;
  logic signed [34:0] product;

  assign difference = $signed({1'b0, s1_mean}) - $signed({2'b0, norm_rd_offset});
  assign product    = 35'(difference) * $signed({1'b0, norm_rd_scale});

  event_kind_t        s2_kind;
  logic [10:0]        s2_channel;
  logic signed [34:0] s2_product;
  logic [2:0]         s2_reason;

  always_ff @(posedge clk_core)
    if (!rst_core_n) begin
      s2_valid   <= 1'b0;
      s2_kind    <= EV_START;
      s2_channel <= '0;
      s2_product <= '0;
      s2_reason  <= '0;
    end else begin
      s2_valid <= s1_valid;
      if (s1_valid) begin
        s2_kind    <= s1_kind;
        s2_channel <= s1_channel;
        s2_product <= product;
        s2_reason  <= s1_mean[2:0];
      end
    end

  // round and clamp to a level
  logic signed [34:0] rounded;
  logic [7:0]         level;

  assign rounded = (s2_product + 35'sd2048) >>> 12;

  // Pass the abort reason of an end on in the level field, which the table
  // reads for nothing else at an end.
  always_comb
    if (s2_kind != EV_EVENT)      level = 8'(s2_reason);
    else if (rounded < 0)         level = 8'd0;
    else if (rounded > 35'sd255)  level = 8'd255;
    else                          level = rounded[7:0];

  // output queue
  record_t    queue [QUEUE_DEPTH];
  logic [1:0] queue_head, queue_tail;
  logic       pop;

  assign pop = ev_valid && ev_ready;

  always_ff @(posedge clk_core)
    if (!rst_core_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) queue[i] <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (s2_valid) begin
        queue[queue_tail] <= {s2_kind, s2_channel, level};
        queue_tail        <= queue_tail + 2'd1;
      end
      if (pop) queue_head <= queue_head + 2'd1;
      queue_count <= queue_count + 3'(s2_valid) - 3'(pop);
    end

  record_t head;

  assign head       = queue[queue_head];
  assign ev_valid   = queue_count != 3'd0;
  assign ev_kind    = head.kind;
  assign ev_channel = head.channel;
  assign ev_level   = head.level;

endmodule
