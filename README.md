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
| `doc/bench.rst` | the bench: connections of the sensor link, PHY and host, PHY delays, loading the bitstream, bringing the link up, a first session with the host program, and what the counters show when something is wrong |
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
| `host/` | the bench host program `host/levanter` and its library `levanter_host` (Python 3, standard library only), with its tests |

## Running

You need the tools of the machine image (Yosys 0.69 with `read_slang`,
nextpnr-ecp5 0.11, ecppack, Verilator 5.046, Icarus Verilog 13), g++, make
and Python 3.

| Command | What it does |
|---|---|
| `make test` | the CI set: lint, the host program's encoding tests with planted faults, model self-check, lane testbench at W = 64 and 70, the host disable and trace read testbench, the link loss testbench at the read_filter boundary, the host port reset testbench with the receive clock stopped, the reset button testbench, record checks with planted faults, eleven top-level scenarios at W = 70 (among them the host program on the simulated pins, the late rule, event means above 65,535 and a link loss in mid-row), synthesis and packing with the reset-derived data check and its own cases, and three planted faults in copies of the design |
| `host/levanter --help` | the bench host program: set the port's addresses, read and write registers, load and commit a bank, enable channels, subscribe to decisions, read counters, arm and read the trace (`host/README.rst`, `doc/bench.rst`) |
| `make host-program-test` | the host program's unit tests, then 52 one-line faults planted in copies of its encoding and register map, each of which a test must catch |
| `make model` | both Murphi models (needs Debian's `rumur`), outside CI |
| `make full-load` | full-load, overload, flood and relock runs of the whole design in Verilator, outside CI (`BAND_WIDTH=64` for the 64-cell band) |
| `make asic-build`, `make four-state`, `make netlist-smoke`, `make coverage`, `make block-ram` | the release verification runs, outside CI |
| `make pnr`, `make pnr-seeds` | full-size place and route of one seed, or of seeds 1 to 4 side by side, with the timing, hold, I/O register, crossing and congestion reports, outside CI (`BAND_WIDTH=64` in `syn/top` for the 64-cell band) |
| `make release` | every release result from committed files: synthesis, pins, the hold canary, seeds 1 to 4 with their checks, the bitstream of the committed seed (1), and the verification runs beside the seeds; summary in `build/release/summary.md` (about two hours on 15 cores) |
| `make -C syn/lane WIDTH=70` | out-of-context timing of one lane on four seeds |
| `make -C syn/units` | out-of-context timing of every read_filter unit, and the utilization table against the estimates |

`.ci/run` installs what is missing and calls `make test`, which runs the
simulation checks, the top-level scenarios, the synthesis with packing and
the planted faults side by side and ends with a passed and failed count.
The eleven top-level scenarios run side by side, and the record checks run
their planted faults on the same testbench build. The planted faults in
copies of the design are listed in `tests/mutants/mutants.tsv` by file and
line text, and `tests/mutants/plant.py check` finds each line, so the table
need not follow edits. A text found nowhere or on more than one line fails
the run before any fault is planted.

A run of `.ci/run` from a clean clone of 428578c with an empty HOME, alone
on the machine, passed: `15 passed, 0 failed` in 23.5 minutes (the reset
rule's cases, lint, the host program's tests and planted faults, model
check, lane testbench, host testbench, link loss testbench, host port
reset testbench, eject line testbench with planted faults, reset button
testbench, record checks with planted faults, the eleven top-level
scenarios, synthesis and packing, the reset-derived data check and three
planted faults, each caught). The top-level scenarios took 22.6 minutes
and the planted faults in copies of the design 23.5 minutes, and the eject
line testbench 1.5 minutes beside them. CI takes longer than its aim of 20
minutes (known issue 26).

## Status

Release 2.1 is commit b09f65c, the 70-cell band, made with `make release`
from a clean checkout (`runs/release.md`, beside release 2.0, e3e3a92, and
release 1.0, 29df4c5, at W = 64). It adds to release 2.0 the band state in
position order, registered target store reads, a buffer at each lane's
store port, the late rule that bounds every record's latency, the trace
arm generation, the debounced reset button, the receive window from routed
figures and the bench host program, and mends four faults: every domain
reset is asserted on a clock edge, the link monitor catches a link reset
through two plain flops, the event mean is carried in 17 bits, and the
row bridge is closed at a link loss. At full size the committed seed and
two others meet every clock, and seed 4 misses `rgmii_rxc` by 2.7%. The
release's four-state run failed on one sample, from Icarus's test of a
pin concatenation, and passes with each pin tested alone. Known issues
lists everything that is open.

Since release 2.1 the link marker toggle and the receive drop toggle take
no reset, so a reset that reaches one side late is never counted as a
marker or a dropped frame, and the frame FIFO's transmit side stays in
reset until the receive side has been reset, also while `rgmii_rxc` is
stopped (2e916de). Its layout meets every clock on all four seeds. On its
RTL the CI set, all 36 top-level scenarios, the relock run (with release
2.1's figures) and the four-state run pass; the other release verification
runs were not repeated (`runs/release.md`).

Each figure names the commit and command of the run that made it.

| Item | State | Run |
|---|---|---|
| Specification, interface, review table | written at W = 70, with the 64-cell figures where a user of the parameter needs them; the review table names R1 to R26 and the test or run of each | `doc/` |
| Bit-exact model and self-check | 19 cases pass at job sizes 64, 1, 7 and 100 and band widths 64 and 70, with the band state packed in position order and its layout pinned by the self-check; the broken-tie build fails as it must | `make -C model check`, in the CI run of a8aa3e8 |
| Host program encoding | 59 tests of the command, reply, record, decision datagram and trace entry encoding and of the register addresses pass; 52 of 52 one-line faults planted in copies of `protocol.py` and `registers.py` are caught (on the first run a 9-bit trace field `a` went uncaught, and the test now takes `a` at all 10 bits) | `make host-program-test` at 1a98b3c, and in the CI run of dbd5237 |
| Host program | `host/levanter`: addresses, registers by name, bank load and commit, enable and disable, decision records with gap and epoch markers, counters, trace arm and read, refused words retried within a bounded time, lost replies resent with their sequence number, an arm or enable read back before any resend; self-test of 23 cases against a fake board in a UDP server thread, each of 17 faults planted by hand in copies of the client caught by it (the planting script was not committed) | `python3 -m unittest discover -s host/tests` in `make host-program-test`, in the CI run of dbd5237; the planted client faults at f515482 |
| Murphi models | state swap on the two-class port 6,489,298 states, two channels 3,894,649, idle lane 1,534; per-read table with a late chunk request 10,394,250 (commit), 9,215,416 (disable), 5,499,110 (memory reset) and 9,215,416 (link loss) states, and 11,741,258 with a disable and a memory reset and no late request, no error, every run within 130 s on 3 threads; every broken variant caught, among them the late abort tested before the read lookup | `make model THREADS=3` at 32e8d86, `runs/murphi.md` |
| Alignment lane | matches the model's lane vectors step by step at W = 64 and 70, with and without stalls, and returns every trace entry with its job's arm generation; worst preloaded job switch 7 cycles, limit 10 | `tests/tb_lane/run.sh`, 71 passed in the CI run of dbd5237 |
| Lane out of context, 67 MHz target | W = 70: 17,248 logic cells, 81.33, 83.34, 81.08, 78.46 MHz on seeds 1 to 4; W = 64: 15,887 logic cells, 84.51, 79.93, 79.90, 79.40 MHz (release 2.0: 80.61 and 79.03 MHz mean) | `make -C syn/lane WIDTH=70` and `WIDTH=64` on the lane of 86176cd, `runs/lane-ooc.md` |
| Other units out of context | every read_filter unit meets 67 MHz on seeds 1 and 2 (slowest the event segmenter, 75.0 MHz, and the per-read table, 79.7 MHz); the memory clock 201.78 to 205.80 MHz against 178; the host port `clk_eth_tx` 188.96 to 202.27 MHz and `rgmii_rxc` 179.34 to 188.64 MHz against 167 | `make -C syn/units`, `memory.mk` and `eth.mk` at 39a0b14, `runs/unit-timing.md`, `runs/memory-ooc.md`, `runs/host-port-ooc.md` |
| Top-level testbench in CI | eleven scenarios at W = 70 pass bit-exact, among them `mixed`, which resumes paused bands from the SDRAM, `late`, in which chunks held beyond a lowered `DISPATCH_LIMIT` give `late` records checked against the rule, and `host_program`, in which the host program drives the design through its RGMII pins with the replies to one arm and one enable dropped; with memory stalls, drifting link and host clocks, row CRC errors, dropped Ethernet frames and malformed commands, and a reset of each domain alone with the first access after it; `mean_wrap` reads the event rings back and finds levels 255, 128, 255, 128 and 49, 0, 1, 0 for means of 65,536 and above (levels 0 on 09870c2), and in `relock_in_row` `READS` does not move in the blocked rows after three losses in mid-row (up by 23, 51 and 5 on 09870c2) | `PARALLEL=9 tests/tb_top/run.sh ci_set`, 12 passed in the CI run of a8aa3e8 |
| Link loss and host port reset testbenches | `tests/tb_link`: at the `read_filter` boundary, `clk_link` stopped through the whole hold, a pause, a short link reset while up and link resets while the monitor waits, 73 checks passed (7 fail on ec2268c, where the link reset's clear of the marker toggle counts a second loss), 12 of 12 RTL faults planted in copies caught; `tests/tb_eth_reset`: receive and transmit resets with `rgmii_rxc` stopped and running, 54 checks and 54 planted expectations passed (on 8782805 the frame FIFO delivered 8,192 stale bytes and 3 stale replies after each stopped-clock reset, and on ec2268c the drop count also rose) | `make link-test` at 8782805, `tests/tb_link/run.sh faults`, `make eth-reset-test` at 2e916de, both in CI |
| Eject line testbench | `tests/tb_eject`: `eject_transmitter` alone with the prototype and the ASIC wrappers, and the ASIC line against the prototype's on the same inputs: frame coding, 320 ns of idle at least, one frame every 3.52 µs with frames queued, an eject refused exactly when 64 frames are in the queue (66 of a burst of 80 taken on an idle line), the sent and dropped pulses, nine core resets, and the ASIC line exactly one core cycle ahead; 85 checks passed and 26 of 26 faults planted in copies caught, among them `IDLE_HALF_BITS = 9`, which no other CI check catches | `make eject-test` at b1a027a, in CI |
| All top-level scenarios | all 34 pass at W = 70 on the RTL of dbd5237, among them `trace_rearm` (no entry of the earlier traced read after an arm; 432 stale entries on e3e3a92), `host_program_plain`, `disable_burst` (79 checks), `flood` (172), `start_in_flight` (68) and `start_in_flight_disable` (49); `bank_held` and `trace_ready` raise `DISPATCH_LIMIT` for their long chunk holds | the CI run from a clean clone of ebfe192 for the nine of `ci_set`, `PARALLEL=6 tests/tb_top/run.sh <23 scenarios>` and `PARALLEL=2 tests/tb_top/run.sh trace_ready bank_held` on the files of dc25b10 (`tests/tb_top/README.rst`, Run times and results) |
| Full load at W = 70 | all 2,048 channels at the row rate for 640 ms: every record, counter, eject and trace entry matches the model (2,097 checks); 10.24 M samples/s, 2.046 M events/s, 498,253 jobs/s, 49.76 M band steps/s served and 90.41 M with both lanes busy (at least 57.3 M), 99.9 steps and 110.5 cycles per job, 213.2 MB/s of memory traffic (242 budgeted, 373 usable), SDRAM 45.1% busy (56% budgeted), worst decision latency 0.321 ms and 99.9th percentile 0.308 ms, no overrun, no row dropped; preloaded job switches after other jobs all 2 cycles (limit 10), after a first chunk up to 49 cycles (memory-bound, R21) | `make full-load` in `make release` at b09f65c, `runs/release.md` |
| Overload wave, flood and relock at W = 70 | release 2.1: overload 1,018 overruns at chunk 0, 108 late aborts at chunk 1, the other 922 records equal to the model, worst record latency 19.47 ms, `ROWS_DROPPED` 0 (938 checks); flood of 10-event reads on 2,048 channels: 35,330 records equal to the model, 255,569 jobs/s, SDRAM 25.0% busy, worst latency 0.305 ms; relock with the bridge closed at the loss: 2,058 records equal to the model, first sample 0.206 ms after lock, first chunk aligned 66.2 ms after lock against 10 ms (known miss); `overload_races` and `overload_reset` (every read one record, `ROWS_DROPPED` 0) not repeated on the release 2.1 RTL | `make full-load` in `make release` at b09f65c, `runs/release.md`; `tests/full_load/run.sh overload_races overload_reset` at c1c3502, `runs/full-load.md` |
| ASIC wrappers, four states, netlist, block RAM model, coverage | release 2.1: ASIC-wrapper build `ci` at W = 70 with 8 ejects on the divided clock, passed; no unknown control output in 335,692 samples after reset with each transmit pin tested alone, planted unknown caught (the release's own run, which tested the pins as one concatenation, reported one unknown sample that no pin had); block RAM model equal to the behavioural wrappers over 40,000 cycles, planted fault caught; synthesized netlist: 13 of 13 model records and 2 ejects, 37 comparisons passed; line coverage 96.8% (3,208 of 3,314 RTL lines, target 90%), with 35 of 36 scenario runs passed and `host_program` counted as failed although its checks passed (known issue 9) | `make release` at b09f65c, `make four-state` at 2eb6db4, `runs/release.md` |
| Synthesis of the whole design | 35,750 LUT4, 5,468 CCU2C, 29,541 FF, 139 DP16KD, 5 MULT18X18D, 3 EHXPLLL | `make release` at b09f65c, `runs/release.md` |
| Full-size place and route, W = 70 | 2e916de: all four seeds meet every clock with no hold violation, 71 of 71 I/O registers, the receive window check, 68 of 68 crossings and 22 of 22 resets (`clk_core` 52.04, 50.32, 58.93, 52.63 MHz, `clk_eth_tx` 125.99 to 145.16 MHz); release 2.1: all four seeds route with the same checks passing (65 crossings, 21 resets), the committed seed 1 and seeds 2 and 3 meet every clock (`clk_core` 58.49, 57.56, 63.52 MHz), seed 4 misses `rgmii_rxc` at 121.62 MHz | `make pnr-seeds` at 2e916de, `make release` at b09f65c, `runs/full-size-pnr.md`, twentieth to twenty-third runs |
| Reset-derived data check | every flop whose asynchronous set or clear can change between edges of its clock feeds only logic that its reset resets, logic whose next state it forces, or two plain flops: 21 of 21 source resets pass on the packed netlist and on every routed seed of release 2.1, and 22 of 22 on those of 2e916de, whose receive reset synchronizer's pending flag is the new source; on 09870c2 14 of 34 fail, among them the link monitor's catch into its state machine, `port_cancel` into the SDRAM controller and `rst_core_n` into the record FIFO's write side; its 9 cases pass and an empty dump is refused | `make -C syn/top resets` in the CI run of a8aa3e8, `make release` at b09f65c, `make pnr-seeds` at 2e916de, `tests/scripts/reset_rule.sh`, `runs/reset-rule.md` |
| Full-size place and route, W = 64 | release 2.0 RTL: seeds 1 and 4 meet every clock, seeds 2 and 3 not routed in 80 minutes; the release 2.1 RTL has not been placed at W = 64 | `make -C syn/top pnr SEED=N THREADS=1 BAND_WIDTH=64` at 35d00ae (RTL of e3e3a92), `runs/full-size-pnr.md` |

## Known issues

Targets that are not met, tests that fail or were not run, and weaknesses
found by probes or by reading the design:

1. **Full-size timing margins are thin and move from seed to seed.** The
   layout of 2e916de meets every clock on all four seeds, but seed 2 keeps
   only 0.6% on `clk_core` and 0.8% on `clk_eth_tx`, and the committed
   seed 4.1% on `clk_core`, all on paths that are mostly routing
   (twenty-third run of `runs/full-size-pnr.md`). In the release 2.1 run
   (b09f65c) seed 4 missed `rgmii_rxc` at 121.62 MHz, on the carry chain of
   the receive MAC's frame length comparison. Three layouts in a row before
   it missed one host-port clock on one seed by 2% to 3%, each time on
   another path (twentieth to twenty-second runs): the command block's
   ACCESS enables (two seeds, mended in 3f89cf1), that receive path, and,
   with that path mended by length flags in 93d8650, the net of a transmit
   reset copy on seed 1 (122.68 MHz). The flags were taken out again
   (8f50395); `git revert 8f50395` brings them back. The trace capture's
   nets that router2's heat map named are not duplicated: its bank
   register and select copies (9ff7a0f) tripled the overuse at iteration 10
   (nineteenth run) and were taken out again in 80ad350. At W = 64 the
   release 2.1 RTL has not been placed. The worst `clk_core` path of the
   committed seed starts at the single flop of the core reset, which
   drives most of the core domain.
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
3. **A synchronized wave is not served in full (findings R22 and R24).**
   When every channel starts a read in one row, 2,048 × 16 × 122 ÷ 2 ÷
   50 MHz = 40 ms of jobs arrive at once. The ready-chunk FIFO of 1,025
   aborts 1,018 reads at their first chunk with reason overrun, and the
   late rule aborts the 108 reads whose second chunks wait beyond
   `DISPATCH_LIMIT` with reason late, so 1,126 of the 2,048 reads never
   get the model's decision. Every record now leaves within 20 ms, the
   latest after 19.47 ms (W = 70, `tests/full_load/run.sh overload` at
   c1c3502), where release 2.0 reached 21.78 ms (`make release` at
   e3e3a92). No sample is lost: `ROWS_DROPPED` 0 with at least 153.6 µs
   of the bridge's 318.1 µs in hand, and 85.0 µs when a 25 ms memory
   reset meets the wave's first chunks (`overload_reset`,
   `runs/full-load.md`).
4. **The lanes are above the estimate.** One lane is 17,248 logic cells at
   W = 70 (86176cd, `runs/lane-ooc.md`) against 11,500 LUTs estimated at 64
   cells (12,578 scaled to 70): mostly the 71 positions, and the store
   chain's select per bit between the parallel load and the shift (about
   1,680 cells). The enable and load copies per four positions cost about
   330 LUT4 per lane; loads per eight positions were as fast out of
   context and 321 cells smaller, and were not tried at full size. The
   window rings are register files in the RTL that Yosys maps to
   distributed RAM in the prototype; the ASIC build keeps them as flops.
5. **Block RAM above the estimate.** 139 DP16KD against 122 (two for the
   time stamps of the ready-chunk FIFO, now 55 bits wide): the per-read
   table takes 27 against 12 estimated for the whole scheduler row, the
   memory request FIFO uses 18-bit blocks read through their output
   registers, and the host port reads its reply, stamp, frame and record
   memories through the output register (14 blocks against 10).
6. The full-load run has no coverage build, so its lines are not in the
   coverage figure. Job switches after a first-chunk job wait for the
   14-beat store of the job before (finding R21) and are judged apart as
   memory-bound: up to 62 cycles at full load and 128 in the overload
   wave at W = 70.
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
   `TRACE_CONTROL`). Entries of an earlier traced read can no longer land
   after an arm: the per-read table stamps each traced chunk with the arm
   generation of its capture, the scheduler issues a job as traced only
   while that stamp is current, and the capture drops every write of
   another generation (`trace_rearm`, which failed on e3e3a92 with 432
   stale entries, `runs/trace-rearm.md`). The capture's own equality test
   is reached only in the host testbench, because at top level no traced
   job is in a lane when a capture ends, and it fails if 256 arms happen
   within one job's life. The scenarios `disable_burst`, `trace_ready` and
   `trace_rearm` read internal names of the design.
9. Line coverage (96.7% at release 2.0) finds no MDIO access, no overrun
   and several host-port error replies in the scenario set
   (`runs/verification.md`). In the coverage run of release 2.1 (96.8%)
   `tests/tb_top/run.sh` counted `host_program` as failed although its
   record comparison and program check both passed and give status 0 when
   run again on its outputs; the cause was not found, so the coverage
   target fails in `make release` on a scenario status that no check
   explains.
10. The crossing check counts no clock skew, does not verify the second
    synchronizer flop or that a handshake bundle is held until its
    acknowledge, accepts a LUT RAM read in another domain, and allows one
    inverter LUT after an asynchronous input pin or lock, because Yosys puts
    one in front of an inverted asynchronous clear. It reports the 1-bit
    `committed` flag of the host port as a crossing of its own.
11. **The RGMII receive window rests on nextpnr's default pip delay.** The
    receive pins are delayed by 18 taps of their DELAYG cells, derived by
    `syn/top/rx_delays.py` from the routed release 2.0 design: the clock
    reaches the IDDRX1F cells 0.55 ns after its pin, the data 0.10 ns, with
    0.795 ns of setup and 0.903 ns of hold margin (`doc/pins.rst`, Ethernet
    timing budget). The clock's 0.55 ns counts 11 pips at nextpnr's 50 ps
    each, because the Trellis timing database has no figures for the global
    network, and leaves out the DCCA and the spine and branch lines. A real
    insertion more than 0.90 ns longer breaks the window. The tap size
    (25 ps) and the PHY's figures are assumed, and the simulation model of
    DELAYG passes the data through undelayed. The eighteenth full-size run
    (dbd5237) routed the 18 taps, and its window check passed on every seed
    with the same figures. With
    the assumed SDRAM figures the read setup margin at the input register
    is 0.36 ns, and the SDRAM model skews only the read data.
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
    for each kind of switch. The release 2.1 work
    (`duplicates --change --base 242a234` at 54b8ce1) adds 7 pairs, all
    alike by shape only: rows of the host program's fault table, the record
    reason codes beside the per-read table's, the clock and PLL set-up of
    the reset testbench beside the board harness and the PLL testbench, and
    repeated run blocks in the Murphi table model.
15. The top-level and lane testbench scripts build Verilator with `-j 8`
    whatever the machine's load.
16. The reset button is debounced on the FPGA's internal oscillator for
    16,384 cycles, derived from an assumed 5 ms bounce and an assumed 20%
    tolerance of the oscillator (`doc/pins.rst`, Reset button). The
    debounce is simulated with a nominal oscillator model only.
17. The trace clear runs on all banks together, only in cycles with no
    lane write and no host read; the specification's 20.5 µs wait after an
    arm holds when no lane writes.
18. The run times and results table of the top-level testbench guide
    (`tests/tb_top/README.rst`) was retaken at W = 70 on the RTL of
    dbd5237, on a loaded machine, so its times are slower than on an idle
    one, and it has no rows for `mean_wrap` and `relock_in_row` beyond
    their own section.
19. The clock offsets of the board models took effect only from
    c29c31f. Before it, the sensor model's +80, −60 and +40 ppm and the
    host model's −30 ppm moved each delay by less than half the 1 ps time
    step and rounded away, so the link and host clocks ran at their
    nominal rates in every earlier run, release 2.0's among them. With the
    offsets in effect, all 30 scenarios, the four-state, netlist smoke and
    ASIC-wrapper runs pass and the full-load, overload, flood and relock
    runs give the release's figures (058f1ea, `runs/release.md`); the
    coverage figure was not taken again. The `models` scenario checks the
    mean period of the sensor clock at 150 ppm and of the host clock at
    −30 ppm.
20. **The host program has been run against the simulated pins only.**
    No board was available, and `doc/bench.rst` says so. In simulation the
    decision datagrams reach the program from the UDP bridge's data port,
    not from port 5001. The check of the dropped arm reply depends on
    wall-clock pacing (3 s before the rows resume, a 10 s reply timeout),
    and in `host_program` the arm moves the trace to another channel, so
    the program's channel test decides and the generation test is never
    the deciding one. The refusal time counts per word, so a long write to
    a bound bank can take it for every word, and words refused in one
    command are resent behind commands already in flight, which can
    reorder the words of a long block. A resent `DOMAIN_RESET` pulse write
    is not guarded. `host_program_plain` and the two host program faults
    run outside CI.
21. **The late rule's limits.** `DISPATCH_LIMIT` resets to 19,275 µs,
    derived in the specification (section Full load, Dispatch limit); its
    job bound uses the 128-cycle switch measured in an overload run, not a
    proof, and each passed or stopped job now makes up to five steps after
    its end where release 2.0 made four. The 24-bit age wraps after 16.8 s,
    so a chunk held that long by `TEST_CONTROL` looks young. The 20 ms
    bound does not cover records queued behind more records than a
    datagram holds, such as the `lost` records of a reset sweep. A
    timed-out read whose chunk is late is reported `late`, not `timeout`,
    because it is still ended when the chunk is taken. `OVERRUNS` counts a
    chunk overrun that meets a memory reset although its read is reported
    `lost`. The `late` scenario reads internal signals. The Murphi table
    model allows one late request a run, and its run with a late request,
    a disable and a memory reset (237.7 s) is kept out of `make model`.
    `bank_held` and `trace_ready` raise `DISPATCH_LIMIT`, because their
    chunk holds of 85 and 76 ms are beyond it.
22. **The reset-derived data check reads structure, not function.**
    `syn/top/check_resets.py` follows LUTs structurally, so where Yosys or
    ABC shares a LUT a reset can seem to reach a datapath enable, and it
    takes carry, LUT RAM and multiplier outputs as unknown; both err towards
    refusing. A LUT RAM write port is refused even when its enable is forced
    off, I/O registers with an asynchronous reset are not taken as sources,
    and a synchronizer flop with a reset of its own is not a plain flop. A
    flop whose clear is driven on its own clock's edges is taken as
    synchronously reset, and the recovery time of that clear is left to
    nextpnr's timing of the clear pin.
23. Every domain reset is asserted on the second edge of its own clock
    after its source, so a domain whose clock is stopped enters reset only
    when the clock returns (`doc/pins.rst`, Resets). Its registers, the
    eject line and the SDRAM and RGMII outputs among them, keep their
    values until then. The crossings out of the two domains whose clocks
    stop with the outside world are built for it and tested with the clock
    stopped: the link's row bridge and marker toggle (`tests/tb_link`) and
    the receive side's drop toggle and frame FIFO (`tests/tb_eth_reset`).
    The memory bridge, the record FIFO and the register bridge join PLL
    clocks and rely on both clocks running through a reset, as the PLL
    model's do while it is out of lock. No run stops a PLL clock during a
    reset.
24. The scenario `relock_in_row` sees the fault that it was written for
    only in `READS` and the counters, because the reads that the stale row
    starts get records equal to the model's first reads on those channels.
    The model has no link, so the case puts each channel in phase unknown
    by a disable and an enable that only the model sees, and the case
    generation refuses a loss while a read is open. `mean_wrap` reads the
    event rings back with the SDRAM controller's address mapping copied
    into `tb_top.sv`, and only complete groups of four events.
25. The model's ready-chunk FIFO is 1,024 deep by default, one chunk less
    than the design's 1,025 (1,024 in its memory and one read ahead), so a
    case that fills the FIFO to exactly 1,025 chunks gives an overrun in
    the model and none in the design. No scenario does.
26. CI takes 23.5 minutes alone on the machine (clean clone of 428578c),
    more than the aim of about 20 minutes. The same command took 16.0
    minutes from a clean clone of 964837c and 21.1 minutes from one of
    31e6e44, whose test set lacked only the eject line testbench, and 25.5
    minutes beside the release's coverage run (a15c737) and 33.9 minutes
    beside the whole release run (a8aa3e8). The top-level scenarios and the
    planted memory bridge fault, which needs the whole `ci` scenario, set
    the time. Why the runs since 31e6e44 are slower than that of 964837c was
    not looked into.
27. **The link loss and host port reset testbenches cover one setting
    each.**
    `tests/tb_link` makes the link reset itself in the way of the shell's
    reset control rather than using it, keeps the link PLL locked and every
    channel disabled, so a loss by lock, the segmenter's clearing and the
    records after a loss are left to the top-level scenarios. It finds its
    stop points by reading the marker toggle inside the design.
    `tests/tb_eth_reset` runs one phase relation of `rgmii_rxc` and
    `clk_eth_tx` with no frequency offset, does not stop the clock in
    mid-frame or within the receive reset sequence, and reads internal
    names. In the ASIC the marker toggle starts at either value, and no run
    starts it at 1.
28. **The eject line's queued timing is checked only at the transmitter.**
    No top-level scenario queues two ejects at once (the closest pair in a
    run of the CI set on 31e6e44 is 4.2 µs apart, in `late`), so the
    top-level eject decoder never sees frames back to back. `tests/tb_eject`
    checks the queue, the idle gap and the frame period on
    `eject_transmitter` alone, and does not pass through `read_filter` or
    the shell's pad register. A hold of 9 or of 3 core cycles in place of 10
    after a core reset gives the same line, so no port shows the hold's
    length. The delays of `eject_sent` after a frame (0 ns in the run,
    bounded at 320 ns) and of `eject_dropped` are not specified.
