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
| `make asic-build`, `make four-state`, `make netlist-smoke`, `make coverage`, `make block-ram` | the release verification runs, outside CI |
| `make pnr`, `make pnr-seeds` | full-size place and route of one seed, or of seeds 1 to 4 side by side, with the timing, hold, I/O register and crossing checks, outside CI |
| `make release` | every release result from committed files: synthesis, pins, the hold canary, seeds 1 to 4 with their checks, the bitstream of the committed seed (2), and the verification runs beside the seeds; summary in `build/release/summary.md` (about two hours on 15 cores) |
| `make -C syn/lane WIDTH=64` | out-of-context timing of one lane on four seeds |
| `make -C syn/units` | out-of-context timing of every read_filter unit, and the utilization table against the estimates |

`.ci/run` installs what is missing and calls `make test`, which runs the
simulation checks, the top-level scenarios, the synthesis with packing and
the planted faults side by side and ends with a passed and failed count.
A run from a clean clone of 29df4c5 with an empty HOME took 24.7 minutes
wall while the release run loaded the machine: `7 passed, 0 failed` (lint,
model check, lane testbench, record checks with planted faults, the six
top-level scenarios, synthesis and packing, and three planted faults, each
caught).
The same run from a clean clone of d35b796 took 18.2 minutes: `7 passed,
0 failed`.

## Status

Release 1.0 is commit 29df4c5, made with `make release` from a clean
checkout (`runs/release.md`). At full size the committed seed (1) and seed
4 meet every clock with no hold violation; seed 3 routes and misses
`clk_eth_tx`, and seed 2 does not route within the flow's 80 minutes. The
relock limit (first chunk within 10 ms) cannot be met and stays open, and
the release's coverage run failed on two scenarios whose testbench trigger
was left behind by the segmenter's new stage (fixed after the release).
Known issues lists everything that is open.

Each figure names the commit and command of the run that made it.

| Item | State | Run |
|---|---|---|
| Specification, interface, review table | written; the review table names R1 to R19 and the test or run of each, and the interface gives the outcome wherever requests meet | `doc/` |
| Bit-exact model and self-check | 13 cases pass at job sizes 64, 1, 7 and 100 and band widths 64 and 70; the broken-tie build fails as it must | `make -C model check`, in the CI run of 29df4c5 |
| Murphi models | all runs decide within five minutes on 6 threads: state swap 1,317,020 and 5,398,838 states, per-read table with stages C, R and E 6,525,944 (commit), 5,688,146 (disable), 11,741,258 (disable and memory reset) and 5,688,146 (link loss) states; 14 broken variants caught | `make model` at dfe7c3d, `runs/murphi.md` |
| Alignment lane | matches the model's lane vectors step by step at W = 64 and 70, with and without stalls; worst job switch 6 cycles, limit 10 | `tests/tb_lane/run.sh`, in the CI run of 29df4c5 |
| Lane out of context, 67 MHz target | 15,700 logic cells at W = 64 (was 22,931); W = 64: 88.32, 82.46, 85.68, 85.74 MHz on seeds 1 to 4; W = 70: 87.09, 80.66, 87.34, 86.01 MHz | `make -C syn/lane WIDTH=64` (and 70) at 8448322, `runs/lane-ooc.md` |
| Other units out of context | every read_filter unit meets 67 MHz (link receiver 220.8 MHz on `clk_link` against 133); the per-read table 84.7 to 93.0 MHz with its read stage; scheduler and table together 81.6 to 84.1 MHz; not taken again after the trace, segmenter and target store changes (known issue 20) | `make -C syn/units` at 813699f, `syn/units/read_table.mk` at 16233bb, `syn/units/admission.mk` at fec21ae, `runs/unit-timing.md` |
| Memory clock out of context, 178 MHz target | 189.93, 196.43, 185.22, 190.91 MHz on seeds 1 to 4 | `make -C syn/units -f memory.mk` at 5a51bb5, `runs/memory-ooc.md` |
| Host port out of context, 167 MHz target | `clk_eth_tx` 177.49, 163.05, 159.03, 173.04 MHz; `rgmii_rxc` 189.68, 186.60, 194.06, 179.89 MHz; the worst `clk_eth_tx` paths are block RAM outputs into their first flop | `make -f syn/units/eth.mk` on the host port files of d8e9026, `runs/host-port-ooc.md` |
| Top-level testbench in CI | six scenarios on 40 channels pass bit-exact: 41 reads decided on both lanes (9 keep, 11 eject, 21 undecided), memory stalls, drifting link clocks, row CRC errors, dropped Ethernet frames and malformed commands, and a reset of each domain alone with the first access after it | `tests/tb_top/run.sh ci_set`, in the CI run of 29df4c5 |
| All top-level scenarios | 24 of 26 passed in the release's coverage run; `start_in_flight` and `start_in_flight_disable` failed there because their testbench trigger lagged the segmenter's new stage (known issue 11), and both pass with the trigger fixed (66 and 52 checks) | the coverage run of `make release` at 29df4c5; `tests/tb_top/run.sh start_in_flight start_in_flight_disable` at d35b796 |
| Full load | all 2,048 channels at the row rate for 640 ms: every record, counter, eject and trace entry matches the model (2,094 checks, 13,312 of 13,312 trace entries); 10.24 M samples/s, 2.046 M events/s, 50.15 M band steps/s served (91.78 M at full lanes), lanes 54.6% busy, 198.4 MB/s of memory traffic, SDRAM 42.3% busy, worst decision latency 0.314 ms and 99.9th percentile 0.303 ms (limit 20 ms), no overrun, job switch with the next job preloaded mean 2.00 and worst 8 cycles (limit 10); the overload wave counts 898 overruns with the rest exact and 6 rows dropped; after a relock the first sample arrives 0.206 ms after lock but the first chunk is aligned 66.2 ms after, so `make full-load` fails (known issue 2) | `make full-load` in `make release` at 29df4c5, `runs/release.md` |
| ASIC wrappers, four states, netlist, block RAM model, coverage | ASIC-wrapper build: `ci` with 41 records and 11 ejects on the divided clock, 104 checks passed; no unknown control output in 334,734 samples after reset, planted unknown caught; synthesized netlist 14 of 14 records and 3 ejects; block RAM model equal to the behavioural wrappers over 40,000 cycles, planted fault caught; 95.7% of RTL lines covered (3,063 of 3,202, target 90%) over the scenario set, whose run failed on the two scenarios above | `make release` at 29df4c5, `runs/release.md` |
| Synthesis of the whole design | 33,626 LUT4, 5,156 CCU2C, 26,581 FF, 130 DP16KD, 5 MULT18X18D, 3 EHXPLLL; 49,267 of 83,640 logic cells (58%) after packing | `make release` at 29df4c5, and the device utilisation of its seeds |
| Full-size place and route | committed seed 1: `clk_core` 57.25, `clk_mem` 170.88, `clk_eth_tx` 125.74, `rgmii_rxc` 154.18, `clk_link` 168.78 MHz, all met; seed 4: 54.00, 153.12, 142.09, 148.17, 162.50 MHz, all met; both with no hold violation, 71 of 71 budgeted I/O registers in I/O cells and 61 of 61 crossings within bound; seed 3 routed and misses `clk_eth_tx` (110.78 MHz), seed 2 not routed in 80 minutes; bitstream of seed 1, 2,229,065 bytes | `make release` at 29df4c5, `runs/release.md`, `runs/full-size-pnr.md` |

## Known issues

Targets that are not met, tests that fail or were not run, and weaknesses
found by probes or by reading the design:

1. **Two of four seeds do not close at full size.** In the release run
   (29df4c5, `runs/release.md`) the committed seed 1 and seed 4 meet every
   clock with no hold violation; seed 3 routes and misses `clk_eth_tx`
   (110.78 MHz) on the reply memory's read from a flop of one address copy,
   and seed 2 is stopped by the flow's 80-minute limit while router2
   diverges. Half the seeds
   diverging is the pattern of every run since the trace fix: router2
   reaches a few hundred overused wires and then rises. The congestion
   maps (`runs/full-size-pnr.md`, sixth to ninth runs) put the overuse in
   the lanes: the state store's 13-way beat multiplexer, which draws 1,664
   band bits from the whole lane onto 128 wires, the pause carry and the
   array's group nets. `clk_eth_tx` closes with little margin (125.74 MHz
   on the committed seed). Attempts that moved the figures, in order: the
   per-bank trace multiplexers (all four seeds of 5da3fb8 routed), the
   segmenter's product stage, the target store's collision logic, the
   framer's body load, the host region, and the reply memory slices.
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
5. The full-load run has no coverage build, so its lines are not in the
   coverage figure. Its worst job switch with the next job preloaded went
   from 2 cycles (e3d0771) to 8 (e331545 and the release), within the limit
   of 10; the cause was not traced.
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
    overrun or several host-port error statuses in the scenario set. The
    release's coverage run failed on `start_in_flight`: the testbench
    trigger of that scenario and of `start_in_flight_disable` still looked
    for the read start at the segmenter's stage 2, which 105f826 moved a
    stage later, so the task waited for ever. d35b796 moves the trigger to
    the product stage, where both scenarios pass (66 and 52 checks) with
    the start held in flight (`tests/tb_top/run.sh start_in_flight
    start_in_flight_disable`); the coverage figure of the release includes
    the failed run.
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
14. Out of context the host port misses 167 MHz for `clk_eth_tx` on two
    of four seeds (163.05 and 159.03 MHz), on block RAM outputs into their
    first flop; the table's grant is combinational into the scheduler's
    outcome bookkeeping, and the scheduler's issue logic has 15 to 21
    levels (about 77 MHz out of context).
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
19. The trace banks and the target store arrays use `ram_2rw` with
    `COLLISION_FREE`, which drops the wrapper's collision logic on the
    design's promise that the two ports never meet on one word. Every
    simulation checks the promise with an error, seen to fire on a planted
    collision, but no proof covers it.
20. The out-of-context unit figures of the trace capture, the event
    segmenter and the target store were not taken again after their
    changes; they are timed in context only, at full size.
21. `make release` writes the make error line as the figure of a failed
    flow; `runs/release.md` gives the causes from the logs. The release
    commit's own CI set was not run on that commit alone: the CI run of
    e331545 failed its lint on two unused flops (fixed in 999d38a), and
    29df4c5 passes it.
22. The trace clear now runs on all banks together, only in cycles with no
    lane write and no host read, where it ran per bank before; the
    specification's 20.5 µs wait after an arm holds when no lane writes.
