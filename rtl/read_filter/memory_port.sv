// Memory port arbiter
module memory_port #(
  parameter int TAG_BITS = 7,
  parameter int DEPTH    = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                mem_port_up,

  // event queue writes, one beat each
  input  logic                queue_wr_valid,
  output logic                queue_wr_ready,
  input  logic [19:0]         queue_wr_addr,
  input  logic [127:0]        queue_wr_data,
  input  logic [15:0]         queue_wr_mask,

  // chunk reads
  input  logic                chunk_rd_valid,
  output logic                chunk_rd_ready,
  input  logic [19:0]         chunk_rd_addr,
  input  logic [4:0]          chunk_rd_beats,
  input  logic [TAG_BITS-1:0] chunk_rd_tag,

  // state loads
  input  logic                state_rd_valid,
  output logic                state_rd_ready,
  input  logic [19:0]         state_rd_addr,
  input  logic [4:0]          state_rd_beats,
  input  logic [TAG_BITS-1:0] state_rd_tag,

  // state stores, valid held from the first beat to the last
  input  logic                state_wr_valid,
  output logic                state_wr_ready,
  input  logic [19:0]         state_wr_addr,
  input  logic [4:0]          state_wr_beats,
  input  logic [127:0]        state_wr_data,

  // read beats, routed by the tag of their request
  output logic                read_valid,
  output logic                read_chunk,
  output logic [TAG_BITS-1:0] read_tag,
  output logic [4:0]          read_beat,
  output logic                read_last,
  output logic [127:0]        read_data,

  // read_filter memory port
  output logic                mem_req_valid,
  input  logic                mem_req_ready,
  output logic                mem_req_write,
  output logic [19:0]         mem_req_addr,
  output logic [4:0]          mem_req_beats,
  output logic [127:0]        mem_req_wdata,
  output logic [15:0]         mem_req_wmask,
  input  logic                mem_rsp_valid,
  input  logic [127:0]        mem_rsp_rdata
);

  localparam int QUEUE = 0;
  localparam int CHUNK = 1;
  localparam int LOAD  = 2;
  localparam int STORE = 3;
  localparam int POINTER_BITS = $clog2(DEPTH);

  logic                    active;
  logic [3:0]              request;
  logic [1:0]              grant;
  logic                    sensor_waiting;
  logic                    last_chunk;
  logic                    last_store;
  logic                    locked;
  logic [4:0]              write_beat;
  logic                    transfer;
  logic                    tags_full;

  // outstanding reads in request order
  logic [TAG_BITS-1:0]     pending_tag   [DEPTH];
  logic                    pending_chunk [DEPTH];
  logic [4:0]              pending_beats [DEPTH];
  logic [POINTER_BITS-1:0] pending_head;
  logic [POINTER_BITS-1:0] pending_tail;
  logic [POINTER_BITS:0]   pending_count;
  logic [4:0]              response_beat;

  assign active    = rst_n && mem_port_up;
  assign tags_full = pending_count == (POINTER_BITS + 1)'(DEPTH);

  // Hold reads back while the tag list is full, because read beats cannot be
  // stalled and each one needs its tag.
  assign request[QUEUE] = queue_wr_valid;
  assign request[CHUNK] = chunk_rd_valid && !tags_full;
  assign request[LOAD]  = state_rd_valid && !tags_full;
  assign request[STORE] = state_wr_valid;

  // Serve event writes and chunk reads ahead of state loads and stores,
  // because the sensor link cannot be held back. Each class alternates
  // between its own two sources, and a store keeps the grant to its last beat.
  assign sensor_waiting = request[QUEUE] || request[CHUNK];

  always_comb begin
    if (locked)
      grant = STORE[1:0];
    else if (sensor_waiting)
      grant = request[CHUNK] && (!request[QUEUE] || !last_chunk) ? CHUNK[1:0] : QUEUE[1:0];
    else
      grant = request[STORE] && (!request[LOAD] || !last_store) ? STORE[1:0] : LOAD[1:0];
  end

  // drive the granted request
  always_comb begin
    mem_req_valid = active && request[grant];
    mem_req_write = 1'b0;
    mem_req_addr  = queue_wr_addr;
    mem_req_beats = 5'd1;
    mem_req_wdata = queue_wr_data;
    mem_req_wmask = queue_wr_mask;
    case (grant)
      CHUNK[1:0]: begin
        mem_req_addr  = chunk_rd_addr;
        mem_req_beats = chunk_rd_beats;
      end
      LOAD[1:0]: begin
        mem_req_addr  = state_rd_addr;
        mem_req_beats = state_rd_beats;
      end
      STORE[1:0]: begin
        mem_req_write = 1'b1;
        mem_req_addr  = state_wr_addr;
        mem_req_beats = state_wr_beats;
        mem_req_wdata = state_wr_data;
        mem_req_wmask = '1;
      end
      default: mem_req_write = 1'b1;
    endcase
  end

  assign transfer       = mem_req_valid && mem_req_ready;
  assign queue_wr_ready = active && mem_req_ready && grant == QUEUE[1:0];
  assign chunk_rd_ready = active && mem_req_ready && grant == CHUNK[1:0] && !tags_full;
  assign state_rd_ready = active && mem_req_ready && grant == LOAD[1:0] && !tags_full;
  assign state_wr_ready = active && mem_req_ready && grant == STORE[1:0];

  // keep a store's beats together
  always_ff @(posedge clk) begin
    if (!active) begin
      last_chunk <= 1'b0;
      last_store <= 1'b0;
      locked     <= 1'b0;
      write_beat <= 5'd0;
    end else if (transfer) begin
      if (grant == STORE[1:0] && write_beat + 5'd1 < state_wr_beats) begin
        locked     <= 1'b1;
        write_beat <= write_beat + 5'd1;
      end else begin
        locked     <= 1'b0;
        write_beat <= 5'd0;
        if (grant == QUEUE[1:0] || grant == CHUNK[1:0])
          last_chunk <= grant == CHUNK[1:0];
        else
          last_store <= grant == STORE[1:0];
      end
    end
  end

  // record each read's tag
  always_ff @(posedge clk) begin
    if (!active) begin
      pending_head  <= '0;
      pending_tail  <= '0;
      pending_count <= '0;
      response_beat <= 5'd0;
    end else begin
      if (transfer && !mem_req_write) begin
        pending_tag[pending_tail]   <= grant == CHUNK[1:0] ? chunk_rd_tag : state_rd_tag;
        pending_chunk[pending_tail] <= grant == CHUNK[1:0];
        pending_beats[pending_tail] <= mem_req_beats;
        pending_tail                <= pending_tail + 1'b1;
      end
      if (read_valid) begin
        response_beat <= read_last ? 5'd0 : response_beat + 5'd1;
        if (read_last)
          pending_head <= pending_head + 1'b1;
      end
      pending_count <= pending_count
                       + (POINTER_BITS + 1)'(transfer && !mem_req_write)
                       - (POINTER_BITS + 1)'(read_valid && read_last);
    end
  end

  // route read beats
  assign read_valid = active && mem_rsp_valid && pending_count != '0;
  assign read_chunk = pending_chunk[pending_head];
  assign read_tag   = pending_tag[pending_head];
  assign read_beat  = response_beat;
  assign read_last  = response_beat + 5'd1 >= pending_beats[pending_head];
  assign read_data  = mem_rsp_rdata;

endmodule
