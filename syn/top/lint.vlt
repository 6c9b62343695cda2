`verilator_config
// Cell models stand in for the FPGA primitives and are not design RTL.
lint_off -file "*tests/sim_primitives/*"
// The read filter is linted on its own by its unit flow.
lint_off -file "*rtl/read_filter/*"
// Unused PLL outputs and reset request flags are left open on purpose.
lint_off -rule PINCONNECTEMPTY -file "*rtl/shell/clocks.sv"
lint_off -rule PINCONNECTEMPTY -file "*rtl/shell/*" -match "*'pending'*"
// The block RAM model writes each port from its own clock once the two clocks differ.
lint_off -rule MULTIDRIVEN -file "*tests/sim_primitives/DP16KD.v"
// The PLL model waits for computed edge times.
lint_off -rule ZERODLY -file "*tests/sim_primitives/EHXPLLL.v"
// The prototype clock gate passes the clock through, and the gated registers carry the enable.
lint_off -rule UNUSEDSIGNAL -file "*rtl/wrappers/ecp5/clock_gate.sv"
// The reset flops and the button debounce start from the configuration's power-up values.
lint_off -rule PROCASSINIT -file "*rtl/shell/reset_sync.sv"
lint_off -rule PROCASSINIT -file "*rtl/shell/reset_control.sv"
