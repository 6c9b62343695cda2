// Core register block
module register_block
  import rf_pkg::*;
#(
  parameter int BAND_WIDTH = 70,
  parameter int LANES      = 2
) (
  input  logic        clk_core,
  input  logic        rst_core_n,

  // register bus
  input  logic        reg_req_valid,
  output logic        reg_req_ready,
  input  logic        reg_req_write,
  input  logic [21:0] reg_req_addr,
  input  logic [31:0] reg_req_wdata,
  output logic        reg_rsp_valid,
  output logic [31:0] reg_rsp_rdata,
  output logic [1:0]  reg_rsp_status,

  // global settings
  output logic [15:0] event_threshold,
  output logic [23:0] read_timeout,
  output logic [15:0] target_mask_0,
  output logic [15:0] target_mask_1,
  output logic        trace_arm_valid,
  output logic [10:0] trace_arm_channel,
  output logic [7:0]  arm_generation,
  output logic        commit_valid,
  output logic        commit_bank,
  output logic        test_lane_order,
  output logic        test_hold_chunks,
  output logic [23:0] dispatch_limit,

  // status
  input  logic        active_bank,
  input  logic [1:0]  bank_bound,
  input  logic        link_up,
  input  logic        mem_up,
  input  logic        trace_armed,
  input  logic        trace_done,
  input  logic        trace_clearing,

  // channel settings
  input  logic        settings_ready,
  output logic        set_valid,
  output logic [10:0] set_channel,
  output logic [1:0]  set_field,
  output logic [15:0] set_data,
  output logic [10:0] host_rd_channel,
  output logic [1:0]  host_rd_field,
  input  logic [15:0] host_rd_data,
  output logic        host_disable_valid,
  output logic [10:0] host_disable_channel,
  input  logic        disable_ready,

  // target store
  output logic        target_wr_valid,
  input  logic        target_wr_ready,
  output logic        target_wr_threshold,
  output logic        target_wr_bank,
  output logic [12:0] target_wr_index,
  output logic [23:0] target_wr_data,

  // trace memory
  output logic        trace_rd_valid,
  output logic [13:0] trace_rd_addr,
  input  logic [35:0] trace_rd_data,
  input  logic        trace_rd_done,

  // counter pulses
  input  logic        row_received,
  input  logic        row_dropped,
  input  logic        count_event,
  input  logic        read_started,
  input  logic        count_chunk,
  input  logic        count_job,
  input  logic        decision_made,
  input  logic        overrun,
  input  logic        link_lost,
  input  logic        eject_sent,
  input  logic        eject_dropped,
  input  logic        late_read
);

  localparam logic [31:0] ID_VALUE = 32'h4C564E54;

  localparam logic [1:0] STATUS_DONE    = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd1;
  localparam logic [1:0] STATUS_NONE    = 2'd2;

  localparam int COUNTERS = 13;

  // 20 ms less the longest time a record takes outside its chunk's age
  localparam logic [23:0] DISPATCH_LIMIT_RESET = 24'd19275;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_DECODE,
    BUS_SETTINGS_READ,
    BUS_SETTINGS_DATA,
    BUS_TARGET_WRITE,
    BUS_TRACE_WAIT
  } bus_state_t;

  bus_state_t  state;
  logic        ready;
  logic        request_write;
  logic [23:2] address;
  logic [27:0] wdata;
  logic        refused;
  logic [3:0]  wdata_unused;

  // no register uses the top four data bits
  assign wdata_unused = reg_req_wdata[31:28];

  // The trace is shown as done only once the clear after an arm has ended,
  // because a capture can end before it.
  logic trace_ready;

  assign trace_ready = trace_done && !trace_clearing;

  // ---------------------------------------------------------------- decode

  logic        in_global, in_channel, in_level, in_threshold, in_trace;
  logic [10:0] window_channel;
  logic [1:0]  window_field;
  logic        level_bank, threshold_bank;
  logic [3:0]  level_target;
  logic [8:0]  level_index, threshold_index;
  logic        level_exists;
  logic        level_locked, threshold_locked;

  always_comb begin
    in_global        = address[23:7] == '0;
    in_channel       = address[23:15] == 9'h002;
    in_level         = address[23:16] == 8'h10;
    in_threshold     = address[23:12] == 12'h110;
    in_trace         = address[23:17] == 7'h09;
    window_channel   = address[14:4];
    window_field     = address[3:2];
    level_bank       = address[15];
    level_target     = address[14:11];
    level_index      = address[10:2];
    level_exists     = level_index < 9'(LEVELS);
    threshold_bank   = address[11];
    threshold_index  = address[10:2];
    level_locked     = bank_bound[level_bank] || active_bank == level_bank;
    threshold_locked = bank_bound[threshold_bank] || active_bank == threshold_bank;
  end

  // a write that turns off the enable bit of an enabled channel
  logic is_disable;

  assign is_disable = window_field == 2'd0 && host_rd_data[0] && !wdata[0];

  // ---------------------------------------------------------------- counters

  logic [COUNTERS-1:0] count_pulse;
  logic [31:0]         counter [COUNTERS];

  assign count_pulse = {late_read, eject_dropped, eject_sent, link_lost, refused, overrun, decision_made,
                        count_job, count_chunk, read_started, count_event, row_dropped, row_received};

  always_ff @(posedge clk_core)
    for (int i = 0; i < COUNTERS; i++)
      if (!rst_core_n)         counter[i] <= '0;
      else if (count_pulse[i]) counter[i] <= counter[i] + 32'd1;

  // ---------------------------------------------------------------- global reads

  logic [31:0] global_data;
  logic        global_readable;
  logic [4:0]  global_word;

  assign global_word = address[6:2];

  always_comb begin
    global_data     = '0;
    global_readable = 1'b1;
    case (global_word)
      5'h00:   global_data = ID_VALUE;
      5'h01:   global_data = {8'd0, 8'(LANES), 8'(TARGETS), 8'(BAND_WIDTH)};
      5'h02:   global_data = {25'd0, trace_ready, trace_armed, mem_up, link_up, bank_bound, active_bank};
      5'h03:   global_data = {16'd0, event_threshold};
      5'h04:   global_data = {8'd0, read_timeout};
      5'h05:   global_data = {16'd0, target_mask_0};
      5'h06:   global_data = {16'd0, target_mask_1};
      5'h07:   global_data = {arm_generation, 5'd0, trace_clearing, trace_ready, trace_armed, 5'd0,
                                trace_arm_channel};
      5'h09:   global_data = {30'd0, test_hold_chunks, test_lane_order};
      5'h0A:   global_data = {8'd0, dispatch_limit};
      default:
        if (global_word[4]) global_data = global_word[3:0] < 4'(COUNTERS) ? counter[global_word[3:0]] : 32'd0;
        else                global_readable = 1'b0;
    endcase
  end

  // ---------------------------------------------------------------- bus

  // answer one request at a time
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      state               <= BUS_IDLE;
      ready               <= 1'b0;
      reg_rsp_valid       <= 1'b0;
      reg_rsp_rdata       <= '0;
      reg_rsp_status      <= STATUS_DONE;
      request_write       <= 1'b0;
      address             <= '0;
      wdata               <= '0;
      refused             <= 1'b0;
      event_threshold     <= 16'h0100;
      read_timeout        <= '0;
      target_mask_0       <= '0;
      target_mask_1       <= '0;
      trace_arm_valid     <= 1'b0;
      trace_arm_channel   <= '0;
      arm_generation      <= '0;
      commit_valid        <= 1'b0;
      commit_bank         <= 1'b0;
      test_lane_order     <= 1'b0;
      test_hold_chunks    <= 1'b0;
      dispatch_limit      <= DISPATCH_LIMIT_RESET;
      set_valid           <= 1'b0;
      set_channel         <= '0;
      set_field           <= '0;
      set_data            <= '0;
      host_disable_valid  <= 1'b0;
      host_disable_channel <= '0;
      target_wr_valid     <= 1'b0;
      target_wr_threshold <= 1'b0;
      target_wr_bank      <= 1'b0;
      target_wr_index     <= '0;
      target_wr_data      <= '0;
      trace_rd_valid      <= 1'b0;
      trace_rd_addr       <= '0;
    end else begin
      reg_rsp_valid      <= 1'b0;
      refused            <= 1'b0;
      trace_arm_valid    <= 1'b0;
      commit_valid       <= 1'b0;
      set_valid          <= 1'b0;
      host_disable_valid <= 1'b0;
      trace_rd_valid     <= 1'b0;

      case (state)
        BUS_IDLE: begin
          ready <= settings_ready;
          if (reg_req_valid && reg_req_ready) begin
            ready         <= 1'b0;
            request_write <= reg_req_write;
            address       <= reg_req_addr;
            wdata         <= reg_req_wdata[27:0];
            state         <= BUS_DECODE;
          end
        end

        BUS_DECODE: begin
          state          <= BUS_IDLE;
          reg_rsp_rdata  <= '0;
          reg_rsp_status <= STATUS_NONE;
          reg_rsp_valid  <= 1'b1;
          if (in_global && !request_write) begin
            if (global_readable) begin
              reg_rsp_rdata  <= global_data;
              reg_rsp_status <= STATUS_DONE;
            end
          end else if (in_global) begin
            reg_rsp_status <= STATUS_DONE;
            case (global_word)
              5'h03: event_threshold <= wdata[15:0];
              5'h04: read_timeout    <= wdata[23:0];
              5'h05:
                if (bank_bound[0] || !active_bank) reg_rsp_status <= STATUS_REFUSED;
                else                               target_mask_0  <= wdata[15:0];
              5'h06:
                if (bank_bound[1] || active_bank) reg_rsp_status <= STATUS_REFUSED;
                else                              target_mask_1  <= wdata[15:0];
              5'h07: begin
                trace_arm_channel <= wdata[10:0];
                trace_arm_valid   <= wdata[16];
                if (wdata[16]) arm_generation <= arm_generation + 8'd1;
              end
              5'h08: begin
                commit_bank  <= wdata[0];
                commit_valid <= 1'b1;
              end
              5'h09: begin
                test_lane_order  <= wdata[0];
                test_hold_chunks <= wdata[1];
              end
              5'h0A: dispatch_limit <= wdata[23:0];
              default: reg_rsp_status <= STATUS_NONE;
            endcase
            refused <= (global_word == 5'h05 && (bank_bound[0] || !active_bank))
                    || (global_word == 5'h06 && (bank_bound[1] || active_bank));
          end else if (in_channel) begin
            reg_rsp_valid <= 1'b0;
            state         <= BUS_SETTINGS_READ;
          end else if ((in_level && level_exists) || in_threshold) begin
            if (!request_write) begin
              reg_rsp_status <= STATUS_NONE;
            end else if (in_level ? level_locked : threshold_locked) begin
              reg_rsp_status <= STATUS_REFUSED;
              refused        <= 1'b1;
            end else begin
              reg_rsp_valid       <= 1'b0;
              target_wr_valid     <= 1'b1;
              target_wr_threshold <= in_threshold;
              target_wr_bank      <= in_level ? level_bank : threshold_bank;
              target_wr_index     <= in_level ? {level_target, level_index} : {4'd0, threshold_index};
              target_wr_data      <= in_level ? {14'd0, wdata[9:0]} : {wdata[27:16], wdata[11:0]};
              state               <= BUS_TARGET_WRITE;
            end
          end else if (in_trace && !request_write && trace_clearing) begin
            reg_rsp_status <= STATUS_REFUSED;
          end else if (in_trace && !request_write) begin
            reg_rsp_valid  <= 1'b0;
            trace_rd_valid <= 1'b1;
            trace_rd_addr  <= address[16:3];
            state          <= BUS_TRACE_WAIT;
          end
        end

        // read the field, or the control word ahead of a write
        BUS_SETTINGS_READ:
          state <= BUS_SETTINGS_DATA;

        BUS_SETTINGS_DATA: begin
          state          <= BUS_IDLE;
          reg_rsp_valid  <= 1'b1;
          reg_rsp_rdata  <= '0;
          reg_rsp_status <= STATUS_DONE;
          if (!request_write) begin
            reg_rsp_rdata <= {16'd0, host_rd_data};
          end else if ((window_field != 2'd0 && host_rd_data[0]) || (is_disable && !disable_ready)) begin
            reg_rsp_status <= STATUS_REFUSED;
            refused        <= 1'b1;
          end else begin
            set_valid   <= 1'b1;
            set_channel <= window_channel;
            set_field   <= window_field;
            set_data    <= window_field == 2'd0 ? {14'd0, wdata[1:0]} : wdata[15:0];
            if (is_disable) begin
              host_disable_valid   <= 1'b1;
              host_disable_channel <= window_channel;
            end
          end
        end

        BUS_TARGET_WRITE:
          if (target_wr_ready) begin
            target_wr_valid <= 1'b0;
            reg_rsp_valid   <= 1'b1;
            reg_rsp_rdata   <= '0;
            reg_rsp_status  <= STATUS_DONE;
            state           <= BUS_IDLE;
          end

        BUS_TRACE_WAIT:
          if (trace_rd_done) begin
            reg_rsp_valid  <= 1'b1;
            reg_rsp_rdata  <= address[2] ? {28'd0, trace_rd_data[35:32]} : trace_rd_data[31:0];
            reg_rsp_status <= STATUS_DONE;
            state          <= BUS_IDLE;
          end

        default:
          state <= BUS_IDLE;
      endcase
    end
  end

  assign reg_req_ready = ready && rst_core_n;

  // host read of the window field, or of the control word ahead of a write
  assign host_rd_channel = window_channel;
  assign host_rd_field   = request_write ? 2'd0 : window_field;

endmodule
