// Shell clock testbench
`timescale 1ns / 1ps

// period, pulse widths and phase of one clock against a reference clock
module clock_check #(
  parameter string NAME      = "clock",
  parameter real   PHASE     = 0.0,
  parameter real   GRID      = 0.0,
  parameter real   TOLERANCE = 0.003
) (
  input logic clock,
  input logic reference,
  input logic enable,
  input real  period
);

  realtime reference_rise = -1.0;
  realtime last_rise = -1.0;
  realtime last_fall = -1.0;
  int      rises = 0;
  int      errors = 0;
  real     worst_period = 0.0;
  real     worst_pulse = 0.0;
  real     worst_phase = 0.0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 5) $display("%0t pll_tb ERROR: %s %s", $time, NAME, message);
  endtask

  // distance of a time from the phase grid, which is the period unless given
  function automatic real off_grid(input real value);
    real step;
    step = GRID > 0.0 ? GRID : period;
    return value - step * $floor(value / step + 0.5);
  endfunction

  // Compare each edge with the reference edge a little later, so that an
  // edge in the same time step as the reference edge is ordered right.
  always @(posedge reference) reference_rise = $realtime;

  always @(posedge clock) begin
    realtime now;
    real     error;
    now = $realtime;
    if (enable && last_rise >= 0.0) begin
      error = now - last_rise - period;
      if (error < 0.0) error = -error;
      if (error > worst_period) worst_period = error;
      if (error > TOLERANCE) fail($sformatf("period %0.4f ns, expected %0.4f", now - last_rise, period));
    end
    if (enable && last_fall >= 0.0) begin
      error = now - last_fall - period / 2.0;
      if (error < 0.0) error = -error;
      if (error > worst_pulse) worst_pulse = error;
      if (error > TOLERANCE) fail($sformatf("low for %0.4f ns", now - last_fall));
    end
    last_rise = now;
    if (enable) rises++;
    #0.1;
    if (enable && reference_rise >= 0.0) begin
      error = off_grid(now - reference_rise - PHASE);
      if (error < 0.0) error = -error;
      if (error > worst_phase) worst_phase = error;
      if (error > TOLERANCE) fail($sformatf("rose %0.4f ns after the reference, expected %0.4f",
                                             now - reference_rise, PHASE));
    end
  end

  always @(negedge clock) begin
    real error;
    if (enable && last_rise >= 0.0) begin
      error = $realtime - last_rise - period / 2.0;
      if (error < 0.0) error = -error;
      if (error > worst_pulse) worst_pulse = error;
      if (error > TOLERANCE) fail($sformatf("high for %0.4f ns", $realtime - last_rise));
    end
    last_fall = $realtime;
  end

  // catch a clock that stops while measured
  bit stopped = 1'b0;

  always begin
    #1;
    if (enable && last_rise >= 0.0 && $realtime - last_rise > 1.5 * period) begin
      if (!stopped) fail($sformatf("no rising edge for %0.1f ns", $realtime - last_rise));
      stopped = 1'b1;
    end else begin
      stopped = 1'b0;
    end
  end

  task automatic report();
    $display("pll_tb: %-16s %6d rises, worst period error %0.4f ns, pulse %0.4f ns, phase %0.4f ns, %0d errors",
             NAME, rises, worst_period, worst_pulse, worst_phase, errors);
  endtask

endmodule

module pll_tb;

  // references: 25 MHz for PLL_UR and PLL_UL, 100 MHz forwarded link clock
  real ur_period = 40.0;
  real ul_period = 40.0;
  real link_period = 10.0;
  bit  link_running = 1'b1;

  logic clk_ref_ur = 1'b0;
  logic clk_ref_ul = 1'b0;
  logic link_clk_in = 1'b0;

  always #(ur_period / 2.0) clk_ref_ur = !clk_ref_ur;
  always #(ul_period / 2.0) clk_ref_ul = !clk_ref_ul;

  // a stopped link clock restarts half a cycle after link_running rises
  always begin
    if (link_running) #(link_period / 2.0) link_clk_in = !link_clk_in;
    else              @(link_running);
  end

  logic clk_core;
  logic clk_mem;
  logic clk_mem_shifted;
  logic locked_ur;
  logic clk_eth_tx;
  logic clk_eth_tx90;
  logic locked_ul;
  logic clk_link;
  logic locked_ll;

  clocks dut (.*);

  // expected periods, from the reference periods and the PLL settings
  real mem_period;
  real core_period;
  real eth_period;
  real link_out_period;

  assign mem_period = ur_period * 3.0 / 16.0;
  assign core_period = mem_period * 8.0 / 3.0;
  assign eth_period = ul_period / 5.0;
  assign link_out_period = link_period;

  bit measure_ur = 1'b0;
  bit measure_ul = 1'b0;
  bit measure_link = 1'b0;

  // A reference cycle is 16/3 clk_mem cycles, so clk_mem rises on a 2.5 ns
  // grid from every reference edge, and clk_core on the same grid from every
  // clk_mem edge.
  clock_check #(.NAME("clk_mem"), .GRID(2.5))              mem_check     (clk_mem, clk_ref_ur, measure_ur, mem_period);
  clock_check #(.NAME("clk_mem_shifted"), .PHASE(3.4375))  shifted_check (clk_mem_shifted, clk_mem, measure_ur, mem_period);
  clock_check #(.NAME("clk_core"), .GRID(2.5))             core_check    (clk_core, clk_mem, measure_ur, core_period);
  clock_check #(.NAME("clk_eth_tx"))                       tx_check      (clk_eth_tx, clk_ref_ul, measure_ul, eth_period);
  clock_check #(.NAME("clk_eth_tx90"), .PHASE(2.0))        tx90_check    (clk_eth_tx90, clk_eth_tx, measure_ul, eth_period);
  clock_check #(.NAME("clk_link"))                         link_check    (clk_link, link_clk_in, measure_link, link_out_period);

  // lock must hold while measured
  int lock_errors = 0;

  always @(negedge locked_ur) if (measure_ur) begin
    lock_errors++;
    $display("%0t pll_tb ERROR: PLL_UR lost lock", $time);
  end

  always @(negedge locked_ul) if (measure_ul) begin
    lock_errors++;
    $display("%0t pll_tb ERROR: PLL_UL lost lock", $time);
  end

  always @(negedge locked_ll) if (measure_link) begin
    lock_errors++;
    $display("%0t pll_tb ERROR: PLL_LL lost lock", $time);
  end

  // shortest pulse of clk_link while its input stops and restarts
  realtime link_edge = 0.0;
  real     shortest_link_pulse = 100.0;
  int      link_edges = 0;

  always @(clk_link) begin
    if ($realtime - link_edge < shortest_link_pulse) shortest_link_pulse = $realtime - link_edge;
    link_edge = $realtime;
    link_edges++;
  end

  int errors = 0;

  task automatic expect_true(input bit ok, input string message);
    if (!ok) begin
      errors++;
      $display("%0t pll_tb ERROR: %s", $time, message);
    end
  endtask

  task automatic wait_locked();
    fork
      begin
        wait (locked_ur === 1'b1 && locked_ul === 1'b1 && locked_ll === 1'b1);
      end
      #2000;
    join_any
    disable fork;
  endtask

  initial begin
    realtime lost_at;
    realtime stopped_at;
    realtime restarted_at;
    realtime relocked_at;
    int      edges_before;

    // lock at the nominal rates
    $display("pll_tb: locking at the nominal rates");
    wait_locked();
    expect_true(locked_ur === 1'b1 && locked_ul === 1'b1 && locked_ll === 1'b1,
                $sformatf("no lock after 2 us, lock %b %b %b", locked_ur, locked_ul, locked_ll));
    #500;
    measure_ur = 1'b1;
    measure_ul = 1'b1;
    measure_link = 1'b1;
    #20000;
    measure_ul = 1'b0;
    measure_link = 1'b0;
    $display("pll_tb: nominal rates measured for 20 us");

    // follow references that are off their nominal rates
    $display("pll_tb: Ethernet reference at -25 ppm, link clock at +80 ppm");
    @(posedge clk_ref_ul);
    ul_period = 40.001;
    @(posedge link_clk_in);
    link_period = 10.0 / 1.00008;
    #500;
    measure_ul = 1'b1;
    measure_link = 1'b1;
    #20000;
    measure_link = 1'b0;
    $display("pll_tb: drifting rates measured for 20 us");

    // Stop the link clock. PLL_LL must drop its lock and keep running at the
    // last rate.
    $display("pll_tb: link clock stopped for 5 us");
    @(posedge link_clk_in);
    #1;
    link_running = 1'b0;
    stopped_at = $realtime;
    edges_before = link_edges;
    shortest_link_pulse = 100.0;
    wait (locked_ll === 1'b0);
    lost_at = $realtime;
    $display("pll_tb: PLL_LL lost its lock %0.1f ns after the stop", lost_at - stopped_at);
    expect_true(lost_at - stopped_at < 100.0,
                $sformatf("PLL_LL held its lock for %0.1f ns without a reference", lost_at - stopped_at));
    #4900;
    expect_true(link_edges - edges_before > 900,
                $sformatf("clk_link made %0d edges in 5 us without a reference", link_edges - edges_before));
    expect_true(shortest_link_pulse > 4.9,
                $sformatf("clk_link pulse of %0.4f ns without a reference", shortest_link_pulse));

    // Restart at another phase. No pulse may be shorter than a quarter of a
    // clk_link cycle, and the lock must come back.
    $display("pll_tb: link clock restarted");
    #2.0;
    link_running = 1'b1;
    restarted_at = $realtime;
    shortest_link_pulse = 100.0;
    fork
      wait (locked_ll === 1'b1);
      #2000;
    join_any
    disable fork;
    relocked_at = $realtime;
    expect_true(locked_ll === 1'b1, "PLL_LL did not lock again within 2 us");
    #500;
    expect_true(shortest_link_pulse > link_period / 4.0 - 0.003,
                $sformatf("clk_link pulse of %0.4f ns at the restart", shortest_link_pulse));
    $display("pll_tb: PLL_LL locked again %0.1f ns after the restart, shortest clk_link pulse %0.4f ns",
             relocked_at - restarted_at, shortest_link_pulse);
    measure_link = 1'b1;
    #10000;
    measure_ur = 1'b0;
    measure_ul = 1'b0;
    measure_link = 1'b0;

    mem_check.report();
    shifted_check.report();
    core_check.report();
    tx_check.report();
    tx90_check.report();
    link_check.report();
    errors += lock_errors + mem_check.errors + shifted_check.errors + core_check.errors
            + tx_check.errors + tx90_check.errors + link_check.errors;
    if (mem_check.rises == 0 || core_check.rises == 0 || tx_check.rises == 0 || link_check.rises == 0) begin
      errors++;
      $display("pll_tb ERROR: a clock made no edge while measured");
    end
    $display("pll_tb: %0d errors", errors);
    if (errors == 0) $display("pll_tb: PASS");
    else             $display("pll_tb: FAIL");
    $finish;
  end

  // stop a hung run
  initial begin
    #1ms;
    $display("pll_tb: FAIL, time-out");
    $finish;
  end

endmodule
