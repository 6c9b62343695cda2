// Event queue
module event_queue
  import rf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         mem_up,
  input  logic [23:0]  time_now,

  // events to queue, from the per-read table
  input  logic         store_valid,
  output logic         store_ready,
  input  logic [10:0]  store_channel,
  input  logic         store_entry,
  input  logic [15:0]  store_read,
  input  logic [8:0]   store_index,
  input  logic [15:0]  store_record,

  // grouped event writes
  output logic         queue_wr_valid,
  input  logic         queue_wr_ready,
  output logic [19:0]  queue_wr_addr,
  output logic [127:0] queue_wr_data,
  output logic [15:0]  queue_wr_mask,

  // ready chunks, oldest first
  output logic         queued_valid,
  input  logic         queued_ready,
  output logic [10:0]  queued_channel,
  output logic         queued_entry,
  output logic [15:0]  queued_read,
  output logic [2:0]   queued_index,
  output logic [23:0]  queued_stamp,

  // chunk lost to a full FIFO
  output logic         overrun_valid,
  input  logic         overrun_ready,
  output logic [10:0]  overrun_channel,
  output logic         overrun_entry,
  output logic [15:0]  overrun_read
);

  localparam int FIFO_DEPTH = 1024;
  localparam int FIFO_BITS  = 55;

  // record bits 14:8 are zero and are not staged
  /* verilator lint_off UNUSEDSIGNAL */
  logic [6:0]  unused_record;
  assign unused_record = store_record[14:8];
  /* verilator lint_on UNUSEDSIGNAL */

  logic        store_take;
  logic [1:0]  position;

  logic        group_valid;
  logic [10:0] group_channel;
  logic        group_entry;
  logic [15:0] group_read;
  logic [8:0]  group_index;
  logic [8:0]  group_last;
  logic [8:0]  staged [3];
  logic        group_move;

  logic        write_valid;
  logic [10:0] write_channel;
  logic        write_entry;
  logic [15:0] write_read;
  logic [8:0]  write_index;
  logic [63:0] write_events;
  logic        write_done;
  logic        write_raises;
  logic        fifo_full;
  logic        overrun_wait;

  logic                 fifo_push;
  logic                 fifo_pop;
  logic [9:0]           fifo_write_pointer;
  logic [9:0]           fifo_read_pointer;
  logic [10:0]          fifo_count;
  logic [FIFO_BITS-1:0] fifo_head;

  // Accept and discard events while the memory side is down, since every
  // read open at that time is aborted by the table.
  assign store_ready = rst_n && (!mem_up || !(group_valid && write_valid));
  assign store_take  = store_valid && store_ready && mem_up;
  assign position    = store_index[1:0];

  // stage the first three events of each group
  for (genvar p = 0; p < 3; p++) begin : stage
    ram_1r1w #(.WIDTH(9), .DEPTH(CHANNELS)) staging (
      .wr_clk  (clk),
      .wr_en   (store_take && position == 2'(p)),
      .wr_addr (store_channel),
      .wr_data ({store_record[15], store_record[7:0]}),
      .rd_clk  (clk),
      .rd_en   (store_take && position == 2'd3),
      .rd_addr (store_channel),
      .rd_data (staged[p])
    );
  end

  // hold the fourth event while the staged three are read
  always_ff @(posedge clk) begin
    if (!rst_n || !mem_up) begin
      group_valid <= 1'b0;
    end else begin
      if (group_move)
        group_valid <= 1'b0;
      if (store_take && position == 2'd3) begin
        group_valid   <= 1'b1;
        group_channel <= store_channel;
        group_entry   <= store_entry;
        group_read    <= store_read;
        group_index   <= store_index;
        group_last    <= {store_record[15], store_record[7:0]};
      end
    end
  end

  assign group_move = group_valid && (!write_valid || write_done);

  // form the 8-byte write, first event in the low bytes
  always_ff @(posedge clk) begin
    if (!rst_n || !mem_up) begin
      write_valid <= 1'b0;
    end else begin
      if (write_done)
        write_valid <= 1'b0;
      if (group_move) begin
        write_valid   <= 1'b1;
        write_channel <= group_channel;
        write_entry   <= group_entry;
        write_read    <= group_read;
        write_index   <= group_index;
        write_events  <= {group_last[8], 7'd0, group_last[7:0],
                          staged[2][8], 7'd0, staged[2][7:0],
                          staged[1][8], 7'd0, staged[1][7:0],
                          staged[0][8], 7'd0, staged[0][7:0]};
      end
    end
  end

  // Hold back a second lost chunk until the table has taken the first.
  assign write_raises   = write_index[5:0] == 6'd63;
  assign fifo_full      = fifo_count == 11'(FIFO_DEPTH);
  assign overrun_wait   = write_raises && fifo_full && overrun_valid;
  assign queue_wr_valid = write_valid && !overrun_wait;
  assign write_done     = queue_wr_valid && queue_wr_ready;
  assign queue_wr_addr  = EVENT_BASE[23:4] + {1'b0, write_channel, write_entry, write_index[8:3]};
  assign queue_wr_data  = {write_events, write_events};
  assign queue_wr_mask  = write_index[2] ? 16'hFF00 : 16'h00FF;

  // raise a chunk once its last event is handed over
  assign fifo_push = write_done && write_raises && !fifo_full;

  always_ff @(posedge clk) begin
    if (!rst_n || !mem_up) begin
      overrun_valid <= 1'b0;
    end else begin
      if (overrun_ready)
        overrun_valid <= 1'b0;
      if (write_done && write_raises && fifo_full) begin
        overrun_valid   <= 1'b1;
        overrun_channel <= write_channel;
        overrun_entry   <= write_entry;
        overrun_read    <= write_read;
      end
    end
  end

  // ready-chunk FIFO with the time each chunk became ready, head read ahead
  // into the RAM output register
  ram_1r1w #(.WIDTH(FIFO_BITS), .DEPTH(FIFO_DEPTH)) ready_chunks (
    .wr_clk  (clk),
    .wr_en   (fifo_push),
    .wr_addr (fifo_write_pointer),
    .wr_data ({write_channel, write_entry, write_read, write_index[8:6], time_now}),
    .rd_clk  (clk),
    .rd_en   (fifo_pop),
    .rd_addr (fifo_read_pointer),
    .rd_data (fifo_head)
  );

  assign fifo_pop = fifo_count != '0 && (!queued_valid || queued_ready);

  always_ff @(posedge clk) begin
    if (!rst_n || !mem_up) begin
      fifo_write_pointer <= '0;
      fifo_read_pointer  <= '0;
      fifo_count         <= '0;
      queued_valid       <= 1'b0;
    end else begin
      if (fifo_push)
        fifo_write_pointer <= fifo_write_pointer + 10'd1;
      if (fifo_pop)
        fifo_read_pointer <= fifo_read_pointer + 10'd1;
      fifo_count <= fifo_count + 11'(fifo_push) - 11'(fifo_pop);
      if (fifo_pop)
        queued_valid <= 1'b1;
      else if (queued_ready)
        queued_valid <= 1'b0;
    end
  end

  assign {queued_channel, queued_entry, queued_read, queued_index, queued_stamp} = fifo_head;

endmodule
