// Memory port testbench: bridge, controller, pads and SDRAM model
`timescale 1ns / 1ps
module memory_tb #(
  parameter int LATENCY_ERROR = 0
);

  // run length and load, set from the command line
  int     seed = 1;
  int     requests = 4000;
  int     load_run = 0;
  real    core_period = 20.003;
  real    mem_period = 7.5;

  logic clk_core = 0;
  logic clk_mem = 0;
  logic clk_mem_shifted = 0;

  initial begin
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("requests=%d", requests)) ;
    if ($value$plusargs("load=%d", load_run)) ;
  end

  always #(core_period / 2.0) clk_core = ~clk_core;

  // Change the port inputs a little after the rising edge, with blocking
  // assignments. Verilator runs a nonblocking assignment of an initial block
  // and its tasks as a blocking one, so a change at the edge itself can be
  // sampled by the flops of that edge.
  real    drive_delay = 1.0;

  task automatic next_cycle();
    @(posedge clk_core);
    #(drive_delay);
  endtask

  real    clock_shift = 3.4375;

  initial begin
    #1.3;
    forever #(mem_period / 2.0) clk_mem = ~clk_mem;
  end

  always @(clk_mem) clk_mem_shifted <= #(clock_shift) clk_mem;

  // resets
  logic rst_core_async = 1;
  logic rst_mem_async = 1;
  logic rst_core_n;
  logic rst_mem_n;

  reset_sync core_sync (.clk(clk_core), .reset_async(rst_core_async), .rst_n(rst_core_n), .pending());
  reset_sync mem_sync  (.clk(clk_mem),  .reset_async(rst_mem_async),  .rst_n(rst_mem_n), .pending());

  // design
  logic         mem_port_up;
  logic         mem_req_valid = 0;
  logic         mem_req_ready;
  logic         mem_req_write = 0;
  logic [23:4]  mem_req_addr = '0;
  logic [4:0]   mem_req_beats = '0;
  logic [127:0] mem_req_wdata = '0;
  logic [15:0]  mem_req_wmask = '0;
  logic         mem_rsp_valid;
  logic [127:0] mem_rsp_rdata;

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
  logic         cke;
  logic [3:0]   command;
  logic [1:0]   bank;
  logic [11:0]  address;
  logic [3:0]   dqm;
  logic [31:0]  dq_out;
  logic         dq_drive;
  logic [31:0]  dq_in;

  memory_bridge bridge (.*);

  sdram_controller #(.INIT_CYCLES(2000), .READ_LATENCY(6 + LATENCY_ERROR)) controller (
    .clk (clk_mem),
    .rst_n (rst_mem_n),
    .*
  );

  wire         sdram_clk;
  wire         sdram_cke;
  wire         sdram_cs_n;
  wire         sdram_ras_n;
  wire         sdram_cas_n;
  wire         sdram_we_n;
  wire [1:0]   sdram_ba;
  wire [11:0]  sdram_a;
  wire [3:0]   sdram_dqm;
  wire [31:0]  sdram_dq;

  sdram_pads pads (
    .clk_mem (clk_mem),
    .clk_mem_shifted (clk_mem_shifted),
    .rst_mem_n (rst_mem_n),
    .cke (cke),
    .command (command),
    .bank (bank),
    .address (address),
    .dqm (dqm),
    .dq_out (dq_out),
    .dq_drive (dq_drive),
    .dq_in (dq_in),
    .*
  );

  // SDRAM on the board, with its read window checked against clk_mem
  sdram_model #(.POWER_UP(10000.0)) model (
    .fpga_clk (clk_mem),
    .clk      (sdram_clk),
    .cke      (sdram_cke),
    .cs_n     (sdram_cs_n),
    .ras_n    (sdram_ras_n),
    .cas_n    (sdram_cas_n),
    .we_n     (sdram_we_n),
    .ba       (sdram_ba),
    .a        (sdram_a),
    .dqm      (sdram_dqm),
    .dq       (sdram_dq)
  );

  // reference contents of the test slots, 32 beats each, with a known mask per byte
  localparam int SLOTS = 64;
  localparam int STATE_BEATS = 14;
  localparam int QUEUE = 8192;
  localparam int HISTORY = 256;

  logic [19:0]  slots [SLOTS];
  logic [127:0] reference [SLOTS * 32];
  logic [15:0]  known [SLOTS * 32];

  // expected read beats, in order
  int           expected_number [QUEUE];
  int           expected_index [QUEUE];
  logic [127:0] expected_data [QUEUE];
  logic [15:0]  expected_valid [QUEUE];
  int           expected_head = 0;
  int           expected_tail = 0;

  // recent writes, to forget those a reset may have cut
  int           write_number [HISTORY];
  int           write_index [HISTORY];
  int           write_beats [HISTORY];
  int           write_count = 0;

  int errors = 0;
  int issued = 0;
  int beats_checked = 0;
  int completed = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("%0t memory_tb ERROR: %s", $time, message);
  endtask

  function automatic int outstanding();
    return expected_tail - expected_head;
  endfunction

  // forget writes that may not have reached the SDRAM
  task automatic forget_uncertain_writes();
    for (int i = 0; i < HISTORY && i < write_count; i++)
      if (write_number[i] > completed)
        for (int b = 0; b < write_beats[i]; b++)
          known[write_index[i] + b] = '0;
    expected_head = expected_tail;
  endtask

  task automatic forget_everything();
    for (int i = 0; i < SLOTS * 32; i++) known[i] = '0;
    expected_head = expected_tail;
  endtask

  // check read beats in order, sampled away from the rising edge
  always @(negedge clk_core)
    if (mem_rsp_valid) begin
      if (outstanding() == 0) begin
        fail("read beat with no read outstanding");
      end else begin
        int           slot;
        logic [127:0] want;
        logic [15:0]  valid;
        logic [127:0] lanes;
        slot  = expected_head % QUEUE;
        want  = expected_data[slot];
        valid = expected_valid[slot];
        for (int lane = 0; lane < 16; lane++)
          lanes[8*lane +: 8] = {8{valid[lane]}};
        if (((mem_rsp_rdata ^ want) & lanes) != '0 || ^(mem_rsp_rdata & lanes) === 1'bx)
          fail($sformatf("request %0d beat %0d read %h, expected %h under %h",
                         expected_number[slot], expected_index[slot], mem_rsp_rdata, want, lanes));
        if (expected_number[slot] > completed) completed = expected_number[slot];
        expected_head++;
        beats_checked++;
      end
    end

  // the port must refuse everything while it is down
  always @(negedge clk_core)
    if (!mem_port_up && mem_req_ready) fail("ready while the port is down");

  // test slots spread over all banks, each in its own row so that none overlap
  initial begin
    for (int i = 0; i < SLOTS; i++) begin
      slots[i] = {12'((i * 1237 + 5) % 4096), 8'h00} | (20'(i % 4) << 4);
      for (int b = 0; b < 32; b++) begin
        reference[i * 32 + b] = '0;
        known[i * 32 + b] = '0;
      end
    end
  end

  // one request, with its beats on consecutive cycles
  task automatic issue(input logic write, input int slot, input int offset, input int beats,
                       input logic full_mask);
    int          number;
    int          index;
    logic        dropped;
    logic        accepted;
    logic [19:0] addr;
    dropped = 0;
    issued = issued + 1;
    number = issued;
    index  = slot * 32 + offset;
    addr   = slots[slot] + 20'(offset);
    mem_req_valid = 1;
    mem_req_write = write;
    mem_req_addr  = addr;
    mem_req_beats = 5'(beats);
    for (int b = 0; b < (write ? beats : 1) && !dropped; b++) begin
      logic [127:0] data;
      logic [15:0]  mask;
      data = {$urandom, $urandom, $urandom, $urandom};
      mask = full_mask ? 16'hFFFF : 16'($urandom);
      mem_req_wdata = data;
      mem_req_wmask = mask;
      accepted = 0;
      while (!accepted && !dropped) begin
        @(negedge clk_core);
        if (!mem_port_up) dropped = 1;
        else if (mem_req_ready) accepted = 1;
      end
      if (accepted) next_cycle();
      if (!dropped && write)
        for (int lane = 0; lane < 16; lane++)
          if (mask[lane]) begin
            reference[index + b][8*lane +: 8] = data[8*lane +: 8];
            known[index + b][lane] = 1'b1;
          end
    end
    if (dropped) begin
      // a cut write never reaches the SDRAM, so its beats are no longer known
      if (write)
        for (int b = 0; b < beats; b++) known[index + b] = '0;
    end else if (write) begin
      write_number[write_count % HISTORY] = number;
      write_index[write_count % HISTORY]  = index;
      write_beats[write_count % HISTORY]  = beats;
      write_count++;
    end else begin
      for (int b = 0; b < beats; b++) begin
        int tail;
        tail = expected_tail % QUEUE;
        expected_number[tail] = number;
        expected_index[tail]  = index + b;
        expected_data[tail]   = reference[index + b];
        expected_valid[tail]  = known[index + b];
        expected_tail++;
      end
    end
    mem_req_valid = 0;
  endtask

  function automatic int any_slot();
    return $urandom % SLOTS;
  endfunction

  function automatic int any_offset(input int beats);
    return $urandom % (33 - beats);
  endfunction

  // wait for the port, then access it in its first cycle
  task automatic wait_port_up();
    while (!mem_port_up) next_cycle();
  endtask

  task automatic random_traffic(input int count);
    for (int i = 0; i < count; i++) begin
      int kind;
      int beats;
      wait_port_up();
      kind = $urandom % 10;
      if (kind < 3)
        issue(1, any_slot(), 16 * ($urandom % 2), STATE_BEATS, 1);
      else if (kind < 5)
        issue(0, any_slot(), 16 * ($urandom % 2), STATE_BEATS, 1);
      else if (kind < 7)
        issue(1, any_slot(), any_offset(1), 1, 0);
      else if (kind < 8)
        issue(0, any_slot(), any_offset(17), 17, 1);
      else if (kind < 9) begin
        beats = 1 + $urandom % 17;
        issue(1, any_slot(), any_offset(beats), beats, 0);
      end else begin
        beats = 1 + $urandom % 17;
        issue(0, any_slot(), any_offset(beats), beats, 1);
      end
      if ($urandom % 4 == 0) repeat ($urandom % 8) next_cycle();
    end
  endtask

  // wait until every read beat is back
  task automatic drain();
    int timeout;
    timeout = 0;
    while (outstanding() != 0 && timeout < 20000) begin
      next_cycle();
      timeout++;
    end
    if (outstanding() != 0) fail($sformatf("%0d read beats never returned", outstanding()));
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(negedge clk_core);
    rst_core_async = 1;
    repeat (cycles) next_cycle();
    rst_core_async = 0;
  endtask

  // reset one domain a given number of core cycles into a request
  task automatic reset_during(input int which, input logic write, input int after_cycles);
    fork
      issue(write, any_slot(), 0, STATE_BEATS, 1);
      begin
        repeat (after_cycles) next_cycle();
        @(negedge clk_core);
        if (which == 0) rst_core_async = 1;
        else            rst_mem_async = 1;
        #(37.0 + $urandom % 300);
        if (which == 0) forget_uncertain_writes();
        else            forget_everything();
        rst_core_async = 0;
        rst_mem_async = 0;
      end
    join
    mem_req_valid = 0;
    next_cycle();
    wait_port_up();
    $display("%0t memory_tb: %s reset %0d cycles into a %s, port up again",
             $time, which == 0 ? "core" : "memory", after_cycles, write ? "write" : "read");
  endtask

  // full-load pattern of the budget: per 97.6 core cycles one state load, one
  // state store and one event write; a 17-beat chunk read per 1,562 cycles
  task automatic load_pattern(input int microseconds);
    realtime start;
    int      jobs;
    int      busy_start;
    int      edges_start;
    realtime next_job;
    realtime next_chunk;
    start = $realtime;
    jobs = 0;
    busy_start = model.occupied_edges;
    edges_start = model.edges;
    next_job = $realtime;
    next_chunk = $realtime;
    while ($realtime - start < microseconds * 1000.0) begin
      if ($realtime >= next_chunk) begin
        issue(0, any_slot(), any_offset(17), 17, 1);
        next_chunk = next_chunk + 1562.0 * core_period;
      end
      if ($realtime >= next_job) begin
        int slot;
        int half;
        slot = any_slot();
        half = 16 * ($urandom % 2);
        issue(0, slot, half, STATE_BEATS, 1);
        issue(1, slot, half, STATE_BEATS, 1);
        issue(1, any_slot(), any_offset(1), 1, 0);
        jobs++;
        next_job = next_job + 97.66 * core_period;
      end else begin
        next_cycle();
      end
      if ($realtime - next_job > 2000.0) fail("the port fell behind the full-load rate");
    end
    drain();
    $display("memory_tb: full load, %0d jobs in %0d us, SDRAM occupied %0.1f%% of cycles",
             jobs, microseconds, 100.0 * (model.occupied_edges - busy_start) / (model.edges - edges_start));
  endtask

  initial begin
    $display("memory_tb: seed %0d, %0d requests", seed, requests);
    begin
      int state;
      state = seed;
      void'($urandom(state));
    end

    #200;
    rst_mem_async = 0;
    rst_core_async = 0;
    wait_port_up();
    $display("%0t memory_tb: port up after initialisation", $time);

    random_traffic(requests / 2);
    drain();
    $display("%0t memory_tb: %0d requests, %0d read beats checked", $time, issued, beats_checked);

    // each reset alone, in mid-traffic, then an access in the first cycle after it
    for (int round = 0; round < 8; round++) begin
      reset_during(round % 2, round % 4 < 2, 2 + 3 * round);
      random_traffic(requests / 32);
      drain();
    end

    // core reset while long reads are in flight
    for (int round = 0; round < 4; round++) begin
      fork
        begin
          issue(0, any_slot(), any_offset(17), 17, 1);
          issue(0, any_slot(), any_offset(17), 17, 1);
        end
        begin
          repeat (6 + 4 * round) next_cycle();
          pulse_core_reset(2);
        end
      join
      mem_req_valid = 0;
      forget_uncertain_writes();
      wait_port_up();
      random_traffic(40);
      drain();
    end
    $display("%0t memory_tb: late read beats after core resets checked", $time);

    random_traffic(requests / 2);
    drain();

    if (load_run != 0) load_pattern(load_run);

    $display("memory_tb: %0d requests, %0d read beats checked, %0d refreshes, %0d model errors, %0d errors",
             issued, beats_checked, model.refreshes, model.errors, errors);
    if (errors == 0 && model.errors == 0 && beats_checked > 0) $display("memory_tb: PASS");
    else                                                       $display("memory_tb: FAIL");
    $finish;
  end

  // stop a hung run
  initial begin
    #200ms;
    $display("memory_tb: FAIL, time-out");
    $finish;
  end

endmodule
