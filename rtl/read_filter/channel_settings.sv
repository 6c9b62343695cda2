// Per-channel settings
module channel_settings
  import rf_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        settings_ready,

  // host writes, field 0 control, 1 open level, 2 offset, 3 scale
  input  logic        set_valid,
  input  logic [10:0] set_channel,
  input  logic [1:0]  set_field,
  input  logic [15:0] set_data,

  // host reads, data one cycle later
  input  logic [10:0] host_rd_channel,
  input  logic [1:0]  host_rd_field,
  output logic [15:0] host_rd_data,

  input  logic [10:0] seg_rd_channel,
  output logic        seg_rd_enable,
  output logic [15:0] seg_rd_open_level,

  input  logic [10:0] norm_rd_channel,
  output logic [15:0] norm_rd_offset,
  output logic [15:0] norm_rd_scale,

  input  logic [10:0] match_rd_channel,
  output logic        match_rd_action
);

  localparam logic [15:0] OPEN_LEVEL_RESET = 16'hFFFF;
  localparam logic [15:0] SCALE_RESET      = 16'h1000;

  logic        init_active;
  logic [10:0] init_index;

  logic        write_control, write_open, write_offset, write_scale;
  logic [10:0] host_channel;
  logic [1:0]  control_in;
  logic [15:0] open_in, offset_in, scale_in;
  logic [1:0]  host_field_q;

  logic [1:0]  host_control;
  logic [15:0] host_open, host_offset, host_scale;
  logic [1:0]  seg_control;
  logic        seg_unused;

  // fill every channel with its reset values
  always_ff @(posedge clk_core)
    if (!rst_core_n) begin
      init_active <= 1'b1;
      init_index  <= '0;
    end else if (init_active) begin
      init_index <= init_index + 11'd1;
      if (init_index == 11'(CHANNELS - 1)) init_active <= 1'b0;
    end

  assign settings_ready = !init_active;

  // route host writes and the fill onto port A
  always_comb begin
    host_channel  = init_active ? init_index : (set_valid ? set_channel : host_rd_channel);
    write_control = init_active || (set_valid && set_field == 2'd0);
    write_open    = init_active || (set_valid && set_field == 2'd1);
    write_offset  = init_active || (set_valid && set_field == 2'd2);
    write_scale   = init_active || (set_valid && set_field == 2'd3);
    control_in    = init_active ? 2'b00            : set_data[1:0];
    open_in       = init_active ? OPEN_LEVEL_RESET : set_data;
    offset_in     = init_active ? 16'h0000         : set_data;
    scale_in      = init_active ? SCALE_RESET      : set_data;
  end

  ram_2rw #(.WIDTH(2), .DEPTH(CHANNELS)) control_ram (
    .clk       (clk_core),
    .a_en      (1'b1),
    .a_wr_en   (write_control),
    .a_addr    (host_channel),
    .a_wr_data (control_in),
    .a_rd_data (host_control),
    .b_en      (1'b1),
    .b_wr_en   (1'b0),
    .b_addr    (seg_rd_channel),
    .b_wr_data (2'b00),
    .b_rd_data (seg_control)
  );

  // the match action has its own copy for the table
  ram_1r1w #(.WIDTH(1), .DEPTH(CHANNELS)) action_ram (
    .wr_clk  (clk_core),
    .wr_en   (write_control),
    .wr_addr (host_channel),
    .wr_data (control_in[1]),
    .rd_clk  (clk_core),
    .rd_en   (1'b1),
    .rd_addr (match_rd_channel),
    .rd_data (match_rd_action)
  );

  ram_2rw #(.WIDTH(16), .DEPTH(CHANNELS)) open_ram (
    .clk       (clk_core),
    .a_en      (1'b1),
    .a_wr_en   (write_open),
    .a_addr    (host_channel),
    .a_wr_data (open_in),
    .a_rd_data (host_open),
    .b_en      (1'b1),
    .b_wr_en   (1'b0),
    .b_addr    (seg_rd_channel),
    .b_wr_data (16'h0000),
    .b_rd_data (seg_rd_open_level)
  );

  ram_2rw #(.WIDTH(16), .DEPTH(CHANNELS)) offset_ram (
    .clk       (clk_core),
    .a_en      (1'b1),
    .a_wr_en   (write_offset),
    .a_addr    (host_channel),
    .a_wr_data (offset_in),
    .a_rd_data (host_offset),
    .b_en      (1'b1),
    .b_wr_en   (1'b0),
    .b_addr    (norm_rd_channel),
    .b_wr_data (16'h0000),
    .b_rd_data (norm_rd_offset)
  );

  ram_2rw #(.WIDTH(16), .DEPTH(CHANNELS)) scale_ram (
    .clk       (clk_core),
    .a_en      (1'b1),
    .a_wr_en   (write_scale),
    .a_addr    (host_channel),
    .a_wr_data (scale_in),
    .a_rd_data (host_scale),
    .b_en      (1'b1),
    .b_wr_en   (1'b0),
    .b_addr    (norm_rd_channel),
    .b_wr_data (16'h0000),
    .b_rd_data (norm_rd_scale)
  );

  assign seg_rd_enable = seg_control[0];
  assign seg_unused    = seg_control[1];

  // select the host field a cycle later
  always_ff @(posedge clk_core) host_field_q <= host_rd_field;

  always_comb
    case (host_field_q)
      2'd0:    host_rd_data = {14'd0, host_control};
      2'd1:    host_rd_data = host_open;
      2'd2:    host_rd_data = host_offset;
      default: host_rd_data = host_scale;
    endcase

endmodule
