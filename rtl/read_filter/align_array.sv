// Alignment band array
module align_array
  import rf_pkg::*;
#(
  parameter int BAND_WIDTH = 64,
  localparam int W = BAND_WIDTH,
  localparam int GROUPS = (W + 7) / 8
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

  function automatic cost_t lesser_cost(input cost_t x, input cost_t y);
    return (y < x) ? y : x;
  endfunction

  // weighted level difference, {infinite, cost}
  function automatic logic [11:0] edge_cost(input logic [8:0] event_entry,
                                            input logic [10:0] reference_entry);
    logic [8:0]  forward;
    logic [7:0]  backward, difference;
    logic [10:0] shifted;
    forward    = {1'b0, event_entry[7:0]} - {1'b0, reference_entry[7:0]};
    backward   = reference_entry[7:0] - event_entry[7:0];
    difference = forward[8] ? backward : forward[7:0];
    shifted = {3'b000, difference} << reference_entry[9:8];
    return {~(event_entry[8] & reference_entry[10]), shifted};
  endfunction

  // replicated control
  (* keep *) logic [GROUPS-1:0] move_group;
  (* keep *) logic [GROUPS-1:0] enable_group;
  (* keep *) logic [GROUPS-1:0] load_group;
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
  logic [11:0] costs   [W+1];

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

  // saturated sum of a neighbour and the edge cost
  function automatic cost_t saturate(input logic [COST_BITS:0] sum, input logic infinite);
    logic full;
    full = infinite || sum[COST_BITS] || (&sum[COST_BITS-1:0]);
    return full ? INF_COST : sum[COST_BITS-1:0];
  endfunction

  // position values of the next anti-diagonal
  for (genvar p = 0; p <= W; p++) begin : positions
    cost_t best;
    assign best = lesser_cost(lesser_cost(band_padded[p+1], band_padded[p]), diagonal[p]);
    assign position[p] = saturate({1'b0, best} + {2'b00, costs[p][10:0]}, costs[p][11]);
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

  assign event_far[0]      = {1'b0, band_padded[W]}   + {2'b00, costs[W-1][10:0]};
  assign event_far[1]      = {1'b0, band_padded[W-1]} + {2'b00, costs[W-1][10:0]};
  assign event_far[2]      = {1'b0, diagonal[W-1]}    + {2'b00, costs[W-1][10:0]};
  assign event_near[0]     = {1'b0, band_padded[1]}   + {2'b00, costs[0][10:0]};
  assign event_near[1]     = {1'b0, diagonal[0]}      + {2'b00, costs[0][10:0]};
  assign reference_far[0]  = {1'b0, band_padded[W]}   + {2'b00, costs[W][10:0]};
  assign reference_far[1]  = {1'b0, diagonal[W]}      + {2'b00, costs[W][10:0]};
  assign reference_near[0] = {1'b0, band_padded[2]}   + {2'b00, costs[1][10:0]};
  assign reference_near[1] = {1'b0, band_padded[1]}   + {2'b00, costs[1][10:0]};
  assign reference_near[2] = {1'b0, diagonal[1]}      + {2'b00, costs[1][10:0]};

  logic compare_event, compare_reference;
  always_comb begin
    compare_event = 1'b0;
    for (int x = 0; x < 3; x++) begin
      logic below_all;
      below_all = 1'b1;
      for (int y = 0; y < 2; y++)
        below_all = below_all && (costs[0][11] || event_far[x] < event_near[y]);
      compare_event = compare_event || (finite(event_far[x]) && below_all);
    end
    compare_event = compare_event && !costs[W-1][11];

    compare_reference = 1'b0;
    for (int x = 0; x < 2; x++) begin
      logic below_all;
      below_all = 1'b1;
      for (int y = 0; y < 3; y++)
        below_all = below_all && (costs[1][11] || reference_far[x] < reference_near[y]);
      compare_reference = compare_reference || (finite(reference_far[x]) && below_all);
    end
    compare_reference = compare_reference && !costs[W][11];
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

  for (genvar g = 0; g < GROUPS; g++) begin : group_control
    (* keep *) always_ff @(posedge clk)
      if (!rst_n) begin
        enable_group[g] <= 1'b0;
        load_group[g]   <= 1'b0;
      end else begin
        enable_group[g] <= enable_next;
        load_group[g]   <= load_next;
      end

    (* keep *) always_ff @(posedge gated_clk)
      if (enable_group[g])
        move_group[g] <= load_group[g] ? load_move : move_next;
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

  // cells and diagonals
  for (genvar k = 0; k < W; k++) begin : cells
    localparam int G = group_of(k);
    always_ff @(posedge gated_clk)
      if (enable_group[G])
        cells_q[k] <= load_group[G] ? load_band[k*COST_BITS +: COST_BITS]
                 : move_group[G] ? position[k+1] : position[k];
  end

  for (genvar p = 0; p <= W; p++) begin : diagonals
    localparam int G = group_of(p);
    always_ff @(posedge gated_clk)
      if (enable_group[G])
        diagonal[p] <= load_group[G]
                     ? (load_last_move ? load_padded[p+1] : load_padded[p])
                     : (move_group[G] ? band_padded[p+1] : band_padded[p]);
  end

  // event window, events[j] holds e[a + 2 - j]
  for (genvar j = 0; j < W + 2; j++) begin : event_window
    localparam int G = group_of(j - 1);
    logic [8:0] shifted;
    assign shifted = (j == 0) ? event_head : events[j == 0 ? 0 : j-1];
    assign events_next[j] = load_group[G] ? load_events[j*9 +: 9]
                          : move_group[G] ? events[j] : shifted;
    always_ff @(posedge gated_clk)
      if (enable_group[G]) events[j] <= events_next[j];
  end

  // reference window, levels[j] holds r[b + j]
  for (genvar j = 0; j < W + 2; j++) begin : reference_window
    localparam int G = group_of(j);
    logic [10:0] shifted;
    assign shifted = (j == W + 1) ? reference_head : levels[j == W + 1 ? j : j+1];
    assign levels_next[j] = load_group[G] ? load_references[j*11 +: 11]
                          : move_group[G] ? shifted : levels[j];
    always_ff @(posedge gated_clk)
      if (enable_group[G]) levels[j] <= levels_next[j];
  end

  // Compute the costs of the next step from the windows as they will be
  // after this step, to keep the level difference out of the cell path.
  for (genvar p = 0; p <= W; p++) begin : cost_ahead
    localparam int G = group_of(p);
    always_ff @(posedge gated_clk)
      if (enable_group[G]) costs[p] <= edge_cost(events_next[p+1], levels_next[p]);
  end

  // outputs
  assign run       = run_q;
  assign move      = move_control;
  assign last_move = last_control;

  for (genvar k = 0; k < W; k++) begin : band_out
    assign band[k*COST_BITS +: COST_BITS]     = cells_q[k];
    assign previous[k*COST_BITS +: COST_BITS] = last_control ? diagonal[k] : diagonal[k+1];
  end

endmodule
