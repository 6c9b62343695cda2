// Memory port bridge from the core clock to the memory clock
module memory_bridge (
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic         mem_port_up,
  input  logic         mem_req_valid,
  output logic         mem_req_ready,
  input  logic         mem_req_write,
  input  logic [23:4]  mem_req_addr,
  input  logic [4:0]   mem_req_beats,
  input  logic [127:0] mem_req_wdata,
  input  logic [15:0]  mem_req_wmask,
  output logic         mem_rsp_valid,
  output logic [127:0] mem_rsp_rdata,

  input  logic         clk_mem,
  input  logic         rst_mem_n,
  output logic         port_cancel,
  input  logic         port_open,
  output logic         request_valid,
  input  logic         request_take,
  output logic         request_write,
  output logic [23:4]  request_addr,
  output logic [4:0]   request_beats,
  output logic         beat_valid,
  input  logic         beat_take,
  output logic [127:0] beat_data,
  output logic [15:0]  beat_mask,
  input  logic         read_push,
  input  logic [127:0] read_data
);

  localparam int DEPTH       = 512;
  localparam int MAX_BEATS   = 17;
  localparam int MAX_ENTRIES = MAX_BEATS + 1;

  // hold both sides while either domain is in reset
  logic core_hold;
  logic mem_hold;
  logic core_side_n;
  logic mem_side_n;

  // Each domain's reset crosses as an active-high register of that domain, so that no logic
  // sits in front of the other side's synchronizer.
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) core_hold <= 1'b1;
    else             core_hold <= 1'b0;

  always_ff @(posedge clk_mem or negedge rst_mem_n)
    if (!rst_mem_n) mem_hold <= 1'b1;
    else            mem_hold <= 1'b0;

  reset_sync #(.SOURCES(2)) core_side_sync (
    .clk(clk_core), .reset_async({core_hold, mem_hold}), .rst_n(core_side_n), .pending()
  );
  reset_sync #(.SOURCES(2)) mem_side_sync (
    .clk(clk_mem), .reset_async({core_hold, mem_hold}), .rst_n(mem_side_n), .pending()
  );

  // The synchronizer asserts the memory side's reset on a clk_mem edge, so the controller can
  // take the cancel as data.
  assign port_cancel = ~mem_side_n;

  // bring the open flag into the core domain
  logic open_meta;
  logic open_sync;

  always_ff @(posedge clk_core or negedge core_side_n)
    if (!core_side_n) begin
      open_meta <= 1'b0;
      open_sync <= 1'b0;
    end else begin
      open_meta <= port_open;
      open_sync <= open_meta;
    end

  assign mem_port_up = open_sync;

  // request entries: a header, then the write beats
  typedef enum logic [1:0] {
    TAKE_HEADER,
    TAKE_BEATS,
    WRITE_LAST
  } take_state_t;

  take_state_t         take_state;
  logic [4:0]          beats_left;
  logic [143:0]        held_beat;
  logic                transfer;
  logic                entry_write;
  logic [143:0]        entry_data;
  logic                entry_commit;
  logic [9:0]          request_free;
  logic [143:0]        header;

  assign header = {118'd0, mem_req_beats, mem_req_addr, mem_req_write};

  assign mem_req_ready = (take_state == TAKE_HEADER && mem_port_up && request_free >= 10'(MAX_ENTRIES))
                      || take_state == TAKE_BEATS;
  assign transfer = mem_req_valid && mem_req_ready;

  always_comb begin
    entry_write  = 1'b0;
    entry_data   = held_beat;
    entry_commit = 1'b0;
    case (take_state)
      TAKE_HEADER: begin
        entry_write  = transfer;
        entry_data   = header;
        entry_commit = transfer && !mem_req_write;
      end
      TAKE_BEATS:
        entry_write = transfer;
      WRITE_LAST: begin
        entry_write  = 1'b1;
        entry_commit = 1'b1;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk_core or negedge core_side_n)
    if (!core_side_n) begin
      take_state <= TAKE_HEADER;
      beats_left <= '0;
    end else begin
      case (take_state)
        TAKE_HEADER:
          if (transfer && mem_req_write) begin
            beats_left <= mem_req_beats - 1'b1;
            if (mem_req_beats == 5'd1) take_state <= WRITE_LAST;
            else                       take_state <= TAKE_BEATS;
          end
        TAKE_BEATS:
          if (transfer) begin
            beats_left <= beats_left - 1'b1;
            if (beats_left == 5'd1) take_state <= WRITE_LAST;
          end
        WRITE_LAST:
          take_state <= TAKE_HEADER;
        default:
          take_state <= TAKE_HEADER;
      endcase
    end

  // hold each beat one cycle, behind its header
  always_ff @(posedge clk_core)
    if (transfer) held_beat <= {mem_req_wmask, mem_req_wdata};

  // cross requests
  logic         entry_valid;
  logic [143:0] entry;
  logic         entry_take;

  // neither side needs a fill count
  /* verilator lint_off UNUSEDSIGNAL */
  logic [9:0]   entries_written;
  logic [9:0]   beats_written;
  /* verilator lint_on UNUSEDSIGNAL */

  async_fifo #(.WIDTH(144), .DEPTH(DEPTH)) request_fifo (
    .wr_clk     (clk_core),
    .wr_rst_n   (core_side_n),
    .wr_en      (entry_write),
    .wr_data    (entry_data),
    .wr_commit  (entry_commit),
    .wr_discard (1'b0),
    .wr_free    (request_free),
    .rd_clk     (clk_mem),
    .rd_rst_n   (mem_side_n),
    .rd_valid   (entry_valid),
    .rd_data    (entry),
    .rd_take    (entry_take),
    .rd_written (entries_written)
  );

  // Move entries into a two-slot stage that pops the FIFO from flops only. The controller
  // decides its take late in the cycle, and that decision must not reach the FIFO output enables.
  logic [143:0] slot [2];
  logic [1:0]   slot_write;
  logic [1:0]   slot_count;
  logic         slot_head;
  logic         slot_tail;
  logic         head_valid;
  logic         head_write;
  logic [143:0] head;
  logic         pop;

  assign entry_take = entry_valid && slot_count != 2'd2;
  assign head_valid = slot_count != 2'd0;
  assign head       = slot[slot_head];
  assign head_write = slot_write[slot_head];

  // keep each entry's write flag in a flop for the take decision
  always_ff @(posedge clk_mem)
    if (entry_take) begin
      slot[slot_tail]       <= entry;
      slot_write[slot_tail] <= entry[0];
    end

  always_ff @(posedge clk_mem or negedge mem_side_n)
    if (!mem_side_n) begin
      slot_count <= '0;
      slot_head  <= 1'b0;
      slot_tail  <= 1'b0;
    end else begin
      slot_count <= slot_count + 2'(entry_take) - 2'(pop);
      if (entry_take) slot_tail <= ~slot_tail;
      if (pop)        slot_head <= ~slot_head;
    end

  // split headers from beats on the memory side
  logic       in_write;
  logic [4:0] beats_to_pass;
  logic [9:0] read_reserved;
  logic [9:0] read_free;
  logic [9:0] free_seen;
  logic       push_seen;
  logic [9:0] read_headroom;
  logic [1:0] read_taken;
  logic [4:0] taken_beats;
  logic       read_open;

  assign request_write = head[0];
  assign request_addr  = head[20:1];
  assign request_beats = head[25:21];
  assign beat_data     = head[127:0];
  assign beat_mask     = head[143:128];

  // A read is let through only with room for the longest request, so that the
  // decision can be a flop. Room is seen three cycles after a take (reservation,
  // headroom, flag), so reads are held off for three cycles after each read is
  // taken. The controller cannot take again that soon.
  assign request_valid = port_open && mem_side_n && !in_write && head_valid && (head_write || read_open);
  assign beat_valid    = in_write && head_valid;
  assign pop           = request_take || beat_take;

  always_ff @(posedge clk_mem or negedge mem_side_n)
    if (!mem_side_n) begin
      in_write      <= 1'b0;
      beats_to_pass <= '0;
      free_seen     <= '0;
      push_seen     <= 1'b0;
      read_reserved <= '0;
      read_headroom <= '0;
      read_taken    <= '0;
      taken_beats   <= '0;
      read_open     <= 1'b0;
    end else begin
      if (request_take && request_write) begin
        in_write      <= 1'b1;
        beats_to_pass <= request_beats;
      end else if (beat_take) begin
        beats_to_pass <= beats_to_pass - 1'b1;
        if (beats_to_pass == 5'd1) in_write <= 1'b0;
      end

      // See free space and pushes a cycle late, both alike, to keep the FIFO's
      // pointer decode out of the headroom subtraction.
      free_seen     <= read_free;
      push_seen     <= read_push;
      read_reserved <= read_reserved + (read_taken[0] ? 10'(taken_beats) : 10'd0) - 10'(push_seen);
      read_headroom <= free_seen - read_reserved;
      read_open     <= read_headroom >= 10'(MAX_BEATS) && read_taken[1:0] == 2'b00
                    && !(request_take && !request_write);
      read_taken    <= {read_taken[0], request_take && !request_write};
      taken_beats   <= request_beats;
    end

  // return read beats in order
  async_fifo #(.WIDTH(128), .DEPTH(DEPTH), .OUTPUT_REGISTER(1'b0)) response_fifo (
    .wr_clk     (clk_mem),
    .wr_rst_n   (mem_side_n),
    .wr_en      (read_push),
    .wr_data    (read_data),
    .wr_commit  (1'b1),
    .wr_discard (1'b0),
    .wr_free    (read_free),
    .rd_clk     (clk_core),
    .rd_rst_n   (core_side_n),
    .rd_valid   (mem_rsp_valid),
    .rd_data    (mem_rsp_rdata),
    .rd_take    (1'b1),
    .rd_written (beats_written)
  );

endmodule
