// SDR SDRAM on the board
`timescale 1ns / 1ps

// transport delay of a group of board lines
module sdram_line #(
  parameter int WIDTH = 1
) (
  input  logic [WIDTH-1:0] in,
  input  real              delay,
  output logic [WIDTH-1:0] out
);

`ifdef VERILATOR
  // An always block waits out the delay of its assignment in Verilator and
  // misses the changes in between, so every change gets its own process.
  task automatic carry(input logic [WIDTH-1:0] value, input real wait_ns);
    fork
      #(wait_ns) out = value;
    join_none
  endtask

  always @(in) carry(in, delay);
`else
  always @(in) out <= #(delay) in;
`endif

endmodule

// Part of 4 banks of 4,096 rows of 256 words of 32 bits, seen from the FPGA
// pins. The pad cell models have no delay, so the board delays of the SDRAM
// timing budget are applied here: every FPGA output reaches the part T_CO +
// FLIGHT after its pad register's edge, and read data reaches the FPGA pad
// FLIGHT + SKEW + late after the part drives it, where late is 0 unless
// +sdram_late=<ns> is given. SKEW is taken on the read data, the corner of
// the budget's smallest margin.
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
  parameter realtime T_OH = 3.0,
  parameter realtime T_IS = 1.5,
  parameter realtime T_IH = 0.8,
  parameter realtime T_CO = 4.5,
  parameter realtime FLIGHT = 0.5,
  parameter realtime SKEW = 0.3
) (
  input  logic        fpga_clk,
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
  longint edges = 0;
  longint occupied_edges = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= 20) $display("sdram_model: error at %0.1f ns, edge %0d: %s", $realtime, edges, message);
  endtask

  // board lines to the part
  real out_delay = T_CO + FLIGHT;
  real back_delay = FLIGHT + SKEW;
  real late = 0.0;

  initial begin
    if ($value$plusargs("sdram_late=%f", late)) back_delay = back_delay + late;
    $display("sdram_model: commands and write data %0.2f ns after the pad register, read data %0.2f ns back (late %0.2f)",
             out_delay, back_delay, late);
  end

  // Only the rising edge of the part's clock is used, so the clock falls
  // again at the next rising edge of the pin, which adds no time step of its
  // own. The period must stay above the delay.
  logic part_clk = 1'b0;
  always @(posedge clk) begin
    part_clk <= 1'b0;
    #(T_CO + FLIGHT) part_clk <= 1'b1;
  end

  logic        part_cke;
  logic [3:0]  part_command;
  logic [1:0]  part_ba;
  logic [11:0] part_a;
  logic [3:0]  part_dqm;
  logic [31:0] part_dq;

  sdram_line #(1)  cke_line     (.in(cke), .delay(out_delay), .out(part_cke));
  sdram_line #(4)  command_line (.in({cs_n, ras_n, cas_n, we_n}), .delay(out_delay), .out(part_command));
  sdram_line #(2)  bank_line    (.in(ba), .delay(out_delay), .out(part_ba));
  sdram_line #(12) address_line (.in(a), .delay(out_delay), .out(part_a));
  sdram_line #(4)  mask_line    (.in(dqm), .delay(out_delay), .out(part_dqm));
  sdram_line #(32) data_line    (.in(dq), .delay(out_delay), .out(part_dq));

  // read data back to the FPGA pads
  logic [31:0] drive_value = '0;
  logic [3:0]  drive_enable = '0;
  logic        drive_valid = 1'b0;
  logic [31:0] pad_value;
  logic [3:0]  pad_enable;
  logic        pad_valid;

  sdram_line #(32) value_line  (.in(drive_value), .delay(back_delay), .out(pad_value));
  sdram_line #(4)  enable_line (.in(drive_enable), .delay(back_delay), .out(pad_enable));
  sdram_line #(1)  valid_line  (.in(drive_valid), .delay(back_delay), .out(pad_valid));

  for (genvar b = 0; b < 4; b++) begin : byte_drive
    assign dq[8*b +: 8] = pad_enable[b] === 1'b1 ? pad_value[8*b +: 8] : 8'bz;
  end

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
  bit          word_due = 1'b0;
  logic [31:0] word_value;
  logic [3:0]  word_enable;
  event        drive_edge;
  bit          drive_idle = 1'b0;

  // write burst in progress
  int          write_left = 0;
  logic [1:0]  write_bank;
  logic [21:0] write_address;

  // input setup and hold at the part
  realtime last_edge_time = -100.0;
  realtime last_input_change = -100.0;

  function automatic int word_index(input logic [1:0] bank, input logic [11:0] row, input logic [7:0] column);
    return (int'(bank) * 4096 + int'(row)) * 256 + int'(column);
  endfunction

  task automatic write_word(input int index, input logic [31:0] data, input logic [3:0] mask);
    logic [31:0] lanes;
    lanes = {{8{!mask[3]}}, {8{!mask[2]}}, {8{!mask[1]}}, {8{!mask[0]}}};
    if ($isunknown(data & lanes)) report($sformatf("unknown write data %h under mask %b", data, mask));
    memory[index] = (memory[index] & ~lanes) | (data & lanes);
    written[index] = 1'b1;
    writes++;
  endtask

  always @(part_command, part_ba, part_a, part_dqm) begin
    if (part_cke === 1'b1 && $realtime - last_edge_time < T_IH)
      report($sformatf("input hold %0.2f ns after the edge", $realtime - last_edge_time));
    last_input_change = $realtime;
  end

  always @(posedge part_cke) cke_high_since = $realtime;
  always @(negedge part_cke) begin
    initialized = 1'b0;
    precharged_all = 1'b0;
    init_refreshes = 0;
    mode_set = 1'b0;
    last_refresh_time = -1.0;
  end

  always @(posedge part_clk) begin
    logic [3:0] command;
    int         index;
    edges++;
    last_edge_time = $realtime;
    if (part_cke === 1'b1 && $realtime - last_input_change < T_IS)
      report($sformatf("input setup %0.2f ns before the edge", $realtime - last_input_change));

    // shift the read pipeline and the mask history
    for (int i = 0; i < 7; i++) begin
      read_word[i]  = read_word[i + 1];
      read_valid[i] = read_valid[i + 1];
    end
    read_valid[7] = 1'b0;
    for (int i = 3; i > 0; i--) dqm_history[i] = dqm_history[i - 1];
    dqm_history[0] = part_dqm;
    word_due = read_valid[0];
    word_value = read_word[0];
    word_enable = ~dqm_history[2];
    if (word_due || !drive_idle) -> drive_edge;

    // write data of a burst
    if (write_left > 0 && !(part_cke && !part_command[3] && (!part_command[2] || !part_command[1]))) begin
      write_address = write_address + 1;
      write_word(int'({write_bank, write_address[19:8], write_address[7:0]}), part_dq, part_dqm);
      last_write_data[write_bank] = edges;
      write_left--;
    end

    command = part_command[3] ? 4'b1111 : part_command;
    if (part_cke) case (command)
      4'b0011: begin
        // activate
        if (!initialized) report("activate before initialization");
        if (row_open[part_ba]) report($sformatf("activate of bank %0d with row %0d open", part_ba, open_row[part_ba]));
        if (edges - last_precharge[part_ba] < T_RP)
          report($sformatf("tRP %0d on bank %0d", edges - last_precharge[part_ba], part_ba));
        if (edges - last_activate[part_ba] < T_RC)
          report($sformatf("tRC %0d on bank %0d", edges - last_activate[part_ba], part_ba));
        if (edges - last_refresh < T_RFC) report($sformatf("tRFC %0d before activate", edges - last_refresh));
        if (edges - last_mode < T_MRD) report("tMRD before activate");
        row_open[part_ba] = 1'b1;
        open_row[part_ba] = part_a;
        last_activate[part_ba] = edges;
      end
      4'b0101, 4'b0100: begin
        // read or write
        bit is_write;
        is_write = command == 4'b0100;
        if (!initialized) report("access before initialization");
        if (!row_open[part_ba]) report($sformatf("access to bank %0d with no open row", part_ba));
        if (edges - last_activate[part_ba] < T_RCD)
          report($sformatf("tRCD %0d on bank %0d", edges - last_activate[part_ba], part_ba));
        index = word_index(part_ba, open_row[part_ba], part_a[7:0]);
        if (is_write) begin
          write_word(index, part_dq, part_dqm);
          last_write_data[part_ba] = edges;
          write_left = burst_length - 1;
          write_bank = part_ba;
          write_address = {2'b00, open_row[part_ba], part_a[7:0]};
        end else begin
          write_left = 0;
          for (int beat = 0; beat < burst_length; beat++) begin
            int column_index;
            column_index = word_index(part_ba, open_row[part_ba], 8'(int'(part_a[7:0]) + beat));
            if (!written[column_index]) unwritten_reads++;
            read_word[CAS_LATENCY - 1 + beat]  = memory[column_index];
            read_valid[CAS_LATENCY - 1 + beat] = 1'b1;
          end
          reads += burst_length;
        end
        if (part_a[10]) begin
          row_open[part_ba] = 1'b0;
          last_precharge[part_ba] = edges + (is_write ? T_WR + burst_length - 1 : burst_length);
        end
      end
      4'b0010: begin
        // precharge one bank or all
        for (int b = 0; b < 4; b++)
          if (part_a[10] || part_ba == 2'(b)) begin
            if (row_open[b] && edges - last_activate[b] < T_RAS)
              report($sformatf("tRAS %0d on bank %0d", edges - last_activate[b], b));
            if (row_open[b] && edges - last_write_data[b] < T_WR)
              report($sformatf("tWR %0d on bank %0d", edges - last_write_data[b], b));
            row_open[b] = 1'b0;
            last_precharge[b] = edges;
          end
        if (part_a[10] && !initialized) begin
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
        if (part_a[6:4] != 3'(CAS_LATENCY)) report($sformatf("CAS latency %0d", part_a[6:4]));
        if (part_a[3]) report("interleaved burst");
        case (part_a[2:0])
          3'd0: burst_length = 1;
          3'd1: burst_length = 2;
          3'd2: burst_length = 4;
          3'd3: burst_length = 8;
          default: report($sformatf("burst length code %0d", part_a[2:0]));
        endcase
        if (part_a[9]) burst_length = 1;
        last_mode = edges;
        mode_set = 1'b1;
      end
      default: ;
    endcase

    // count edges with a row open or a precharge or refresh running
    if (row_open[0] || row_open[1] || row_open[2] || row_open[3] || edges - last_refresh < T_RFC
        || edges - last_precharge[0] < T_RP || edges - last_precharge[1] < T_RP
        || edges - last_precharge[2] < T_RP || edges - last_precharge[3] < T_RP)
      occupied_edges++;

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

  // Drive each read word from tAC after its edge to tOH after the next one,
  // and unknown data in between, so that a word taken outside its window is
  // wrong. The edge process starts both steps after its update of word_due,
  // and only while a word is due or still driven, because an idle step
  // changes nothing and would cost two time steps a cycle.
  always @(drive_edge) begin
    #(T_OH);
    drive_valid = 1'b0;
    drive_value = 'x;
    drive_enable = word_due ? word_enable : 4'b0000;
    drive_idle = !word_due;
  end

  always @(drive_edge) begin
    #(T_AC);
    if (word_due) begin
      drive_value = word_value;
      drive_valid = word_enable != 4'b0000;
    end
  end

  // read window at the FPGA pads, against the edges of the FPGA clock
  realtime valid_since = 0.0;
  realtime last_capture = 0.0;
  bit      captured = 1'b0;
  longint  words_returned = 0;
  longint  words_missed = 0;
  realtime worst_setup = 1.0e9;
  realtime worst_hold = 1.0e9;

  always @(posedge pad_valid) begin
    valid_since = $realtime;
    captured = 1'b0;
  end

  always @(posedge fpga_clk) if (pad_valid === 1'b1) begin
    if (!captured && $realtime - valid_since < worst_setup) worst_setup = $realtime - valid_since;
    captured = 1'b1;
    last_capture = $realtime;
  end

  always @(negedge pad_valid) begin
    words_returned++;
    if (!captured) words_missed++;
    if (!captured)
      report($sformatf("read word valid at the pads from %0.2f ns for %0.2f ns with no FPGA clock edge", valid_since,
                       $realtime - valid_since));
    else if ($realtime - last_capture < worst_hold) worst_hold = $realtime - last_capture;
  end

  final
    if (words_returned > words_missed)
      $display("sdram_model: %0d read words at the pads, %0d missed, worst setup %0.2f ns, worst hold %0.2f ns",
               words_returned, words_missed, worst_setup, worst_hold);
    else if (words_returned > 0)
      $display("sdram_model: %0d read words at the pads, every one missed", words_returned);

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
