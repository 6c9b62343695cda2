// Ethernet host port
module host_port (
  input  logic         clk_eth_tx,
  input  logic         clk_eth_tx90,
  input  logic         eth_rx_reset_async,
  input  logic         eth_tx_reset_async,

  // RGMII and management
  input  logic         rgmii_rxc,
  input  logic         rgmii_rx_ctl,
  input  logic [3:0]   rgmii_rxd,
  output logic         rgmii_txc,
  output logic         rgmii_tx_ctl,
  output logic [3:0]   rgmii_txd,
  output logic         mdc,
  input  logic         mdio_i,
  output logic         mdio_o,
  output logic         mdio_oe,
  output logic         phy_reset_n,

  // core domain
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic         reg_req_valid,
  input  logic         reg_req_ready,
  output logic         reg_req_write,
  output logic [23:2]  reg_req_addr,
  output logic [31:0]  reg_req_wdata,
  input  logic         reg_rsp_valid,
  input  logic [31:0]  reg_rsp_rdata,
  input  logic [1:0]   reg_rsp_status,
  input  logic         record_valid,
  output logic         record_ready,
  input  logic [127:0] record_data,

  output logic [4:0]   domain_reset
);

  localparam int FRAME_BITS  = 12;
  localparam int RECORD_BITS = 9;

  // 10 ms at 125 MHz
  localparam int PHY_RESET_CYCLES = 1_250_000;

  // resets
  logic rst_tx_n;
  logic rst_rx_n;
  logic rst_frames_tx_n;
  logic rst_tx_core_n;

  // A transmit reset also clears the receive side, which shares the frame FIFO with it. Both
  // requests are transmit-domain registers and each gets its own synchronizer.
  logic rx_pending;

  reset_sync tx_reset (.clk(clk_eth_tx), .reset_async(eth_tx_reset_async), .rst_n(rst_tx_n), .pending());
  reset_sync #(.SOURCES(2)) rx_reset (
    .clk(rgmii_rxc), .reset_async({eth_rx_reset_async, eth_tx_reset_async}), .rst_n(rst_rx_n),
    .pending(rx_pending)
  );

  // Hold the frame FIFO's transmit side in reset from either request until the receive side has
  // been through its reset. rgmii_rxc stops with the PHY, and a transmit side released first
  // would take the receive side's old pointers for frames.
  reset_sync frames_reset (
    .clk(clk_eth_tx), .reset_async(rx_pending), .rst_n(rst_frames_tx_n), .pending()
  );
  reset_sync core_side_reset (
    .clk(clk_core), .reset_async(eth_tx_reset_async), .rst_n(rst_tx_core_n), .pending()
  );

  // Give each transmit-side block its own copy of its reset, one cycle
  // later, so that each copy is placed by its block. One reset net across
  // the whole port missed the 8 ns recovery time at full size. The keep
  // stops synthesis merging the copies back into one.
  localparam int TX_COPIES     = 6;
  localparam int FRAMES_COPIES = 2;

  logic [TX_COPIES-1:0]     tx_copy_n;
  logic [FRAMES_COPIES-1:0] frames_copy_n;

  for (genvar copy = 0; copy < TX_COPIES; copy++) begin : tx_reset_copies
    logic copy_n;

    (* keep *) always_ff @(posedge clk_eth_tx or negedge rst_tx_n)
      if (!rst_tx_n) copy_n <= 1'b0;
      else           copy_n <= 1'b1;

    assign tx_copy_n[copy] = copy_n;
  end

  for (genvar copy = 0; copy < FRAMES_COPIES; copy++) begin : frames_reset_copies
    logic copy_n;

    (* keep *) always_ff @(posedge clk_eth_tx or negedge rst_frames_tx_n)
      if (!rst_frames_tx_n) copy_n <= 1'b0;
      else                  copy_n <= 1'b1;

    assign frames_copy_n[copy] = copy_n;
  end

  // transmit side seen from the core, cleared at once by the reset
  logic tx_running_core;

  always_ff @(posedge clk_core or negedge rst_tx_core_n)
    if (!rst_tx_core_n) tx_running_core <= 1'b0;
    else                tx_running_core <= 1'b1;

  // Reset the PHY once after configuration, from power-up values, so that no domain reset
  // drops the link.
  /* verilator lint_off PROCASSINIT */
  logic [20:0] phy_reset_count = '0;
  logic        phy_released = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_eth_tx)
    if (phy_reset_count == 21'(PHY_RESET_CYCLES)) phy_released    <= 1'b1;
    else                                          phy_reset_count <= phy_reset_count + 1'b1;

  assign phy_reset_n = phy_released;

  // receive path
  logic                rx_dv;
  logic                rx_er;
  logic [7:0]          rx_byte;
  logic                frame_write;
  logic [8:0]          frame_write_data;
  logic                frame_commit;
  logic                frame_discard;
  logic [FRAME_BITS:0] frame_free;
  logic                rx_drop_toggle;

  eth_rgmii_rx rgmii_in (
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rst_n(rst_rx_n),
    .rx_dv, .rx_er, .rx_data(rx_byte)
  );

  eth_rx_mac #(.DEPTH_BITS(FRAME_BITS)) rx_mac (
    .clk(rgmii_rxc), .rst_n(rst_rx_n),
    .rx_dv, .rx_er, .rx_data(rx_byte),
    .fifo_write(frame_write), .fifo_data(frame_write_data),
    .fifo_commit(frame_commit), .fifo_discard(frame_discard), .fifo_free(frame_free),
    .drop_toggle(rx_drop_toggle)
  );

  // frames cross to the transmit clock
  logic                frame_valid_rx;
  logic [8:0]          frame_data_rx;
  logic                frame_pop;

  // the parser needs no fill count
  /* verilator lint_off UNUSEDSIGNAL */
  logic [FRAME_BITS:0] frames_written;
  /* verilator lint_on UNUSEDSIGNAL */

  async_fifo #(.WIDTH(9), .DEPTH(1 << FRAME_BITS)) frame_fifo (
    .wr_clk(rgmii_rxc), .wr_rst_n(rst_rx_n),
    .wr_en(frame_write), .wr_data(frame_write_data),
    .wr_commit(frame_commit), .wr_discard(frame_discard), .wr_free(frame_free),
    .rd_clk(clk_eth_tx), .rd_rst_n(frames_copy_n[0]),
    .rd_valid(frame_valid_rx), .rd_data(frame_data_rx), .rd_take(frame_pop),
    .rd_written(frames_written)
  );

  // Receive drops cross as a toggle. The synchronizer and the edge flop
  // take no reset, like the toggle, so no reset of either side is counted
  // as a drop.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] drop_sync = '0;
  /* verilator lint_on PROCASSINIT */
  logic       rx_dropped;

  always_ff @(posedge clk_eth_tx) drop_sync <= {drop_sync[1:0], rx_drop_toggle};

  assign rx_dropped = drop_sync[2] ^ drop_sync[1];

  // decision records cross from the core
  logic                 record_write;
  logic [RECORD_BITS:0] record_free;
  logic                 record_valid_tx;
  logic [127:0]         record_data_tx;
  logic                 record_pop;
  logic [RECORD_BITS:0] records_written;

  assign record_ready = rst_core_n && tx_running_core && record_free != '0;
  assign record_write = record_valid && record_ready;

  async_fifo #(.WIDTH(128), .DEPTH(1 << RECORD_BITS), .REFILL_ON_TAKE(1'b0)) record_fifo (
    .wr_clk(clk_core), .wr_rst_n(rst_tx_core_n),
    .wr_en(record_write), .wr_data(record_data),
    .wr_commit(record_write), .wr_discard(1'b0), .wr_free(record_free),
    .rd_clk(clk_eth_tx), .rd_rst_n(tx_copy_n[0]),
    .rd_valid(record_valid_tx), .rd_data(record_data_tx), .rd_take(record_pop),
    .rd_written(records_written)
  );

  // commands
  logic        reply_valid;
  logic        reply_arp;
  logic [47:0] reply_mac;
  logic [31:0] reply_ip;
  logic [15:0] reply_port;
  logic [7:0]  reply_opcode;
  logic [2:0]  reply_status;
  logic [31:0] reply_sequence;
  logic [31:0] reply_address;
  logic [31:0] reply_count;
  logic [8:0]  reply_words;
  logic        reply_taken;
  logic        reply_done;
  logic        framer_idle;
  logic        data_write;
  logic [7:0]  data_index;
  logic [31:0] data_value;
  logic [47:0] mac_address;
  logic [31:0] ip_address;
  logic        subscribed;
  logic [47:0] subscriber_mac;
  logic [31:0] subscriber_ip;
  logic [15:0] subscriber_port;
  logic        record_dropped;
  logic        access_start;
  logic        access_write;
  logic [23:2] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic [31:0] access_rdata;
  logic [2:0]  access_status;
  logic        mdio_start;
  logic        mdio_write;
  logic [4:0]  mdio_phy;
  logic [4:0]  mdio_register;
  logic [15:0] mdio_data;
  logic        mdio_busy;
  logic [15:0] mdio_result;

  eth_command command (
    .clk(clk_eth_tx), .rst_n(tx_copy_n[1]),
    .rx_valid(frame_valid_rx), .rx_data(frame_data_rx), .rx_pop(frame_pop),
    .rx_flush(!frames_copy_n[1]), .rx_dropped,
    .reply_valid, .reply_arp, .reply_mac, .reply_ip, .reply_port, .reply_opcode,
    .reply_status, .reply_sequence, .reply_address, .reply_count, .reply_words,
    .reply_taken, .reply_done, .framer_idle,
    .data_write, .data_index, .data_value,
    .mac_address, .ip_address,
    .subscribed, .subscriber_mac, .subscriber_ip, .subscriber_port, .record_dropped,
    .access_start, .access_write, .access_addr, .access_wdata,
    .access_done, .access_rdata, .access_status,
    .mdio_start, .mdio_write, .mdio_phy, .mdio_register, .mdio_data,
    .mdio_busy, .mdio_result,
    .domain_reset
  );

  eth_reg_bridge bridge (
    .clk_tx(clk_eth_tx), .rst_tx_n(tx_copy_n[2]),
    .access_start, .access_write, .access_addr, .access_wdata,
    .access_done, .access_rdata, .access_status,
    .clk_core, .rst_core_n, .tx_running(tx_running_core),
    .reg_req_valid, .reg_req_ready, .reg_req_write, .reg_req_addr, .reg_req_wdata,
    .reg_rsp_valid, .reg_rsp_rdata, .reg_rsp_status
  );

  eth_mdio management (
    .clk(clk_eth_tx), .rst_n(tx_copy_n[3]),
    .start(mdio_start), .write(mdio_write), .phy(mdio_phy), .register(mdio_register),
    .data(mdio_data), .busy(mdio_busy), .result(mdio_result),
    .mdc, .mdio_i, .mdio_o, .mdio_oe
  );

  // transmit path
  logic       frame_valid;
  logic [7:0] frame_byte;
  logic       frame_last;
  logic       frame_start;
  logic       frame_done;
  logic       tx_en;
  logic [7:0] tx_data;

  eth_framer #(.RECORD_BITS(RECORD_BITS)) framer (
    .clk(clk_eth_tx), .rst_n(tx_copy_n[4]),
    .mac_address, .ip_address,
    .reply_valid, .reply_arp, .reply_mac, .reply_ip, .reply_port, .reply_opcode,
    .reply_status, .reply_sequence, .reply_address, .reply_count, .reply_words,
    .reply_taken, .reply_done, .framer_idle,
    .data_write, .data_index, .data_value,
    .subscribed, .subscriber_mac, .subscriber_ip, .subscriber_port,
    .record_valid(record_valid_tx), .record_data(record_data_tx),
    .record_written(records_written), .record_pop, .record_dropped,
    .frame_valid, .frame_byte, .frame_last, .frame_start, .frame_done
  );

  eth_tx_mac tx_mac (
    .clk(clk_eth_tx), .rst_n(tx_copy_n[5]),
    .frame_valid, .frame_byte, .frame_last, .frame_start, .frame_done,
    .tx_en, .tx_data
  );

  eth_rgmii_tx rgmii_out (
    .clk_eth_tx, .clk_eth_tx90, .tx_en, .tx_data,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd
  );

endmodule
