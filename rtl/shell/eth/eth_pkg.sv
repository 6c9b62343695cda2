// Host port constants
package eth_pkg;

  // default addresses
  localparam logic [47:0] DEFAULT_MAC = 48'h02_4C_56_4E_54_01;
  localparam logic [31:0] DEFAULT_IP  = 32'hC0_A8_0A_02;

  // UDP ports and datagram magic
  localparam logic [15:0] COMMAND_PORT  = 16'd5000;
  localparam logic [15:0] DECISION_PORT = 16'd5001;
  localparam logic [15:0] COMMAND_MAGIC = 16'h4C43;
  localparam logic [15:0] RECORD_MAGIC  = 16'h4C44;

  // command opcodes
  localparam logic [7:0] OP_READ      = 8'd1;
  localparam logic [7:0] OP_WRITE     = 8'd2;
  localparam logic [7:0] OP_SUBSCRIBE = 8'd3;
  localparam logic [7:0] OP_COMMIT    = 8'd4;

  // reply status
  localparam logic [2:0] ST_DONE       = 3'd0;
  localparam logic [2:0] ST_REFUSED    = 3'd1;
  localparam logic [2:0] ST_NO_REG     = 3'd2;
  localparam logic [2:0] ST_CORE_RESET = 3'd3;
  localparam logic [2:0] ST_MALFORMED  = 3'd4;

  // Bank commits are carried out as a register write of the bank number here.
  localparam logic [23:0] COMMIT_ADDRESS = 24'h000020;

  // host-port registers
  localparam logic [23:0] HOST_BASE       = 24'h200000;
  localparam logic [23:0] REG_DOMAIN      = 24'h200000;
  localparam logic [23:0] REG_MAC_HIGH    = 24'h200004;
  localparam logic [23:0] REG_MAC_LOW     = 24'h200008;
  localparam logic [23:0] REG_IP          = 24'h20000C;
  localparam logic [23:0] REG_MDIO        = 24'h200010;
  localparam logic [23:0] REG_COUNTERS    = 24'h200014;

  // Ethernet CRC-32, reflected, one byte
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return value;
  endfunction

  // register left after the FCS of a good frame
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

endpackage
