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
| `doc/floorplan.rst` | the placement regions of the full-size build and why some are not applied |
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
| `tests/` | testbenches, simulation models, generated cases (`cases/`), the full-load run (`full_load/`) and the release verification runs (`signoff/`) |
| `syn/` | synthesis and place-and-route flows of the lane, the units and the whole design |

## Running

You need the tools of the machine image (Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11, ecppack, Verilator 5.046, Icarus Verilog 13), g++, make
and Python 3.

| Command | What it does |
|---|---|
| `make test` | the CI set: lint, model self-check, lane testbench, record checks with planted faults, six top-level scenarios, synthesis and packing, and three planted faults in copies of the design |
| `make model` | both Murphi models (needs Debian's `rumur`), outside CI |
| `make full-load` | full-load, overload and relock runs of the whole design in Verilator, outside CI (about 35 minutes) |
| `make asic-build`, `make four-state`, `make netlist-smoke`, `make coverage` | the release verification runs, outside CI |
| `make pnr`, `make pnr-seeds` | full-size place and route of one seed, or of seeds 1 to 4 side by side, with the timing, hold, I/O register and crossing checks, outside CI |
| `make release` | every release result from committed files, summary in `build/release/summary.md` |
| `make -C syn/lane WIDTH=64` | out-of-context timing of one lane on four seeds |
| `make -C syn/units` | out-of-context timing of every read_filter unit, and the utilization table against the estimates |

`.ci/run` installs what is missing and calls `make test`, which runs the
simulation checks, the top-level scenarios, the synthesis with packing and
the planted faults side by side and ends with a passed and failed count.
A run from a clean clone of 1b82172 with an empty HOME took 15.5 minutes
wall: `7 passed, 0 failed` (lint, model check, lane testbench, record
checks with planted faults, the six top-level scenarios, synthesis and
packing, and three planted faults, each caught).

## Status

Each figure names the commit and command of the run that made it.

| Item | State | Run |
|---|---|---|
| Specification, interface, review table | written; the review table names R1 to R19 and the test or run of each, and the interface gives the outcome wherever requests meet | `doc/` |
| Bit-exact model and self-check | 13 cases pass at job sizes 64, 1, 7 and 100 and band widths 64 and 70; the broken-tie build fails as it must | `make -C model check`, in the CI run of 1b82172 |
| Murphi models | all runs decide within five minutes on 6 threads: state swap 1,317,020 and 5,398,838 states, per-read table with stages C, R and E 6,525,944 (commit), 5,688,146 (disable), 11,741,258 (disable and memory reset) and 5,688,146 (link loss) states; 14 broken variants caught | `make model` at dfe7c3d, `runs/murphi.md` |
| Alignment lane | matches the model's lane vectors step by step at W = 64 and 70, with and without stalls; worst job switch 6 cycles, limit 10 | `tests/tb_lane/run.sh`, in the CI run of 1b82172 |
| Lane out of context, 67 MHz target | 15,700 logic cells at W = 64 (was 22,931); W = 64: 88.32, 82.46, 85.68, 85.74 MHz on seeds 1 to 4; W = 70: 87.09, 80.66, 87.34, 86.01 MHz | `make -C syn/lane WIDTH=64` (and 70) at 8448322, `runs/lane-ooc.md` |
| Other units out of context | every read_filter unit meets 67 MHz (link receiver 220.8 MHz on `clk_link` against 133); the per-read table 84.7 to 93.0 MHz with its read stage; scheduler and table together 81.6 to 84.1 MHz | `make -C syn/units` at 813699f, `syn/units/read_table.mk` at 16233bb, `syn/units/admission.mk` at fec21ae, `runs/unit-timing.md` |
| Memory clock out of context, 178 MHz target | 189.93, 196.43, 185.22, 190.91 MHz on seeds 1 to 4 | `make -C syn/units -f memory.mk` at 5a51bb5, `runs/memory-ooc.md` |
| Host port out of context, 167 MHz target | `clk_eth_tx` 161.19, 160.49, 172.24, 172.62 MHz; `rgmii_rxc` 182.95, 183.32, 180.80, 178.99 MHz | `make -f syn/units/eth.mk` at 5a51bb5, `runs/host-port-ooc.md` |
| Top-level testbench in CI | six scenarios on 40 channels pass bit-exact: 41 reads decided on both lanes (9 keep, 11 eject, 21 undecided), memory stalls, drifting link clocks, row CRC errors, dropped Ethernet frames and malformed commands, and a reset of each domain alone with the first access after it | `tests/tb_top/run.sh ci_set`, in the CI run of 1b82172 |
| All top-level scenarios | 25 of 27 passed at 133d226 (run on the same files before they were committed); `start_in_flight` and `start_in_flight_disable` failed there and pass from 9e96bed, with `ci`, `ci_link`, `disable_queued`, `requeue` and `link_stop` | `PARALLEL=3 tests/tb_top/run.sh all`, `tests/tb_top/README.rst` |
| Full load | all 2,048 channels at the row rate for 640 ms: every record, counter, eject and trace entry matches the model; 10.24 M samples/s, 2.05 M events/s, 50.15 M band steps/s, lanes 54% busy, 198 MB/s of memory traffic, worst decision latency 0.314 ms (limit 20 ms), no overrun; the overload wave counts 898 overruns with the rest exact; after a relock the first sample arrives 0.206 ms after lock but the first chunk is aligned 66.2 ms after (known issue 2) | `make full-load` at e3d0771, `runs/full-load.md` |
| ASIC wrappers, four states, netlist, coverage | ASIC-wrapper build 41 of 41 records and 11 of 11 ejects; no unknown control pin after reset; synthesized netlist 14 of 14 records; 95.7% of RTL lines covered (target 90%), though the coverage run ended failed on five scenarios of its working copy (known issue 11) | `make asic-build`, `four-state`, `netlist-smoke`, `coverage` on working copies before 133d226, `runs/verification.md` |
| Synthesis of the whole design | 35,502 LUT4, 5,231 CCU2C, 27,954 FF, 130 DP16KD, 5 MULT18X18D, 3 EHXPLLL; 51,353 of 83,640 logic cells (61%) after packing, was 75% | `make -C syn/top synth`, and the device utilisation of `make -C syn/top pnr`, at fec21ae |
| Full-size place and route | 2 of 8 seeds routed at fec21ae; floorplan seed 4: `clk_core` 51.70, `clk_mem` 164.10, `rgmii_rxc` 160.44, `clk_link` 165.45 MHz met, `clk_eth_tx` 123.30 of 125 MHz failed; no hold violation, 71 of 71 I/O registers in I/O cells, 61 of 61 crossings within bound, and the same checks pass on the other routed seed; the four-seed run of 1b82172 did not finish | `make -C syn/top pnr SEED=N THREADS=1` (with and without `FLOORPLAN=`) at fec21ae, `runs/full-size-pnr.md` |

## Known issues

Targets that are not met, tests that fail or were not run, and weaknesses
found by probes or by reading the design:

1. **Not every clock is met at full size on four seeds.** At fec21ae two
   of eight seeds routed (four with the floorplan, four without). Both meet
   `clk_core` (51.70 and 55.62 MHz), `clk_mem` (164.10 MHz with the
   floorplan, 134.08 without), `rgmii_rxc`, `clk_link` and hold, with 71
   of 71 budgeted I/O registers in I/O cells and 61 of 61 crossings within
   bound, and both miss `clk_eth_tx` (123.30 and 119.76 MHz) on the
   framer's byte path. 1b82172 takes that path off (169.7 MHz out of
   context on seed 4, 165.0 on seed 1 against 167). A full-size run of 1b82172 on four seeds with the floorplan had
   not finished after 48 minutes (two seeds still placing, two diverging
   in router2), so the framer change is measured out of context only. The
   seeds that do not route diverge in router2 after reaching a few hundred to
   two thousand overused wires, at 61% of logic cells. The floorplan
   applies only the memory, target store and trace regions: the lane,
   scheduler, table and link regions stall the static placer or its
   legaliser, and a host port region placed but did not route, so the host
   port sits along the left edge away from its pins. The heap placer with
   regions gave no result in 24 minutes. `make release` has therefore not
   been run from a clean checkout, and release 1.0 is not made.
2. **The relock limit cannot be met as the first chunk aligned.** After
   the forwarded clock stops and restarts at full load, the first sample
   reaches the segmenter 0.206 ms after PLL_LL locks, within 10 ms, but the
   first chunk is aligned 66.2 ms after lock. Reads open at the loss are
   not resumed, and a new read needs 64 events of at least five samples at
   5 kHz (64 ms) before its first chunk exists (`runs/full-load.md`,
   specification section Link loss and relock).
3. **The lanes are still above the estimate.** One lane is 15,700 logic
   cells at W = 64 against 11,500 LUTs estimated: mostly the 65 positions
   (about 130 cells each), plus the 13-way store beat multiplexer (about
   1,340 cells, named after the scheduler's store buffer). The window rings
   are register files in the RTL that Yosys maps to distributed RAM in the
   prototype without a memory wrapper; the ASIC build keeps them as flops.
4. **Block RAM above the estimate.** The per-read table takes 27 DP16KD
   against 12 estimated for the whole scheduler row, and the memory request
   FIFO now uses 18-bit true dual-port blocks with their output register.
5. The full-load, overload and relock runs were last made at e3d0771
   (relock with the testbench fix of the following commit). The in-flight
   start fix and the framer change came later and were not run at full
   load, and the full-load run has no coverage build, so its lines are not
   in the coverage figure.
6. A read whose start is in flight at a disable or a link loss is closed
   with reason `lost` or `disabled` from 9e96bed, where it got `end`
   before. Only the top-level scenarios `start_in_flight` and
   `start_in_flight_disable` check it, outside CI; neither the C++ model
   nor the Murphi table model has starts in flight, and the reason rides in
   the level field of the segmenter's end record (0 end, 6 disabled, 7
   lost). The framer now relies on the transmit MAC taking a byte on every
   cycle of a frame, which only the top-level testbench checks.
7. **Overload wave drops rows.** When every channel starts a read in the
   same row, the event writes wait behind state stores at the round-robin
   memory port, the segmenter is held back and the link bridge drops rows
   (6 in the overload run, counted in `ROWS_DROPPED`). This is above the
   specified load; at full load no sample waited.
8. **A host disable can be lost.** A disable that finds the four-entry
   disable queue of the segmenter or the table full is dropped without a
   count, and its register write still answers status 0, so a read can
   stay open holding its entry and bank (found by reading the RTL, not
   provoked by a test).
9. A trace read within about 20.5 µs of an arm, before the armed channel's
   next read has found its entry, can return entries of the previous trace.
10. The 70-cell band is built and checked in the model and in the lane
    testbench, and timed out of context. The top level has not been
    simulated or placed at W = 70.
11. No top-level scenario in CI loads a paused job's state from SDRAM; the
    full-load run does, and matches the model. Coverage found no MDIO,
    overrun or several host-port error statuses in the scenario set, and
    the coverage run ended failed on the working copy it used because five
    scenarios failed there (three since fixed); it has not been repeated on
    a commit. The ASIC-wrapper, four-state and netlist runs were also made
    on working copies (`runs/verification.md`).
12. The crossing check counts no clock skew, does not verify the second
    synchronizer flop or that a handshake bundle is held until its
    acknowledge, accepts a LUT RAM read in another domain, and allows one
    inverter LUT after an asynchronous input pin or lock, because Yosys puts
    one in front of an inverted asynchronous clear.
13. The RGMII receive capture is not established: the receive clock reaches
    the I/O registers through the global network and the data does not, and
    nextpnr reports no pin-to-register timing, so the receive margin rests
    on the budget's assumed figures. With the assumed SDRAM figures the read
    setup margin at the input register is 0.36 ns.
14. Out of context the host port still misses 167 MHz for `clk_eth_tx` on
    two of four seeds; the table's grant is combinational into the
    scheduler's outcome bookkeeping, and the scheduler's issue logic has 15
    to 21 levels (about 77 MHz out of context).
15. The Murphi table model never combines a commit with a disable, memory
    reset or link loss, or a disable with a link loss, in one run, leaves
    out idle cycles while a request other than the scheduler's waits, and
    its progress weights assume two targets; the models leave out the chunk
    buffer reads and the lanes' state preload (specification, section
    Protocol models).
16. Repeated code: the four testbench tops (`tests/tb_top`,
    `tests/full_load`, and the netlist and four-state tops in
    `tests/signoff`) each declare the pins and instantiate the board models
    again; two DP16KD simulation models exist (`tests/sim_primitives` for
    the RTL testbenches, `tests/signoff` for the netlist run), two SDR
    SDRAM models and two async FIFO designs (shell and host port); the
    out-of-context wrappers in `syn/units` repeat their units' port lists;
    and the ASIC and prototype `ram_1rw` and `ram_1r1w` wrappers are the
    same text (`duplicates --change --base e52407a`).
17. The top-level and lane testbench scripts build Verilator with `-j 8`
    whatever the machine's load.
18. The reset button is not debounced.
