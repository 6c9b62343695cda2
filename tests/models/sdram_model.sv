// SDR SDRAM model, 4 banks of 4,096 rows of 256 words of 32 bits
`timescale 1ns / 1ps
module sdram_model #(
  parameter int      CAS_LATENCY = 3,
  parameter int      T_RCD = 2,
  parameter int      T_RP  = 2,
  parameter int      T_RAS = 6,
  parameter int      T_RC  = 8,
  parameter int      T_WR  = 2,
  parameter int      T_RFC = 9,
  parameter int      T_MRD = 2,
  parameter realtime REFRESH_INTERVAL = 15625.0,
  parameter realtime POWER_UP = 100000.0,
  parameter realtime T_AC = 5.4,
  parameter realtime T_OH = 2.7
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
  inout  wire  [31:0] dq
);

  localparam int WORDS = 4 * 4096 * 256;

  logic [31:0] memory[WORDS];
  bit          written[WORDS];

  // results
  int     errors = 0;
  int     reads = 0;
  int     writes = 0;
  int     refreshes = 0;
  int     unwritten_reads = 0;
  int     inits = 0;
  int     stall_percent = 0;
  longint edges = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= 20) $display("sdram_model: error at %0.1f ns, edge %0d: %s", $realtime, edges, message);
  endtask

  // bank state
  bit          row_open[4];
  logic [11:0] open_row[4];
  longint      last_activate[4];
  longint      last_precharge[4];
  longint      last_write_data[4];
  longint      last_refresh = -1000;
  longint      last_mode = -1000;
  realtime     last_refresh_time = -1.0;
  realtime     worst_refresh_gap = 0.0;
  bit          refresh_missing = 1'b0;

  // initialization
  bit      initialized = 1'b0;
  bit      precharged_all = 1'b0;
  int      init_refreshes = 0;
  bit      mode_set = 1'b0;
  int      burst_length = 1;
  realtime cke_high_since = -1.0;

  // read pipeline, by edge of the data
  logic [31:0] read_word[8];
  bit          read_valid[8];
  logic [3:0]  dqm_history[4];

  // write burst in progress
  int          write_left = 0;
  logic [1:0]  write_bank;
  logic [21:0] write_address;

  logic [31:0] dq_value = '0;
  logic [3:0]  dq_enable = '0;
  for (genvar b = 0; b < 4; b++) begin : byte_drive
    assign dq[8*b +: 8] = dq_enable[b] ? dq_value[8*b +: 8] : 8'bz;
  end

  function automatic int word_index(input logic [1:0] bank, input logic [11:0] row, input logic [7:0] column);
    return (int'(bank) * 4096 + int'(row)) * 256 + int'(column);
  endfunction

  task automatic write_word(input int index, input logic [31:0] data, input logic [3:0] mask);
    for (int b = 0; b < 4; b++)
      if (!mask[b]) memory[index][8*b +: 8] = data[8*b +: 8];
    written[index] = 1'b1;
    writes++;
  endtask

  always @(posedge cke) cke_high_since = $realtime;
  always @(negedge cke) begin
    initialized = 1'b0;
    precharged_all = 1'b0;
    init_refreshes = 0;
    mode_set = 1'b0;
    last_refresh_time = -1.0;
  end

  always @(posedge clk) begin
    logic [3:0] command;
    int         index;
    edges++;

    // shift the read pipeline and the mask history
    for (int i = 0; i < 7; i++) begin
      read_word[i]  = read_word[i + 1];
      read_valid[i] = read_valid[i + 1];
    end
    read_valid[7] = 1'b0;
    for (int i = 3; i > 0; i--) dqm_history[i] = dqm_history[i - 1];
    dqm_history[0] = dqm;

    // drive read data tAC after the edge, hold it tOH after the next one
    if (read_valid[0]) begin
      dq_value  <= #(T_AC) read_word[0];
      dq_enable <= #(T_AC) ~dqm_history[2];
    end else begin
      dq_enable <= #(T_OH) 4'b0000;
    end

    // write data of a burst
    if (write_left > 0 && !(cke && !cs_n && (!ras_n || !cas_n))) begin
      write_address = write_address + 1;
      write_word(int'({write_bank, write_address[19:8], write_address[7:0]}), dq, dqm);
      last_write_data[write_bank] = edges;
      write_left--;
    end

    command = cs_n ? 4'b1111 : {1'b0, ras_n, cas_n, we_n};
    if (cke) case (command)
      4'b0011: begin
        // activate
        if (!initialized) report("activate before initialization");
        if (row_open[ba]) report($sformatf("activate of bank %0d with row %0d open", ba, open_row[ba]));
        if (edges - last_precharge[ba] < T_RP) report($sformatf("tRP %0d on bank %0d", edges - last_precharge[ba], ba));
        if (edges - last_activate[ba] < T_RC) report($sformatf("tRC %0d on bank %0d", edges - last_activate[ba], ba));
        if (edges - last_refresh < T_RFC) report($sformatf("tRFC %0d before activate", edges - last_refresh));
        if (edges - last_mode < T_MRD) report("tMRD before activate");
        row_open[ba] = 1'b1;
        open_row[ba] = a;
        last_activate[ba] = edges;
      end
      4'b0101, 4'b0100: begin
        // read or write
        bit is_write;
        is_write = command == 4'b0100;
        if (!initialized) report("access before initialization");
        if (!row_open[ba]) report($sformatf("access to bank %0d with no open row", ba));
        if (edges - last_activate[ba] < T_RCD) report($sformatf("tRCD %0d on bank %0d", edges - last_activate[ba], ba));
        index = word_index(ba, open_row[ba], a[7:0]);
        if (is_write) begin
          write_word(index, dq, dqm);
          last_write_data[ba] = edges;
          write_left = burst_length - 1;
          write_bank = ba;
          write_address = {2'b00, open_row[ba], a[7:0]};
        end else begin
          write_left = 0;
          for (int beat = 0; beat < burst_length; beat++) begin
            int column_index;
            column_index = word_index(ba, open_row[ba], 8'(int'(a[7:0]) + beat));
            if (!written[column_index]) unwritten_reads++;
            read_word[CAS_LATENCY - 1 + beat]  = memory[column_index];
            read_valid[CAS_LATENCY - 1 + beat] = 1'b1;
          end
          reads += burst_length;
        end
        if (a[10]) begin
          row_open[ba] = 1'b0;
          last_precharge[ba] = edges + (is_write ? T_WR + burst_length - 1 : burst_length);
        end
      end
      4'b0010: begin
        // precharge one bank or all
        for (int b = 0; b < 4; b++)
          if (a[10] || ba == 2'(b)) begin
            if (row_open[b] && edges - last_activate[b] < T_RAS)
              report($sformatf("tRAS %0d on bank %0d", edges - last_activate[b], b));
            if (row_open[b] && edges - last_write_data[b] < T_WR)
              report($sformatf("tWR %0d on bank %0d", edges - last_write_data[b], b));
            row_open[b] = 1'b0;
            last_precharge[b] = edges;
          end
        if (a[10] && !initialized) begin
          if (cke_high_since < 0.0 || $realtime - cke_high_since < POWER_UP)
            report("precharge before the power-up time");
          precharged_all = 1'b1;
        end
      end
      4'b0001: begin
        // auto refresh
        for (int b = 0; b < 4; b++) begin
          if (row_open[b]) report($sformatf("refresh with bank %0d open", b));
          if (edges - last_precharge[b] < T_RP) report("tRP before refresh");
        end
        if (edges - last_refresh < T_RFC) report($sformatf("tRFC %0d between refreshes", edges - last_refresh));
        if (initialized && last_refresh_time >= 0.0 && $realtime - last_refresh_time > worst_refresh_gap)
          worst_refresh_gap = $realtime - last_refresh_time;
        if (initialized && last_refresh_time >= 0.0 && $realtime - last_refresh_time > REFRESH_INTERVAL)
          report($sformatf("refresh gap of %0.1f ns", $realtime - last_refresh_time));
        last_refresh = edges;
        last_refresh_time = $realtime;
        refresh_missing = 1'b0;
        refreshes++;
        if (!initialized && precharged_all) init_refreshes++;
      end
      4'b0000: begin
        // mode register
        for (int b = 0; b < 4; b++) if (row_open[b]) report("mode register set with a bank open");
        if (!precharged_all) report("mode register set before precharge all");
        if (a[6:4] != 3'(CAS_LATENCY)) report($sformatf("CAS latency %0d", a[6:4]));
        if (a[3]) report("interleaved burst");
        case (a[2:0])
          3'd0: burst_length = 1;
          3'd1: burst_length = 2;
          3'd2: burst_length = 4;
          3'd3: burst_length = 8;
          default: report($sformatf("burst length code %0d", a[2:0]));
        endcase
        if (a[9]) burst_length = 1;
        last_mode = edges;
        mode_set = 1'b1;
      end
      default: ;
    endcase

    // the part is ready once it has two refreshes and its mode
    if (!initialized && mode_set && init_refreshes >= 2) begin
      initialized = 1'b1;
      inits++;
      last_refresh_time = $realtime;
      $display("sdram_model: initialized at %0.1f ns (burst length %0d)", $realtime, burst_length);
    end
    // report a missing refresh once, and keep measuring the gap for the worst case
    if (initialized && last_refresh_time >= 0.0 && $realtime - last_refresh_time > worst_refresh_gap)
      worst_refresh_gap = $realtime - last_refresh_time;
    if (initialized && last_refresh_time >= 0.0 && $realtime - last_refresh_time > REFRESH_INTERVAL + 1000.0
        && !refresh_missing) begin
      report($sformatf("no refresh for %0.1f ns", $realtime - last_refresh_time));
      refresh_missing = 1'b1;
    end
  end

  initial begin
    for (int b = 0; b < 4; b++) begin
      row_open[b] = 1'b0;
      last_activate[b] = -1000;
      last_precharge[b] = -1000;
      last_write_data[b] = -1000;
    end
    for (int i = 0; i < 8; i++) read_valid[i] = 1'b0;
  end

endmodule
