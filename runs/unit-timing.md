# Unit timing and utilization

Every unit of `read_filter` is synthesized on its own with the options of the
full build (`synth_ecp5 -abc9 -nowidelut`, read with `read_slang` together
with `rf_pkg` and the prototype wrappers), then placed and routed out of
context on the LFE5U-85F-8, CABGA381, on two seeds. Each clock is constrained
a third above its full-size frequency, so the core clock is 67 MHz and the
link side of the link receiver is 133 MHz. A unit passes when every clock
meets its target on every seed.

## Commands

You run the sweep from the repository root. Each nextpnr run takes one core,
so `-j2` routes two seeds side by side.

```sh
make -C syn/units -j2                # 13 units, seeds 1 and 2
make -C syn/units -j2 LANE=1         # the same with align_lane added
make -C syn/units report             # table from the logs already there
```

A unit's figures are in `build/units/sweep/<unit>/`: `utilization.txt` from
Yosys, `seedN.log` and `seedN.json` from nextpnr. The routed timing is read only
after the `Routing complete` line of the log. A unit fails when a log is
missing, has no routed timing, misses a clock that it must report, or shows a
clock constrained to anything but its target. A failed timing target makes
nextpnr exit with an error, so the make target ignores that exit code and
lets `syn/units/report.py` judge the log.

`--freq 67` sets every clock that has no constraint of its own. The link
receiver has a second clock, so `syn/units/clocks.py` runs before packing and
adds `clk_link` at 133 MHz with `ctx.addClock`. The routed log then reports
both clocks and the largest delay of each crossing, which nextpnr does not
constrain:

```
Info: Max frequency for clock 'clk_link': 220.75 MHz (PASS at 133.01 MHz)
Info: Max frequency for clock 'clk_core': 254.45 MHz (PASS at 67.00 MHz)
Info: Max delay posedge clk_core -> posedge clk_link: 1.14 ns
Info: Max delay posedge clk_link -> posedge clk_core: 1.15 ns
```

## Out-of-context results

Run at 813699f with `make -C syn/units LANE=1` (Yosys 0.69, nextpnr-ecp5
0.11). The cell counts are from synthesis. DPR16X4 is the 16 × 4
distributed RAM.

| Unit | LUT4 | CCU2C | DPR16X4 | FF | EBR | MULT | Seed 1 (MHz) | Seed 2 (MHz) | Result |
|---|---|---|---|---|---|---|---|---|---|
| link_receiver | 199 | 12 | 0 | 180 | 4 | 0 | core 254.4, link 220.8 | core 257.2, link 220.5 | pass |
| link_monitor | 43 | 10 | 0 | 30 | 0 | 0 | 314.6 | 301.5 | pass |
| channel_settings | 311 | 6 | 0 | 140 | 8 | 0 | 148.4 | 143.3 | pass |
| event_segmenter | 1,362 | 118 | 3 | 871 | 8 | 4 | 76.4 | 76.2 | pass |
| event_normalizer | 106 | 31 | 0 | 160 | 0 | 1 | 140.1 | 139.9 | pass |
| read_table | 1,674 | 90 | 47 | 876 | 27 | 0 | 56.4 | 56.2 | FAIL |
| event_queue | 89 | 16 | 0 | 256 | 5 | 0 | 180.7 | 173.4 | pass |
| memory_port | 301 | 10 | 4 | 34 | 0 | 0 | 147.0 | 150.3 | pass |
| chunk_scheduler | 1,917 | 21 | 11 | 1,226 | 4 | 0 | 80.7 | 78.7 | pass |
| target_store | 595 | 0 | 0 | 447 | 18 | 0 | 133.8 | 130.1 | pass |
| trace_capture | 2,293 | 80 | 0 | 1,681 | 32 | 0 | 103.3 | 107.0 | pass |
| eject_transmitter | 162 | 13 | 0 | 182 | 1 | 0 | 103.9 | 102.8 | pass |
| register_block | 614 | 192 | 0 | 667 | 0 | 0 | 196.5 | 196.7 | pass |
| align_lane | 18,029 | 2,417 | 0 | 10,212 | 2 | 0 | 73.2 | 72.7 | pass |

Every unit but the read table meets 67 MHz. The lane (73 MHz), the event
segmenter (76 MHz) and the chunk scheduler (79 MHz) have the least room. The
lane's worst path on both seeds runs from the chunk buffer output into the
shadow event window, as in the lane's own record, and it takes about 7
minutes per seed against seconds for the other units. No RTL of these units
was changed.

The read table misses its target on both seeds, as before. Its worst path
runs from the entry RAM through the one-cycle read-modify-write of an entry
into the table's registers:

```
Info:   clk-to-q  4.26  4.26 Source u_entries.mem.0.8.DOB1
Info:    routing  0.78  5.04 Net u_entries.mem.0.8_DOB1[1] (33,22) -> (31,21)
...
Info:                          Sink bound_count[0]_TRELLIS_FF_Q_13.DI
```

A pipelined read table was being written in another working tree at the
time. The same sweep on that tree gave 91.3 and 90.0 MHz for it (1,787
LUT4, 1,071 FF, 27 EBR), but that version is not the one at 813699f, so the
table above keeps the committed figure.

## True dual-port RAM wrapper

Yosys 0.69 did not map `ram_2rw` to true dual-port block RAM. Its block RAM
library gives no defined result for a read of a word that the other port
writes in the same cycle, while the behavioural model returns the old word,
so Yosys kept one copy of the memory per read port. The target store took 36
DP16KD instead of 18 and the channel settings 15 instead of 8.

The prototype `ram_2rw` now instantiates DP16KD directly, one block per 18,
9, 4, 2 or 1 data bits depending on the depth (up to 16,384 words). Both
ports use `WRITEMODE` `READBEFOREWRITE`, and a few flops and a multiplexer per
read bit in fabric give exactly the model's outcome wherever the two ports
meet:

| Port A | Port B, same address | Result |
|---|---|---|
| read | write | A returns the old word, B's word is stored |
| write | read | B returns the old word, A's word is stored |
| write | write | B's word is stored |
| write or idle | any | A's read data keeps its last read value |

Port B behaves as port A in the last row. Read latency stays one cycle and
the ports and parameters are unchanged. In the design, the target store's
host writes go to banks that no lane reads, so only the channel settings can
meet a write and a read on one word (a host write and a segmenter or
normalizer read of the same channel), and both then see the old setting
that cycle.

`read_slang` sees the DP16KD blackbox that `read_verilog -lib` loads from
the cell library without its parameters, so the wrapper carries its own
blackbox declaration of DP16KD inside `` `ifdef SYNTHESIS `` (defined by
`read_slang`, not by the simulators). Simulation takes
`tests/sim_primitives/DP16KD.v`, which follows the port list and write modes
of the Yosys cell library. It models one clock for both ports, `NOREG`
output, equal port widths, the three write modes, byte enables at width 18
and unknown data for a collision, and its array starts cleared, as the
default `INITVAL` does.

Out of context, before (at e52407a) and after the change:

| Unit | LUT4 | FF | EBR | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|---|---|---|
| target_store, before | 598 | 499 | 36 | 156.2 | 183.1 |
| target_store, after | 595 | 447 | 18 | 133.8 | 130.1 |
| channel_settings, before | 208 | 152 | 15 | 232.2 | 252.7 |
| channel_settings, after | 311 | 140 | 8 | 148.4 | 143.3 |

The full synthesis (`make -C syn/top synth` at 813699f, 755 s) takes 127
DP16KD, with 18 in the target store and 8 in the channel settings:
46,948 LUT4, 5,760 CCU2C, 101 DPR16X4, 31,026 FF and 5 MULT18X18D. Packed
(`make -C syn/top pack`), that is 63,125 of 83,640 logic cells (75%) and
127 of 208 DP16KD (61%).

`tests/wrappers/run.sh` runs the wrapper against the behavioural model on
random traffic that mostly addresses eight words (about 350 same-address
accesses with a write in 20,000 cycles), at eight shapes from 10 × 2,048 to
1 × 16,384, in Icarus and Verilator: 16 passed, 0 failed. Collisions are
checked in Icarus only, because Verilator has no unknown value. Two broken
copies of the wrapper were each caught in all 16 runs: one that ignores
port B meeting a port A write (B read `22a`, model `03d`), and one with
`WRITEMODE` `NORMAL` (457 mismatches at 10 × 2,048). With the change,
`tests/tb_top/run.sh ci flood requeue bank_timeout` passes 4 of 4 in
Verilator, and `make -C model check` passes 11 of 11.

## Utilization against the estimates

`make -C syn/units utilization` reads the flattened netlist of
`make -C syn/top synth` and attributes every cell to a row of the
requirements' estimate table. Registers, carry chains and multipliers carry
a source attribute that names their RTL file, and the other storage cells
carry the instance path in their name. LUTs carry neither reliably, because
autoname often names a LUT after one of its input nets, so a LUT takes the
row of most cells around it. LUT total counts a CCU2C as two LUT4s and a
DPR16X4 as six, because it takes three slices.

Run at 813699f with `make -C syn/top synth` and `make -C syn/units
utilization`:

| Row | Count | LUT4 | CCU2C | DPR16X4 | LUT total | Estimate | Ratio | FF | EBR | Estimate | MULT | Estimate |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Sensor link receiver and bridge | 1 | 238 | 22 | 0 | 282 | 1,600 | 0.18 | 210 | 4 | 4 | 0 | 0 |
| Event segmenter | 1 | 1,355 | 118 | 3 | 1,609 | 3,800 | 0.42 | 871 | 8 | 24 | 4 | 6 |
| Event normalizer | 1 | 400 | 38 | 0 | 476 | 1,500 | 0.32 | 300 | 8 | 6 | 1 | 6 |
| Alignment lane, 64 cells | 2 | 33,255 | 4,716 | 0 | 42,687 | 23,000 | 1.86 | 20,208 | 4 | 8 | 0 | 0 |
| Target window and threshold store | 1 | 1,479 | 0 | 0 | 1,479 | 600 | 2.46 | 446 | 18 | 18 | 0 | 0 |
| Chunk scheduler and state swap | 1 | 3,723 | 137 | 58 | 4,345 | 3,500 | 1.24 | 2,363 | 36 | 12 | 0 | 0 |
| SDRAM controller and memory wrapper | 1 | 775 | 95 | 40 | 1,205 | 2,200 | 0.55 | 1,046 | 8 | 8 | 0 | 0 |
| Ethernet host port, register bus, clock wrappers | 1 | 3,301 | 532 | 0 | 4,365 | 4,800 | 0.91 | 3,737 | 8 | 10 | 0 | 0 |
| Trace capture | 1 | 2,264 | 80 | 0 | 2,424 | 2,500 | 0.97 | 1,647 | 32 | 32 | 0 | 0 |
| Eject transmitter (no estimate) | 1 | 155 | 9 | 0 | 173 | | | 171 | 1 | | 0 | |
| Top level and glue (no estimate) | 1 | 3 | 13 | 0 | 29 | | | 27 | 0 | | 0 | |
| Total | | 46,948 | 5,760 | 101 | 59,074 | 43,500 | 1.36 | 31,026 | 127 | 122 | 5 | 12 |

The rows take these instances: the link receiver, link monitor and link
pads; the event normalizer and channel settings; the chunk scheduler, read
table and event queue; the memory bridge, SDRAM controller, SDRAM pads and
memory port; the host port, register block, clocks and resets. The eject
transmitter has no row in the estimate table.

Logic on a unit boundary can land on either side. The script's second
table lists, per instance, the cells that went to another row. The largest
moves are 2,673 LUT4 named after the scheduler's store-buffer input (the
lanes' 13-way multiplexers that put 128 bits of band state on the store port
per beat) and 3,186 named after the scheduler's state-load valid, which go
to the lanes. 965 LUT4 of the lanes' level rotators, whose inputs are mostly
target store registers, go to the target store, and 332 LUT4 of the memory
port go to the scheduler.

For a check, `make -C syn/units hierarchy` synthesizes the whole design with
one module per instance (`read_slang --keep-hierarchy`, `synth_ecp5
-noflatten`) and makes the same table from its statistics. Nothing is
optimized across units there and its totals differ (51,724 LUT4, 28,795 FF),
so it serves as a cross-check only. It gives 698 LUT4 for the target store,
39,618 for the two lanes and 3,368 for the scheduler row.

### Rows more than a quarter over

**Alignment lanes (LUTs 1.86).** One lane alone takes 18,029 LUT4 and
2,417 CCU2C, 22,863 LUTs against the 11,500 estimated per lane. Each cell
computes the costs of both possible moves a cycle ahead and keeps shadow
copies of its state, as the known issues of the README say. Twice the lane
alone is 36,058 LUT4, more than the 33,255 of the flattened table, and the
difference was not analysed.

**Target store (LUTs 2.46).** This is the attribution and not the unit. The
unit alone takes 595 LUT4 out of context and 698 with the hierarchy kept,
within the 600 estimated. The flattened table adds the lanes' level
rotators, as above. The new wrapper left the unit's LUT4 count unchanged
(598 before, 595 after).

**Chunk scheduler and state swap (EBR 36 against 12).** The per-read table
takes 27 blocks: 24 for its 4,096 entries of 104 bits (two per channel, at
2,048 × 9 per block) and 3 for the 2,048 channel words of 20 bits. The
event queue takes 5 (three staging RAMs and two for the ready-chunk FIFO of
1,024 × 31 bits) and the state buffers 4 (128 bits × 64). The entry word is
104 bits wide because it holds the read number, the live target mask, the
queued count and the best pass and stop outcomes with their counts and
costs. 4,096 such words are 426 kbit, while 12 blocks hold 221 kbit. The
row's LUTs (1.24) are just within a quarter.

**Event normalizer (EBR 8 against 6).** The channel settings hold open
level, offset and scale at 16 bits for 2,048 channels, two blocks each at
2,048 × 9, plus one for the control bits and one for the table's copy of
the match action. The open level belongs to the segmenter, whose row is
well under its 24 blocks.

## Later runs of the core units

The per-read table got a read stage at 16233bb, and the scheduler's chunk
request leaves a register from fec21ae.

| Unit | Command | Commit | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|
| read_table | `make -f syn/units/read_table.mk -j2` | 16233bb | 86.61 | 86.81 | 84.65 | 92.95 |
| read_table | `make -f syn/units/read_table.mk -j2 SEEDS="1 2"` | fec21ae | 87.91 | 79.56 | | |
| chunk_scheduler | `make -C syn/units UNITS="chunk_scheduler read_table" SEEDS="1 2"` | fec21ae | 79.9 | 77.0 | | |
| scheduler and table together | `make -f syn/units/admission.mk -j2` | fec21ae | 81.61 | 84.10 | 82.19 | |

The pair's report also fails if a table input from the scheduler is driven
by anything but flops. Its worst paths are inside the table (`e_op` to
`bound_count`), from the table's grant back into the scheduler's outcome
bookkeeping (`outcome_ready` to `slot_passed`, 11.89 ns), and the
scheduler's job issue logic (15 to 21 logic levels, 12.17 ns).

## Not done or not checked

- The sweep table above keeps the read table's figure at 813699f (56.4
  and 56.2 MHz), before its read stage; the later runs are listed
  separately.
- Hold was not reported, and only two seeds were run per unit.
- The wrapper's collision outcome is checked in Icarus only. The
  top-level testbench was run in Verilator only, not in Icarus.
- The DP16KD model supports one clock and equal port widths, and it was not
  compared with silicon or a vendor model.
- Why the kept-hierarchy synthesis has 2,231 fewer flip-flops than the
  flattened one (trace capture 337 against 1,647) was not investigated.
- The attribution of boundary logic is a heuristic, as described above.

## Release candidate at 39a0b14

Every unit, the alignment lane included, was synthesized and routed again
at 39a0b14, where the band is 70 cells wide by default. The trace capture,
event segmenter and target store had changed since the sweep at 813699f
and had not been run since. The flow, options and clock targets are those
described above.

```sh
make -C syn/units BUILD_DIR=... -j3 LANE=1
make -C syn/top synth BUILD_DIR=...
make -C syn/units utilization BUILD_DIR=...
make -C syn/units hierarchy BUILD_DIR=...
```

The sweep took 11 minutes with three routes side by side, each lane seed
about 8 of them, and its report passed 14 of 14 units:

| Unit | LUT4 | CCU2C | DPR16X4 | FF | EBR | MULT | Seed 1 (MHz) | Seed 2 (MHz) | Result |
|---|---|---|---|---|---|---|---|---|---|
| link_receiver | 199 | 12 | 0 | 180 | 4 | 0 | core 254.4, link 220.8 | core 257.2, link 220.5 | pass |
| link_monitor | 43 | 10 | 0 | 32 | 0 | 0 | 295.1 | 272.3 | pass |
| channel_settings | 313 | 6 | 0 | 140 | 8 | 0 | 143.4 | 145.9 | pass |
| event_segmenter | 1,416 | 118 | 6 | 1,040 | 8 | 4 | 75.0 | 76.7 | pass |
| event_normalizer | 113 | 31 | 0 | 163 | 0 | 1 | 141.7 | 142.5 | pass |
| read_table | 1,821 | 90 | 47 | 1,071 | 27 | 0 | 79.7 | 87.0 | pass |
| event_queue | 89 | 16 | 0 | 256 | 5 | 0 | 180.7 | 173.4 | pass |
| memory_port | 294 | 10 | 4 | 34 | 0 | 0 | 174.7 | 165.9 | pass |
| chunk_scheduler | 1,928 | 25 | 11 | 1,231 | 4 | 0 | 85.8 | 89.2 | pass |
| target_store | 127 | 0 | 0 | 212 | 18 | 0 | 194.9 | 194.9 | pass |
| trace_capture | 650 | 5 | 0 | 358 | 32 | 0 | 126.5 | 123.0 | pass |
| eject_transmitter | 162 | 13 | 0 | 182 | 1 | 0 | 103.9 | 102.8 | pass |
| register_block | 614 | 192 | 0 | 667 | 0 | 0 | 183.2 | 188.0 | pass |
| align_lane | 12,370 | 2,327 | 40 | 9,277 | 2 | 0 | 77.0 | 77.6 | pass |

No unit misses 67 MHz on either seed, so the read table no longer fails
as it did at 813699f. The four units with the least room, and the worst
path of each routed log:

| Unit | Seed | Delay (ns) | Worst path |
|---|---|---|---|
| event_segmenter | 1 | 13.33 | reciprocal table block RAM (`s3_recip`) through the mean's multiplier into the output queue (`queue[5]`) |
| event_segmenter | 2 | 13.03 | state RAM output (`state_ram`) into the output queue's enable (`queue[1]`) |
| align_lane | 1 | 12.99 | `array.cells_q[2]` through the best-cost carry chains of `array.positions[4]` into the set/reset input of another `cells_q[2]` flop |
| align_lane | 2 | 12.89 | the same shape, `cells_q[2]` to `cells_q[2]` |
| read_table | 1 | 12.55 | `e_op` to `e_word`, 13 logic steps |
| read_table | 2 | 11.50 | `e_op` to `e_word`, 13 logic steps |
| chunk_scheduler | 1 | 11.65 | `slot_remaining` to the set/reset input of `desc_valid` |
| chunk_scheduler | 2 | 11.22 | `slot_remaining` to the enable of `job_target` |

```
Info: Max frequency for clock 'clk_core': 75.03 MHz (PASS at 67.00 MHz)
Info:   clk-to-q  4.10  4.10 Source s3_recip_DP16KD_DOA9.DOA0
Info:    routing  1.63  5.73 Net s3_recip[0] (22,22) -> (18,10)
Info:      logic  3.07  8.80 Source s3_recip_MULT18X18D_B9.P2
```

Against 813699f the target store went from 595 to 127 LUT4 and from 447
to 212 flops, the collision logic having been dropped at bbc1f29. The
trace capture went from 2,293 to 650 LUT4 and from 1,681 to 358 flops
when each bank became a dual-port block without collision logic, cleared
on all banks at once and read through two registered 4-to-1 steps
(5da3fb8). The segmenter has 169 more flops for its registered products
(105f826) and the same speed as before (76.4 and 76.2 MHz then). The lane
at 70 cells takes 12,370 LUT4 where the 64-cell lane of 813699f took
18,029, after its state moved through load and store shift chains
(6476a9f), and it runs a little faster (73.2 and 72.7 MHz then). The
lane's own record has more seeds of the lane.

### Utilization at 39a0b14

The full synthesis took 6.5 minutes and gives 35,286 LUT4, 5,479 CCU2C,
184 DPR16X4, 28,359 FF, 137 DP16KD and 5 MULT18X18D, against 46,948 LUT4
and 127 DP16KD at 813699f. The lanes' row is compared with the estimate
for 64 cells, as the estimate table has no other.

| Row | Count | LUT4 | CCU2C | DPR16X4 | LUT total | Estimate | Ratio | FF | EBR | Estimate | MULT | Estimate |
|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Sensor link receiver and bridge | 1 | 242 | 22 | 0 | 286 | 1,600 | 0.18 | 212 | 4 | 4 | 0 | 0 |
| Event segmenter | 1 | 1,370 | 118 | 6 | 1,642 | 3,800 | 0.43 | 1,040 | 8 | 24 | 4 | 6 |
| Event normalizer | 1 | 411 | 37 | 0 | 485 | 1,500 | 0.32 | 303 | 8 | 6 | 1 | 6 |
| Alignment lane, 70 cells | 2 | 24,503 | 4,540 | 80 | 34,063 | 23,000 | 1.48 | 18,312 | 4 | 8 | 0 | 0 |
| Target window and threshold store | 1 | 289 | 0 | 0 | 289 | 600 | 0.48 | 210 | 18 | 18 | 0 | 0 |
| Chunk scheduler and state swap | 1 | 3,624 | 122 | 58 | 4,216 | 3,500 | 1.20 | 2,575 | 36 | 12 | 0 | 0 |
| SDRAM controller and memory wrapper | 1 | 816 | 98 | 40 | 1,252 | 2,200 | 0.57 | 1,155 | 12 | 8 | 0 | 0 |
| Ethernet host port, register bus, clock wrappers | 1 | 3,247 | 504 | 0 | 4,255 | 4,800 | 0.89 | 3,999 | 14 | 10 | 0 | 0 |
| Trace capture | 1 | 623 | 5 | 0 | 633 | 2,500 | 0.25 | 356 | 32 | 32 | 0 | 0 |
| Eject transmitter (no estimate) | 1 | 160 | 20 | 0 | 200 | | | 171 | 1 | | 0 | |
| Top level and glue (no estimate) | 1 | 1 | 13 | 0 | 27 | | | 26 | 0 | | 0 | |
| Total | | 35,286 | 5,479 | 184 | 47,348 | 43,500 | 1.09 | 28,359 | 137 | 122 | 5 | 12 |

Every row is within its multiplier estimate. The rows more than a quarter
over are these:

| Row | Use | Estimate | Cause |
|---|---|---|---|
| Alignment lanes, LUTs | 34,063 | 23,000 | 1.35 times the estimate scaled to 70 cells (25,156), mostly the array's compares, adders and edge-cost units, as the lane's own record derives |
| Chunk scheduler, EBR | 36 | 12 | the per-read table's 27 blocks, as explained at 813699f |
| Event normalizer, EBR | 8 | 6 | the channel settings, as explained at 813699f |
| Memory wrapper, EBR | 12 | 8 | the request FIFO's eight 18-bit blocks read through their output registers and the response FIFO's four 36-bit blocks |
| Host port, EBR | 14 | 10 | the record FIFO's eight blocks, the frame FIFO's three, two for the reply memory and one for the stamps |

The memory and host port rows took 8 blocks each at 813699f. Their extra
blocks came later, with the block RAM output registers and the FIFO that
the host port and memory bridge now share. The target store
row is no longer over (289 LUT4 against 1,479 at 813699f). Of its LUT4,
118 carry the target store's own names and 171 the lanes', where 965 LUT4
of the lanes went to it at 813699f.

The kept-hierarchy cross-check gives 36,283 LUT4, 6,017 CCU2C, 27,598 FF
and 137 DP16KD. The same five rows are more than a quarter over, the lanes
at 1.56 in LUTs. Its trace capture has 359 flops against 356 flattened, so
the gap of 813699f in that unit is gone.

### Not run or not checked at 39a0b14

- Hold was not reported, and each unit had two seeds only.
- The read table and admission flows (`read_table.mk`, `admission.mk`)
  were not run, as the sweep covers the read table and the scheduler
  alone.
- The full design was synthesized only, not packed or placed and routed,
  in this run.
- The causes given for the changes in size follow the commits between
  813699f and 39a0b14 and were not isolated one by one.

## Trace capture with copies per bank

This section records 9ff7a0f. Its copies were taken out again in 80ad350,
because at full size they tripled router2's overuse at iteration 10
(`runs/full-size-pnr.md`, nineteenth run), so the trace capture of main is
that of cf7157d with the generation test, and `syn/units/copies.py` and
its `trace-copies` target exist only at 9ff7a0f.

At full size the trace capture's bank select (`read_bank[0]`, 289 sinks) and
its write data (`a_data`, `b_data`, 17 sinks a bit) were among the nets with
the most overuse (`runs/full-size-pnr.md`, fourteenth run). The capture now
registers the lane entries once, with the arm generation tested, and then
gives each of the 16 banks its own address and data registers for both
ports, loaded only for that bank. Each group of four banks has its own copy
of the bank select, loaded only for a read of that group. Lane 0's entry
register holds 0 when it has no entry, so the clear takes its zeros from it
and no bank needs a select for them. A lane entry reaches its block one cycle
later than before, and a host read after the capture waits out a cycle in
which an entry is still written.

Yosys would merge identical copies, so each copy loads on its own bank's or
group's enable. `make -C syn/units trace-copies` counts them in the unit's
netlist with `syn/units/copies.py`, which fails when a copy is missing or
two copies share a flip-flop. On the netlist of e3e3a92 it fails (0 of 64
bank registers and 0 of 4 selects), and on the new one it passes:

```
copies: g_target\[\d+\]\.[ab]_(addr|data): 64 copies of 64 needed, 1472 flip-flops, at most 2 sinks a bit: ok
copies: read_select\[\d\]: 4 copies of 4 needed, 8 flip-flops, at most 72 sinks a bit: ok
```

The most loaded nets of the unit's netlist other than the clock:

| Net | e3e3a92 | After |
|---|---|---|
| bank select | `read_bank[0]` 288 sinks, `read_bank[1]` 144 | `read_select[g]` 72 sinks each, 4 copies |
| write data | `a_data`, `b_data` 16 sinks a bit, into the blocks | `entry_data_0`, `entry_data_1` 16 sinks a bit, into the copies, and each copy 1 sink a bit |
| group register enable | `read_issued` 145 sinks | one enable per group |

Run with `make -C syn/units UNITS=trace_capture -j2` (seeds 1 and 2):

| Trace capture | LUT4 | CCU2C | FF | EBR | Seed 1 (MHz) | Seed 2 (MHz) |
|---|---|---|---|---|---|---|
| e3e3a92 | 650 | 5 | 358 | 32 | 126.5 | 123.0 |
| cf7157d, with the generation test | 668 | 5 | 358 | 32 | 124.8 | 125.3 |
| with the copies | 1,004 | 5 | 1,847 | 32 | 129.2 | 133.0 |

The e3e3a92 row was run on the RTL of 242a234, which equals it, and the
last row on the files of the commit that adds the copies, before it was
made. The worst path is the same on every run, from a block's read data
through the group select into `group_data` (4.26 ns of it the block's clock
to output). The copies cost 1,489 flip-flops and 336 LUT4, about 2% of the
device's flip-flops.

The whole design, with the arm generation and the copies, synthesizes to
35,484 LUT4, 5,484 CCU2C, 29,820 FF and 137 DP16KD, against 35,143, 5,480,
28,251 and 137 at e3e3a92, and packs into 51,267 of 83,640 logic cells
(61%) against 50,902 (`make -C syn/top synth pack`, on the same files).
In that netlist `copies.py` counts 64 of 64 bank registers in 1,440
flip-flops, because entry bit 35 is constant there (the status is at most
2), and 4 of 4 selects.

Every trace check passes with the copies, on the same files:
`BUILD_DIR=/var/cache/levanter-build/s16/trace JOBS=2 PARALLEL=2
tests/tb_top/run.sh mixed ci trace_rearm trace_ready` passed 36, 102, 24
and 28 checks (no entry outside the trace in `trace_rearm`), and
`tests/tb_host/run.sh` passed 6 of 6 with every planted fault caught. The
other scenarios of the CI set were run on the RTL of 9ff7a0f with
`BUILD_DIR=/var/cache/levanter-build/s16/trace JOBS=3 PARALLEL=3
tests/tb_top/run.sh ci_core ci_memory ci_link ci_ethernet resets`, and all
five passed (70, 69, 75 and 66 checks, and the testbench checks of
`resets`). The planted faults and the CI set's state load count were not
run.

The other units that the arm generation touches were run again at 9ff7a0f
with `make -C syn/units UNITS="chunk_scheduler read_table register_block
trace_capture" -j3`, and the scheduler and table together with `make -f
syn/units/admission.mk -j2 SEEDS="1 2"`:

| Unit | LUT4 | FF | Seed 1 (MHz) | Seed 2 (MHz) | At 39a0b14 or fec21ae |
|---|---|---|---|---|---|
| chunk_scheduler | 1,924 | 1,247 | 76.7 | 81.3 | 85.8, 89.2 |
| read_table | 1,821 | 1,095 | 84.6 | 88.0 | 79.7, 87.0 |
| register_block | 636 | 675 | 188.5 | 203.5 | 183.2, 188.0 |
| scheduler and table together | | | 76.91 | 82.88 | 81.61, 84.10 |

All meet 67 MHz. The scheduler's worst paths run from `slot_remaining`
into the job issue enables (`job_channel` clock enable, `slot_remaining`
reset), as in the pair's earlier run, and no generation bit lies on them. Why seed 1 lost
about 9 MHz was not investigated.

Not run: the full-size place and route of this netlist, so its effect on
router2's overuse and on the full design's timing is not known, and no hold
report. The read that waits out a lane entry is not provoked by any test.
