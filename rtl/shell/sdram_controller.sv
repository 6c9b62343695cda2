// SDR SDRAM controller, one open row at a time
module sdram_controller #(
  parameter int INIT_CYCLES    = 13334,
  parameter int REFRESH_CYCLES = 1950,
  parameter int READ_LATENCY   = 6,
  parameter int T_RCD          = 2,
  parameter int T_RP           = 2,
  parameter int T_RAS          = 6,
  parameter int T_RC           = 8,
  parameter int T_WR           = 2,
  parameter int T_RFC          = 9,
  parameter int T_MRD          = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         port_cancel,
  output logic         port_open,
  input  logic         request_valid,
  output logic         request_take,
  input  logic         request_write,
  input  logic [23:4]  request_addr,
  input  logic [4:0]   request_beats,
  input  logic         beat_valid,
  output logic         beat_take,
  input  logic [127:0] beat_data,
  input  logic [15:0]  beat_mask,
  output logic         read_push,
  output logic [127:0] read_data,

  output logic         cke,
  output logic [3:0]   command,
  output logic [1:0]   bank,
  output logic [11:0]  address,
  output logic [3:0]   dqm,
  output logic [31:0]  dq_out,
  output logic         dq_drive,
  input  logic [31:0]  dq_in
);

  // chip select, RAS, CAS, WE
  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVATE  = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  // burst length 1, sequential, CAS latency 3
  localparam logic [11:0] MODE_WORD = 12'h030;

  localparam int INIT_BITS = $clog2(INIT_CYCLES + 1);
  localparam int REFRESH_BITS = $clog2(REFRESH_CYCLES + 1);

  typedef enum logic [2:0] {
    POWER_UP,
    INIT_PRECHARGE,
    INIT_REFRESH,
    INIT_MODE,
    IDLE,
    ACCESS,
    CLOSE
  } state_t;

  state_t                state;
  logic [INIT_BITS-1:0]  init_count;
  logic [1:0]            init_refreshes;
  logic                  init_done;
  logic [REFRESH_BITS-1:0] refresh_count;
  logic                  refresh_due;

  // cycles since the last command of each kind, saturating
  logic [3:0] since_activate;
  logic [3:0] since_precharge;
  logic [3:0] since_refresh;
  logic [3:0] since_write;
  logic [3:0] since_mode;

  // Each wait is also kept as a flag, set a cycle ahead from the counters, so that
  // the command decisions start from flops.
  logic bank_ready;
  logic column_ready;
  logic close_ready;

  // current request, as a word address
  logic [21:0] word_addr;
  logic [6:0]  words_left;
  logic        no_words;
  logic        run_end;
  logic        writing;

  logic [READ_LATENCY:1] read_marks;
  logic [1:0]            read_word;

  logic do_activate;
  logic do_refresh;
  logic do_close;
  logic do_mode;
  logic issue;
  logic issue_read;
  logic [31:0] write_word;
  logic [3:0]  write_mask;

  assign write_word = beat_data[32*word_addr[1:0] +: 32];
  assign write_mask = beat_mask[4*word_addr[1:0] +: 4];

  // command decisions
  assign request_take = state == IDLE && no_words && !refresh_due && port_open && request_valid;
  assign do_refresh   = (state == IDLE && refresh_due || state == INIT_REFRESH && init_refreshes != 2'd2)
                     && bank_ready;
  assign do_activate  = state == IDLE && !port_cancel && !refresh_due && !no_words && bank_ready;
  assign do_mode      = state == INIT_MODE && bank_ready;
  assign do_close     = state == CLOSE && close_ready;
  assign issue        = state == ACCESS && !port_cancel && column_ready && (!writing || beat_valid);
  assign issue_read   = issue && !writing;
  assign beat_take    = issue && writing && word_addr[1:0] == 2'd3;

  // command sequencer
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state          <= POWER_UP;
      init_count     <= INIT_BITS'(INIT_CYCLES);
      init_refreshes <= '0;
      init_done      <= 1'b0;
      cke            <= 1'b0;
      command        <= CMD_NOP;
      bank           <= '0;
      address        <= '0;
      dqm            <= '0;
      dq_out         <= '0;
      dq_drive       <= 1'b0;
      word_addr      <= '0;
      words_left     <= '0;
      no_words       <= 1'b1;
      run_end        <= 1'b0;
      writing        <= 1'b0;
      refresh_due    <= 1'b0;
      since_activate  <= '1;
      since_precharge <= '1;
      since_refresh   <= '1;
      since_write     <= '1;
      since_mode      <= '1;
      bank_ready      <= 1'b1;
      column_ready    <= 1'b1;
      close_ready     <= 1'b1;
    end else begin
      command  <= CMD_NOP;
      dqm      <= '0;
      dq_drive <= 1'b0;

      // count cycles since each command
      if (since_activate  != '1) since_activate  <= since_activate  + 1'b1;
      if (since_precharge != '1) since_precharge <= since_precharge + 1'b1;
      if (since_refresh   != '1) since_refresh   <= since_refresh   + 1'b1;
      if (since_write     != '1) since_write     <= since_write     + 1'b1;
      if (since_mode      != '1) since_mode      <= since_mode      + 1'b1;

      if (state == INIT_PRECHARGE || do_close) since_precharge <= 4'd1;
      if (do_refresh)                          since_refresh   <= 4'd1;
      if (do_activate)                         since_activate  <= 4'd1;
      if (do_mode)                             since_mode      <= 4'd1;
      if (issue && writing)                    since_write     <= 4'd1;

      // A flag is set when its counter reaches the wait at the next edge, and is
      // cleared by any command that restarts one of its counters.
      bank_ready   <= since_precharge >= 4'(T_RP - 1) && since_refresh >= 4'(T_RFC - 1)
                   && since_activate >= 4'(T_RC - 1) && since_mode >= 4'(T_MRD - 1)
                   && !(state == INIT_PRECHARGE || do_close || do_refresh || do_activate || do_mode);
      column_ready <= since_activate >= 4'(T_RCD - 1) && !do_activate;
      close_ready  <= since_activate >= 4'(T_RAS - 1) && since_write >= 4'(T_WR - 1)
                   && !do_activate && !(issue && writing);

      if (refresh_count == '0 && init_done) refresh_due <= 1'b1;

      case (state)
        POWER_UP: begin
          cke <= 1'b1;
          if (init_count == '0) state <= INIT_PRECHARGE;
          else                  init_count <= init_count - 1'b1;
        end

        INIT_PRECHARGE: begin
          command <= CMD_PRECHARGE;
          address <= 12'h400;
          state   <= INIT_REFRESH;
        end

        INIT_REFRESH:
          if (bank_ready) begin
            if (init_refreshes == 2'd2) begin
              state <= INIT_MODE;
            end else begin
              command        <= CMD_REFRESH;
              init_refreshes <= init_refreshes + 1'b1;
            end
          end

        INIT_MODE:
          if (do_mode) begin
            command   <= CMD_MODE;
            bank      <= '0;
            address   <= MODE_WORD;
            init_done <= 1'b1;
            state     <= IDLE;
          end

        // Keep refreshing while cancelled, because a core reset alone keeps the SDRAM
        // contents. The four decisions exclude each other, so none waits on another.
        IDLE: begin
          if (do_refresh) begin
            command     <= CMD_REFRESH;
            refresh_due <= 1'b0;
          end

          if (port_cancel) begin
            words_left <= '0;
            no_words   <= 1'b1;
          end

          if (request_take) begin
            word_addr  <= {request_addr, 2'b00};
            words_left <= {request_beats, 2'b00};
            no_words   <= request_beats == '0;
            run_end    <= 1'b0;
            writing    <= request_write;
          end

          if (do_activate) begin
            command <= CMD_ACTIVATE;
            bank    <= word_addr[7:6];
            address <= word_addr[21:10];
            state   <= ACCESS;
          end
        end

        ACCESS:
          if (port_cancel) begin
            words_left <= '0;
            no_words   <= 1'b1;
            state      <= CLOSE;
          end else if (issue) begin
            command    <= writing ? CMD_WRITE : CMD_READ;
            address    <= {4'b0000, word_addr[9:8], word_addr[5:0]};
            word_addr  <= word_addr + 1'b1;
            words_left <= words_left - 1'b1;
            no_words   <= words_left == 7'd1;
            run_end    <= words_left == 7'd2 || word_addr[5:0] == 6'd62;
            if (writing) begin
              dq_out   <= write_word;
              dqm      <= ~write_mask;
              dq_drive <= 1'b1;
            end
            if (run_end) state <= CLOSE;
          end

        CLOSE:
          if (do_close) begin
            command <= CMD_PRECHARGE;
            address <= 12'h400;
            state   <= IDLE;
          end

        default:
          state <= IDLE;
      endcase
    end

  // refresh interval
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      refresh_count <= REFRESH_BITS'(REFRESH_CYCLES - 1);
    else if (init_done)
      refresh_count <= (refresh_count == '0) ? REFRESH_BITS'(REFRESH_CYCLES - 1) : refresh_count - 1'b1;

  // collect read words into beats
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_marks <= '0;
      read_word  <= '0;
      read_push  <= 1'b0;
    end else begin
      read_marks <= {read_marks[READ_LATENCY-1:1], issue_read};
      read_push  <= 1'b0;
      if (!port_open) begin
        read_word <= '0;
      end else if (read_marks[READ_LATENCY]) begin
        read_data[32*read_word +: 32] <= dq_in;
        read_word <= read_word + 1'b1;
        read_push <= read_word == 2'd3;
      end
    end

  // open the port once nothing of a cancelled request is left
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      port_open <= 1'b0;
    else if (port_cancel)
      port_open <= 1'b0;
    else if (init_done && state == IDLE && no_words && read_marks == '0)
      port_open <= 1'b1;

endmodule
