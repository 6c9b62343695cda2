// Register bus crossing to the core domain
module eth_reg_bridge (
  // Ethernet transmit side
  input  logic        clk_tx,
  input  logic        rst_tx_n,
  input  logic        access_start,
  input  logic        access_write,
  input  logic [23:2] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_done,
  output logic [31:0] access_rdata,
  output logic [2:0]  access_status,

  // core side
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        tx_running,
  output logic        reg_req_valid,
  input  logic        reg_req_ready,
  output logic        reg_req_write,
  output logic [23:2] reg_req_addr,
  output logic [31:0] reg_req_wdata,
  input  logic        reg_rsp_valid,
  input  logic [31:0] reg_rsp_rdata,
  input  logic [1:0]  reg_rsp_status
);

  import eth_pkg::*;

  // Request bundle, held from the toggle until the acknowledge. It has no reset, so a
  // transmit reset just after a toggle cannot change it while the core side samples it.
  logic        bundle_write;
  logic [23:2] bundle_addr;
  logic [31:0] bundle_wdata;

  // core-side response bundle, stable once the acknowledge toggles
  logic [31:0] response_rdata;
  logic [2:0]  response_status;

  // Sample the response bundle every transmit cycle with nothing in front of the flops. It is
  // stable for two cycles before the synchronized acknowledge can move, so the copy is settled.
  logic [31:0] response_rdata_tx;
  logic [2:0]  response_status_tx;

  always_ff @(posedge clk_tx) begin
    response_rdata_tx  <= response_rdata;
    response_status_tx <= response_status;
  end

  logic request_toggle;
  logic ack_toggle;
  logic core_busy;

  // transmit side
  typedef enum logic [1:0] {TX_IDLE, TX_CLEAR, TX_WAIT} tx_state_t;

  tx_state_t  tx_state;
  logic       ack_seen;
  logic       busy_seen;
  logic       core_running;
  logic [4:0] settle;
  logic       settled;

  eth_sync #(.WIDTH(3)) tx_side_sync (
    .clk(clk_tx), .rst_n(rst_tx_n),
    .in({ack_toggle, core_busy, rst_core_n}), .out({ack_seen, busy_seen, core_running})
  );

  // After a transmit reset, wait long enough for the core side to see it and report busy.
  assign settled = &settle;

  always_ff @(posedge clk_tx or negedge rst_tx_n)
    if (!rst_tx_n) begin
      tx_state       <= TX_IDLE;
      request_toggle <= 1'b0;
      settle         <= '0;
      access_done    <= 1'b0;
      access_rdata   <= '0;
      access_status  <= ST_DONE;
    end else begin
      access_done <= 1'b0;
      if (!settled) settle <= settle + 1'b1;

      case (tx_state)
        TX_IDLE:
          if (access_start) tx_state <= TX_CLEAR;

        // never wait on a core in reset
        TX_CLEAR:
          if (!core_running) begin
            access_done   <= 1'b1;
            access_rdata  <= '0;
            access_status <= ST_CORE_RESET;
            tx_state      <= TX_IDLE;
          end else if (settled && !busy_seen && ack_seen == request_toggle) begin
            request_toggle <= ~request_toggle;
            tx_state       <= TX_WAIT;
          end

        default:
          if (ack_seen == request_toggle) begin
            access_done   <= 1'b1;
            access_rdata  <= response_rdata_tx;
            access_status <= response_status_tx;
            tx_state      <= TX_IDLE;
          end else if (!core_running) begin
            access_done   <= 1'b1;
            access_rdata  <= '0;
            access_status <= ST_CORE_RESET;
            tx_state      <= TX_IDLE;
          end
      endcase
    end

  always_ff @(posedge clk_tx)
    if (access_start && tx_state == TX_IDLE) begin
      bundle_write <= access_write;
      bundle_addr  <= access_addr;
      bundle_wdata <= access_wdata;
    end

  // core side
  typedef enum logic [1:0] {CORE_INIT, CORE_IDLE, CORE_BUS, CORE_RESPONSE} core_state_t;

  core_state_t core_state;
  logic        request_seen;
  logic        last_request;
  logic        tx_was_reset;
  logic [1:0]  init_count;

  eth_sync core_side_sync (
    .clk(clk_core), .rst_n(rst_core_n), .in(request_toggle), .out(request_seen)
  );

  // A request pending over a core or transmit reset is absorbed and answered with status 3.
  // core_busy is set beside the state rather than decoded from it, because it crosses to the
  // transmit side and must leave a register.
  always_ff @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n) begin
      core_state      <= CORE_INIT;
      core_busy       <= 1'b0;
      init_count      <= '0;
      last_request    <= 1'b0;
      ack_toggle      <= 1'b0;
      tx_was_reset    <= 1'b0;
      reg_req_valid   <= 1'b0;
      reg_req_write   <= 1'b0;
      reg_req_addr    <= '0;
      reg_req_wdata   <= '0;
      response_rdata  <= '0;
      response_status <= ST_CORE_RESET;
    end else begin
      case (core_state)
        // let the request synchronizer refill before trusting it
        CORE_INIT: begin
          last_request <= request_seen;
          ack_toggle   <= request_seen;
          init_count   <= init_count + 1'b1;
          if (&init_count) core_state <= CORE_IDLE;
        end

        CORE_IDLE:
          if (!tx_running) begin
            last_request <= request_seen;
            ack_toggle   <= request_seen;
          end else if (request_seen != last_request) begin
            last_request  <= request_seen;
            tx_was_reset  <= 1'b0;
            reg_req_valid <= 1'b1;
            reg_req_write <= bundle_write;
            reg_req_addr  <= bundle_addr;
            reg_req_wdata <= bundle_wdata;
            core_state    <= CORE_BUS;
            core_busy     <= 1'b1;
          end

        CORE_BUS: begin
          if (!tx_running) tx_was_reset <= 1'b1;
          if (reg_req_ready) begin
            reg_req_valid <= 1'b0;
            core_state    <= CORE_RESPONSE;
          end
        end

        default: begin
          if (!tx_running) tx_was_reset <= 1'b1;
          if (reg_rsp_valid) begin
            response_rdata  <= reg_rsp_rdata;
            response_status <= {1'b0, reg_rsp_status};
            core_state      <= CORE_IDLE;
            core_busy       <= 1'b0;
            if (tx_was_reset || !tx_running) begin
              last_request <= request_seen;
              ack_toggle   <= request_seen;
            end else begin
              ack_toggle <= last_request;
            end
          end
        end
      endcase
    end

endmodule
