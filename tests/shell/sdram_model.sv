// SDR SDRAM model with timing checks
`timescale 1ns / 1ps
module sdram_model #(
  parameter int    CAS_LATENCY = 3,
  parameter int    T_RCD = 2,
  parameter int    T_RP  = 2,
  parameter int    T_RAS = 6,
  parameter int    T_RC  = 8,
  parameter int    T_WR  = 2,
  parameter int    T_RFC = 9,
  parameter int    T_MRD = 2,
  parameter real   PERIOD_NS  = 7.5,
  parameter real   REFRESH_NS = 15625.0,
  parameter real   T_AC_NS    = 5.4,
  parameter real   T_OH_NS    = 3.0,
  parameter real   T_IS_NS    = 1.5,
  parameter real   T_IH_NS    = 0.8
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [11:0] a,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_in,
  output logic [31:0] dq_out,
  output logic        dq_drive
);

  bit [31:0] storage [0:4194303];

  int errors = 0;
  int refreshes = 0;
  int occupied_edges = 0;
  int edges = 0;

  logic        mode_set = 1'b0;
  logic        bank_open [4];
  logic [11:0] open_row [4];
  longint      last_activate [4];
  longint      last_precharge [4];
  longint      last_write [4];
  longint      last_refresh = -100;
  longint      last_mode = -100;
  longint      edge_count = 0;
  realtime     last_refresh_time = 0.0;
  realtime     last_input_change = 0.0;
  realtime     last_edge_time = -100.0;

  // pending read words, by edge
  logic        read_due [CAS_LATENCY+1];
  logic [21:0] read_word [CAS_LATENCY+1];

  initial begin
    dq_out = 'x;
    dq_drive = 1'b0;
    for (int b = 0; b < 4; b++) begin
      bank_open[b] = 1'b0;
      open_row[b] = '0;
      last_activate[b] = -100;
      last_precharge[b] = -100;
      last_write[b] = -100;
    end
    for (int i = 0; i <= CAS_LATENCY; i++) read_due[i] = 1'b0;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("%0t sdram_model ERROR: %s", $time, message);
  endtask

  // check input setup and hold around the clock
  always @(cs_n, ras_n, cas_n, we_n, ba, a, dqm) begin
    last_input_change = $realtime;
    if ($realtime - last_edge_time < T_IH_NS && cke && $realtime > 0)
      fail($sformatf("hold violated, %0.2f ns after the edge", $realtime - last_edge_time));
  end

  logic        drive_due;
  logic [31:0] drive_word;

  always @(posedge clk) begin
    logic [3:0] command;
    logic [21:0] word;
    logic [31:0] lanes;
    edges++;
    edge_count++;
    last_edge_time = $realtime;
    if (cke && $realtime - last_input_change < T_IS_NS && $realtime > 100.0)
      fail($sformatf("setup violated, %0.2f ns before the edge", $realtime - last_input_change));

    // drive read data due at this edge
    for (int i = 0; i < CAS_LATENCY; i++) begin
      read_due[i] = read_due[i+1];
      read_word[i] = read_word[i+1];
    end
    read_due[CAS_LATENCY] = 1'b0;
    drive_due = read_due[0];
    drive_word = storage[read_word[0]];

    command = {cs_n, ras_n, cas_n, we_n};
    if (cke && !cs_n) begin
      case (command[2:0])
        3'b011: begin
          if (!mode_set) fail("activate before the mode register is set");
          if (bank_open[ba]) fail("activate to an open bank");
          if (edge_count - last_precharge[ba] < T_RP) fail("tRP violated");
          if (edge_count - last_activate[ba] < T_RC) fail("tRC violated");
          if (edge_count - last_refresh < T_RFC) fail("tRFC violated before activate");
          if (edge_count - last_mode < T_MRD) fail("tMRD violated");
          bank_open[ba] = 1'b1;
          open_row[ba] = a;
          last_activate[ba] = edge_count;
        end
        3'b101, 3'b100: begin
          if (!bank_open[ba]) fail("read or write to a closed bank");
          if (edge_count - last_activate[ba] < T_RCD) fail("tRCD violated");
          if (a[10]) fail("auto precharge is not expected");
          word = {open_row[ba], a[7:6], ba, a[5:0]};
          if (command[0] == 1'b0) begin
            lanes = {{8{!dqm[3]}}, {8{!dqm[2]}}, {8{!dqm[1]}}, {8{!dqm[0]}}};
            storage[word] = (storage[word] & ~lanes) | (dq_in & lanes);
            last_write[ba] = edge_count;
            if (^dq_in === 1'bx) fail("unknown write data");
          end else begin
            read_due[CAS_LATENCY-1] = 1'b1;
            read_word[CAS_LATENCY-1] = word;
          end
        end
        3'b010: begin
          for (int b = 0; b < 4; b++)
            if (a[10] || b == ba) begin
              if (bank_open[b] && edge_count - last_activate[b] < T_RAS) fail("tRAS violated");
              if (bank_open[b] && edge_count - last_write[b] < T_WR) fail("tWR violated");
              bank_open[b] = 1'b0;
              last_precharge[b] = edge_count;
            end
        end
        3'b001: begin
          for (int b = 0; b < 4; b++) begin
            if (bank_open[b]) fail("refresh with an open bank");
            if (edge_count - last_precharge[b] < T_RP) fail("tRP violated before refresh");
          end
          if (edge_count - last_refresh < T_RFC) fail("tRFC violated");
          if (mode_set && $realtime - last_refresh_time > REFRESH_NS)
            fail($sformatf("refresh interval %0.1f ns", $realtime - last_refresh_time));
          last_refresh = edge_count;
          last_refresh_time = $realtime;
          refreshes++;
        end
        3'b000: begin
          for (int b = 0; b < 4; b++)
            if (bank_open[b]) fail("mode register set with an open bank");
          if (a != 12'h030) fail($sformatf("unexpected mode word %h", a));
          mode_set = 1'b1;
          last_mode = edge_count;
          last_refresh_time = $realtime;
        end
        default: ;
      endcase
    end

    // count edges with a row open or a precharge or refresh running
    if (bank_open[0] || bank_open[1] || bank_open[2] || bank_open[3]
        || edge_count - last_refresh < T_RFC
        || edge_count - last_precharge[0] < T_RP || edge_count - last_precharge[1] < T_RP
        || edge_count - last_precharge[2] < T_RP || edge_count - last_precharge[3] < T_RP)
      occupied_edges++;

    if (mode_set && $realtime - last_refresh_time > REFRESH_NS + 1000.0 && refreshes > 0) begin
      fail("refresh overdue");
      last_refresh_time = $realtime;
    end
  end

  // hold the last word for tOH, then drive the next after tAC
  always @(posedge clk) begin
    #(T_OH_NS);
    dq_out = 'x;
    dq_drive = drive_due;
  end

  always @(posedge clk) begin
    #(T_AC_NS);
    if (dq_drive) dq_out = drive_word;
  end

  // lose the contents and the mode on a new power-up sequence
  always @(negedge cke)
    mode_set = 1'b0;

endmodule
