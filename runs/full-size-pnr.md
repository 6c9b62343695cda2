# Full-size place and route

The whole design (`levanter_top` with `read_filter` at W = 64, two lanes, 16
targets, 2,048 channels) was synthesized and placed and routed once at full
size on the LFE5U-85F-8, CABGA381, from a clean checkout of commit be3c531.
Timing closure was not required for this run, and it is not met.

## Commands

```sh
git worktree add wt-be3c531 be3c531 && cd wt-be3c531
make -C syn/top synth pack
make -C syn/top pnr PLACER=static SEED=2 THREADS=3
```

The synthesis is `synth_ecp5 -abc9 -nowidelut` in Yosys 0.69 with
`read_slang`, and the router is nextpnr-ecp5 0.11.1's router2. Seed 1 was
started at the same time and had not finished routing when this record was
written (8,656 overused wires at its ninth router2 iteration after about 35
minutes); seed 2 finished with router2 in 739 s.

## Use against the estimates

| Resource | Used | Device | Estimate |
|---|---|---|---|
| Logic cells (LUT4 and carry halves) | 62,667 | 83,640 | about 43,500 LUTs |
| LUT4 after synthesis | 46,732 | | |
| CCU2C | 5,749 | | |
| FF | 30,822 | 83,640 | |
| DP16KD | 152 | 208 | 122 |
| MULT18X18D | 5 | 156 | 12 |
| EHXPLLL | 3 | 4 | |
| I/O | 83 | 365 | |

The lanes take most of the logic: one lane alone is 25,753 cells at W = 64
(`runs/lane-ooc.md`) against 11,500 LUTs estimated. The target store takes 36
block RAMs instead of 18 because the true dual-port wrapper is not inferred,
and the per-read table 27.

## Clocks

| Clock | Target | Achieved, seed 2 | Worst path |
|---|---|---|---|
| `clk_core` | 50 MHz | 46.95 MHz, fails | 21.3 ns, read table record push to the write enable of its record queue (LUT RAM) |
| `clk_mem` | 133.33 MHz | 62.66 MHz, fails | 15.96 ns, SDRAM controller bank and row compare through the memory bridge's request FIFO pop to its output register |
| `clk_eth_tx` | 125 MHz | 105.55 MHz, fails | 9.47 ns, framer reply RAM read enable through LUTs |
| `rgmii_rxc` | 125 MHz | 116.31 MHz, fails | 8.60 ns, RGMII receive control through LUTs to the receive MAC's FIFO data enable |
| `clk_link` | 100 MHz | 152.56 MHz, met | |

From the log:

```
ERROR: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 116.31 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_link': 152.56 MHz (PASS at 100.00 MHz)
ERROR: Max frequency for clock              '$glbnet$clk_eth_tx': 105.55 MHz (FAIL at 125.00 MHz)
ERROR: Max frequency for clock                 '$glbnet$clk_mem': 62.66 MHz (FAIL at 133.33 MHz)
ERROR: Max frequency for clock                '$glbnet$clk_core': 46.95 MHz (FAIL at 50.00 MHz)
```

Hold was not reported by nextpnr and was not checked.

## Clock crossings

`syn/top/crossings_dump.py` ran after routing and `syn/top/check_crossings.py`
checked the routed delay of every flip-flop to flip-flop arc between two
clocks, directly or through one LUT, against the shorter of the two clock
periods: 73 buses, 73 passed, 0 failed. The worst arcs were reset requests
(core to memory, 4.40 ns through the reset combining LUT, limit 7.5 ns); the
gray pointers of every async FIFO stayed below 1 ns with a spread below
0.6 ns.

```
crossings: ok core->mem bridge.request_fifo.published_gray bits 10 worst 0.73 ns spread 0.21 ns limit 7.5 ns
crossings: ok mem->core bridge.response_fifo.published_gray bits 9 worst 0.91 ns spread 0.53 ns limit 7.5 ns
crossings: ok eth_rx->eth_tx host.frame_fifo.write_gray bits 12 worst 0.79 ns spread 0.28 ns limit 8.0 ns
crossings: 73 passed, 0 failed
```

## Placement

`full-size-pnr-be3c531-seed2.png` shows the placement, one pixel group per
tile, coloured by the unit that owns most of its logic: lane 0 dark blue,
lane 1 light blue, per-read table, scheduler, event queue and memory port
green, target store and trace light green, the rest of the read filter
yellow, the host port pink, the SDRAM controller and memory bridge brown,
block RAMs orange, I/O red. The memory controller sits at the right edge by
the SDRAM pins with lane 0 between it and the scheduler, which lengthens the
memory clock's routes.

## Earlier attempts on the same design

| Run | Result |
|---|---|
| `synth_ecp5 -abc9`, heap placer, router1 | 63,855 logic cells (76%); after about an hour of routing still 200,521 overused wires; stopped |
| `-abc9 -nowidelut`, heap placer, router2 | 74,800 overused wires at the second iteration; stopped |
| `-abc9 -nowidelut`, static placer, router2, seed 1 | 6,073 overused wires at the sixteenth iteration after 45 minutes |
| `-abc9 -nowidelut`, static placer, router2, seed 2 | routed, figures above |

## Next steps

The memory clock path needs a registered pop decision in the bridge's
request FIFO and a registered command decision in the controller. The core
clock needs a register between the read table's record push and its record
queue, then a look at the next core paths. The Ethernet paths need one
register each. The lane area is the main cause of the long routes and slow
routing.

## Second run, after the first fixes

Commit c7a1143 registers the memory bridge's request pop, the framer's
reply RAM output, the receive MAC's free space and the read table's record
push. It was synthesized and placed the same way (`make -C syn/top synth
pack`, then `make -C syn/top pnr SEED=2 THREADS=4`, static placer by default
from b56294a on). Its routing had not finished when this record was
written (14,931 overused wires at the sixth router2 iteration), so only the
estimates after placement are available:

| Clock | be3c531 after placement | be3c531 routed | c7a1143 after placement |
|---|---|---|---|
| `clk_core`, 50 MHz | 42.35 MHz | 46.95 MHz | 45.05 MHz |
| `clk_mem`, 133.33 MHz | 54.34 MHz | 62.66 MHz | 141.62 MHz |
| `clk_eth_tx`, 125 MHz | 98.42 MHz | 105.55 MHz | 105.36 MHz |
| `rgmii_rxc`, 125 MHz | 145.62 MHz | 116.31 MHz | 124.25 MHz |
| `clk_link`, 100 MHz | 163.56 MHz | 152.56 MHz | 138.31 MHz |

Placement estimates and routed figures differ by several MHz either way,
so the comparison is rough. The memory clock's worst path is gone (54.3 to
141.6 MHz estimated), while the core and Ethernet transmit clocks are not
yet improved; the core clock's next limit is the
read table's read-modify-write loop (57.9 MHz out of context).

## Third run, floorplan and sign-off checks

Commit e52407a (the same RTL as c7a1143) was synthesized again with the new
flow and placed and routed on four seeds side by side, one core each, with
the floorplan script, the timing report with hold, the I/O register check
and the crossing check. The flow files were those of b18869c, less the
placement dump before routing (`placement_dump.py`) and two summary lines of
`release.sh`, which came after the run, on a copy of the e52407a tree
(`git archive`).

```sh
make -C syn/top synth                      # the same netlist as HEAD's own Makefile, byte for byte
make -C syn/top pnr SEED=n THREADS=1       # n = 1 to 4, side by side
```

No seed routed. Placement took 9 to 13 minutes per seed (541 to 801 s) on a
loaded machine, and router2 then ran until the 80-minute limit of the flow
(`PNR_TIMEOUT`) stopped it, after about 60 minutes of routing. On every
seed the overused wires fell to a least value and then rose again until
the stop. Seed 4 came down to 56 overused wires before it diverged:

| Seed | Least overused wires | At the stop | Router2 iteration at the stop |
|---|---|---|---|
| 1 | 2,228 (iteration 17) | 13,296 | 45 |
| 2 | 1,723 (iteration 19) | 10,760 | 51 |
| 3 | 2,136 (iteration 16) | 11,921 | 41 |
| 4 | 56 (iteration 67) | 8,141 | 148 |

So there is no routed timing, hold, crossing or I/O register result for
this commit, and `make -C syn/top pnr` fails on every seed with
`timing: ERROR no routing completed, so there is no report after routing
and no hold analysis`. The estimates after placement, which are rough (see
above), were:

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_core` | 50 MHz | 42.30 | 43.90 | 39.70 | 42.08 |
| `clk_mem` | 133.33 MHz | 121.61 | 133.82 | 143.20 | 91.18 |
| `clk_eth_tx` | 125 MHz | 59.06 | 68.64 | 60.85 | 61.08 |
| `rgmii_rxc` | 125 MHz | 129.13 | 133.42 | 135.65 | 136.80 |
| `clk_link` | 100 MHz | 135.67 | 122.73 | 139.63 | 132.63 |

nextpnr gives no critical paths before routing, so this run names no
worst paths. The worst routed paths known are those of be3c531 above, and
the read table's read-modify-write loop (57.9 MHz out of context).

### Floorplan

The floorplan (`doc/floorplan.rst`) sizes one region per unit from its cell
count and checks each region and each group of overlapping regions for
logic and block sites. These sets of regions were tried, on seeds 1 to 4
or on placement-only runs of seed 1:

| Regions applied | Static placer | Result |
|---|---|---|
| all, lanes at 75% of their regions, lanes and middle side by side | COMB overlap stuck at 19% after 790 iterations | stopped |
| all, lanes at 60% of their regions | stuck at 19% after 740 iterations | stopped |
| lanes only, 60% | stuck at 14% after 600 iterations | stopped |
| all, lanes at 45%, overlapping each other | still at 18% after 550 iterations | stopped |
| memory, host, link, scheduler, read table, target store, trace | converged at iteration 582 to 608, strict legaliser not done after 9 to 17 minutes (three runs) | stopped |
| memory, host, scheduler, read table, target store, trace | the same, 17 minutes | stopped |
| memory only | converged, placed | estimates `clk_mem` 113.8, `clk_eth_tx` 67.8 MHz |
| target store and trace only | converged, placed | estimates `clk_mem` 117.5, `rgmii_rxc` 87.7 MHz |
| memory, target store and trace | converged, placed, not routed | the runs above |
| none (for comparison) | converged at iteration 569 | |

The static placer stops when the COMB overlap is below 10%, and with the
lane regions it does not get there, however large the regions. The other
regions stall its strict legaliser. The committed floorplan therefore
applies the memory, target store and trace regions only and reports the
others as sized but not applied. In all four seeds the placement keeps each
lane in one piece (lane 0 across the top, lane 1 across the middle) but
puts the host port at the bottom left, far from the RGMII pins on the top
edge, which is the likely cause of the `clk_eth_tx` estimates of 59 to 69
MHz against about 105 MHz without a floorplan.

`full-size-pnr-e52407a-seed1.png` to `-seed4.png` show the four placements,
coloured by unit as listed in `doc/floorplan.rst`, with the applied regions
outlined (memory brown, target store and trace light green). They were drawn from
placement-only runs of the same seeds (`--no-route`), whose estimates match
the full runs to the last digit. The flow now writes the placement before
routing (`placement_dump.py`), so a picture is made even when routing does
not finish.

### Checks added

| Check | Seen to fail on |
|---|---|
| `timing_report.py`: every planned clock constrained and at target, no unknown clock, no unconstrained I/O, no unparsed line after routing, hold | the killed first runs (no routing), a log cut after 3,500 lines, the be3c531 seed 2 log (four clocks below target), the hold canary log (66 hold violations) |
| `make -C syn/top hold-canary`: nextpnr must report hold violations on a shift register with a fabric clock | the same canary with the clock promoted to a global (`CANARY_GLOBALS=`), no violation, so the canary fails |
| `check_pins.py` against the pin table of `doc/pins.rst` | the old table (two rows not one site each), and `sdram_a[5]` moved from J16 to C18, the only other free pins of bank 2, which the earlier check passes |
| `check_io_registers.py` | the be3c531 seed 2 netlist with the output register of `sdram_a[3]` and the input register of `sdram_dq[5]` taken out: 69 passed, 2 failed. On the unchanged netlist 71 of 71 pass |
| `floorplan.py` region checks | the first layout (host and control regions short of block RAM, lane groups short of logic) |

nextpnr-ecp5 0.11.1 prints hold only when it finds a violation
("N Hold/min time violations", then one "Hold/min time violation for
clock" section per path), after the critical path reports of the final
timing analysis, and exits with an error. It does not write hold into
`report.json`. The hold canary, routed in 17 s, shows that this version does
run the hold analysis with clock skew: its clock on fabric routing gives 66
violations, worst slack −3.21 ns. The be3c531 seed 2 log, the only routed
full-size log, has no hold section, so with the canary that run had no
hold violation.

### Next steps

Routing at 75% logic use does not converge with router2 on this placement,
so the lane area (two lanes at 20,500 logic cells each with the carry
cells) is the first thing to bring down. The floorplan regions that stall
the static placer may work with the heap placer, which was not tried with
regions here.

## Fourth run, smaller lanes and pipelined units

Commit fec21ae carries the smaller lanes (15,700 logic cells each), the
per-read table's read stage, the registered chunk request, the FIFO and
controller pipelining of the memory clock, the host port's command and
framer changes, and the crossings registered at their source. It was
synthesized once and placed and routed on seeds 1 to 4 twice, with the
committed floorplan (memory, target store and trace regions) and with no
floorplan, eight nextpnr processes side by side on one core each:

```sh
make -C syn/top synth pins
make -C syn/top pnr SEED=N THREADS=1              # floorplan.py
make -C syn/top pnr SEED=N THREADS=1 FLOORPLAN=   # no floorplan
```

Synthesis gives 35,502 LUT4, 5,231 CCU2C, 27,954 FF, 130 DP16KD and 5
MULT18X18D; packed, 51,353 of 83,640 logic cells (61%, was 75%).

| Run | Result | `clk_core` 50 | `clk_mem` 133.33 | `clk_eth_tx` 125 | `rgmii_rxc` 125 | `clk_link` 100 | Hold | I/O registers | Crossings |
|---|---|---|---|---|---|---|---|---|---|
| floorplan, seed 4 | routed (placement 231 s, router2 251 s) | 51.70 | 164.10 | 123.30, fail | 160.44 | 165.45 | none | 71 of 71 | 61 of 61 |
| no floorplan, seed 3 | routed | 55.62 | 134.08 | 119.76, fail | 144.07 | 128.52 | none | 71 of 71 | 61 of 61 |
| no floorplan, seed 4 | routed | 51.90 | 131.34, fail | 113.51, fail | 123.06, fail | 133.00 | none | 71 of 71 | 61 of 61 |
| floorplan, seed 2 | not routed: router2 diverged, fewest overused wires 778 at iteration 22, 3,525 at iteration 50 when stopped after 49 minutes | | | | | | | | |
| floorplan, seeds 1 and 3 | stopped by hand in placement, see below | | | | | | | | |
| no floorplan, seed 1 | not routed: fewest overused wires 788 at iteration 28, 3,934 at iteration 50 when stopped after 44 minutes | | | | | | | | |
| no floorplan, seed 2 | not routed: fewest overused wires 1,985 at iteration 21, 5,103 at iteration 39 when stopped after 44 minutes | | | | | | | | |

"Hold none" means that the timing report found the whole report after
routing with no hold section, which nextpnr 0.11.1 prints only when it
finds a violation.

The one clock that fails on every routed seed is `clk_eth_tx`. Its worst
path runs from the transmit MAC's pull (`host.frame_pull`) through three
LUTs of the framer's record pop logic back into the MAC's byte registers,
1.29 ns of logic and 6.82 ns of routing on floorplanned seed 4, with the
host port placed along the left edge (`full-size-pnr-fec21ae-floorplan-seed4.png`,
host port pink) instead of by its pins on the top edge. Without the
floorplan `clk_mem` loses 30 MHz on the reset of the SDRAM pads fanning out
to the data registers, and `clk_core`'s worst paths run from the event
queue into the memory bridge and from the bridge's open flag into the
table's channel RAM address (17.98 to 19.34 ns).

With the floorplan, seeds 1 and 3 were stopped by hand about 20 minutes
into placement, taken for stuck at the static placer's iterations 554 and
559. Their logs show that the static placer had in fact finished and the
annealing refinement was running, which prints rarely and was slow on the
loaded machine, so these two seeds give no result and were not the
placer's fault. The heap placer with the same regions was then started on
those two seeds (`PLACER=heap`).After 24 minutes both were
still in the heap placer's first analytical stage and were stopped, so the
heap placer with regions gives no result either.

A last trial applied the host port region as well (by the RGMII pins,
`FLOORPLAN_FREE=lane0,lane1,link,scheduler,read_table`) on seed 4. It
placed in 224 s, but router2 diverged (fewest overused wires 2,228 at
iteration 17, 4,505 at iteration 29) and it was stopped. The host region
therefore stays unapplied.

The runs that did not route all diverge in router2 after reaching a few
hundred to two thousand overused wires, with and without the floorplan, at
61% of logic cells. Two of eight seeds routed.

## Fifth run, framer one byte ahead

Commit 1b82172 (the framer change on top of fec21ae) was synthesized and
started on seeds 1 to 4 with the committed floorplan, one core each
(`make -C syn/top pnr SEED=N THREADS=1`). After about 48 minutes, when this
record was written at the end of the working session, none had finished:

| Seed | State |
|---|---|
| 1 | still in the placer's annealing refinement (iteration 5) |
| 2 | still in the placer's annealing refinement (iteration 5) |
| 3 | placed (annealing 189 s), router2 diverging: fewest overused wires 304 at iteration 39, 5,040 at iteration 116 |
| 4 | placed (annealing 225 s), router2 diverging: fewest overused wires 1,375 at iteration 21, 7,076 at iteration 62 |

So no full-size figure exists for 1b82172, and the framer change is
measured out of context only. Router2's divergence after a low point of a
few hundred overused wires, seen on six of the ten seeds that reached
routing in the last two runs, is the main obstacle to a four-seed result.

## Sixth run, the trace capture's congestion

Router2 can write its congestion per iteration (`--router2-heatmap`). The
diverging seed 3 of 1b82172 was run again with it, with the same
placement (the run is deterministic: 897,321 wires and 69,309 overused at
the first iteration, as before). The overused wires sat in the trace band
(rows Y80 to Y89, columns X60 to X89 at the worst) and, less, in the
target store band. By net, the trace capture held 3,370 of the overuse at
iteration 7, 416 of 600 at iteration 40 (the least) and 1,736 of 2,900 at
iteration 86, while the overuse rose: its bank select, its sixteen
per-bank write multiplexers and clear counters, and the 16-to-1 read
multiplexer, all in one row of block RAMs across the device. The event
segmenter and the link monitor, whose nets cross that band, came next.

Two runs followed from this:

* The same netlist with the trace band left free
  (`FLOORPLAN_FREE=lane0,lane1,host,link,scheduler,read_table,trace`),
  seeds 1 to 4: seeds 1 and 3 routed, seeds 2 and 4 were stopped while
  converging slowly (2,736 and 2,758 overused wires at iterations 15 and
  13) once the next run had routed. Seed 3 met every clock but
  `clk_eth_tx` (92.10 MHz) and `clk_mem` (136.50 MHz) with no hold
  violation.
* Commit 5da3fb8 gives each trace bank two ports (lane 0 and the clear on
  one, lane 1 and host reads on the other, no multiplexer per bank, one
  clear counter, the read data in two registered 4-to-1 steps). The trace
  capture alone drops from 2,293 LUT4, 1,681 FF and 80 CCU2C to 650 LUT4,
  358 FF and 5 CCU2C, and the design from 35,600 to 33,940 LUT4 (49,581
  logic cells packed, 59%). With the committed floorplan (memory, target
  store and trace regions) all four seeds routed, in 359 to 397 s of
  router2 after 296 to 379 s of placement annealing:

| Seed, 5da3fb8 | `clk_core` 50 | `clk_mem` 133.33 | `clk_eth_tx` 125 | `rgmii_rxc` 125 | `clk_link` 100 | Hold | I/O registers | Crossings |
|---|---|---|---|---|---|---|---|---|
| 1 | 51.02 | 185.84 | 114.67, fail | 146.69 | 137.25 | none | 71 of 71 | 60 of 60 |
| 2 | 52.26 | 177.18 | 108.93, fail | 132.68 | 158.98 | none | 71 of 71 | 60 of 60 |
| 3 | 49.62, fail | 159.67 | 89.14, fail | 133.62 | 138.73 | none | 71 of 71 | 60 of 60 |
| 4 | 49.41, fail | 162.26 | 102.25, fail | 124.98, fail | 162.92 | none | 71 of 71 | 60 of 60 |

```sh
nextpnr-ecp5 ... --pre-place floorplan.py --router2-heatmap hm   # the flow's command, seeds 1 to 4, one core each
```

`full-size-pnr-5da3fb8-seed1.png` shows seed 1: the host port (pink)
sits at the bottom left, far from the RGMII pins on the top edge.

The `clk_core` paths ran in the event segmenter, from `s2_sample` through
its multiplier, the deviation subtract, the threshold compare and the
phase rules (19.1 to 20.2 ns, 6 ns of it logic). The `clk_eth_tx` paths
ran through the host port, spread over the device (8.7 to 11.2 ns, 7.4 to
10.6 ns of it routing): the framer's body load, the command parser's
write-data enable, and the MDIO controller.

## Seventh run, the segmenter stage and the host region

Commit 105f826 registers the segmenter's products in a stage of their own.
It was placed and routed on seeds 1 and 2 with the committed floorplan and
on seeds 1 to 4 with the host region applied as well
(`FLOORPLAN_FREE=lane0,lane1,link,scheduler,read_table`):

| Run, 105f826 | `clk_core` 50 | `clk_mem` 133.33 | `clk_eth_tx` 125 | `rgmii_rxc` 125 | `clk_link` 100 |
|---|---|---|---|---|---|
| floorplan, seed 1 | 53.03 | 161.60 | 110.61, fail | 128.88 | 136.67 |
| floorplan, seed 2 | 51.84 | 164.74 | 112.98, fail | 123.78, fail | 208.03 |
| host region, seed 1 | 46.49, fail | 160.33 | 112.91, fail | 168.18 | 177.43 |
| host region, seed 2 | 46.23, fail | 152.07 | 117.54, fail | 158.10 | 161.76 |
| host region, seed 3 | 47.08, fail | 154.11 | 130.19 | 162.63 | 181.52 |
| host region, seed 4 | 47.36, fail | 111.26, fail | 128.90 | 154.63 | 137.59 |

Every seed routed, with no hold violation, 71 of 71 I/O registers and 62
of 62 crossings. The segmenter left the `clk_core` list. The worst
`clk_core` path is now a lane's `level_head_index` through the target
store's read address into the collision compare of its true dual-port
wrapper (`a_take_own`), 18.9 to 21.6 ns; with the host region, which takes
rows the lanes used, it fails on all four seeds. The host region brings
`rgmii_rxc` up by 30 MHz and `clk_eth_tx` to 113 to 130 MHz; the worst
`clk_eth_tx` path is then the framer's body load: a decision three LUTs
deep from the framer's state that steers all 128 bits of its body
register. Seed 4's `clk_mem` miss is one net of the response FIFO's write
pointer routed around (8.39 ns over 29 rows inside the memory region).

## Eighth run, the release candidate

Commit 28fe7d2 adds two changes found in the seventh run: the target
store's arrays drop their collision logic (bbc1f29), and the framer
decides its body load a cycle ahead (28fe7d2). Synthesis gives 33,532
LUT4, 5,156 CCU2C, 26,605 FF and 130 DP16KD, packed into 49,173 of 83,640
logic cells (58%). It was placed and routed on seeds 1 to 4 with the host
region added to the committed regions, and then without the trace band
(`FLOORPLAN_FREE=lane0,lane1,link,scheduler,read_table` and
`...,read_table,trace`), one core each:

| Run, 28fe7d2 | Result | `clk_core` 50 | `clk_mem` 133.33 | `clk_eth_tx` 125 | `rgmii_rxc` 125 | `clk_link` 100 |
|---|---|---|---|---|---|---|
| host and trace regions, seed 3 | routed (router2 314 s) | 52.39 | 158.43 | 131.42 | 160.72 | 166.17 |
| host and trace regions, seeds 1, 2, 4 | diverging in router2 (2,332 overused wires at iteration 24, 2,407 at 32, 2,902 at 18), stopped | | | | | |
| host region, seed 2 | routed | 56.19 | 159.34 | 125.93 | 133.55 | 144.70 |
| host region, seed 4 | routed | 54.80 | 145.73 | 124.86, fail | 160.82 | 153.40 |

Seeds 3 (with the trace band) and 2 (without) met every clock, with no
hold violation; seed 3 had 71 of 71 I/O registers and 60 of 60 crossings.
The congestion maps of the diverging seeds with the trace band put lane
0's nets over the band (rows Y70 to Y89, columns X70 to X89); without the
band, the diverging seed 3 has its overuse inside lane 1: the store beat
select, the shadow pause carry and the array's group nets. The committed
floorplan therefore applies the memory, host and target store regions,
and the committed seed is 2. Seed 4 misses `clk_eth_tx` by 0.14 MHz on the
reply memory's read: the address register `body_word` fans out to the
16 distributed RAM blocks of every data bit, then the 16-to-1 read
multiplexer. The release run (`runs/release.md`) repeats these seeds from
a clean checkout.

## Ninth run, the reply memory slices

Commit d8e9026 reads the framer's reply memory in four byte slices, each
from its own copy of the word address (seed 4 above missed `clk_eth_tx`
on that read). Synthesis gives 33,626 LUT4, 5,156 CCU2C and 26,581 FF,
49,267 logic cells packed (58%). Seeds 1 to 4 with the committed
floorplan, one core each:

| Seed, d8e9026 | Result | `clk_core` 50 | `clk_mem` 133.33 | `clk_eth_tx` 125 | `rgmii_rxc` 125 | `clk_link` 100 | Hold | I/O registers | Crossings |
|---|---|---|---|---|---|---|---|---|---|
| 1 | routed (router2 309 s) | 57.25 | 170.88 | 125.74 | 154.18 | 168.78 | none | 71 of 71 | 61 of 61 |
| 2 | diverging: 798 overused wires at iteration 19, 2,118 at 40, stopped by hand | | | | | | | | |
| 3 | routed (router2 426 s) | 56.57 | 174.76 | 110.78, fail | 150.56 | 164.99 | none | 71 of 71 | 61 of 61 |
| 4 | routed (router2 262 s) | 54.00 | 153.12 | 142.09 | 148.17 | 162.50 | none | 71 of 71 | 61 of 61 |

Seeds 1 and 4 meet every clock. Seed 3's worst `clk_eth_tx` path is one
slice's address copy to the read data flop through the distributed RAM
and its 16-to-1 multiplexer (9.03 ns). Seed 1 became the committed seed
(29df4c5), and the release run repeats these seeds from a clean checkout.

## Tenth run, block RAM output registers in the host port

Commit 5248a44 reads the host port's reply, stamp, frame and record
memories through the DP16KD output register, shares one `async_fifo` with
the memory bridge, splits the command check by layer, and delays the RGMII
receive pins by 92 taps in their I/O cells (`runs/host-port-ooc.md`,
section Block RAM output registers and one FIFO design). Synthesis gives
33,095 LUT4, 5,155 CCU2C, 26,540 FF and 137 DP16KD (was 130), 47,966 logic
cells packed (57%). Seed 1 with the committed floorplan, one core:

```sh
make -C syn/top pnr SEED=1 THREADS=1 BUILD_DIR=...
```

| Seed, 5248a44 | Result | `clk_core` 50 | `clk_mem` 133.33 | `clk_eth_tx` 125 | `rgmii_rxc` 125 | `clk_link` 100 | Hold | I/O registers | Crossings |
|---|---|---|---|---|---|---|---|---|---|
| 1 | routed (router2 1,036 s) | 53.71 | 146.78 | 137.36 | 162.65 | 163.93 | none | 71 of 71 | 61 of 61 |

Every clock is met. `clk_eth_tx` rose from 125.74 to 137.36 MHz. Its worst
path now runs from the command's `ip_address` register through the 32-bit
`ip_for_station` compare (five LUTs, 7.28 ns), and no block RAM output
limits it. `clk_mem` fell from
170.88 to 146.78 MHz on the bridge's pop into the request FIFO's block RAM
enables (6.81 ns), whose logic did not change. The five receive I/O cells
hold `DELAY.DEL_VALUE` 92 in the configuration, and `eth_iologic.py` passes
11 of 11 pins on the routed netlist. The frame and record FIFO pointers
cross with 0.94 to 1.35 ns of routed delay against 8 ns. The framer and
command changes of e4f743a and b787737 (the station IP compares in
halves, after this path) and the 90-tap delay came after this run and
were not placed at full size. A seed 3 run of the same netlist was
stopped in placement to free its cores.

## Eleventh run, the lanes' shift chains at W = 64

Commit 724210a carries the lanes' load and store shift chains (finding
R20), the two-class memory port, the refused disables, the host port's
output registers and receive delays. Seeds 1 to 4 at W = 64 with the
committed floorplan, one core each, at a machine load of about 30:

```sh
make -C syn/top pnr SEED=N THREADS=1 BUILD_DIR=...
```

Router2's overused wires at iterations 10, 20 and 30, from the flow's
congestion report, against the release 1.0 run of 29df4c5:

| Seed | 29df4c5 (release 1.0) | 724210a | 724210a result |
|---|---|---|---|
| 1 | 1,499, 123, 27 | 1,859, 153, 38 | routed at iteration 70 |
| 2 | 2,835, 754, 1,157 (diverged) | 1,353, 142, 49 | routed at iteration 48 |
| 3 | 2,581, 339, 83 | 1,985, 198, 57 | routed at iteration 59 |
| 4 | 1,087, 59, 12 | not reached | diverged, 6,047 overused wires at iteration 71, stopped by hand |

Seed 2, which diverged in the release run, now routes, and seed 4, which
routed there, diverges. Three seeds route where the release routed three,
so the chains alone did not bring every seed in. This run's timing reports
and congestion maps were kept only in its build folder, which was lost
with its machine, so its clock figures are not given here.

An earlier W = 64 run of 526ae11, before the store's valid, tag and last
flags were registered (82769b5), met every clock on seeds 1 and 2
(`clk_core` 57.69 and 58.57 MHz, `clk_eth_tx` 126.74 and 137.19 MHz);
seed 3 missed `clk_core` (49.70 MHz) on the path from the lane's retire
identifier to the store chain's clock enable, which 82769b5 registers, and
seed 4 diverged.

## Twelfth run, the first W = 70 design

Commit 902d361 makes W = 70 the default. Synthesis gives 35,102 LUT4,
5,492 CCU2C, 28,196 FF and 137 DP16KD. Seeds 1 to 4 with the committed
floorplan, one core each:

| Seed, 902d361 | Result | `clk_core` 50 | `clk_mem` 133.33 | `clk_eth_tx` 125 | `rgmii_rxc` 125 | `clk_link` 100 | Hold |
|---|---|---|---|---|---|---|---|
| 1 | not routed: 536 overused wires at iteration 265, stopped by hand | | | | | | |
| 2 | not routed: 4,510 overused wires at iteration 86, stopped by hand | | | | | | |
| 3 | not routed: 3,996 overused wires at iteration 71, stopped by hand | | | | | | |
| 4 | routed | 56.47 | 158.58 | 126.47 | 151.88 | 163.75 | none |

The congestion maps of the three diverging seeds put the overuse on nets
of high fanout inside the lanes: the chains' `start_load`, `beat_fire` and
`store_shift` enables and the store's `move_out`, each one flag driving
every beat register of a chain, the array's `enable_group` and
`last_group`, and the trace capture's buses. Commits 6066ea2 and 92c7446
give every beat of both chains its own copy of the shadow, switch and
store flags, each in a process of its own, because Yosys merged the copies
of one vector back into one flop (28,196 FF before, 28,203 with vector
copies, 28,359 with one process per beat).

## Thirteenth run, W = 64 with the flag copies

The release candidate's RTL (92c7446, the same RTL at 39a0b14) was built
at W = 64 through the flow's band width setting, seeds 1 to 4 one core
each, beside the release run of a3405a0 at a machine load of 15 to 29:

```sh
make -C syn/top synth pins BAND_WIDTH=64 BUILD_DIR=...
make -C syn/top pnr SEED=N THREADS=1 BAND_WIDTH=64 BUILD_DIR=...
```

Synthesis gives 33,354 LUT4, 5,143 CCU2C, 26,981 FF and 137 DP16KD.
Router2's overused wires at iterations 10, 20 and 30, against the release
1.0 run and the run of 724210a, which had the chains without the copies:

| Seed | 29df4c5 (release 1.0) | 724210a | 39a0b14, W = 64 | 39a0b14 result |
|---|---|---|---|---|
| 1 | 1,499, 123, 27 | 1,859, 153, 38 | 4,662, 1,419, 1,629 | diverged: least 1,256 at iteration 26, 3,649 at 37, stopped by hand |
| 2 | 2,835, 754, 1,157 | 1,353, 142, 49 | 2,240, 254, 70 | routed in 55 iterations (router2 695 s) |
| 3 | 2,581, 339, 83 | 1,985, 198, 57 | 3,925, 798, 345 | not routed: least 171 at iteration 51, 2,648 at 82, stopped by the 80-minute limit |
| 4 | 1,087, 59, 12 | diverged | 2,523, 732, 445 | diverged: least 444 at iteration 29, 4,878 at 57, stopped by hand |

Seed 2 meets every clock with no hold violation, 71 of 71 budgeted I/O
registers in their I/O cells and 62 of 62 crossings within bound:

| Seed, 39a0b14, W = 64 | `clk_core` 50 | `clk_mem` 133.33 | `clk_eth_tx` 125 | `rgmii_rxc` 125 | `clk_link` 100 |
|---|---|---|---|---|---|
| 2 | 58.86 | 138.66 | 145.67 | 151.58 | 174.67 |

```
timing: PASS clk_core 58.86 MHz, target 50.00 MHz, worst path 16.99 ns from filter.g_lane[1].u_align_lane.level_head_index_TRELLIS_FF_Q_5.Q to filter.u_target_store.g_column[7].u_levels.g_block[0].u_ram.ADB10
timing: PASS clk_mem 138.66 MHz, target 133.33 MHz, worst path 7.21 ns from sdram_io.data_pins[3].in_reg_Q_TRELLIS_FF_Q.Q to sdram.read_data_TRELLIS_FF_Q_92.CE
timing: PASS hold analysed after routing, no violations
```

One seed of four routed, where 724210a routed three. At both widths the
design with the copies routed fewer seeds than without them (W = 64: 3 of
4 at 724210a, 1 of 4 here; W = 70: 1 of 4 at 902d361, 0 of 4 at 92c7446).
Four seeds a width are few, so this points at the copies without proving
it. `full-size-pnr-39a0b14-w64-seed2.png` shows seed 2 (lane 0 dark blue
at the bottom, lane 1 light blue above it).

## Fourteenth run, release 2.0 at W = 70

Commit 92c7446 (the flag copies per beat) was first built with `make
release` from a clean checkout, seeds 1 to 4 one core each, beside the
full-load, coverage and netlist runs at a machine load of 15 to 27, and
stopped by hand after about 52 minutes. The release run of a3405a0, whose
netlist is the same, ran the same seeds to the flow's 80-minute limit with
the same figures up to that point. No seed routed. Router2's overused
wires fell to a least value between iterations 21 and 30 and then rose:

| Seed, a3405a0 | Iterations 10, 20, 30 | Least | At the 80-minute limit |
|---|---|---|---|
| 1 | 4,917, 1,106, 811 | 811 at iteration 30 | 4,329 at iteration 50 |
| 2 | 3,916, 1,007, 989 | 938 at iteration 26 | 4,464 at iteration 44 |
| 3 | 4,190, 1,572, 2,468 | 1,542 at iteration 23 | 5,374 at iteration 36 |
| 4 | 4,317, 1,417, 2,117 | 1,384 at iteration 21 | 5,923 at iteration 40 |

Synthesis gives 35,286 LUT4, 5,479 CCU2C, 28,359 FF and 137 DP16KD, and
the design packs into 51,043 of 83,640 logic cells (61%).
`full-size-pnr-a3405a0-seed1.png` shows the placement of seed 1, lane 0
(dark blue) above lane 1 (light blue), and
`full-size-pnr-a3405a0-seed1-congestion.png` its overuse at iteration 10,
in the middle of each lane. Router2's overuse by
net (`--router2-heatmap`, `map_congestion_by_net_N.csv`) was matched to
the synthesized netlist and the placement written before routing. The
overuse is spread over 1,200 to 2,800 nets, none above 24 wires. The
lanes hold most of it, in the middle of each lane's area (congestion map
of seed 1 at iteration 10: lane 1 3,935, lane 0 3,135, trace capture 604,
event segmenter 543). The nets with the most overuse at iteration 40 of
seed 1 are:

| Net | Overused wires | Sinks | Span in tiles |
|---|---|---|---|
| a group enable of lane 1's array (`enable_group[1]`) | 19 | 200 | 78 |
| trace capture bank select (`read_bank[0]`) | 18 | 289 | 59 |
| `enable_group[3]`, `[6]`, `[4]` of lane 1 | 18, 15, 14 | 198 | 57, 65, 73 |
| a group load of lane 1 (`load_group[8]`) | 13 | 292 | 86 |
| store chain beat selects and clock enables of lane 1 | 8 to 12 each | 129 | 26 to 38 |
| trace capture write data (`a_data`, `b_data` bits) | 7 to 13 each | 17 | 40 to 59 |

A group's enable reaches the cell, band s − 2 and window registers of
four positions, and these lie up to 78 tiles apart. The chains place a
position's band bits beside beat k × 12 ÷ 128 and its band s − 2 bits
beside beat 6.5 + k × 12 ÷ 128, so a group is pulled toward two places
along the chain, and the 128-bit wrap from the last band beat to the first
band s − 2 beat crosses the lane (54 to 64 tiles at W = 70, section State
path as shift chains of `runs/lane-ooc.md`).

Two further attempts followed. The heap placer with a lower target density
(`PLACER=heap PLACER_OPTIONS="--placer-heap-beta 0.7"`, with
`OMP_NUM_THREADS=1`, since its solver otherwise starts a thread per core)
did not finish its first analytical iteration in 26 minutes on any of the
four seeds and was stopped. The third attempt, on a branch beside the
release, takes the flag copies out again and gives band s − 2 and the
windows their own enable and load per group (58dc8ac and ddcf38e), so
that each copy can sit by its own registers. Synthesis gives 35,143 LUT4,
5,480 CCU2C, 28,251 FF and 137 DP16KD, 50,902 logic cells packed (60%).
Seeds 1 to 4, one core each at the lowest priority beside the release run:

| Seed, ddcf38e | Iterations 10, 20, 30 | Result | `clk_core` 50 | `clk_mem` 133.33 | `clk_eth_tx` 125 | `rgmii_rxc` 125 | `clk_link` 100 |
|---|---|---|---|---|---|---|---|
| 1 | 1,424, 155, 49 | routed in 81 iterations (router2 489 s) | 51.06 | 181.52 | 132.08 | 171.09 | 165.48 |
| 2 | 1,899, 204, 57 | routed in 79 iterations | 56.41 | 160.33 | 135.01 | 162.89 | 144.51 |
| 3 | 4,116 at iteration 10 | stopped at iteration 15 (3,060) to free its core for the release run | | | | | |
| 4 | | stopped at iteration 9 (5,973) for the same reason | | | | | |

Both routed seeds meet every clock with no hold violation, 71 of 71
budgeted I/O registers in their I/O cells and 62 of 62 crossings within
bound. Their overuse at iteration 10 is a third of that of a3405a0, and
the congestion map of seed 1 at iteration 10 gives lane 1 989 and lane 0
747 overused wires, against 3,935 and 3,135. Seed 1's worst `clk_core`
path runs from lane 1's `level_head_index` to a target store block RAM
address (19.58 ns, 2% in hand); seed 2's from the event segmenter
(17.73 ns). This RTL became release 2.0 (e3e3a92). Its release run
(`runs/release.md`) repeats seeds 1 and 2 figure for figure and runs
seeds 3 and 4 to the flow's 80-minute limit, where neither routed:

| Seed, e3e3a92 | Iterations 10, 20, 30 | Least | At the 80-minute limit |
|---|---|---|---|
| 3 | 4,116, 2,955, 6,627 | 2,835 at iteration 18 | 6,627 at iteration 30 |
| 4 | 5,101, 1,500, 1,489 | 1,242 at iteration 25 | 5,837 at iteration 42 |

`full-size-pnr-e3e3a92-seed1.png` shows the committed seed 1, lane 0 on
the left and lane 1 on the right, and
`full-size-pnr-e3e3a92-seed1-congestion.png` its overuse at iteration 10.

## Fifteenth run, release 2.0 RTL at W = 64

The RTL of release 2.0 was built at W = 64 on 35d00ae (RTL unchanged from
e3e3a92), seeds 1 to 4 one core each, beside the release's coverage run
and a simulation at a machine load of 9 to 13:

```sh
make -C syn/top synth pins BAND_WIDTH=64 BUILD_DIR=/var/cache/levanter-build/w64rel
make -C syn/top pnr SEED=N THREADS=1 BAND_WIDTH=64 BUILD_DIR=/var/cache/levanter-build/w64rel
```

Synthesis gives 33,212 LUT4, 5,144 CCU2C, 26,879 FF and 137 DP16KD, and
the design packs into 48,075 of 83,640 logic cells (57%).

| Seed, e3e3a92, W = 64 | Iterations 10, 20, 30 | Result | `clk_core` 50 | `clk_mem` 133.33 | `clk_eth_tx` 125 | `rgmii_rxc` 125 | `clk_link` 100 |
|---|---|---|---|---|---|---|---|
| 1 | 2,447, 266, 86 | routed in 59 iterations, 25 minutes in all | 57.51 | 169.32 | 153.75 | 172.98 | 151.65 |
| 2 | 3,889, 1,128, 1,245 | not routed: least 1,019 at iteration 22, 5,981 at iteration 45, stopped by the 80-minute limit | | | | | |
| 3 | 3,868, 538, 152 | not routed: least 29 at iteration 53, 5,525 at iteration 161, stopped by the 80-minute limit | | | | | |
| 4 | 2,461, 203, 53 | routed in 54 iterations, 23 minutes in all | 56.53 | 172.89 | 141.80 | 161.24 | 165.81 |

Seeds 1 and 4 meet every clock with no hold violation, 71 of 71 budgeted
I/O registers in their I/O cells and 61 of 61 crossings within bound.
Seed 1's worst `clk_core` path is in the chunk scheduler (17.39 ns),
seed 4's from lane 1's `level_head_index` to a target store block RAM
address (17.69 ns), the path that limits seed 1 at W = 70. Both routed
seeds hold every clock with at least 13% in hand. At W = 64 the release
RTL routes two seeds of four, as it does at W = 70, where the RTL with
the flag copies routed one (thirteenth run).
`full-size-pnr-e3e3a92-w64-seed1.png` shows seed 1.

## Sixteenth run, band state in position order

Commit 08d72d5 keeps position k's two costs side by side in the band state
(band s − 1 cell k in bits 24k + 11:24k, band s − 2 cell k above it), so
that both state chains run along the lane in position order with no wrap.
Nothing else changed from release 2.0. Seeds 1 to 4, one core each, at a
machine load of 12 to 22:

```sh
make pnr-seeds BUILD_DIR=/var/cache/levanter-build/s16/r16
```

Synthesis gives 35,139 LUT4, 5,480 CCU2C, 28,251 FF and 137 DP16KD, the
same as release 2.0 within 4 LUT4.

| Seed | Iterations 10, 20, 30, e3e3a92 | Iterations 10, 20, 30, 08d72d5 | Result | `clk_core` 50 | `clk_mem` 133.33 | `clk_eth_tx` 125 | `rgmii_rxc` 125 | `clk_link` 100 |
|---|---|---|---|---|---|---|---|---|
| 1 | 1,424, 155, 49 | 1,639, 63, 16 | routed in 31 minutes, `clk_core` missed | **49.88** | 154.92 | 139.51 | 130.36 | 187.90 |
| 2 | 1,899, 204, 57 | 2,034, 148, 32 | routed in 35 minutes | 57.82 | 151.86 | 129.50 | 129.84 | 172.71 |
| 3 | 4,116, 2,955, 6,627 (not routed) | 1,125, 61, 13 | routed in 29 minutes | 56.34 | 150.44 | 138.33 | 173.19 | 166.44 |
| 4 | 5,101, 1,500, 1,489 (not routed) | 1,378, 102, 42 | routed in 33 minutes | 58.07 | 181.55 | 133.39 | 156.52 | 176.90 |

Every seed now routes, in about half an hour, where release 2.0 routed two
of four in the flow's 80 minutes. Every routed seed has no hold violation,
71 of 71 budgeted I/O registers in their I/O cells and 62 of 62 crossings
within bound. Seeds 2 to 4 meet every clock, and seed 1 misses `clk_core`
by 0.12 MHz:

```
timing: FAIL clk_core 49.88 MHz, target 50.00 MHz, worst path 20.05 ns from
  filter.g_lane[0].u_align_lane.store_tag_TRELLIS_FF_Q_2.Q to
  filter.g_lane[0].u_align_lane.store_chain[0]_TRELLIS_FF_Q_704.DI
```

That path leaves the lane for the scheduler's store ready and returns as
the enable of the lane's whole store chain (1,792 registers), with one hop
of 10.95 ns across the lane. Seeds 2 and 4 are limited by the path of
release 2.0's seed 1, from lane 1's `level_head_index` to a target store
block RAM address, and seed 3 by the chunk scheduler. The congestion map
of seed 1 at iteration 10 gives lane 0 1,547 and lane 1 482 overused
wires, against 3,935 and 3,135 for a3405a0 and 747 and 989 for release
2.0's seed 1 (`full-size-pnr-08d72d5-seed1.png`,
`full-size-pnr-08d72d5-seed1-congestion.png`).

An earlier build of the same change on a branch, whose RTL differed only in
how the lane catches the last cell, routed all four seeds and met every
clock (`clk_core` 52.88, 56.96, 55.74 and 53.33 MHz). Its seeds 1 and 3
were limited by the steering loop, from an end cell of the band to a group
enable across the lane, and seeds 2 and 4 by the store ready path above.
The fixes that follow take the store chain's enable from the lane's own
registers and register the target store reads.

## Seventeenth run, registered target store reads and the store buffer

Commit e6b057c adds to the sixteenth run's RTL the late rule (a 55-bit
ready-chunk FIFO and the table's late abort), the lane's registered target
store reads, an enable and a load register for every four band positions,
a load select and a valid copy for every store beat, and a two-entry
buffer between the store chain and the scheduler. The buffer makes the
chain shift on the lane's own registers, so that the scheduler's ready,
which failed seed 1 of the sixteenth run, reaches only the buffer. Seeds 1
to 4, one core each, at a machine load of 11 to 21:

```sh
make pnr-seeds BUILD_DIR=/var/cache/levanter-build/s16/int
```

Synthesis gives 35,683 LUT4, 5,456 CCU2C, 29,372 FF and 139 DP16KD, and
the design packs into 51,366 of 83,640 logic cells (61%).

| Seed | Iterations 10, 20, 30 | Router iterations | `clk_core` 50 | `clk_mem` 133.33 | `clk_eth_tx` 125 | `rgmii_rxc` 125 | `clk_link` 100 |
|---|---|---|---|---|---|---|---|
| 1 | 1,673, 168, 40 | 56 | 60.17 | 161.08 | 129.20 | 143.18 | 151.10 |
| 2 | 1,524, 100, 19 | 72 | 64.70 | 168.12 | 150.67 | 150.49 | 170.50 |
| 3 | 1,075, 53, 17 | 57 | 57.97 | 171.20 | 125.38 | 161.73 | 141.42 |
| 4 | 1,382, 58, 6 | 56 | 57.98 | 165.95 | 159.21 | 162.63 | 167.64 |

Every seed routes and meets every clock with no hold violation, 71 of 71
budgeted I/O registers in their I/O cells and 62 of 62 crossings within
bound, and every seed holds `clk_core` with more than 10% in hand (the
committed seed 20%). The worst `clk_core` paths are now inside a lane
(seed 1 from the chunk buffer's read data into the shadow event window,
seeds 3 and 4 the steering loop from an end cell or end diagonal to a
group enable) or in the event normalizer (seed 2). Seed 3 holds
`clk_eth_tx` with 0.3% in hand, on a path from the transmit reset chain to
the command decoder. Against release 2.0:

| | Release 2.0 (e3e3a92) | e6b057c |
|---|---|---|
| Seeds routed in the flow's 80 minutes | 2 of 4 | 4 of 4 |
| `clk_core` of the committed seed | 51.06 MHz | 60.17 MHz |
| Lowest `clk_core` of a routed seed | 51.06 MHz | 57.97 MHz |
| Overused wires at iteration 10, seed 1 | 1,424 | 1,673 |

The congestion map of seed 1 at iteration 10 gives lane 1 1,748 and lane 0
583 overused wires (`full-size-pnr-e6b057c-seed1.png`,
`full-size-pnr-e6b057c-seed1-congestion.png`). The top-level scenario
`mixed`, which resumes paused bands from the SDRAM through the buffer,
and the lane testbench (67 of 67, worst preloaded switch 7 cycles) pass on
this commit.

## Eighteenth run, the integrated release 2.1 RTL

Commit dbd5237 adds to the seventeenth run's RTL the trace arm generation
(carried from the per-read table through the scheduler and the lanes to
the capture), the debounced reset button on the internal oscillator
(`clk_button`), 18 DELAYG taps on the RGMII receive pins and the flow's
receive window check. Seeds 1 to 4, one core each, at a machine load of
8 to 25:

```sh
make pnr-seeds BUILD_DIR=/var/cache/levanter-build/s16/r18
```

Synthesis gives 35,661 LUT4, 5,466 CCU2C, 29,501 FF and 139 DP16KD, and
the design packs into 51,384 of 83,640 logic cells (61%).

| Seed | Iterations 10, 20, 30 | Router iterations | `clk_core` 50 | `clk_mem` 133.33 | `clk_eth_tx` 125 | `rgmii_rxc` 125 | `clk_link` 100 | `clk_button` 2.42 |
|---|---|---|---|---|---|---|---|---|
| 1 | 1,283, 84, 24 | 52 | 62.09 | 148.57 | 146.48 | 152.93 | 180.05 | 259.74 |
| 2 | 1,356, 111, 39 | 67 | 59.55 | 166.03 | 141.14 | 139.86 | 129.33 | 264.27 |
| 3 | 1,340, 150, 50 | 71 | 63.10 | 151.13 | 140.59 | 159.57 | 174.46 | 261.78 |
| 4 | 1,300, 104, 24 | 54 | 58.32 | 155.76 | 155.40 | 150.76 | 158.35 | 282.97 |

Every seed routes and meets every clock with no hold violation, 71 of 71
budgeted I/O registers in their I/O cells and the receive window check
(18 taps, 0.795 ns setup and 0.903 ns hold margin on nextpnr's figures).
`clk_core` has 17% to 26% in hand. The worst `clk_core` paths lie in the
chunk scheduler (seed 1), the steering loop of lane 0 (seed 2), the
per-read table's stage E (seed 3) and the core reset into the scheduler
(seed 4).

Every seed failed the flow's crossing check on one arc:

```
crossings: FAIL cannot classify resets.clk_button into $gbuf$resets.clk_button.CLKI (data reaches a clock pin)
crossings: 66 passed, 1 failed
```

The crossing dump took the oscillator (`OSCG`) for an unknown cell, so its
output started a data path that reached the global buffer of `clk_button`.
dc25b10 takes the oscillator's output as a clock source, like a PLL
output. The dump was then run again on each routed netlist of this run
(`nextpnr-ecp5 ... --json levanter_top_routed.json --run
syn/top/crossings_dump.py`), and `check_crossings.py` passes 66 of 66 on
every seed, among them the button's path into the five reset
synchronizers. The flow itself has not yet run with the fix, because a
change of the dump script routes every seed again.

The congestion map of seed 1 at iteration 10 gives lane 0 1,147 and lane 1
603 overused wires (`full-size-pnr-dbd5237-seed1.png`,
`full-size-pnr-dbd5237-seed1-congestion.png`).

## Nineteenth run, the trace capture's bank copies

The integration commit ead78b5 adds to the eighteenth run's RTL the trace
capture of 9ff7a0f, which gives each of the 16 trace banks its own address
and data registers for both ports and each group of four banks its own
copy of the bank select (`runs/unit-timing.md`, section Trace capture with
copies per bank). It was branched before dc25b10, so its crossing check
still fails on the oscillator's clock net. Seeds 1 to 4, one core each, at
a machine load of 5 to 26:

```sh
make pnr-seeds BUILD_DIR=/var/cache/levanter-build/s16/r19
```

Synthesis gives 36,028 LUT4, 30,958 FF and 139 DP16KD (367 LUT4 and 1,457
FF more than dbd5237), 51,751 logic cells packed (62%).

| Seed | Iterations 10, 20, 30, dbd5237 | Iterations 10, 20, 30, ead78b5 | Result |
|---|---|---|---|
| 1 | 1,283, 84, 24 | 4,448, 840, 299 | not routed: least 14 overused wires, 423 at iteration 180, stopped by the flow's 80-minute limit |
| 2 | 1,356, 111, 39 | 4,391, 1,338, 640 | not routed: least 329, 5,682 at iteration 81, stopped by the limit |
| 3 | 1,340, 150, 50 | 3,801, 992, 497 | not routed: least 385, 4,084 at iteration 83, stopped by the limit |
| 4 | 1,300, 104, 24 | 2,935, 313, 85 | routed in 101 iterations: `clk_core` 62.12, `clk_mem` 160.15, `clk_eth_tx` 132.21, `rgmii_rxc` 140.15, `clk_link` 154.68 MHz, no hold violation |

The copies tripled the overuse at iteration 10, and the congestion map of
seed 4 at iteration 10 gives the trace capture 1,006 overused wires
against 176 to 201 in the eighteenth run, with lane 1 at 2,216. Which nets
of the copies carry the overuse was not traced. They were taken out again
in 80ad350,
and main keeps the trace capture of the eighteenth run
(`full-size-pnr-ead78b5-seed1.png` shows seed 1 at the limit).

## Twentieth run, the reset mends

The RTL of afc39d1 adds to the eighteenth run's the event mean in 17 bits,
the row bridge closed at a link loss, the link monitor's catch with two
plain flops, and every domain reset asserted on a clock edge (two plain
flops behind each `reset_sync`). Seeds 1 to 4, one core each, on a machine
shared with simulations:

```sh
make pnr-seeds BUILD_DIR=/var/cache/levanter-build/s20/build-pnr-a
```

Synthesis gives 35,837 LUT4, 5,468 CCU2C, 29,542 FF and 139 DP16KD (176
LUT4 and 41 FF more than dbd5237).

| Seed | Iterations 10, 20, 30 | Router iterations | `clk_core` 50 | `clk_mem` 133.33 | `clk_eth_tx` 125 | `rgmii_rxc` 125 | `clk_link` 100 | `clk_button` 2.42 |
|---|---|---|---|---|---|---|---|---|
| 1 | 1,638, 113, 19 | 52 | 61.00 | 183.52 | 86.09 (missed) | 139.31 | 153.68 | 242.19 |
| 2 | 1,590, 75, 7 | 37 | 52.76 | 175.84 | 130.74 | 142.84 | 119.72 | 272.85 |
| 3 | 2,063, 232, 40 | 54 | 59.30 | 140.67 | 121.49 (missed) | 155.06 | 153.56 | 222.02 |
| 4 | 1,104, 36, 8 | 41 | 54.68 | 188.89 | 143.16 | 154.20 | 147.65 | 249.69 |

Every seed routes with no hold violation, 71 of 71 I/O registers, the
receive window check (18 taps) and 65 of 65 crossings. Seeds 2 and 4 meet
every clock. Seeds 1 and 3 miss `clk_eth_tx` in the host port's command
block, on enables of its ACCESS state:

```
timing: FAIL clk_eth_tx 86.09 MHz, target 125.00 MHz, worst path 11.62 ns from host.command.outside_TRELLIS_FF_DI.Q to host.drop_sync.out_..._TRELLIS_FF_Q_1.CE
Info:    routing  5.75  7.70 Net host.command.host_status_TRELLIS_FF_DI_Q_LUT4_A_D_LUT4_D_Z[2] (68,12) -> (68,12)
```

The path of seed 1 runs from the held address flag `outside` through five
LUTs to a clock enable, and one net inside a single tile took 5.75 ns
around congestion. ACCESS combined four held address flags with its state
before the enables of the host-port registers. 3f89cf1 registers one flag
per branch of ACCESS and one per register store, which leaves one LUT
between the flops and those enables. `clk_core` is worst on seeds 2 and 3
on the core reset's net from its flop, which sits beside its LED pin, to
set and clear pins across the device (18.95 and 16.86 ns).
`full-size-pnr-afc39d1-seed1.png` shows seed 1. The crossing check of
this run is the one of the eighteenth run with the oscillator fix, and the
reset-derived data check did not exist in it.

## Twenty-first run, release 2.1

The release run of b09f65c (the twentieth run's RTL with the host command's
ACCESS decode of 3f89cf1) routed seeds 1 to 4, one core each, beside the
release's simulations, from a clean clone:

```sh
make release BUILD_DIR=/var/cache/levanter-build/s20/build-release
```

Synthesis gives 35,750 LUT4, 5,468 CCU2C, 29,541 FF and 139 DP16KD.

| Seed | Iterations 10, 20, 30 | Router iterations | `clk_core` 50 | `clk_mem` 133.33 | `clk_eth_tx` 125 | `rgmii_rxc` 125 | `clk_link` 100 | `clk_button` 2.42 |
|---|---|---|---|---|---|---|---|---|
| 1 | 1,674, 111, 34 | 48 | 58.49 | 161.21 | 131.39 | 156.69 | 156.79 | 276.78 |
| 2 | 1,336, 65, 13 | 56 | 57.56 | 157.33 | 149.05 | 165.56 | 175.19 | 242.13 |
| 3 | 1,238, 65, 22 | 59 | 63.52 | 162.05 | 137.55 | 157.33 | 169.49 | 250.19 |
| 4 | 1,570, 96, 24 | 59 | 59.61 | 180.41 | 141.70 | 121.62 (missed) | 153.14 | 232.88 |

Every seed routes with no hold violation, 71 of 71 I/O registers, the
receive window check (18 taps, 0.795 ns setup and 0.903 ns hold margin),
65 of 65 crossings and 21 of 21 resets in the reset-derived data check on
the routed netlist. The committed seed 1 and seeds 2 and 3 meet every
clock. The ACCESS decode cured `clk_eth_tx` (131.39 to 149.05 MHz against
86.09 to 143.16). Seed 4 misses `rgmii_rxc` in the receive MAC:

```
timing: FAIL rgmii_rxc 121.62 MHz, target 125.00 MHz
Info: 2.03 ns logic, 6.19 ns routing  (length counter, carry chain of its comparison, four LUTs, clock enable of fifo_data)
```

The worst `clk_core` path of seed 1 is the core reset's net from its flop
beside its LED pin to the eject output register's clear (58.49 MHz), and
that of seed 4 the normalizer's 18 by 17 bit product from the offset RAM
(59.61 MHz). `full-size-pnr-b09f65c-seed1.png` shows seed 1.

## Twenty-second run, the receive MAC's length flags

93d8650 keeps the receive MAC's two length limits as flags set as the
count passes them, so no carry chain feeds the end-of-frame decision.
Seeds 1 to 4, one core each, beside the release's simulations:

```sh
make pnr-seeds BUILD_DIR=/var/cache/levanter-build/s20/build-pnr-c
```

| Seed | Iterations 10, 20, 30 | Router iterations | `clk_core` 50 | `clk_mem` 133.33 | `clk_eth_tx` 125 | `rgmii_rxc` 125 | `clk_link` 100 | `clk_button` 2.42 |
|---|---|---|---|---|---|---|---|---|
| 1 | 1,785, 61, 8 | 45 | 53.12 | 158.18 | 122.68 (missed) | 163.37 | 149.23 | 254.58 |
| 2 | 1,109, 53, 6 | 50 | 57.99 | 166.47 | 150.58 | 159.21 | 161.26 | 234.14 |
| 3 | 1,413, 93, 8 | 39 | 59.32 | 170.15 | 140.21 | 171.20 | 186.99 | 222.17 |
| 4 | 1,439, 88, 36 | 64 | 60.92 | 176.68 | 143.91 | 146.89 | 177.43 | 233.48 |

`rgmii_rxc` rose to 146.89 to 171.20 MHz on every seed, and seeds 2 to 4
meet every clock, but seed 1 misses `clk_eth_tx` on the net of one of the
six transmit reset copies to a clear pin of the command block (8.15 ns).
Hold, I/O registers, the receive window, crossings and resets pass on
every seed. This is the third layout in a row in which one seed of four
misses one Ethernet clock by 2% to 3% on a different path of the host
port, so the flags were taken out again in 8f50395 and the release 2.1
RTL stays that of b09f65c (`full-size-pnr-93d8650-seed1.png`).

## Twenty-third run, toggles without reset and the frames reset request

2e916de takes the reset off the link marker toggle and the receive drop
toggle and their synchronizers (8782805), and resets the frame FIFO's
transmit side from a flag of the receive reset synchronizer, so that it
stays in reset while `rgmii_rxc` is stopped. Seeds 1 to 4, one core each,
beside the CI set, from a worktree at 2e916de:

```sh
make pnr-seeds BUILD_DIR=/var/cache/levanter-build/s21/build-pnr
```

Synthesis gives 35,751 LUT4, 5,468 CCU2C, 29,540 FF and 139 DP16KD, one
LUT4 more and one flop fewer than release 2.1.

| Seed | Iterations 10, 20, 30 | Router iterations | `clk_core` 50 | `clk_mem` 133.33 | `clk_eth_tx` 125 | `rgmii_rxc` 125 | `clk_link` 100 | `clk_button` 2.42 |
|---|---|---|---|---|---|---|---|---|
| 1 | 1,200, 50, 7 | 45 | 52.04 | 183.52 | 145.16 | 148.17 | 185.05 | 275.41 |
| 2 | 1,854, 233, 59 | 74 | 50.32 | 165.21 | 125.99 | 148.77 | 136.63 | 243.07 |
| 3 | 1,133, 69, 16 | 56 | 58.93 | 167.20 | 134.23 | 141.92 | 164.12 | 234.41 |
| 4 | 1,485, 69, 19 | 53 | 52.63 | 172.21 | 137.97 | 151.75 | 163.03 | 235.90 |

Every seed meets every clock, with no hold violation, 71 of 71 I/O
registers, the receive window (18 taps, 0.795 ns setup and 0.903 ns hold
margin), 68 of 68 crossings and 22 of 22 resets in the reset-derived data
check; the pin check passed (83 ports, banks 0, 1, 2, 3 and 6). Each seed
placed in about 15 minutes and routed in 10 to 16.

```
pnr: seed 1 PASS
timing: PASS clk_core 52.04 MHz, target 50.00 MHz, worst path 19.22 ns from bridge.rst_core_n_TRELLIS_FF_Q.Q to eject$tr_io$IOL.LSR
timing: PASS clk_core 50.32 MHz, target 50.00 MHz, worst path 19.87 ns from filter.u_chunk_scheduler.next_target... to filter.u_chunk_scheduler.job_channel[4]_TRELLIS_FF_Q.CE   (seed 2)
timing: PASS clk_eth_tx 125.99 MHz, target 125.00 MHz, worst path 7.94 ns from host.command.header_TRELLIS_FF_Q_142.Q to host.command.arp_fields_TRELLIS_FF_Q.DI   (seed 2)
resets: 22 passed, 0 failed
crossings: 68 passed, 0 failed
```

The margins are thinner than in release 2.1. `clk_core` on the committed
seed is 4.1% above its target (58.49 MHz in release 2.1), again on the core
reset's net to the eject output register's clear (0.68 ns logic, 18.54 ns
routing). Seed 2, whose router needed 74 iterations, keeps 0.6% on
`clk_core` (scheduler target select to a clock enable, 16.42 ns of
routing) and 0.8% on `clk_eth_tx` (7.00 ns of routing in the command
block). The RTL change touches neither path, so the spread is placement
noise. The reset-derived data check now counts 22 source resets, the new
one being the receive synchronizer's pending flag, which feeds only the
two flops of the frames reset chain. The crossing check counts three more
than in release 2.1: the frames reset request reaches both flops of its
chain, and one bit of the register bridge's response copy is named by
synthesis after another net and counted as a bus of its own.
`full-size-pnr-2e916de-seed1.png` shows seed 1. No bitstream was packed
in this run.
