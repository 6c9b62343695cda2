// Reset button testbench
`timescale 1ns / 1ps

// assertions and releases of one domain reset, and its clock edges since a mark
module reset_watch (
  input logic clock,
  input logic in_reset
);

  int      assertions = 0;
  int      releases = 0;
  realtime asserted_at = 0.0;
  int      edges = 0;
  int      edges_at_assertion = -1;
  int      edges_at_release = -1;

  always @(posedge in_reset) begin
    assertions++;
    asserted_at = $realtime;
    edges_at_assertion = edges;
  end

  always @(negedge in_reset) begin
    releases++;
    edges_at_release = edges;
  end

  always @(posedge clock) edges++;

  function automatic void mark();
    edges = 0;
    edges_at_assertion = -1;
    edges_at_release = -1;
  endfunction

endmodule

module reset_tb;

  // the stated debounce, in cycles of the 310 MHz / 128 oscillator
  localparam int  STABLE_CYCLES = 16384;
  localparam real BUTTON_PERIOD = 1000.0 / 310.0 * 128.0;
  localparam int  DOMAINS = 5;

  // The domain clocks keep running while their PLL is out of lock, as the PLL
  // model's do. They run at a quarter of their rates to keep the run short,
  // which the checks allow because they count edges. Odd phases keep their
  // edges off the oscillator's.
  logic clk_link = 1'b0;
  logic clk_core = 1'b0;
  logic clk_mem = 1'b0;
  logic clk_eth_tx = 1'b0;

  initial begin #0.311; forever #20.0 clk_link = !clk_link; end
  initial begin #0.173; forever #40.0 clk_core = !clk_core; end
  initial begin #0.229; forever #15.0 clk_mem = !clk_mem; end
  initial begin #0.417; forever #16.0 clk_eth_tx = !clk_eth_tx; end

  logic       reset_button_n = 1'b1;
  logic       locked_ur = 1'b0;
  logic       locked_ul = 1'b0;
  logic       locked_ll = 1'b0;
  logic       link_hold_reset = 1'b0;
  logic [4:0] domain_reset = '0;
  logic       rst_link_n;
  logic       rst_core_n;
  logic       rst_mem_n;
  logic       eth_rx_reset_async;
  logic       eth_tx_reset_async;

  reset_control dut (.*);

  // domains in the order of the reset plan
  string names[DOMAINS] = '{"link", "core", "memory", "eth_tx", "eth_rx"};

  // Edges from the later source's release to the reset's release: five for a
  // domain of several sources, and one more for the Ethernet registers. A
  // reset is asserted on the second edge after its source, and the Ethernet
  // registers with their synchronizers.
  int release_edges[DOMAINS] = '{5, 5, 5, 6, 6};
  localparam int ASSERTION_EDGES = 2;

  reset_watch link_watch   (.clock(clk_link),   .in_reset(!rst_link_n));
  reset_watch core_watch   (.clock(clk_core),   .in_reset(!rst_core_n));
  reset_watch mem_watch    (.clock(clk_mem),    .in_reset(!rst_mem_n));
  reset_watch tx_watch     (.clock(clk_eth_tx), .in_reset(eth_tx_reset_async));
  reset_watch rx_watch     (.clock(clk_eth_tx), .in_reset(eth_rx_reset_async));

  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit ok, input string detail);
    if (ok) passed++;
    else failed++;
    $display("reset_tb: check %s %s %s", name, ok ? "passed" : "FAILED", detail);
  endtask

  function automatic int assertions(input int domain);
    case (domain)
      0: return link_watch.assertions;
      1: return core_watch.assertions;
      2: return mem_watch.assertions;
      3: return tx_watch.assertions;
      default: return rx_watch.assertions;
    endcase
  endfunction

  function automatic int releases(input int domain);
    case (domain)
      0: return link_watch.releases;
      1: return core_watch.releases;
      2: return mem_watch.releases;
      3: return tx_watch.releases;
      default: return rx_watch.releases;
    endcase
  endfunction

  function automatic int edges_at_release(input int domain);
    case (domain)
      0: return link_watch.edges_at_release;
      1: return core_watch.edges_at_release;
      2: return mem_watch.edges_at_release;
      3: return tx_watch.edges_at_release;
      default: return rx_watch.edges_at_release;
    endcase
  endfunction

  function automatic realtime asserted_at(input int domain);
    case (domain)
      0: return link_watch.asserted_at;
      1: return core_watch.asserted_at;
      2: return mem_watch.asserted_at;
      3: return tx_watch.asserted_at;
      default: return rx_watch.asserted_at;
    endcase
  endfunction

  function automatic int edges_at_assertion(input int domain);
    case (domain)
      0: return link_watch.edges_at_assertion;
      1: return core_watch.edges_at_assertion;
      2: return mem_watch.edges_at_assertion;
      3: return tx_watch.edges_at_assertion;
      default: return rx_watch.edges_at_assertion;
    endcase
  endfunction

  function automatic void mark(input int domain);
    case (domain)
      0: link_watch.mark();
      1: core_watch.mark();
      2: mem_watch.mark();
      3: tx_watch.mark();
      default: rx_watch.mark();
    endcase
  endfunction

  // lock of each domain's PLL, high for the receive domain, which has none
  function automatic bit locked(input int domain);
    case (domain)
      0: return locked_ll;
      1, 2: return locked_ur;
      3: return locked_ul;
      default: return 1'b1;
    endcase
  endfunction

  // mark every domain at each change of the debounced button
  realtime button_rose_at = -1.0;
  realtime button_fell_at = -1.0;
  int      button_changes = 0;

  always @(posedge dut.button) begin
    button_rose_at = $realtime;
    button_changes++;
    for (int domain = 0; domain < DOMAINS; domain++) mark(domain);
  end

  always @(negedge dut.button) begin
    button_fell_at = $realtime;
    button_changes++;
    for (int domain = 0; domain < DOMAINS; domain++) if (locked(domain)) mark(domain);
  end

  int before_assertions[DOMAINS];
  int before_releases[DOMAINS];

  task automatic snapshot();
    for (int domain = 0; domain < DOMAINS; domain++) begin
      before_assertions[domain] = assertions(domain);
      before_releases[domain] = releases(domain);
    end
  endtask

  // drive the button through a list of edges, each a time in microseconds after the last
  task automatic bounce(input real gaps[$], input bit first_level);
    bit level;
    level = first_level;
    foreach (gaps[i]) begin
      #(gaps[i] * 1000.0);
      reset_button_n = level;
      level = !level;
    end
  endtask

  // time from the last pin edge to the debounced change, in oscillator cycles
  function automatic real cycles_since(input realtime pin_edge, input realtime change);
    return (change - pin_edge) / BUTTON_PERIOD;
  endfunction

  task automatic check_debounce(input string name, input realtime pin_edge, input realtime change);
    real cycles;
    cycles = cycles_since(pin_edge, change);
    check(name, change > pin_edge && cycles > STABLE_CYCLES && cycles <= STABLE_CYCLES + 3,
          $sformatf("%0.1f cycles (%0.3f ms) after the last pin edge, %0d to %0d expected", cycles,
                    (change - pin_edge) / 1.0e6, STABLE_CYCLES + 1, STABLE_CYCLES + 3));
  endtask

  task automatic check_asserted_once(input string name);
    string detail;
    bit    ok;
    ok = 1'b1;
    detail = "";
    for (int domain = 0; domain < DOMAINS; domain++) begin
      int count;
      count = assertions(domain) - before_assertions[domain];
      if (count != 1 || edges_at_assertion(domain) != ASSERTION_EDGES || asserted_at(domain) < button_rose_at)
        ok = 1'b0;
      detail = {detail, $sformatf(" %s %0d on edge %0d at %0.3f ms", names[domain], count,
                                  edges_at_assertion(domain), asserted_at(domain) / 1.0e6)};
    end
    check(name, ok, $sformatf("asserted once each on edge %0d after the debounced press at %0.3f ms:%s",
                              ASSERTION_EDGES, button_rose_at / 1.0e6, detail));
  endtask

  task automatic check_released_after(input string name, input string source, input int first, input int last);
    string detail;
    bit    ok;
    ok = 1'b1;
    detail = "";
    for (int domain = first; domain <= last; domain++) begin
      int count;
      count = releases(domain) - before_releases[domain];
      if (count != 1 || edges_at_release(domain) != release_edges[domain]) ok = 1'b0;
      detail = {detail, $sformatf(" %s %0d on edge %0d of %0d", names[domain], count, edges_at_release(domain),
                                  release_edges[domain])};
    end
    check(name, ok, $sformatf("released once each after %s:%s", source, detail));
  endtask

  task automatic check_held(input string name, input string during, input int last);
    string detail;
    bit    ok;
    ok = 1'b1;
    detail = "";
    for (int domain = 0; domain <= last; domain++) begin
      int count;
      count = releases(domain) - before_releases[domain];
      if (count != 0) ok = 1'b0;
      detail = {detail, $sformatf(" %s %0d", names[domain], count)};
    end
    check(name, ok, $sformatf("no release %s, releases:%s", during, detail));
  endtask

  task automatic set_locks(input bit value);
    locked_ll = value;
    locked_ur = value;
    locked_ul = value;
    if (value) for (int domain = 0; domain < 4; domain++) mark(domain);
  endtask

  initial begin
    realtime last_edge;
    int      changes;

    // power up with the button released, every PLL locking at 20 us
    $display("reset_tb: power-up, PLLs lock at 20 us");
    snapshot();
    #20000.3;
    set_locks(1'b1);
    #2000;
    begin
      string detail;
      bit    ok;
      ok = 1'b1;
      detail = "";
      for (int domain = 0; domain < 4; domain++) begin
        if (edges_at_release(domain) != release_edges[domain]) ok = 1'b0;
        detail = {detail, $sformatf(" %s on edge %0d of %0d", names[domain], edges_at_release(domain),
                                    release_edges[domain])};
      end
      check("power_up", ok && rst_link_n && rst_core_n && rst_mem_n && !eth_tx_reset_async && !eth_rx_reset_async,
            $sformatf("released after the lock:%s", detail));
    end

    // a clean press and a bouncing one, both shorter than the debounce
    $display("reset_tb: presses shorter than the debounce");
    snapshot();
    changes = button_changes;
    bounce('{0.0, 3000.0}, 1'b0);
    #1000000;
    bounce('{0.0, 300.0, 200.0, 900.0, 200.0, 1400.0, 100.0, 1400.0}, 1'b0);
    #7500000;
    check("short_presses", button_changes == changes && assertions(0) == before_assertions[0]
          && assertions(1) == before_assertions[1] && assertions(2) == before_assertions[2]
          && assertions(3) == before_assertions[3] && assertions(4) == before_assertions[4],
          $sformatf("%0d debounced changes, link reset asserted %0d times, for a 3 ms press and a 4.5 ms bounce",
                    button_changes - changes, assertions(0) - before_assertions[0]));

    // a press that bounces for 4.6 ms and then holds
    $display("reset_tb: bouncing press");
    snapshot();
    bounce('{0.0, 200.0, 300.0, 900.0, 200.0, 1400.0, 100.0, 1400.0, 100.0}, 1'b0);
    last_edge = $realtime;
    #7500000;
    check_debounce("press_debounce", last_edge, button_rose_at);
    check_asserted_once("press_assert");

    // a release that bounces for 4.4 ms
    $display("reset_tb: bouncing release");
    snapshot();
    bounce('{0.0, 150.0, 250.0, 1100.0, 300.0, 1200.0, 100.0, 1200.0, 100.0}, 1'b1);
    last_edge = $realtime;
    #7500000;
    check_debounce("release_debounce", last_edge, button_fell_at);
    check_released_after("release_order", "the debounced release", 0, DOMAINS - 1);

    // a press held while every PLL loses its lock and locks again
    $display("reset_tb: press held through a PLL lock");
    reset_button_n = 1'b0;
    #7500000;
    snapshot();
    set_locks(1'b0);
    #500000.7;
    set_locks(1'b1);
    #1000000;
    check_held("held_through_lock", "while the press is held", DOMAINS - 1);
    reset_button_n = 1'b1;
    #7500000;
    check_released_after("held_through_lock_order", "the debounced release, which came after the lock", 0,
                         DOMAINS - 1);

    // a press released while every PLL is out of lock
    $display("reset_tb: press released before the lock");
    reset_button_n = 1'b0;
    #7500000;
    snapshot();
    set_locks(1'b0);
    #500000;
    reset_button_n = 1'b1;
    #7500000;
    check_held("released_unlocked", "while out of lock", 3);
    check_released_after("released_unlocked_receive", "the debounced release, since it has no PLL", 4, 4);
    snapshot();
    set_locks(1'b1);
    #2000;
    check_released_after("released_unlocked_order", "the lock, which came after the debounced release", 0, 3);
    check("released_unlocked_receive_once", releases(4) == before_releases[4],
          $sformatf("eth_rx released %0d times at the lock", releases(4) - before_releases[4]));

    $display("reset_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // stop a hung run
  initial begin
    #100ms;
    $display("reset_tb: FAIL, time-out");
    $display("reset_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
