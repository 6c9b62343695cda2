// Alignment band array
module align_array
  import rf_pkg::*;
#(
  parameter int BAND_WIDTH = 70,
  localparam int W = BAND_WIDTH,
  localparam int GROUPS = (W + 7) / 8,
  localparam int QUARTERS = (W + 3) / 4
) (
  input  logic                      clk,
  input  logic                      gated_clk,
  input  logic                      rst_n,

  // lane control
  input  logic                      load_next,
  input  logic                      kill,
  input  logic                      horizon_event,
  input  logic                      horizon_reference,
  input  logic                      end_event,
  input  logic                      end_reference,

  // loaded job
  input  logic [W*COST_BITS-1:0]    load_band,
  input  logic [W*COST_BITS-1:0]    load_previous,
  input  logic                      load_last_move,
  input  logic                      load_move,
  input  logic                      load_pause,
  input  logic [(W+2)*9-1:0]        load_events,
  input  logic [(W+2)*11-1:0]       load_references,

  // next event and level behind the windows
  input  logic [8:0]                event_head,
  input  logic [10:0]               reference_head,

  output logic                      run,
  output logic                      move,
  output logic                      last_move,
  output logic                      gate_enable,
  output logic [W*COST_BITS-1:0]    band,
  output logic [W*COST_BITS-1:0]    previous
);

  typedef logic [COST_BITS-1:0] cost_t;
  localparam cost_t INF_COST = cost_t'(INF);

  function automatic int group_of(input int index);
    int group;
    group = index < 0 ? 0 : index / 8;
    return group >= GROUPS ? GROUPS - 1 : group;
  endfunction

  function automatic int quarter_of(input int index);
    int quarter;
    quarter = index < 0 ? 0 : index / 4;
    return quarter >= QUARTERS ? QUARTERS - 1 : quarter;
  endfunction

  function automatic cost_t lesser_cost(input cost_t x, input cost_t y);
    return (y < x) ? y : x;
  endfunction

  // Weighted level difference as {infinite, partial cost, carry}, where the
  // cost is the partial cost plus the carry. One subtractor forms e - r - 1,
  // whose complement is r - e, so the missing 1 of e - r is returned as a
  // carry into the position adder instead of a second carry chain.
  typedef logic [12:0] edge_t;

  function automatic edge_t edge_cost(input logic [8:0] event_entry,
                                      input logic [10:0] reference_entry);
    logic [8:0]  difference;
    logic [7:0]  magnitude;
    logic        carry;
    logic [10:0] below;
    difference = {1'b0, event_entry[7:0]} + {1'b1, ~reference_entry[7:0]};
    magnitude  = difference[7:0] ^ {8{difference[8]}};
    carry      = !difference[8];
    // fill the bits below the weight with the carry, so that the carry
    // into bit 0 is worth one step of the weight
    below = ~(11'h7ff << reference_entry[9:8]);
    return {~(event_entry[8] & reference_entry[10]),
            ({3'b000, magnitude} << reference_entry[9:8]) | (below & {11{carry}}),
            carry};
  endfunction

  // neighbour plus edge cost, with the carry in at the low end
  function automatic logic [COST_BITS:0] add_cost(input cost_t neighbour, input logic [11:0] cost);
    /* verilator lint_off UNUSEDSIGNAL */
    logic [COST_BITS+1:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */
    sum = {1'b0, neighbour, 1'b1} + {2'b00, cost[11:1], cost[0]};
    return sum[COST_BITS+1:1];
  endfunction

  // Replicated control. Each register class of a group has its own enable
  // and load, and the band cells have theirs for every four positions, so
  // that every copy is placed beside the registers it drives. The copies
  // add loads to the steering loop's last net but no logic.
  (* keep *) logic [GROUPS-1:0] move_group;
  (* keep *) logic [QUARTERS-1:0] enable_group;
  (* keep *) logic [QUARTERS-1:0] load_group;
  (* keep *) logic [GROUPS-1:0] window_load;
  (* keep *) logic [GROUPS-1:0] enable_previous;
  (* keep *) logic [GROUPS-1:0] load_previous_group;
  (* keep *) logic [GROUPS-1:0] enable_window;
  (* keep *) logic              move_end;
  (* keep *) logic              move_control;
  (* keep *) logic              enable_control;
  (* keep *) logic              load_control;
  (* keep *) logic              last_control;
  logic                         run_q;

  // band state
  cost_t       cells_q [W];
  cost_t       diagonal[W+1];
  logic [8:0]  events  [W+2];
  logic [10:0] levels  [W+2];
  edge_t       costs   [W+1];

  cost_t       position[W+1];
  cost_t       band_padded[W+2];
  cost_t       load_padded[W+2];

  // bands with an infinite cell beyond each end
  assign band_padded[0]   = INF_COST;
  assign band_padded[W+1] = INF_COST;
  assign load_padded[0]   = INF_COST;
  assign load_padded[W+1] = INF_COST;
  for (genvar k = 0; k < W; k++) begin : padding
    assign band_padded[k+1] = cells_q[k];
    assign load_padded[k+1] = load_previous[k*COST_BITS +: COST_BITS];
  end
  logic [8:0]  events_next[W+2];
  logic [10:0] levels_next[W+2];

  // Position sums of the next anti-diagonal and their overflow. A sum of
  // exactly INF needs no test, because INF is all ones.
  logic        position_full[W+1];
  for (genvar p = 0; p <= W; p++) begin : positions
    cost_t              best;
    logic [COST_BITS:0] sum;
    assign best = lesser_cost(lesser_cost(band_padded[p+1], band_padded[p]), diagonal[p]);
    assign sum  = add_cost(best, costs[p][11:0]);
    assign position[p]      = sum[COST_BITS-1:0];
    assign position_full[p] = costs[p][12] || sum[COST_BITS];
  end

  // Compare the band ends without forming their minima first. The end at
  // x is cheaper than the end at y when some neighbour sum of x is finite
  // and below every neighbour sum of y, which saves a carry chain and a
  // select on the steering loop.
  typedef logic [COST_BITS:0] sum_t;

  function automatic logic finite(input sum_t sum);
    return !(sum[COST_BITS] || (&sum[COST_BITS-1:0]));
  endfunction

  sum_t event_far [3], event_near [2], reference_far [2], reference_near [3];

  assign event_far[0]      = add_cost(band_padded[W],   costs[W-1][11:0]);
  assign event_far[1]      = add_cost(band_padded[W-1], costs[W-1][11:0]);
  assign event_far[2]      = add_cost(diagonal[W-1],    costs[W-1][11:0]);
  assign event_near[0]     = add_cost(band_padded[1],   costs[0][11:0]);
  assign event_near[1]     = add_cost(diagonal[0],      costs[0][11:0]);
  assign reference_far[0]  = add_cost(band_padded[W],   costs[W][11:0]);
  assign reference_far[1]  = add_cost(diagonal[W],      costs[W][11:0]);
  assign reference_near[0] = add_cost(band_padded[2],   costs[1][11:0]);
  assign reference_near[1] = add_cost(band_padded[1],   costs[1][11:0]);
  assign reference_near[2] = add_cost(diagonal[1],      costs[1][11:0]);

  logic compare_event, compare_reference;
  always_comb begin
    compare_event = 1'b0;
    for (int x = 0; x < 3; x++) begin
      logic below_all;
      below_all = 1'b1;
      for (int y = 0; y < 2; y++)
        below_all = below_all && (costs[0][12] || event_far[x] < event_near[y]);
      compare_event = compare_event || (finite(event_far[x]) && below_all);
    end
    compare_event = compare_event && !costs[W-1][12];

    compare_reference = 1'b0;
    for (int x = 0; x < 2; x++) begin
      logic below_all;
      below_all = 1'b1;
      for (int y = 0; y < 3; y++)
        below_all = below_all && (costs[1][12] || reference_far[x] < reference_near[y]);
      compare_reference = compare_reference || (finite(reference_far[x]) && below_all);
    end
    compare_reference = compare_reference && !costs[W][12];
  end

  // next move from the band ends
  logic move_next, pause_next;
  logic run_next, enable_next;

  assign move_next  = move_end ? (!end_reference && compare_reference)
                               : (!end_event && compare_event);
  assign pause_next = !move_next && (move_end ? horizon_reference : horizon_event);
  assign run_next   = load_control ? !load_pause : (run_q && !kill && !pause_next);
  assign enable_next = run_next || load_next;

  always_ff @(posedge clk)
    if (!rst_n) run_q <= 1'b0;
    else        run_q <= run_next;

  for (genvar q = 0; q < QUARTERS; q++) begin : quarter_control
    (* keep *) always_ff @(posedge clk)
      if (!rst_n) begin
        enable_group[q] <= 1'b0;
        load_group[q]   <= 1'b0;
      end else begin
        enable_group[q] <= enable_next;
        load_group[q]   <= load_next;
      end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : group_control
    (* keep *) always_ff @(posedge clk)
      if (!rst_n) begin
        window_load[g]         <= 1'b0;
        enable_previous[g]     <= 1'b0;
        load_previous_group[g] <= 1'b0;
        enable_window[g]       <= 1'b0;
      end else begin
        window_load[g]         <= load_next;
        enable_previous[g]     <= enable_next;
        load_previous_group[g] <= load_next;
        enable_window[g]       <= enable_next;
      end

    (* keep *) always_ff @(posedge gated_clk)
      if (enable_group[2*g])
        move_group[g] <= load_group[2*g] ? load_move : move_next;
  end

  (* keep *) always_ff @(posedge clk)
    if (!rst_n) begin
      enable_control <= 1'b0;
      load_control   <= 1'b0;
      gate_enable    <= 1'b0;
    end else begin
      enable_control <= enable_next;
      load_control   <= load_next;
      gate_enable    <= enable_next;
    end

  (* keep *) always_ff @(posedge gated_clk)
    if (enable_control) begin
      move_end     <= load_control ? load_move : move_next;
      move_control <= load_control ? load_move : move_next;
      last_control <= load_control ? load_last_move : move_control;
    end

  // Saturate a cell through a synchronous set of its register, which saves
  // a multiplexer per bit behind every position adder.
  for (genvar k = 0; k < W; k++) begin : cells
    localparam int G = group_of(k);
    localparam int Q = quarter_of(k);
    logic full;
    assign full = move_group[G] ? position_full[k+1] : position_full[k];
    always_ff @(posedge gated_clk)
      if (enable_group[Q]) begin
        if (!load_group[Q] && full)
          cells_q[k] <= INF_COST;
        else
          cells_q[k] <= load_group[Q] ? load_band[k*COST_BITS +: COST_BITS]
                      : move_group[G] ? position[k+1] : position[k];
      end
  end

  // Keep band s - 2 as it is and align it to the positions behind the
  // register, so that the state store takes it without a multiplexer. The
  // alignment sits beside the first compare of each position. The four end
  // positions keep aligned registers, to keep the alignment out of the
  // steering loop.
  cost_t previous_q     [W];
  cost_t previous_padded[W+2];
  logic  [GROUPS-1:0] last_group;

  assign previous_padded[0]   = INF_COST;
  assign previous_padded[W+1] = INF_COST;

  for (genvar g = 0; g < GROUPS; g++) begin : last_groups
    always_ff @(posedge gated_clk)
      if (enable_group[2*g])
        last_group[g] <= load_group[2*g] ? load_last_move : move_group[g];
  end

  for (genvar k = 0; k < W; k++) begin : previous_band
    localparam int G = group_of(k);
    assign previous_padded[k+1] = previous_q[k];
    always_ff @(posedge gated_clk)
      if (enable_previous[G])
        previous_q[k] <= load_previous_group[G] ? load_previous[k*COST_BITS +: COST_BITS] : cells_q[k];
  end

  for (genvar p = 0; p <= W; p++) begin : diagonals
    localparam int G = group_of(p);
    localparam int Q = quarter_of(p);
    if (p <= 1 || p >= W - 1) begin : end_position
      cost_t aligned;
      always_ff @(posedge gated_clk)
        if (enable_group[Q])
          aligned <= load_group[Q]
                   ? (load_last_move ? load_padded[p+1] : load_padded[p])
                   : (move_group[G] ? band_padded[p+1] : band_padded[p]);
      assign diagonal[p] = aligned;
    end else begin : inner_position
      assign diagonal[p] = last_group[G] ? previous_padded[p+1] : previous_padded[p];
    end
  end

  // event window, events[j] holds e[a + 2 - j], held on a reference move
  for (genvar j = 0; j < W + 2; j++) begin : event_window
    localparam int G = group_of(j - 1);
    logic [8:0] shifted;
    assign shifted = (j == 0) ? event_head : events[j == 0 ? 0 : j-1];
    assign events_next[j] = window_load[G] ? load_events[j*9 +: 9]
                          : move_group[G] ? events[j] : shifted;
    always_ff @(posedge gated_clk)
      if (enable_window[G] && (window_load[G] || !move_group[G]))
        events[j] <= window_load[G] ? load_events[j*9 +: 9] : shifted;
  end

  // reference window, levels[j] holds r[b + j], held on an event move
  for (genvar j = 0; j < W + 2; j++) begin : reference_window
    localparam int G = group_of(j);
    logic [10:0] shifted;
    assign shifted = (j == W + 1) ? reference_head : levels[j == W + 1 ? j : j+1];
    assign levels_next[j] = window_load[G] ? load_references[j*11 +: 11]
                          : move_group[G] ? shifted : levels[j];
    always_ff @(posedge gated_clk)
      if (enable_window[G] && (window_load[G] || move_group[G]))
        levels[j] <= window_load[G] ? load_references[j*11 +: 11] : shifted;
  end

  // Take the edge costs of the inner positions straight from the windows,
  // beside the neighbour minimum that they wait for anyway. The four end
  // positions feed the steering loop, so their costs are computed a cycle
  // ahead from the windows as they will be after this step.
  for (genvar p = 0; p <= W; p++) begin : edge_costs
    localparam int G = group_of(p);
    if (p <= 1 || p >= W - 1) begin : end_position
      edge_t ahead;
      always_ff @(posedge gated_clk)
        if (enable_window[G]) ahead <= edge_cost(events_next[p+1], levels_next[p]);
      assign costs[p] = ahead;
    end else begin : inner_position
      assign costs[p] = edge_cost(events[p+1], levels[p]);
    end
  end

  // outputs
  assign run       = run_q;
  assign move      = move_control;
  assign last_move = last_control;

  for (genvar k = 0; k < W; k++) begin : band_out
    assign band[k*COST_BITS +: COST_BITS]     = cells_q[k];
    assign previous[k*COST_BITS +: COST_BITS] = previous_q[k];
  end

endmodule
