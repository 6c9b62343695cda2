# Levanter read filter prototype

Levanter filters nanopore reads in real time. It takes the current of 2,048
channels at 5 kHz from the sensor link, cuts each channel into reads and
events, aligns the first 512 events of every read against up to 16 target
windows in two 64-cell adaptive banded lanes, and reports keep, eject or
undecided for each read over gigabit Ethernet. Ejects also go back to the
sensor on an LVDS line. The ASIC subsystem `read_filter` runs inside an FPGA
shell `levanter_top` on an LFE5U-85F-8 in the CABGA381 package.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | behaviour, arithmetic, rules, resets, sizes and margins |
| `doc/interface.rst` | pins, link and eject formats, UDP commands and records, registers, where requests meet |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `doc/pins.rst` | pin and bank plan, clock and reset plan, clock crossings, interface timing budgets |
| `doc/model.rst` | the bit-exact model, the case generator and their file formats |
| `runs/` | records of the runs that decided something |

## Layout

| Folder | Contents |
|---|---|
| `rtl/read_filter/` | ASIC RTL of the read filter |
| `rtl/wrappers/asic/`, `rtl/wrappers/ecp5/` | memory, clock gate and clock divider wrappers: behavioural ASIC models and prototype implementations |
| `rtl/shell/` | FPGA shell: PLLs, resets, I/O cells, SDRAM controller, memory bridge, Ethernet host port (`eth/`) |
| `constraints/` | pin and clock constraints |
| `model/`, `gen/` | bit-exact model (C++) and case generator (Python) |
| `murphi/` | protocol models of the state swap and the per-read table |
| `tests/` | testbenches, simulation models, generated cases (`cases/`) |
| `syn/` | synthesis and place-and-route flows of the lane and the whole design |

## Running

You need the tools of the machine image (Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11, ecppack, Verilator 5.046, Icarus Verilog 13), g++, make
and Python 3.

| Command | What it does |
|---|---|
| `make test` | the CI set: lint, model self-check, lane testbench, top-level testbench, synthesis and packing |
| `make model` | both Murphi models (needs Debian's `rumur`), outside CI |
| `make pnr` | full-size place and route of the whole design, outside CI |
| `make -C syn/lane WIDTH=64` | out-of-context timing of one lane on four seeds |

`.ci/run` installs what is missing and calls `make test`, which runs the
simulation checks, the synthesis with packing and the planted faults side by
side and ends with a passed and failed count. A run from a clean clone of
c7a1143 with an empty HOME took 14 minutes wall: `7 passed, 0 failed` (lint,
model check, lane testbench, record checks, top-level `ci`, synthesis and
packing, and three planted faults, each caught).

## Status

Each figure names the commit and command of the run that made it.

| Item | State | Run |
|---|---|---|
| Specification, interface, review table | written; the review table names R1 to R19 and the test or run of each | `doc/` |
| Bit-exact model and self-check | 11 cases pass at job sizes 64, 1, 7 and 100 and band widths 64 and 70; the broken-tie build fails as it must | `make -C model check` at d4a19b2 |
| Murphi models | both complete: state swap 1,317,020 and 5,398,838 states, per-read table 7,004,508, 3,729,664 and 1,771,666 states, all under 3 minutes; 12 broken variants caught | `make model` at 95eedbf, `runs/murphi.md` |
| Alignment lane, W = 64 | matches the model's lane vectors step by step (39 runs, W = 64 and 70, with and without stalls); job switch 3 to 7 cycles, worst 6 in the testbench, limit 10 | `tests/tb_lane/run.sh` |
| Lane out of context, 67 MHz target | W = 64: 81.1, 79.6, 83.8, 80.8 MHz on seeds 1 to 4; W = 70: 80.7, 76.2, 71.1, 74.4 MHz | `make -C syn/lane -j4 WIDTH=64` (and 70) at 7b1567d, `runs/lane-ooc.md` |
| Top-level testbench, CI case | passes bit-exact at full width (2,048 channels, 64 cells, 2 lanes, 16 targets): 4 of 4 records, 353 trace entries and every counter match the model, with 20% random memory stalls, a +80 ppm link clock and the lane preference reversed for part of the run; 254 s including the build in the CI run | `tests/tb_top/run.sh ci` at c7a1143 (CI run from a clean clone) |
| Top-level scenarios | 18 of 18 pass: `models`, `shell`, `ci`, `crc_errors`, `link_stop`, `link_reset`, `memory_reset_store`, `memory_reset_load`, `memory_reset_held`, `core_reset`, `core_reset_load`, `core_reset_hold`, `transmit_reset`, `requeue`, `disable_queued`, `bank_timeout`, `bank_held`, `flood` | `PARALLEL=6 tests/tb_top/run.sh all` at c7a1143 |
| Memory port testbench | passes in Icarus and Verilator on seeds 1 to 5 | `make -C syn/top memory-test` at 4c81194, `runs/memory-port-verilator.md` |
| Synthesis of the whole design | 46,732 LUT4, 5,749 CCU2C, 30,942 FF, 152 DP16KD, 5 MULT18X18D, 3 EHXPLLL; 62,667 of 83,640 logic cells (74%) after packing | `make -C syn/top synth pack` at be3c531 |
| Full-size place and route | routed; `clk_link` 152.6 MHz meets 100 MHz; `clk_core` 46.95 of 50, `clk_mem` 62.66 of 133.33, `clk_eth_tx` 105.55 of 125 and `rgmii_rxc` 116.31 of 125 MHz fail; 73 of 73 routed crossings within the shorter clock period | `make -C syn/top pnr PLACER=static SEED=2` at be3c531, `runs/full-size-pnr.md` |

## Known issues

Targets that are not met, tests that fail or were not run, and weaknesses
found by probes or by reading the design:

1. **Not every clock is met at full size.** The routed run of be3c531 (seed
   2) gives `clk_core` 46.95 of 50 MHz, `clk_mem` 62.66 of 133.33 MHz,
   `clk_eth_tx` 105.55 and `rgmii_rxc` 116.31 of 125 MHz
   (`runs/full-size-pnr.md`). Later commits register the worst paths of the
   memory bridge (out of context 95.2 to 130.7 MHz with the controller,
   against 180 MHz), the framer (137.2 to 164.1 MHz), the receive MAC and the
   read table's record queue, but no full-size run has measured them yet.
   The read table's own one-cycle read-modify-write loop reaches 57.9 MHz
   out of context, below the 67 MHz that a unit needs, and needs a change to
   the table pipeline. Hold was not reported or checked.
2. **The lanes are about twice the estimated size.** One lane takes 25,753
   logic cells at W = 64 (19,181 LUT4 and 2,412 CCU2C) against the 11,500
   LUTs estimated, mainly because each cell computes the costs of both
   possible moves a cycle ahead and carries shadow copies of its state. The
   whole design uses 74% of the logic cells, and routing at that density is
   slow: router1 did not converge in an hour, and router2 routed seed 2 in
   12 minutes but seed 1 had not finished after 45.
3. **Block RAM use is above the estimates in two units.** The target store
   takes 36 DP16KD instead of 18, because Yosys 0.69 does not infer a true
   dual-port block RAM from the `ram_2rw` wrapper and duplicates it per read
   port. The per-read table takes 27 against 12 estimated for the whole
   scheduler. The design uses 152 of 208 DP16KD.
4. The 70-cell band is built and checked in the model and in the lane
   testbench only. The top level has not been simulated or placed at W = 70.
5. Release checks not yet done: line coverage of the testbench (target 90%),
   the smoke test on the synthesized netlist, the full-load Verilator run
   with its rates, lane utilization and worst decision latency, the
   overload run with overruns counted, and nextpnr on four seeds with hold.
6. The top-level testbench runs the prototype build only. The eject check
   in the ASIC wrapper build (finding R5) has not been run at top level.
7. A read whose start was still in flight at a disable or a link loss gets
   reason `end` with event count 0, not `disabled` or `lost`. The model does
   not model starts in flight, and no top-level scenario provokes it; the
   fix was checked by a scratch testbench outside the repository only.
8. A link-domain reset shorter than about 1 µs may not trip the link
   monitor, because the monitor sees only the markers.
9. Some top-level checks have not been seen to fail on a bad input: the
   power-up epoch marker, the replay status after a core reset, the
   subscription after a transmit reset, the first access after a reset and
   the write after a memory reset. In `memory_reset_store`, `link_stop` and
   `link_reset` every read is open at the reset, so only `memory_reset_load`
   and `memory_reset_held` compare decisions of reads that span a reset.
10. CI runs the `ci` scenario and the record checks of the top level. The
    other scenarios run outside CI with `tests/tb_top/run.sh all` (about 15
    minutes with `PARALLEL=12`).
11. The routed crossing check (`syn/top/check_crossings.py`) follows a path
    through at most one LUT and counts that LUT at 0.5 ns, because
    nextpnr's Python interface gives route delays only.
12. The pin check compares the constraints with the device database and the
    planned banks, I/O types, pin functions and frequencies, not pin by pin
    with the table in `doc/pins.rst`, so a port moved to another free pin of
    its bank is not caught.
13. The Murphi models leave out the chunk buffer reads and the lanes' state
    preload, model one channel in the table model, and never combine a
    commit with a memory reset or link loss in one run (specification,
    section Protocol models).
14. The reset button is not debounced.
