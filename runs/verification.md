# Release verification runs

The release runs of e331545 and 29df4c5 (`make release`, `runs/release.md`)
repeat all of these on commits, from clean checkouts; their figures
supersede the figures below, which were taken on working copies.

These runs cover what the CI set leaves out: the top level with the ASIC
wrappers, four-state power-up, the synthesized netlist and line coverage.
`tests/signoff/README.rst` describes the scripts. Other changes to the RTL
were in progress while the runs were made, so each run used a copy of the
working tree, named below, and not a commit. The figures belong to those
copies. Copy A was taken when main was at about 813699f and copy B 80
minutes later, at about 84d34d5, each with the uncommitted changes of that
time and neither with the link monitor's connection, which landed in
133d226. None of these runs has been repeated on a commit.

| Copy | Made | Differences from the committed files that matter here |
|---|---|---|
| A | first | `link_monitor` has the new `link_in_reset` input, which `read_filter` leaves unconnected |
| B | 80 minutes later | as A, with a later `memory_bridge` and `eth_framer`, and `link_monitor.sv` as committed |

## ASIC wrapper build

Command: `make asic-build` (copy A), which runs `tests/tb_top/run.sh ci`
with `WRAPPERS=asic`.

The build takes `rtl/wrappers/asic/` alone, so the array and trace clocks go
through the latch clock gate and the eject line runs on the divided clock.
The `ci` scenario passes bit-exact:

| Figure | ASIC wrappers | Prototype wrappers |
|---|---|---|
| records against the model | 41 of 41 | 41 of 41 |
| ejects decoded, eject errors | 11, 0 | 11, 0 |
| ejects matched to records with eject-sent | 11 of 11 | 11 of 11 |
| trace entries | 304 equal | 304 equal |
| jobs on lane 0 and lane 1 | 256 and 256 | 256 and 256 |
| comparison | 103 passed, 0 failed | 103 passed, 0 failed |

The prototype column is the `ci` scenario of the coverage run below. This
closes the open part of finding R5: the eject decoder checks every frame at
40 ns per half-bit with the eject line on the divided clock, and every
decoded eject belongs to exactly one record.

Verilator simulates the latch gate faithfully here. `clock_gate_tb.sv` gives
the same result in Verilator and Icarus (gated edges equal to the latched
enable on every cycle, no short pulse, gated flops take the value before the
edge), and the gate with its latch removed fails in both (8,710 and 8,659
gated edges against 4,960 and 4,953 expected). The top-level run was
therefore made in Verilator.

The divided clock is a flop output, so its flops take the core flops' values
from after the edge in both simulators. A balanced clock tree in silicon
gives the values from before the edge. The eject transmitter changes its
frame and its request toggle in the same cycle, so either order works, but
the ASIC run covers only the simulated order.

## Synthesized netlist

Command: `make netlist-smoke` (copy B), which takes the first 560 rows of
`wide.lvc` by default.

The script runs `make -C syn/top synth`, writes the JSON netlist as Verilog
with `write_verilog` and simulates it in Verilator with the pin-level models
of the top-level testbench. The netlist holds 35,443 LUT4, 5,226 CCU2C,
27,811 TRELLIS_FF, 309 TRELLIS_DPR16X4, 126 DP16KD and 5 MULT18X18D. The
first 560 rows of `wide.lvc` give 14 model records: eight reads that end
before their first chunk, six that are decided by alignment, three of them
ejects, 128 jobs on the two lanes and the 304-entry trace of channel 242.
The run therefore goes through the link input, segmenter with its
reciprocal table in block RAM, normalizer multiplier, event queue and SDRAM,
scheduler, both lanes, trace, record path, host port and eject line.

The netlist passes bit-exact against the model:

| Figure | Netlist |
|---|---|
| records against the model | 14 of 14 |
| ejects decoded, matched to records | 3, 3 of 3, no eject error |
| trace entries | 304 equal |
| counters (rows, dropped, events, reads, chunks, jobs, decisions, overruns, ejects) | 558, 2, 2,379, 47, 8, 128, 14, 0, 3, all as the case and model give |
| host port, SDRAM | 580 commands, 0 unexpected status; 2,764 writes, 256 reads, worst refresh gap 14.68 µs, 0 errors |
| comparison | 36 passed, 0 failed |
| time | build 18 min on one core, 49.2 ms simulated in 2,920 s |

The netlist testbench drives only the pins, because the flattened netlist
keeps no hierarchy. It therefore has no memory stalls, no link clock offset
and no scenario action, and it does not check the read_filter boundary. The
case covers no link loss, reset, overrun, bank refusal or held chunk.

Verilator was chosen because the build takes 13 to 18 minutes and the run
about 1 ms of simulated time per minute (one core, on a loaded machine).
Icarus was not tried on the netlist.

The Yosys cell library gives DP16KD as a black box. A first run with it
answered no ARP request, because every block RAM output stayed low, so the
netlist run now uses its own block RAM model. `tests/signoff/block_ram_check.sh`
checks that model: ten memories of the design's shapes (widths 1 to 128,
both wrappers, two clocks) are synthesized with the options of `syn/top`,
and the netlist matches the behavioural wrappers on 40,000 random cycles.
The same check with byte 1 of width-18 writes dropped from the model fails
on 39,225 cycles, as it must.

### The netlist of copy A never brings the link up

On copy A the netlist run sent 350 rows and received no record, where the
RTL run has two records by row 300. The cause is the unconnected
`link_in_reset` input of `link_monitor`. Yosys takes the undriven input as
unknown and folds the monitor's reset detector to a constant:

```
assign \filter.u_link_monitor.link_in_reset  = 1'hx;
assign \filter.u_link_monitor.reset_sync [1] = 1'h1;
```

So `reset_seen` is always set, the monitor declares the link lost on every
cycle and no row reaches a channel. The RTL simulation takes the input as 0
and passes, apart from the scenarios that need the detector (see the
coverage run). Copy B takes `link_monitor.sv` as committed, and its netlist
passes.

## Four-state power-up

Command: `make four-state` (copy A, Icarus).

`levanter_top` powers up in Icarus with every register unknown until reset.
Once each domain's reset has ended, the testbench samples its output pins on
both edges of the domain clock (SDRAM command pins on `clk_mem`, eject and
LEDs on `clk_core`, RGMII transmit and MDC on `clk_eth_tx`, `phy_reset_n`
from the start). The run answers an ARP request, so the transmit pins carry a
frame.

| Run | Samples | Unknown samples | Result |
|---|---|---|---|
| clean, 400 µs | 334,734 | 0 | PASS |
| unknown forced on `sdram_cs_n` for 100 ns | 334,734 | 26 | caught, as it must |

The first run of this record failed with one unknown sample at 102,208.8 ns,
the SDRAM mode-register command, although every pin printed at that sample
was known. The check tested one concatenation of all command pins with
`$isunknown`. Tested pin by pin, the same sample is known, so the testbench
now checks each pin on its own. Icarus 13 seems to report a concatenation
of these pins as unknown for that one sample, which was not looked into
further. Copy B showed the same sample before the change, and a shorter
run of copy B (to 109 µs) passes after it.

`four_state.sh` now also stops when `tests/tb_top/run.sh` names a model in
`tests/sim_primitives` that its own list lacks, so the two file lists stay
in step (it takes `DP16KD.v` for the `ram_2rw` wrapper).

## Line coverage

### Release 2.0, W = 70

Command: `env -i PATH=$PATH HOME=<empty> TERM=dumb PARALLEL=12 JOBS=12 make
coverage` in a clean clone of e3e3a92. It runs `tests/tb_top/run.sh all`
with `COVERAGE=1` and merges the 29 data files (every scenario but
`models`). All 30 scenarios passed (`tb_top: 30 passed, 0 failed`) and the
script ended `coverage: PASS` after 114 minutes.

| Folder | Lines with a point | Hit | Line coverage |
|---|---|---|---|
| `rtl/read_filter/` | 2,152 | 2,100 | 97.6% |
| `rtl/shell/` | 303 | 298 | 98.3% |
| `rtl/shell/eth/` | 726 | 678 | 93.4% |
| `rtl/wrappers/ecp5/` | 34 | 34 | 100.0% |
| all RTL | 3,215 | 3,110 | 96.7%, target 90% met |

The 105 uncovered lines fall into these groups.

| File and lines | Lines | Reason |
|---|---|---|
| `eth_mdio.sv` 46 to 75, `eth_command.sv` 489 to 493 | 28 | No scenario starts an MDIO access |
| `event_queue.sv` 159 to 164, `read_table.sv` 333 to 337, 844 to 853 | 19 | No overrun in the scenario set; the overload run makes overruns but has no coverage build |
| `eth_command.sv` 261, 461 to 478, 545, `eth_reg_bridge.sv` 107 to 110, 193 to 194, `register_block.sv` 290 to 291 | 20 | Host-port replies that no scenario provokes: a malformed count, a register outside the map, a refused status held over, an access cut by a core reset, a reply after a transmit reset |
| `default` branches of state machines in `align_lane.sv`, `event_segmenter.sv`, `memory_bridge.sv`, `sdram_controller.sv`, `register_block.sv`, `eth_rx_mac.sv`, `read_table.sv` | 14 | Unreachable encodings |
| `chunk_scheduler.sv` 136 to 143, `align_array.sv` 45 to 48 | 12 | Functions evaluated at elaboration |
| `chunk_scheduler.sv` 355, 730, 822, `read_table.sv` 745 to 746, 836, `link_receiver.sv` 142 to 144, `link_monitor.sv` 68, `event_normalizer.sv` 100, `eth_rx_mac.sv` 73 | 12 | Single conditions that the scenarios do not reach: a memory response discarded at a memory reset, a state store with no fill active, a dropped job freed at once, a stop resolved when a bank has no live target, a result restarted with the next chunk raised, a row dropped by a full bridge, lock lost in one link state, a level below 0 after rounding, a bad preamble byte |

### Working copy before 133d226, W = 64

Command: `make coverage` (copy A, `PARALLEL=2`), which runs
`tests/tb_top/run.sh all` with `COVERAGE=1` and merges the 24 data files
(every scenario but `models`, which builds the stimulus models alone). The
run took 171 minutes on two cores.

| Folder | Lines with a point | Hit | Line coverage |
|---|---|---|---|
| `rtl/read_filter/` | 2,072 | 1,990 | 96.0% |
| `rtl/shell/` | 281 | 276 | 98.2% |
| `rtl/shell/eth/` | 725 | 677 | 93.4% |
| `rtl/wrappers/ecp5/` | 28 | 28 | 100.0% |
| all RTL | 3,106 | 2,971 | 95.7%, target 90% met |

`read_filter.sv`, `clocks.sv`, `link_io.sv`, `sdram_pads.sv` and
`eth_rgmii_tx.sv` hold only instances and assignments, which carry no line
point. With the full-load runs merged the figure is not available, because
their testbench has no coverage build yet (the hook merges
`build/full_load/*/coverage.dat` once it exists, and was tried with a
stand-in file).

The target script still ends FAILED, because 5 of the 25 scenarios failed in
copy A. Their coverage is merged.

| Scenario | Failure | Cause |
|---|---|---|
| `ci_link`, `resets` | `link_monitor_tripped`, link not held 5 µs after a one-cycle link reset | `link_in_reset` unconnected in copy A; later connected in the working tree, not rerun |
| `memory_reset_store` | `reset_checks_finished`, the first-request check still waiting | no memory request after the reset (224 writes and 32 reads, all before it), not looked into |
| `start_in_flight`, `start_in_flight_disable` | reason `end` where the specification gives `lost` or `disabled` | the known miss of a start in flight |

### Uncovered lines

The 135 uncovered lines fall into these groups. `uncovered.txt` and the
annotated sources are in `build/signoff/coverage/scenarios/`.

| File and lines | Lines | Reason |
|---|---|---|
| `chunk_scheduler.sv` 524 to 571, `align_lane.sv` 166, 265 to 271, `memory_port.sv` 117 to 119 | 18 | No scenario loads a paused job's state from SDRAM: the memory port never grants a state load and no lane collects state beats. `memory_reset_load` and `core_reset_load` trigger on any read of 13 or more beats, so their "state load" is not one. This needs a scenario with second chunks |
| `event_queue.sv` 159 to 164, `read_table.sv` 310 to 314, 642 to 646, 808 to 817 | 23 | No overrun: the overload run is not done |
| `eth_mdio.sv` 46 to 75, `eth_command.sv` 452 to 456 | 28 | No scenario sends an MDIO command |
| `eth_command.sv` 229, 424 to 441, 508; `eth_reg_bridge.sv` 107 to 110, 193, 194; `eth_rx_mac.sv` 73; `register_block.sv` 277, 278, 308 to 312 | 25 | Status and error paths of the host port and register block that no scenario provokes, among them a malformed command after its data, an access outside every register and a frame flushed in reception |
| `chunk_scheduler.sv` 347, 387, 722, 814 | 4 | Scheduler corner cases: a response still owed at a memory loss (347), a slot conflict (387), a store that takes a free buffer (722) and a dropped job freed at once (814) |
| `link_monitor.sv` 68, `link_receiver.sv` 142 to 144 | 4 | PLL lock lost before the first marker, and a row dropped because the bridge is full |
| `align_array.sv` 45 to 48, `chunk_scheduler.sv` 136 to 143, `align_lane.sv` 592, 593, 645, 646 | 16 | Functions evaluated only at elaboration (`group_of`, `filler_state`), and the branch for more than four pairs, which W = 64 does not take |
| `default` arms of case statements in `align_lane.sv`, `event_segmenter.sv`, `read_table.sv`, `register_block.sv`, `memory_bridge.sv`, `sdram_controller.sv`, `eth_rx_mac.sv` | 14 | Unreachable states |
| `read_table.sv` 709, 710, 800 | 3 | A chunk of a read whose bank has no live target, and a second chunk raised before the first is decided |

## Checks seen to fail

Every script was run once with the EDA tools removed from `PATH`
(`asic_build.sh`, `four_state.sh`, `netlist_smoke.sh`, `coverage.sh` and
`block_ram_check.sh` each stopped with "not found" and exit status 1). Each
check was also seen to fail on a bad input:

| Check | Bad input | Result |
|---|---|---|
| clock gate testbench, both simulators | gate with its latch removed (made by the script on every run) | fails, 8,710 and 8,659 gated edges against 4,960 and 4,953 |
| ASIC build uses only ASIC wrappers | dependency list of the prototype build | fails (`rtl/wrappers/ecp5/` listed) |
| four-state | unknown forced on `sdram_cs_n` (made by the script on every run) | fails, 26 unknown samples |
| four-state file list | `DP16KD.v` left out of the list | stops before the build |
| netlist run, cell models | Yosys black-box DP16KD in place of a model | no ARP reply, run fails |
| netlist run, cell types | `MULT18X18D` left out of the known types | stops, "no model for MULT18X18D" |
| netlist run, records | `ci.lvc` cut to 600 rows, which gives no model record | stops before simulating |
| netlist run, whole design | netlist of copy A | no record after 350 rows (stopped by hand) |
| block RAM model | byte 1 of width-18 writes dropped (made by the script on every run) | fails on 39,225 of 40,000 cycles |
| coverage report | target set to 99% | fails, "NOT met" |
| coverage report | missing info file, and an info file with an unparsed line | exits with an error |
| coverage merge | a scenario without `coverage.dat` | see the coverage run |

## Not done or not checked

- The coverage with the full-load runs merged, because the full-load
  testbench has no coverage build.
- The scenario set and the netlist run on the working tree after the link
  monitor fix. The coverage and the ASIC build ran on copy A, the netlist on
  copy B.
- Icarus on the netlist and on the ASIC top-level build. The clock gate
  testbench ran in both simulators.
- The netlist run covers one case without resets, stalls or link faults.
- The block RAM model's behaviour when one port reads a word that the other
  writes in the same cycle is not the block's, as described above.
- The failure of `memory_reset_store` in copy A was not looked into.
