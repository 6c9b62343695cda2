# Release record

`make release` rebuilds every release result from committed files:
synthesis, the pin check, the hold canary, place and route of seeds 1 to 4
with the timing report (setup and hold), the I/O register, crossing and
congestion checks, the bitstream of the committed seed, and, beside the
seeds, the full-load, coverage, netlist smoke, four-state, block RAM model
and ASIC-wrapper runs. Release 2.1 is commit b09f65c and release 2.0 is
commit e3e3a92, both at W = 70. Release 1.0 is commit 29df4c5 at W = 64.

## Runs on 2e916de, after release 2.1

2e916de takes the reset off the link marker and receive drop toggles and
holds the frame FIFO's transmit side in reset until the receive side has
been reset. Its layout is the twenty-third run of `runs/full-size-pnr.md`.
These release runs were repeated side by side at 7490b1e, whose `rtl/` is
that of 2e916de:

| Run | Command | Result |
|---|---|---|
| top-level scenarios | `PARALLEL=8 tests/tb_top/run.sh all` at 7490b1e | 36 of 36 passed, in 44 minutes |
| relock | `tests/full_load/run.sh relock` at 7490b1e | 2,073 checks passed, 2,058 records equal to the model, `LINK_LOSSES` 1, first sample 0.206 ms and first chunk 66.199 ms after lock; the run reports FAILED on the known 10 ms miss, as in release 2.1 |
| four-state | `make four-state` at 7490b1e | no unknown control output in 335,692 samples, planted unknown caught |

The full-load, overload and flood runs, netlist smoke, coverage, block RAM
model, ASIC-wrapper build and bitstream were not repeated.

## Release 2.1, b09f65c

```sh
git clone /work/main rel && cd rel       # clean checkout of b09f65c
make release BUILD_DIR=<empty folder>
```

It ran on the 15 cores of the build machine beside other simulations and
a second place and route run, at a machine load of 12 to 19. The rows
below are the ones that `release.sh` printed, with the long seed rows
shortened, and for the flows that it had not yet collected when this
record was written, the result from their own logs.

| Result | Status | Figures |
|---|---|---|
| synthesis | pass | 5468 CCU2C, 139 DP16KD, 35750 LUT4, 29541 TRELLIS_FF |
| pins | pass | 83 ports checked |
| hold canary | pass | 66 violations reported, worst slack -3.21 ns |
| seed 1 | pass | clk_core 58.49, clk_mem 161.21, clk_eth_tx 131.39, rgmii_rxc 156.69, clk_link 156.79 MHz; no hold violation; crossings 65 of 65; resets 21 of 21; I/O registers 71 of 71; receive window 0.795 ns setup and 0.903 ns hold margin |
| seed 2 | pass | clk_core 57.56, clk_mem 157.33, clk_eth_tx 149.05, rgmii_rxc 165.56, clk_link 175.19 MHz; the same checks pass |
| seed 3 | pass | clk_core 63.52, clk_mem 162.05, clk_eth_tx 137.55, rgmii_rxc 157.33, clk_link 169.49 MHz; the same checks pass |
| seed 4 | fail | rgmii_rxc 121.62 MHz against 125; clk_core 59.61, clk_mem 180.41, clk_eth_tx 141.70, clk_link 153.14 MHz; the other checks pass |
| bitstream | pass | seed 1, 2249927 bytes |
| floorplan | pass | seed 1, regions in floorplan.rst |
| full-load | fail | from its log: full-load (2,097 checks), overload (938) and flood (35,356) passed; relock passed its 2,073 checks and missed the first chunk within 10 ms of lock (66.199 ms) |
| coverage | fail | 3,208 of 3,314 RTL lines, 96.8% (target 90%); 35 of 36 scenario runs passed, and `host_program` was reported FAILED although its record comparison (38 passed, 0 failed) and its program check (25 passed, 0 failed) both passed; no merged figure with the full-load run, which has no coverage data (collected after this record was first written) |
| netlist-smoke | pass | 13 records and 2 ejects equal to the model, 37 comparisons passed (from its log, collected after this record was first written) |
| four-state | fail | one unknown sample in 335,692 on the RGMII transmit pins and MDC at 100,813 ns, the planted unknown caught |
| block-ram | pass | 40,000 cycles equal, planted fault caught |
| asic-build | pass | `ci` with the ASIC wrappers, 8 ejects on the divided clock |

### Timing at full size

The committed seed 1 and seeds 2 and 3 meet every clock, setup and hold,
with no `--timing-allow-fail` and every I/O constrained. Every budgeted
I/O register sits in its I/O cell, every crossing is within its bound and
the reset-derived data check passes on each routed netlist. That meets the
target of the committed seed and at least one of three others. Seed 4
misses `rgmii_rxc` by 2.7% in the receive MAC, on the carry chain of the
frame length comparison and four LUTs to the clock enable of the FIFO
data. `clk_core` has 15% to 27% in hand. The worst `clk_core` path of the
committed seed is the core reset's net to the eject output register's
clear. `runs/full-size-pnr.md` (twenty-first run) has the congestion
figures, and `full-size-pnr-b09f65c-seed1.png` shows the committed seed.

### The other flows

The full-load runs give the figures of release 2.0 and of the overload
runs at c1c3502: full load 10.24 M samples/s, 2.046 M events/s, 498,253
jobs/s, 213.2 MB/s of memory traffic, SDRAM 45.1% busy, worst decision
latency 0.321 ms and no overrun; overload 1,018 overruns at chunk 0 and
108 late aborts at chunk 1, the other 922 records equal to the model,
worst record latency 19.470 ms, `ROWS_DROPPED` 0; flood 35,330 records
equal to the model, worst latency 0.305 ms. The relock run closes the row
bridge at the loss, and its 2,058 records equal the model's. It reaches
the first sample 0.206 ms after lock and aligns the first chunk 66.199 ms
after lock, the known miss of the relock limit.

The coverage run's `host_program` printed 13 testbench checks, 38
record comparisons and 25 program checks, all passed, and 12 program steps
without a failure, yet `tests/tb_top/run.sh` counted the scenario as
failed. Both checks give status 0 when run again on its outputs. Its
simulation took 1,519 s under coverage, and the cause of the status was
not found.

The four-state run failed on one sample. The same run on the RTL of
09870c2 fails in the same way on this machine (one sample at 100,797 ns).
A copy of the testbench with a process that watched the concatenated
transmit pins, `tx_en` and `tx_data` on every change never saw an unknown,
and each pin tested alone at the failing sample was known, so the unknown
came from Icarus's test of the concatenation and not from a pin.
2eb6db4 tests each pin alone, as the SDRAM group already did, and the run then
passes on the RTL of b09f65c (`make four-state` at 2eb6db4): 335,692 samples
with no unknown control output, and 26 unknown samples with the planted
unknown on `sdram_cs_n`, which is caught.

## Release 2.0, e3e3a92

```sh
git clone <main> relC && cd relC          # clean checkout of e3e3a92
env -i PATH=$PATH HOME=<empty> TERM=dumb make release
```

It ran on the 15 cores of the build machine beside the CI set of e3e3a92
and other builds, at a machine load of 11 to 29. It had not ended when
this record was written, 2 hours 30 minutes after its start: the coverage
run was still going, so `build/release/summary.md` did not exist yet. The
rows below are the ones `release.sh` printed as it went, with the failing
seeds' long figures shortened, and for the flows it had not yet collected,
the result from their own logs.

| Result | Status | Figures |
|---|---|---|
| synthesis | pass | 5480 CCU2C, 137 DP16KD, 35143 LUT4, 28251 TRELLIS_FF |
| pins | pass | 83 ports checked |
| hold canary | pass | 66 violations reported, worst slack -3.21 ns |
| seed 1 | pass | routed; clk_core 51.06 MHz PASS, clk_mem 181.52 MHz PASS, clk_eth_tx 132.08 MHz PASS, rgmii_rxc 171.09 MHz PASS, clk_link 165.48 MHz PASS; PASS hold analysed after routing, no violations; crossings 62 passed, 0 failed; I/O registers 71 passed, 0 failed; router2 overused wires at iterations 10, 20, 30: 1424, 155, 49 |
| seed 2 | pass | routed; clk_core 56.41 MHz PASS, clk_mem 160.33 MHz PASS, clk_eth_tx 135.01 MHz PASS, rgmii_rxc 162.89 MHz PASS, clk_link 144.51 MHz PASS; PASS hold analysed after routing, no violations; crossings 62 passed, 0 failed; I/O registers 71 passed, 0 failed; router2 overused wires at iterations 10, 20, 30: 1899, 204, 57 |
| seed 3 | fail | not routed, stopped by the time limit; no clock figures; no hold analysis; no crossing or I/O register check; router2 overused wires at iterations 10, 20, 30: 4116, 2955, 6627 |
| seed 4 | fail | not routed, stopped by the time limit; no clock figures; no hold analysis; no crossing or I/O register check; router2 overused wires at iterations 10, 20, 30: 5101, 1500, 1489 |
| bitstream | pass | seed 1, 2245291 bytes |
| floorplan | pass | seed 1, regions in floorplan.rst |
| full-load | fail | from its log: full-load, overload and flood passed; relock missed the first chunk within 10 ms of lock (66.199 ms) |
| coverage | not finished, then pass | 12 of 30 scenarios passed, none failed, when this record was written; rerun alone from a clean clone of e3e3a92: 30 of 30 scenarios passed, 3,110 of 3,215 RTL lines, 96.7% |
| netlist-smoke | pass | netlist_smoke: PASS |
| four-state | pass | four_state: 2 passed, 0 failed |
| block-ram | pass | block_ram: PASS |
| asic-build | pass | asic_build: PASS |

### Timing at full size

The committed seed 1 and seed 2 meet every clock, setup and hold, with no
`--timing-allow-fail` and every I/O constrained, every budgeted I/O
register sits in its I/O cell and every crossing is within bound. That
meets the target of the committed seed and one other of three. Seed 1
holds `clk_core` with 2% in hand (19.58 ns from lane 1's
`level_head_index` to a target store block RAM address) and `clk_eth_tx`
with 5.7% (132.08 MHz; release 1.0 had 0.6%). Seeds 3 and 4 were stopped
by the flow's 80-minute limit while router2 diverged. The seeds repeat the
runs of ddcf38e (`runs/full-size-pnr.md`, fourteenth run) figure for
figure. Packed, the design uses 50,902 of 83,640 logic cells (60%) and
137 of 208 block RAMs. `full-size-pnr-e3e3a92-seed1.png` shows the
committed seed.

### The other flows

* full-load: the full-load run (2,095 checks), the overload run (1,045)
  and the flood run (35,354) passed, with the figures of
  `runs/full-load.md` (section Runs at W = 70). The relock run passed its
  record check (2,073 comparisons) and failed on the known limit: first
  sample 0.206 ms after lock, first chunk aligned 66.199 ms after lock
  against 10 ms. `make full-load` therefore exits with status 1.
* coverage: the release run's coverage build had not finished when this
  record was written. Its scenarios that had ended all passed
  (`bank_held`, `ci`, `ci_core`, `ci_ethernet`, `ci_link`, `ci_memory`,
  `core_reset`, `core_reset_load`, `crc_errors`, `link_stop`,
  `memory_reset_load` and `mixed`), and the other 18 passed in a plain
  run of the same commit beside it (`PARALLEL=6 tests/tb_top/run.sh <the
  18 and link_stop>`, 19 passed, 0 failed). The coverage run was then
  made alone from a clean clone of e3e3a92 with an empty HOME
  (`env -i PATH=$PATH HOME=<empty> TERM=dumb PARALLEL=12 JOBS=12 make
  coverage`, 114 minutes wall, beside a simulation on three cores and,
  for its last 40 minutes, four place and route runs). It ended `coverage:
  PASS`: `tb_top: 30 passed, 0 failed`, and 3,110 of 3,215 RTL lines hit,
  96.7% against the 90% target (read filter 97.6%, shell 98.3%, Ethernet
  93.4%, wrappers 100%). The full-load runs have no coverage build and are
  not in the figure. `runs/verification.md` lists the uncovered lines.
* netlist-smoke: 13 of 13 model records and 2 ejects from the
  synthesized netlist at W = 70, 35 comparisons and 7 testbench checks
  passed, 4,506 s of simulation.
* four-state: no unknown control output in 334,734 samples after the
  button reset; the planted unknown on `sdram_cs_n` caught.
* block-ram: the netlist's DP16KD model equal to the behavioural wrappers
  over 40,000 cycles; the planted fault caught.
* asic-build: `ci` with the ASIC wrappers at W = 70, 37 records and 8
  ejects on the divided clock, 101 checks passed; the clock gate and
  divider pass in Icarus and Verilator.
* The CI set (`.ci/run`) from a clean clone of e3e3a92 with an empty HOME:
  8 passed, 0 failed, 55.6 minutes beside the release run.


### Runs with the board models' clock offsets in effect

In every run above, the sensor model's link clock offsets (+80, −60 and
+40 ppm) and the host model's −30 ppm rounded away at the 1 ps time step,
so both clocks ran at their nominal rates (README, known issue 19). From
c29c31f on, the models wait for each quarter period from its ideal time
and the offsets take effect. The testbench runs were repeated from a
clean clone of 058f1ea, whose RTL is that of e3e3a92, with an empty HOME,
side by side:

```sh
env -i PATH=$PATH HOME=<empty> TERM=dumb PARALLEL=11 JOBS=8 tests/tb_top/run.sh all
env -i PATH=$PATH HOME=<empty> TERM=dumb make four-state     # and netlist-smoke, asic-build, full-load
```

| Run | Result |
|---|---|
| all top-level scenarios | 30 passed, 0 failed, 45 minutes |
| four-state | pass, no unknown control output in 334,734 samples, planted unknown caught |
| ASIC-wrapper build | pass, `ci` with 101 checks passed, 8 ejects on the divided clock |
| netlist smoke | pass, 13 of 13 model records and 2 ejects, 35 comparisons |
| overload | 1,045 checks passed, `ROWS_DROPPED` 0, 1,018 overruns, bridge margin 153.6 µs, worst latency 21.781 ms, second burst cleared in 21.567 ms |
| flood | 35,354 checks passed, 255,572 jobs/s, 113.2 MB/s, SDRAM 25.0% busy |
| relock | 2,073 checks passed, first sample 0.206 ms after lock, first chunk aligned 66.199 ms after lock (limit 10 ms, known miss) |
| full load | 2,095 checks passed, 13,216 trace entries equal to the model, 10.24 M samples/s, 2.046 M events/s, 49.73 M band steps/s served, 90.49 M at full lanes, lanes 55.0% busy, job switch worst 2 cycles, 213.2 MB/s, SDRAM 45.1% busy, latency worst 0.321 ms, 99.9th percentile 0.307 ms, no overrun |

The full-load, overload, flood and relock figures in this table are
those of the release run, and `make full-load` again exits with status 1
on the relock limit alone. The CI set passed with the offsets in effect
at 1425206 (README, Running). The coverage run and the full-size seeds do
not depend on the board models and were not repeated.

## Release 2.0 candidate, a3405a0

The first release run at W = 70 was made on a3405a0 (the lane with the
flag copies per beat) from a clean clone with an empty HOME, started at a
machine load of about 20:

```sh
git clone <main> relB && cd relB          # clean checkout of a3405a0
env -i PATH=$PATH HOME=<empty> TERM=dumb make release
```

| Result | Status | Figures |
|---|---|---|
| synthesis | pass | 5479 CCU2C, 137 DP16KD, 35286 LUT4, 28359 TRELLIS_FF |
| pins | pass | 83 ports checked |
| hold canary | pass | 66 violations reported, worst slack -3.21 ns |
| seeds 1 to 4 | fail | not routed, stopped by the time limit (80 minutes); router2 overused wires at iterations 10, 20, 30: 4917, 1106, 811; 3916, 1007, 989; 4190, 1572, 2468; 4317, 1417, 2117 |
| bitstream | fail | no routed configuration |
| floorplan | pass | seed 1 |
| four-state | pass | no unknown control output in 334,734 samples, planted unknown caught |
| block-ram | pass | 40,000 cycles equal, planted fault caught |
| asic-build | pass | `ci` with the ASIC wrappers at W = 70: 37 records and 8 ejects on the divided clock, 101 checks passed |

No seed routed (`runs/full-size-pnr.md`, fourteenth run). While the run
went on, the branch with the group enables split and the flag copies out
routed two seeds, so the full-load, coverage and netlist smoke runs were
stopped after 104 minutes to free the machine for the release run of
e3e3a92, and this run wrote no summary. By then the full-load runs had
given these results at W = 70, on RTL that differs from release 2.0 only
in the lane's enables and copies:

* overload: passed, 1,045 checks, the figures of `runs/full-load.md`
  (section Runs at W = 70) to the last digit;
* flood: passed, 35,354 comparisons; 90,544 reads/s, 255,572 jobs/s,
  113.2 MB/s, SDRAM 25.0% busy, worst decision latency 0.305 ms;
* relock: the record check passed (2,073 comparisons), and the run failed
  on the known limit, first chunk aligned 66.2 ms after lock.

The 3,200-row full-load run had reached row 2,100, the coverage run 6 of
its 30 scenarios (`ci_core`, `ci_ethernet`, `memory_reset_load` and
`mixed` passed, two were still running) and the netlist smoke test row
450 of 560.

The CI set from a clean clone of a3405a0 with an empty HOME failed the
planted-fault step: the table's line for M2 (line 707 of
`align_lane.sv`) had moved to line 738 with the flag copies, so M2 could
not be planted. Lint, the model check, the lane and host testbenches, the
record checks and synthesis with packing passed; the top-level set was
stopped with the run. f0350d8 moved the line, and e3e3a92, which takes the
copies out, moves it back to 707.

## Release 1.0, 29df4c5

```sh
git clone <main> rel2 && cd rel2          # clean checkout of 29df4c5
env -i PATH=$PATH HOME=<empty> TERM=dumb make release
```

It took 96.3 minutes wall on the 15 cores of the build machine, the four
seeds one core each, with the CI set of 29df4c5 running beside it for 25
of those minutes. Its summary (`build/release/summary.md`), with seed 2's
long figure shortened:

| Result | Status | Figures |
|---|---|---|
| synthesis | pass | 5156 CCU2C, 130 DP16KD, 33626 LUT4, 26581 TRELLIS_FF |
| pins | pass | 83 ports checked |
| hold canary | pass | 66 violations reported, worst slack -3.21 ns |
| seed 1 | pass | routed; clk_core 57.25 MHz PASS, clk_mem 170.88 MHz PASS, clk_eth_tx 125.74 MHz PASS, rgmii_rxc 154.18 MHz PASS, clk_link 168.78 MHz PASS; PASS hold analysed after routing, no violations; crossings 61 passed, 0 failed; I/O registers 71 passed, 0 failed |
| seed 2 | fail | not routed, stopped by the time limit (80 minutes); no clock figures, no hold analysis, no crossing or I/O register check |
| seed 3 | fail | routed; clk_core 56.57 MHz PASS, clk_mem 174.76 MHz PASS, clk_eth_tx 110.78 MHz FAIL, rgmii_rxc 150.56 MHz PASS, clk_link 164.99 MHz PASS; PASS hold analysed after routing, no violations; crossings 61 passed, 0 failed; I/O registers 71 passed, 0 failed |
| seed 4 | pass | routed; clk_core 54.00 MHz PASS, clk_mem 153.12 MHz PASS, clk_eth_tx 142.09 MHz PASS, rgmii_rxc 148.17 MHz PASS, clk_link 162.50 MHz PASS; PASS hold analysed after routing, no violations; crossings 61 passed, 0 failed; I/O registers 71 passed, 0 failed |
| bitstream | pass | seed 1, 2229065 bytes |
| full-load | fail | make[1]: *** [Makefile:38: full-load] Error 1 |
| coverage | fail | make[1]: *** [Makefile:63: coverage] Error 1 |
| netlist-smoke | pass | netlist_smoke: PASS |
| four-state | pass | four_state: 2 passed, 0 failed |
| block-ram | pass | block_ram: PASS |
| asic-build | pass | asic_build: PASS |

`make release` exits with status 1, since three rows fail.

### Timing at full size

The committed seed 1 and seed 4 meet every clock, setup and hold, with no
`--timing-allow-fail` and every I/O constrained, and every budgeted I/O
register sits in its I/O cell and every crossing is within bound. That
meets the target of the committed seed and one other of three. Seed 3
routes and misses `clk_eth_tx` on the reply memory's read (one slice's
address copy through its distributed RAM and read multiplexer, 9.03 ns).
Seed 2 was stopped by the flow's time limit while router2 diverged
(fewest overused wires about 800 near iteration 19, 6,467 at iteration 55).
The seeds reproduce the ninth run of `runs/full-size-pnr.md` figure for
figure, made on the same netlist before the release. Packed, the design
uses 49,267 of 83,640 logic cells (58%) and 130 of 208 block RAMs.

### Causes of the failed flows

* full-load: the full-load run passed its 2,094 checks and the overload
  run passed; the relock run failed on the limit that cannot be met,
  first chunk aligned 66.200 ms after PLL_LL lock against 10 ms (first
  sample 0.206 ms after lock). The figures are those of the README's Full
  load row and of the first run below, to the last digit.
* coverage: 95.7% of RTL lines (3,063 of 3,202; read filter 95.9%, shell
  98.3%, host port 93.6%, prototype wrappers 100%), target 90%, met; the
  scenario set failed on `start_in_flight` and `start_in_flight_disable`.
  Their testbench tasks waited for a read start at the segmenter's stage
  2, which 105f826 moved a stage later, so they never fired: one check
  stayed waiting in each, and the disable that the second scenario sends
  from its task was never sent (33 of 34 model reads received). With the
  trigger at the product stage (d35b796) both pass, 66 and 52 checks,
  each with the start held in flight and closed with the specified reason
  (`tests/tb_top/run.sh start_in_flight start_in_flight_disable`). The
  other 24 scenarios passed. Coverage was not run again after the fix.

### The other flows

* netlist-smoke: 14 of 14 model records and 3 ejects from the synthesized
  netlist with 7 testbench checks passed, 3,093 s of simulation.
* four-state: no unknown control output in 334,734 samples after the
  button reset; the planted unknown on `sdram_cs_n` caught.
* block-ram: the netlist's DP16KD model equal to the behavioural wrappers
  over 40,000 cycles, with the trace banks as collision-free true
  dual-port shapes; the planted byte-enable fault caught.
* asic-build: `ci` with the ASIC wrappers, 41 records and 11 ejects
  decoded on the divided clock, 104 checks passed; the clock gate and
  divider pass in Icarus and Verilator, and the gate without its latch
  fails in both.
* The CI set (`.ci/run`) from a clean clone of 29df4c5 with an empty HOME:
  7 passed, 0 failed, 24.7 minutes beside the release.

## First release run, e331545

`make release` ran from a clean clone of e331545 with an empty HOME
(`env -i PATH=$PATH HOME=... make release`), seeds 1 to 4, committed seed 2,
in 91.5 minutes wall on the 15 cores of the build machine. Its summary
(`build/release/summary.md`), with the long figures of seeds 1 and 3
shortened:

| Result | Status | Figures |
|---|---|---|
| synthesis | pass | 5156 CCU2C, 130 DP16KD, 33532 LUT4, 26605 TRELLIS_FF |
| pins | pass | 83 ports checked |
| hold canary | pass | 66 violations reported, worst slack -3.21 ns |
| seed 1 | fail | not routed, stopped by the time limit (80 minutes); no clock figures, no hold analysis, no crossing or I/O register check |
| seed 2 | pass | routed; clk_core 56.19 MHz PASS, clk_mem 159.34 MHz PASS, clk_eth_tx 125.93 MHz PASS, rgmii_rxc 133.55 MHz PASS, clk_link 144.70 MHz PASS; PASS hold analysed after routing, no violations; crossings 60 passed, 0 failed; I/O registers 71 passed, 0 failed |
| seed 3 | fail | not routed, stopped by the time limit (80 minutes); no clock figures, no hold analysis, no crossing or I/O register check |
| seed 4 | fail | routed; clk_core 54.80 MHz PASS, clk_mem 145.73 MHz PASS, clk_eth_tx 124.86 MHz FAIL, rgmii_rxc 160.82 MHz PASS, clk_link 153.40 MHz PASS; PASS hold analysed after routing, no violations; crossings 60 passed, 0 failed; I/O registers 71 passed, 0 failed |
| bitstream | pass | seed 2, 2229065 bytes |
| full-load | fail | make[1]: *** [Makefile:38: full-load] Error 1 |
| coverage | fail | make[1]: *** [Makefile:63: coverage] Error 1 |
| netlist-smoke | pass | netlist_smoke: PASS |
| four-state | pass | four_state: 2 passed, 0 failed |
| block-ram | pass | block_ram: PASS |
| asic-build | pass | asic_build: PASS |

The summary's figure for a failed flow is the make error line; the logs
give the causes:

* full-load: the full-load run passed (2,094 checks; 10.24 M samples/s,
  2.046 M events/s, 50.15 M band steps/s served, 91.78 M at full lanes,
  lanes 54.6% busy, 198.4 MB/s of memory traffic, SDRAM 42.3% busy,
  decision latency worst 0.314 ms and 99.9th percentile 0.303 ms, no
  overrun, 13,312 of 13,312 trace entries and 3,072 of 3,072 zero entries
  equal to the model; job switch with the next job preloaded mean 2.00 and
  worst 8 cycles, limit 10, where e3d0771 had a worst of 2; the cause of
  the longer worst case was not traced). The overload run passed (898
  overruns, all following the rules, 6 rows dropped). The relock run
  failed on the known limit: first sample 0.206 ms after lock, first chunk
  aligned 66.200 ms after lock against 10 ms.
* coverage: 95.7% of RTL lines (3,062 of 3,201; read filter 95.9%, shell
  98.3%, host port 93.6%, wrappers 100%), target 90%, but the scenario set
  failed on `start_in_flight`: its testbench trigger still looked for the
  read start at the segmenter's stage 2, which 105f826 moved a stage
  later, so the task never fired and one check was left waiting. The
  other 25 scenarios passed. `start_in_flight_disable` passed, but its
  trigger had the same fault, so it may not have held a start in flight.
* netlist-smoke: 14 of 14 model records and 3 ejects from the synthesized
  netlist, 7 testbench checks passed, 3,051 s of simulation.
* four-state: no unknown control output in 334,734 samples, and the
  planted unknown on `sdram_cs_n` caught.
* asic-build: the `ci` scenario with the ASIC wrappers, 41 records, 11
  ejects on the divided clock, 104 checks passed; clock gate and divider
  pass in Icarus and Verilator, and the gate without its latch fails in
  both.

The CI set from a clean clone of e331545 failed its lint (Verilator's
unused-bits warning for two flops of the trace read stage, fixed in
999d38a with no change to the logic); its other six checks passed.
