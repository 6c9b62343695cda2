// Memory port unit for out-of-context timing
module memory_unit (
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
  output logic         cke,
  output logic [3:0]   command,
  output logic [1:0]   bank,
  output logic [11:0]  address,
  output logic [3:0]   dqm,
  output logic [31:0]  dq_out,
  output logic         dq_drive,
  input  logic [31:0]  dq_in
);

  logic         port_cancel;
  logic         port_open;
  logic         request_valid;
  logic         request_take;
  logic         request_write;
  logic [23:4]  request_addr;
  logic [4:0]   request_beats;
  logic         beat_valid;
  logic         beat_take;
  logic [127:0] beat_data;
  logic [15:0]  beat_mask;
  logic         read_push;
  logic [127:0] read_data;

  memory_bridge bridge (.*);

  sdram_controller sdram (.clk(clk_mem), .rst_n(rst_mem_n), .*);

endmodule
