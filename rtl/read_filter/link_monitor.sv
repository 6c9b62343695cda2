// Sensor link monitor
module link_monitor #(
  parameter int WATCH_CYCLES = 50,     // 1 us without a marker
  parameter int LOCK_CYCLES  = 5000    // 100 us of lock before release, at least the 10 us hold
) (
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic marker_toggle,
  input  logic link_pll_locked,
  input  logic link_in_reset,
  output logic link_hold_reset,
  output logic link_up,
  output logic link_lost
);

  typedef enum logic [1:0] {
    LINK_WAIT = 2'd0,
    LINK_UP   = 2'd1,
    LINK_HOLD = 2'd2
  } link_state_t;

  localparam int WATCH_BITS = $clog2(WATCH_CYCLES + 1);
  localparam int LOCK_BITS  = $clog2(LOCK_CYCLES + 1);

  logic [2:0] marker_sync;
  logic [1:0] lock_sync;
  logic       marker_seen;
  logic       locked;
  /* verilator lint_off PROCASSINIT */
  logic       reset_caught = 1'b1;
  logic [1:0] reset_sync = 2'b00;
  /* verilator lint_on PROCASSINIT */
  logic       reset_seen;

  link_state_t             state;
  logic [WATCH_BITS-1:0]   watch_count;
  logic [LOCK_BITS-1:0]    lock_count;

  // synchronize both inputs; the third marker flop gives the edge
  always_ff @(posedge clk_core) begin
    marker_sync <= {marker_sync[1:0], marker_toggle};
    lock_sync   <= {lock_sync[0], link_pll_locked};
  end

  assign marker_seen = marker_sync[2] ^ marker_sync[1];
  assign locked      = lock_sync[1];

  // Catch a link-domain reset of any length. A host reset shorter than the
  // marker watch lets the receiver realign before the watch runs out, so it
  // is caught asynchronously and handled as a loss. The catch flop holds
  // until two plain flops have taken it, so the state machine never sees
  // the asynchronous edge.
  always_ff @(posedge clk_core or posedge link_in_reset)
    if (link_in_reset)     reset_caught <= 1'b1;
    else if (reset_sync[1]) reset_caught <= 1'b0;

  always_ff @(posedge clk_core)
    reset_sync <= {reset_sync[0], reset_caught};

  assign reset_seen = reset_sync[1];

  // The monitor comes out of reset waiting for a marker, not holding the
  // link, so a core reset alone leaves the link domain running.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      state       <= LINK_WAIT;
      watch_count <= '0;
      lock_count  <= '0;
      link_lost   <= 1'b0;
    end else begin
      link_lost <= 1'b0;
      case (state)
        LINK_WAIT: begin
          watch_count <= '0;
          lock_count  <= '0;
          if (!locked)          state <= LINK_HOLD;
          else if (marker_seen) state <= LINK_UP;
        end
        LINK_UP: begin
          if (marker_seen) watch_count <= '0;
          else             watch_count <= watch_count + 1'b1;
          if (!locked || reset_seen || (!marker_seen && watch_count == WATCH_BITS'(WATCH_CYCLES - 1))) begin
            state       <= LINK_HOLD;
            lock_count  <= '0;
            link_lost   <= 1'b1;
          end
        end
        default: begin
          if (!locked)                                 lock_count <= '0;
          else if (lock_count != LOCK_BITS'(LOCK_CYCLES)) lock_count <= lock_count + 1'b1;
          else                                         state      <= LINK_WAIT;
        end
      endcase
    end
  end

  // Register the outputs, because the hold drives a reset synchronizer
  // that is cleared asynchronously and must not see a decode glitch.
  always_ff @(posedge clk_core)
    if (!rst_core_n) begin
      link_hold_reset <= 1'b0;
      link_up         <= 1'b0;
    end else begin
      link_hold_reset <= state == LINK_HOLD;
      link_up         <= state == LINK_UP;
    end

endmodule
