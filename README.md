# Levanter read filter prototype

Levanter filters nanopore reads in real time. It takes the current of 2,048
channels at 5 kHz from the sensor link, cuts each channel into reads and
events, aligns the first 512 events of every read against up to 16 target
windows in two 70-cell adaptive banded lanes, and reports keep, eject or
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
| `make test` | the CI set: lint, model self-check, lane testbench at W = 64 and 70, the host disable and trace read testbench, record checks with planted faults, seven top-level scenarios at W = 70, synthesis and packing, and three planted faults in copies of the design |
| `make model` | both Murphi models (needs Debian's `rumur`), outside CI |
| `make full-load` | full-load, overload, flood and relock runs of the whole design in Verilator, outside CI (`BAND_WIDTH=64` for the 64-cell band) |
| `make asic-build`, `make four-state`, `make netlist-smoke`, `make coverage`, `make block-ram` | the release verification runs, outside CI |
| `make pnr`, `make pnr-seeds` | full-size place and route of one seed, or of seeds 1 to 4 side by side, with the timing, hold, I/O register, crossing and congestion reports, outside CI (`BAND_WIDTH=64` in `syn/top` for the 64-cell band) |
| `make release` | every release result from committed files: synthesis, pins, the hold canary, seeds 1 to 4 with their checks, the bitstream of the committed seed (1), and the verification runs beside the seeds; summary in `build/release/summary.md` (about two hours on 15 cores) |
| `make -C syn/lane WIDTH=70` | out-of-context timing of one lane on four seeds |
| `make -C syn/units` | out-of-context timing of every read_filter unit, and the utilization table against the estimates |
| `make -C syn/units trace-copies` | counts the trace capture's per-bank and per-group register copies in its netlist |

`.ci/run` installs what is missing and calls `make test`, which runs the
simulation checks, the top-level scenarios, the synthesis with packing and
the planted faults side by side and ends with a passed and failed count.
The seven top-level scenarios run side by side, and the record checks run
their planted faults on the same testbench build. A run from a clean clone
of 1425206 with an empty HOME, alone on the machine, passed: `8 passed,
0 failed` (lint, model check, lane testbench, host testbench, record
checks with planted faults, the seven top-level scenarios, synthesis and
packing, and three planted faults, each caught). It took 22.2 minutes
wall (1,329 s): the record checks 11.1 minutes, the top-level scenarios
21.4 minutes, of which `mixed` simulated 106 ms in 1,127 s, and the three
planted faults in copies of the design 22.2 minutes, most of it the `ci`
scenario that catches the memory bridge fault. At 35d00ae, with three
scenarios at a time and a build for each set, CI took 36 minutes.

## Status

Release 2.0 is commit e3e3a92, the 70-cell band, made with `make release`
from a clean checkout (`runs/release.md`, beside release 1.0, 29df4c5, at
W = 64). At
full size the committed seed (1) and seed 2 meet every clock with no hold
violation, and seeds 3 and 4 do not route within the flow's 80 minutes.
Every top-level scenario passes at W = 70, and the full-load runs meet
every limit except two known misses: the relock's first chunk and the
20 ms bound in a synchronized wave of read starts. Line coverage over the
30 scenarios, all passing, is 96.7% of RTL lines, taken in a coverage run
of its own from a clean clone of e3e3a92. Known issues lists everything
that is open.

Each figure names the commit and command of the run that made it.

| Item | State | Run |
|---|---|---|
| Specification, interface, review table | written at W = 70, with the 64-cell figures where a user of the parameter needs them; the review table names R1 to R22 and the test or run of each | `doc/` |
| Bit-exact model and self-check | 13 cases pass at job sizes 64, 1, 7 and 100 and band widths 64 and 70; the broken-tie build fails as it must | `make -C model check`, in the CI run of e3e3a92 |
| Murphi models | state swap on the two-class port 6,489,298 states, two channels 3,894,649, idle lane 1,534; per-read table 6,525,944 (commit), 5,688,146 (disable) and 11,741,258 (disable and memory reset) states, no error; every broken variant caught | `make model` at e0c31a3, `runs/murphi.md` |
| Alignment lane | matches the model's lane vectors step by step at W = 64 and 70, with and without stalls; worst job switch 6 cycles, limit 10 | `tests/tb_lane/run.sh`, in the CI run of e3e3a92 |
| Lane out of context, 67 MHz target | W = 70: 16,960 logic cells, 81.66, 78.76, 81.94, 80.09 MHz on seeds 1 to 4; W = 64: 15,682 logic cells, 77.30, 81.67, 81.12, 76.02 MHz | `make -C syn/lane WIDTH=70` at e3e3a92, `make -C syn/lane WIDTH=64` at 35d00ae (RTL of e3e3a92), `runs/lane-ooc.md` |
| Other units out of context | every read_filter unit meets 67 MHz on seeds 1 and 2 (slowest the event segmenter, 75.0 MHz, and the per-read table, 79.7 MHz); the memory clock 201.78 to 205.80 MHz against 178; the host port `clk_eth_tx` 188.96 to 202.27 MHz and `rgmii_rxc` 179.34 to 188.64 MHz against 167 | `make -C syn/units`, `memory.mk` and `eth.mk` at 39a0b14, `runs/unit-timing.md`, `runs/memory-ooc.md`, `runs/host-port-ooc.md` |
| Top-level testbench in CI | seven scenarios at W = 70 on 40 channels pass bit-exact, among them `mixed`, which resumes paused bands from the SDRAM: reads decided on both lanes with all three outcomes, memory stalls, drifting link clocks, row CRC errors, dropped Ethernet frames and malformed commands, and a reset of each domain alone with the first access after it | `tests/tb_top/run.sh ci_set`, in the CI run of 1425206 (link clocks at +80, −60 and +40 ppm, host clock at −30 ppm) |
| All top-level scenarios | all 30 pass at W = 70 in one coverage run, and in the release's runs, among them `disable_burst` (79 checks, every refused disable refused and every disabled read reported once), `trace_ready` (28), `single_target` (28), `start_in_flight` (67), `start_in_flight_disable` (48) and `flood` (170) | `PARALLEL=12 make coverage` from a clean clone of e3e3a92; the coverage run of `make release` and `PARALLEL=6 tests/tb_top/run.sh <18 scenarios>` at e3e3a92 |
| Full load at W = 70 | all 2,048 channels at the row rate for 640 ms: every record, counter, eject and trace entry matches the model (2,095 checks, 13,216 of 13,216 trace entries); 10.24 M samples/s, 2.046 M events/s, 498,253 jobs/s, 49.73 M band steps/s served and 90.49 M with both lanes busy (at least 57.3 M), lanes 55.0% busy, 99.8 steps and 110.3 cycles per job, 213.2 MB/s of memory traffic (242 budgeted, 373 usable), SDRAM 45.1% busy (56% budgeted), worst decision latency 0.321 ms and 99.9th percentile 0.307 ms, no overrun, no row dropped; preloaded job switches after other jobs all 2 cycles (limit 10), after a first chunk up to 62 cycles (memory-bound, R21) | `make full-load` in `make release` at e3e3a92, `runs/full-load.md` |
| Overload wave, flood and relock at W = 70 | overload: `ROWS_DROPPED` 0, least bridge margin 153.6 µs, 1,018 overruns by the rules, the other 1,030 records equal to the model, record latency worst 21.78 ms (20 ms bound, known miss R22), the second burst cleared in 21.57 ms; flood of 10-event reads on 2,048 channels: 35,330 records and 95,104 job loads equal to the model, 255,572 jobs/s, 113.2 MB/s, SDRAM 25.0% busy, worst latency 0.305 ms, no row dropped; relock: record check passed, first sample 0.206 ms after lock, first chunk aligned 66.2 ms after lock against 10 ms (known miss) | the same run |
| ASIC wrappers, four states, netlist, block RAM model, coverage | ASIC-wrapper build: `ci` at W = 70 with 37 records and 8 ejects on the divided clock, 101 checks passed; no unknown control output in 334,734 samples after reset, planted unknown caught; synthesized netlist: 13 of 13 model records and 2 ejects, 35 comparisons and 7 testbench checks passed; block RAM model equal to the behavioural wrappers over 40,000 cycles, planted fault caught; line coverage 96.7% (3,110 of 3,215 RTL lines, target 90%) with all 30 scenarios passing | `make release` at e3e3a92 and `make coverage` from a clean clone of e3e3a92, `runs/release.md`, `runs/verification.md` |
| Synthesis of the whole design | 35,143 LUT4, 5,480 CCU2C, 28,251 FF, 137 DP16KD, 5 MULT18X18D, 3 EHXPLLL; 50,902 of 83,640 logic cells (60%) after packing | `make release` at e3e3a92 |
| Full-size place and route, W = 70 | committed seed 1: `clk_core` 51.06, `clk_mem` 181.52, `clk_eth_tx` 132.08, `rgmii_rxc` 171.09, `clk_link` 165.48 MHz, all met; seed 2: 56.41, 160.33, 135.01, 162.89, 144.51 MHz, all met; both with no hold violation, 71 of 71 budgeted I/O registers in I/O cells and 62 of 62 crossings within bound; seeds 3 and 4 not routed in 80 minutes; bitstream of seed 1, 2,245,291 bytes | `make release` at e3e3a92, `runs/release.md`, `runs/full-size-pnr.md` |
| Full-size place and route, W = 64 | release RTL: seed 1 (`clk_core` 57.51, `clk_mem` 169.32, `clk_eth_tx` 153.75, `rgmii_rxc` 172.98, `clk_link` 151.65 MHz) and seed 4 (56.53, 172.89, 141.80, 161.24, 165.81 MHz) meet every clock with no hold violation, 71 of 71 I/O registers and 61 of 61 crossings; seeds 2 and 3 not routed in 80 minutes | `make -C syn/top pnr SEED=N THREADS=1 BAND_WIDTH=64` at 35d00ae (RTL of e3e3a92), `runs/full-size-pnr.md` |

## Known issues

Targets that are not met, tests that fail or were not run, and weaknesses
found by probes or by reading the design:

1. **Closure at full size holds on two seeds of four, one with little
   margin.** In the release run (e3e3a92, `runs/release.md`) the committed
   seed 1 and seed 2 meet every clock with no hold violation, but seed 1's
   `clk_core` is 51.06 MHz, 2% above 50 MHz, on the path from lane 1's
   `level_head_index` to a target store block RAM address. Seeds 3 and 4
   are stopped by the flow's 80-minute limit while router2 diverges
   (fewest overused wires 2,835 and 1,242). The overuse sits in the middle
   of each lane. Four attempts led here (`runs/full-size-pnr.md`, twelfth
   to fourteenth runs): the shift chains alone routed one W = 70 seed of
   four (902d361), flag copies per beat of the chains routed none
   (92c7446) and also fewer seeds at W = 64, a heap placement at 70%
   density did not finish placing, and splitting each group's enable by
   register class, with the copies out, cut the overuse at iteration 10 to
   a third and routed two seeds (e3e3a92). At W = 64 the release RTL
   routes seeds 1 and 4, both meeting every clock, and seeds 2 and 3
   diverge (fifteenth run).
2. **The relock limit cannot be met as the first chunk aligned.** After
   the forwarded clock stops and restarts at full load, the first sample
   reaches the segmenter 0.206 ms after PLL_LL locks, within 10 ms, but the
   first chunk is aligned 66.2 ms after lock. Reads open at the loss are
   not resumed, and a new read needs 64 events of at least five samples at
   5 kHz (64 ms) before its first chunk exists (`runs/full-load.md`,
   specification section Link loss and relock). Before a3405a0 the relock
   run could not pass for another reason: its record check was called
   with two options that the check had dropped in 133d226, and from
   aeb4ed7 its report left out the relock figures.
3. **A synchronized wave misses the 20 ms decision bound (finding R22).**
   When every channel starts a read in one row, 2,048 × 16 × 122 ÷ 2 ÷
   50 MHz = 40 ms of jobs arrive at once. The ready-chunk FIFO of 1,024
   aborts the newest reads with reason overrun (1,018 in the overload
   run), and the surviving reads' second chunks take 21.57 ms to clear, so
   the worst record latency is 21.78 ms (W = 70, `make release` at e3e3a92;
   21.92 ms at W = 64, 8cac616). No sample is lost: `ROWS_DROPPED` 0 with
   at least 153.6 µs of the bridge's 318.1 µs in hand.
4. **The lanes are above the estimate.** One lane is 16,960 logic cells at
   W = 70 against 11,500 LUTs estimated at 64 cells (12,578 scaled to 70):
   mostly the 71 positions, and the store chain's select per bit between
   the parallel load and the shift (about 1,680 cells). The window rings
   are register files in the RTL that Yosys maps to distributed RAM in the
   prototype; the ASIC build keeps them as flops.
5. **Block RAM above the estimate.** 137 DP16KD against 122: the per-read
   table takes 27 against 12 estimated for the whole scheduler row, the
   memory request FIFO uses 18-bit blocks read through their output
   registers, and the host port reads its reply, stamp, frame and record
   memories through the output register (14 blocks against 10).
6. The full-load run has no coverage build, so its lines are not in the
   coverage figure. Job switches after a first-chunk job wait for the
   14-beat store of the job before (finding R21) and are judged apart as
   memory-bound: up to 62 cycles at full load and 128 in the overload
   wave at W = 70. The full-load report prints the memory and SDRAM
   budgets of W = 64 beside the W = 70 figures.
7. A read whose start is in flight at a disable or a link loss is closed
   with reason `lost` or `disabled`. Only the top-level scenarios
   `start_in_flight` and `start_in_flight_disable` check it, outside CI;
   neither the C++ model nor the Murphi table model has starts in flight,
   and the reason rides in the level field of the segmenter's end record
   (0 end, 6 disabled, 7 lost). The framer relies on the transmit MAC
   taking a byte on every cycle of a frame, which only the top-level
   testbench checks.
8. **Disables and trace reads.** A disable that finds the segmenter's or
   the table's queue full is refused with status 1 and counted in
   `REFUSED_WRITES`, and the host writes it again (`doc/interface.rst`).
   While the host port holds the records back, a disable can be refused
   for as long as the hold lasts, with no fixed bound. A trace entry read
   is refused while the trace memory is cleared after an arm (bit 18 of
   `TRACE_CONTROL`). Entries of a traced read whose capture ended just
   before an arm are dropped by the arm generation from cf7157d
   (`runs/trace-rearm.md`), a test that holds while fewer than 256 arms
   are answered between a job's issue and its last entry. The scenario
   `disable_burst` forces the host port's record input low to fill the
   queues, `trace_ready` reads an internal valid of the capture, and
   `trace_rearm` reads the table's chunk answers and the lanes' jobs, so
   all three depend on internal names.
9. Line coverage (96.7% at release 2.0) finds no MDIO access, no overrun
   and several host-port error replies in the scenario set
   (`runs/verification.md`). The release run's own coverage build had not
   finished when its record was written, so the figure comes from a
   coverage run of the same commit made afterwards.
10. The crossing check counts no clock skew, does not verify the second
    synchronizer flop or that a handshake bundle is held until its
    acknowledge, accepts a LUT RAM read in another domain, and allows one
    inverter LUT after an asynchronous input pin or lock, because Yosys puts
    one in front of an inverted asynchronous clear. It reports the 1-bit
    `committed` flag of the host port as a crossing of its own.
11. **The RGMII receive window rests on assumed figures.** The receive
    pins are delayed by 90 taps of their DELAYG cells, derived by
    `syn/top/rx_delays.py` from the routed pin-to-IDDRX1F delays, an
    assumed 2.0 ns insertion delay of the clock network and an assumed
    25 ps per tap (`doc/pins.rst`, RGMII receive budget). The simulation
    model of DELAYG passes the data through undelayed. With the assumed
    SDRAM figures the read setup margin at the input register is 0.36 ns,
    and the SDRAM model skews only the read data.
12. The block RAM models differ on a read and write of one word in one
    cycle: the RTL wrappers leave it unspecified, the netlist's DP16KD
    model returns the old word, and `ram_1r1w` relies on the old word.
    The trace banks and the target store arrays use `ram_2rw` with
    `COLLISION_FREE`, which every simulation checks with an error (seen to
    fire on a planted collision) but no proof covers.
13. The Murphi table model never combines a commit with a disable, memory
    reset or link loss, or a disable with a link loss, in one run, leaves
    out idle cycles while a request other than the scheduler's waits, and
    its progress weights assume two targets; the models leave out the chunk
    buffer reads and the lanes' state preload (specification, section
    Protocol models). No CI scenario catches a missing store lock at the
    memory port; the Murphi variant `event_write_inside_store` and the
    overload run do.
14. Repeated code (`duplicates` at e3e3a92): the full-load, top-level and
    netlist testbench tops share the board harness but still repeat some
    host tasks and set-up lines; the out-of-context wrapper
    `syn/units/admission_unit.sv` repeats parts of the scheduler and the
    per-read table; `syn/top/rx_delays.py` repeats a helper of
    `crossings_dump.py`; and the full-load probes repeat one switch report
    for each kind of switch.
15. The top-level and lane testbench scripts build Verilator with `-j 8`
    whatever the machine's load.
16. The reset button is not debounced.
17. The trace clear runs on all banks together, only in cycles with no
    lane write and no host read; the specification's 20.5 µs wait after an
    arm holds when no lane writes.
18. The run times and results table of the top-level testbench guide
    (`tests/tb_top/README.rst`) was taken at W = 64 and not taken again at
    W = 70; the W = 70 results are those of `runs/release.md`.
19. The clock offsets of the board models took effect only from
    c29c31f. Before it, the sensor model's +80, −60 and +40 ppm and the
    host model's −30 ppm moved each delay by less than half the 1 ps time
    step and rounded away, so the link and host clocks ran at their
    nominal rates in every earlier run, release 2.0's among them. With the
    offsets in effect, all 30 scenarios, the four-state, netlist smoke and
    ASIC-wrapper runs pass and the full-load, overload, flood and relock
    runs give the release's figures (058f1ea, `runs/release.md`); the
    coverage figure was not taken again. Only the sensor clock's offset
    has a check of its own (`models`, mean period at 150 ppm).
