# Alignment lane, out-of-context area and timing

One alignment lane (`align_lane` with its `align_array`, the chunk buffer and
the array clock gate) is built on its own with the synthesis options of the
full build (`synth_ecp5 -abc9 -nowidelut`), then placed and routed on the
LFE5U-85F-8, CABGA381, with the core clock constrained to 67 MHz. That is a
third above the 50 MHz core clock, and it leaves room for the lane to lose
speed once it shares the device with the rest of the design.

## Commands

You run every step of a width with one make call from the repository root.
Each seed is one nextpnr process, so `-j4` runs the four seeds side by side.
`BUILD_DIR` moves the outputs out of `build/`.

```sh
make -C syn/lane -j4 WIDTH=64
make -C syn/lane -j4 WIDTH=70
make -C syn/lane area WIDTH=64
```

The make targets run these commands, with `W` the band width and `N` the
seed (1 to 4). They also write the options into `synth_options.txt` for the
report and run Yosys with `TMPDIR=/tmp`, because abc hangs on a long
temporary path.

```sh
yosys -q -l build/lane/wW/yosys.log -p "read_slang -G BAND_WIDTH=W \
  rtl/read_filter/rf_pkg.sv rtl/wrappers/ecp5/clock_gate.sv rtl/wrappers/ecp5/ram_1r1w.sv \
  rtl/read_filter/align_array.sv rtl/read_filter/align_lane.sv --top align_lane; \
  synth_ecp5 -top align_lane -abc9 -nowidelut -json build/lane/wW/lane.json; \
  tee -o build/lane/wW/utilization.txt stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --json build/lane/wW/lane.json --freq 67 --seed N \
  --report build/lane/wW/seedN.json --log build/lane/wW/seedN.log --quiet
python3 syn/lane/copies.py build/lane/wW/lane.json W
python3 syn/lane/report.py build/lane/wW 1 2 3 4
python3 syn/lane/area.py build/lane/wW/lane.json
```

The copies script checks that the replicated control registers survive
synthesis: one `enable_group` and one `load_group` flip-flop for every four
band positions, and one `store_load` and one `store_valid_copy` flip-flop
for every state beat, each bit a net of its own. It fails when Yosys has
merged copies into one net, as it does once the `keep` attributes are
taken out (seen on a copy of the W = 70 lane), and on a netlist without
the copies.

No allow-fail option is given, so a seed that misses 67 MHz ends with an
error and its log still holds the figures. The report script passes only if
seed 1 and at least one other seed meet 67 MHz. It fails when the lane was
synthesized with other options than `SYNTH_OPTIONS` of `syn/top/Makefile`,
when a seed has no log, no device utilisation, no completed routing or no
routed frequency, when a line of the critical path report is not understood,
and when the path delay does not match the reported frequency within 2%.
Each of these cases was seen to fail on an edited copy of a build folder.

The area script shares every LUT and carry cell among the blocks whose
registers it feeds and counts a CCU2C as two logic cells. A cell that feeds
two blocks counts half to each, so the block figures are estimates. When it packs,
nextpnr adds a carry cell at many chain ends and counts the distributed RAM
in comb cells, so its comb count is above the synthesis figure.

## State path as shift chains

The lane's state path was rebuilt at 9180b1c so that the state no longer
gathers at one multiplexer or fans out from the port to every beat
register. In release 1.0 the store took the whole band into a copy at
the switch and drew it onto the port through a 13-way beat multiplexer, the
load side wrote `state_load_data` into every beat register, and a first job
selected its start state behind those registers with one flag for all 1,600
bits. The ports and their protocol, the slot layout and the cycle counts of
the lane testbench are unchanged.

| Chain | Registers | Enables | Data |
|---|---|---|---|
| Load | `load_chain`, BEATS × 128 bits | `beat_fire` shifts, a first job's descriptor sets the start state | the read beat enters at position BEATS − 1 and moves toward 0, so after BEATS beats position j holds beat j, and the cells, the band s − 2 registers and the end diagonals load from it at the switch |
| Store | `store_chain[0..BEATS−1]`, 128 bits each | `move_out` loads, `state_store_ready` with an active store shifts | each register takes its own beat of the ended band, band s − 2, origin and last move straight from the array, position 0 drives `state_store_data` |

Both chains run on the ungated `clk`, so a gated lane still drains its last
store, and the store starts as soon as the exit stages hold no step of the
ended job, whether or not another job follows (finding R20). The retiring
horizon and last minimum can still change while the first beat waits, so
they enter the header beat on its first shift into position BEATS − 2, which
happens only once they are final. The start state of a first job is written
through the load chain's synchronous set and reset, which costs no LUT.

The first move of a loaded job compared cell W − 1 with cell 0 of the shadow
band and tested the horizon on an 11-bit carry in the same cycle. The two
end cells are now caught as they pass the port, and the horizon test, the
band end test and the end compare are registered in the setup cycle, so the
move and pause registers see three flags. The routed release 1.0 design
(seed 1 of the release run at 29df4c5) names 12,908 nets of lane 0 after `shadow_pause`, 89,220
wires in all. Their sinks are the cell, band s − 2, window and quad minimum
registers, so these are the array's position and compare nets, named by
Yosys after the first register it reached. The congestion attributed to the
shadow pause carry is therefore mostly the array's own datapath.

Each group's load register fed about 450 selects at W = 64. The event and
reference windows now take the load from a copy of their own
(`window_load`), which leaves 290 to 320 loads on `load_group` and 160 to
240 on `window_load`. The enable and move registers were left as they are,
because `enable_next` and `move_next` end the steering loop and a second
copy would add a load to it.

### Placement of the chains

Nothing in the chains is placed by hand. Every store register bit is loaded
from the array register of the same slot bit, and every load register bit
feeds the array register of the same slot bit, so the placer puts beat j
beside the cells that it carries. Beats 0 to 5 carry the band and run from
group 0 to the last group, and the beats after the band (from the middle
of beat 6 at W = 70) carry band s − 2 from group 0 again, so the chains' one long hop is the wrap between the
last band beat and the first band s − 2 beat. At W = 64 that is the link
from beat 6 to beat 5, 128 two-point nets. At W = 70 beat 6 holds band cells
64 to 69 and band s − 2 cells 0 to 4, so the wrap is split inside it: 72
bits hop from beat 7 to the band half of beat 6, and 56 bits from the other
half of beat 6 to beat 5. The wrap carries no logic, so its delay is one
route within the 14.9 ns period.

A routed copy of seed 1 at W = 70 (the same run as the table, with
`--write`) gives these distances in tiles (|Δx| + |Δy|) between a chain
register and the register that feeds it. The cells of one group span 18 to
31 tiles.

| Link | Store chain, longest | Store chain, median | Load chain, longest | Load chain, median |
|---|---|---|---|---|
| inner links, 0←1 to 4←5 and 7←8 to 12←13 | 11 to 33 | 0 to 12 | 19 to 41, and 61 at 4←5 | 0 to 14 |
| wrap, 5←6 | 64 | 7 | 59 | 27 |
| wrap, 6←7 | 54 | 11 | 37 | 5 |

The longest distance between a store register and the array register that
loads it is 44 to 52 tiles for beats 4 to 6 and 9 to 48 for the others. For
the load chain, from a register to the array register it loads, it is 71
and 78 for beats 5 and 6 and 18 to 35 for the others. Most bits stay within
a group, but the longest hops of several inner links are above the extent
of a group, so the placement does not keep every state net inside one
group.

The same placement routes the lane with 277,980 wires, against 270,852 for
seed 1 of the 8448322 netlist at W = 70 routed the same way (87.09 MHz, as
in its table). The lane alone is not congested, so this figure says little
about the full device, and the full-size run with these lanes has not been
made.

### Commands and results

The figures below are from 9180b1c, with the commands of this page, both
widths side by side (eight nextpnr processes, one core each).

```sh
make -C syn/lane -j4 WIDTH=64
make -C syn/lane -j4 WIDTH=70
python3 syn/lane/area.py build/lane/w64/lane.json
```

| Width | Run | LUT4 | CCU2C | FF | Logic cells | Comb cells packed |
|---|---|---|---|---|---|---|
| 64 | 8448322 | 11,384 | 2,158 | 8,368 | 15,700 | 17,432 |
| 64 | 9180b1c | 11,348 | 2,158 | 8,497 | 15,664 | 17,396 |
| 70 | 8448322 | 12,377 | 2,327 | 9,064 | 17,031 | 18,875 |
| 70 | 9180b1c | 12,288 | 2,327 | 9,178 | 16,942 | 18,786 |

Both builds have 40 DPR16X4 and 2 EBR. At W = 70 the lane is 16,942 logic
cells, under the plan's 17,200.

| Width | Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| 64 | 8448322 | 88.32 MHz | 82.46 MHz | 85.68 MHz | 85.74 MHz |
| 64 | 9180b1c | 83.75 MHz | 81.95 MHz | 82.13 MHz | 81.71 MHz |
| 70 | 8448322 | 87.09 MHz | 80.66 MHz | 87.34 MHz | 86.01 MHz |
| 70 | 9180b1c | 81.21 MHz | 84.95 MHz | 82.63 MHz | 80.40 MHz |

All eight seeds meet 67 MHz. Every worst path is still in the array: the
steering loop into `move_control` or `enable_group` (W = 64, seeds 1 and 2)
or the synchronous set of a cell register through the position adder (the
other six), with 7.5 to 8.9 ns of routing. Seed 4 at W = 64 reports:

```
Info:   clk-to-q  0.40  0.40 Source array.cells_q[0]_TRELLIS_FF_Q_34.Q
Info:    routing  1.59  1.98 Net band[216]
Info:      setup  0.29 12.24 Source array.cells_q[0]_TRELLIS_FF_Q_168.LSR
Info: 4.44 ns logic, 7.80 ns routing
```

The mean over the four seeds fell from 85.6 to 82.4 MHz at W = 64 and from
85.3 to 82.3 MHz at W = 70. The worst paths are of the same kinds as
before, and the cause of the drop was not examined.

By block at W = 64 (`area.py`, logic cells and flip-flops):

| Block | 8448322, cells | 8448322, FF | 9180b1c, cells | 9180b1c, FF |
|---|---|---|---|---|
| Shadow state, now load chain with the end cells and first-move flags | 78 | 1,571 | 51 | 1,693 |
| Store capture and beat multiplexer, now store chain | 1,341 | 1,557 | 1,503 | 1,577 |
| Array control | 419 | 30 | 421 | 38 |
| Fetch and sequence control | 548 | 478 | 504 | 457 |

The store chain needs one select per bit between the parallel load and the
shift, about 1,490 LUTs, in place of the 1,340 cells of the multiplexer.
The load chain needs no LUT per bit, and the load side is 27 cells smaller.

The lane testbench passes at both widths with and without stalls
(`tests/tb_lane/run.sh` at 9180b1c, 55 passed and 0 failed), with a worst job
switch of 6 cycles over 1,922 judged pairs, as before. It now also checks
that a store stays valid with its tag to its last beat, and it runs single
paused jobs with no job behind them.

## Results at 8448322

The runs below were made at 8448322 with the commands above. Yosys is 0.69
with `read_slang`, and nextpnr-ecp5 is 0.11.1.

| Width | LUT4 | CCU2C | DPR16X4 | FF | EBR | Logic cells | Comb cells packed |
|---|---|---|---|---|---|---|---|
| 64 | 11,384 | 2,158 | 40 | 8,368 | 2 | 15,700 | 17,432 |
| 70 | 12,377 | 2,327 | 40 | 9,064 | 2 | 17,031 | 18,875 |

| Width | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 64 | 88.32 MHz | 82.46 MHz | 85.68 MHz | 85.74 MHz |
| 70 | 87.09 MHz | 80.66 MHz | 87.34 MHz | 86.01 MHz |

The worst path of five of the eight seeds (64 cells seeds 2 to 4, 70 cells
seeds 2 and 3) is the steering loop itself: an end diagonal, end cost or
end cell register, the neighbour sum and the end compare on two carry
chains, LUT levels to the next move, then the pause test into the replicated
enable registers. Seed 3 at 64 cells reports:

```
Info:   clk-to-q  0.40  0.40 Source array.diagonals[1].end_position.aligned_TRELLIS_FF_Q_7.Q
Info:      logic  0.33  4.76 Source $nextpnr_CCU2C_251$CCU2_COMB0.F
Info:    routing  0.54 11.67 Net array.run_next_LUT4_D_Z (76,36) -> (76,35)
Info:      setup  0.00 11.67 Source array.enable_group_TRELLIS_FF_Q.M
Info: 3.08 ns logic, 8.60 ns routing
```

The other three end in the synchronous set of a cell register, through the
neighbour minimum, the position adder and its overflow (11.32 ns at 64
cells, seed 1).

## Area by block

The table gives logic cells (LUT4 plus twice CCU2C) and flip-flops at
W = 64, before the changes below (at e52407a, with the same options) and
after them. The inner edge-cost units are no longer behind registers of
their own, so their logic is counted with the positions that they feed.
The same holds for the alignment of band s − 2.

| Block | Before, cells | Before, FF | After, cells | After, FF |
|---|---|---|---|---|
| Array positions (adders, minima, cell select) | 6,566 | 768 | 8,529 | 768 |
| Edge-cost units | 4,160 | 780 | 273 | 52 |
| Diagonals and band s − 2 | 2,306 | 780 | 887 | 824 |
| Event window | 853 | 594 | 696 | 594 |
| Reference window | 996 | 726 | 790 | 726 |
| Array control and end compare | 412 | 30 | 419 | 30 |
| Shadow state | 1,636 | 1,571 | 78 | 1,571 |
| Shadow windows and row rotation | 1,315 | 1,320 | 696 | 1,320 |
| Event and level rings | 635 | 1,152 | 37 and 40 DPR16X4 | 1 |
| Store capture | 769 | 1,557 | 1 | 1,557 |
| Store beat multiplexer | 1,340 | 0 | 1,340 | 0 |
| Band minimum | 1,259 | 254 | 1,258 | 254 |
| Contexts, outcome and trace | 146 | 193 | 148 | 193 |
| Fetch and sequence control | 539 | 487 | 548 | 478 |
| Total | 22,931 | 10,212 | 15,700 | 8,368 |

A test synthesis of one edge-cost unit gives 30 LUT4 and 5 CCU2C (40 cells),
so the 61 inner units take about 2,440 of the 8,529 cells of the positions.

## Changes

The function of the lane is unchanged. Every step below passed
`tests/tb_lane/run.sh` with the committed cases (39 of 39 runs, job switch
worst 6 cycles, limit 10), and the move of step s is still decided from the
costs of step s.

| Step | Change | Logic cells | Comb cells packed | FF |
|---|---|---|---|---|
| 0 | before, at e52407a | 22,931 | 24,679 | 10,212 |
| 1 | start state behind the beat registers, one subtractor per edge cost, three-stage row rotation, shared diagonal select | 19,700 | 21,192 | 10,278 |
| 2 | band s − 2 kept as stored, aligned behind the register | 18,807 | 20,299 | 10,322 |
| 3 | rings as two halves of a distributed RAM | 17,988 | 19,720 | 9,161 |
| 4 | saturation through the cell registers' synchronous set | 16,742 | 18,474 | 9,161 |
| 5 | inner edge costs straight from the windows | 15,790 | 17,522 | 8,368 |
| 6 | edge cost without unused bits, end registers in their own blocks for Icarus | 15,700 | 17,432 | 8,368 |

Step 1. Each bit of the 1,600-bit shadow state cost one LUT, because the
start state of a first job was written into the same registers as the
beats. A flag now selects the start state behind the registers, each beat
register is written by its own enable, and the select merges into the load
multiplexer of the array. The edge cost used two subtractors. It now forms
e − r − 1 on one chain, takes the magnitude with an exclusive OR, and hands
the missing 1 to the position adder as a carry at the low end, with the bits
below the weight filled with the same carry. The rotation of a returned row
became three stages of two-way selects instead of one eight-way select per
field. The diagonals select the loaded or the running band first and shift
afterwards, so neighbouring positions share the first select. Passing the
array's pair minima to the band minimum was also tried and saved nothing,
because Yosys already shares those comparators, so it was taken out again.

Step 2. The diagonal registers held band s − 2 aligned to the positions, and
the state store undid that alignment with a multiplexer of 768 bits. The array
now keeps band s − 2 as stored and aligns it behind the register, next to the
first compare of each position. The four end positions keep aligned
registers, so the steering loop did not get longer.

Step 3. The rings of the running job were copied from the shadow rings at a
load, which cost a multiplexer per ring bit and a 32-way read multiplexer.
Each ring column is now a RAM of two halves, one for the running job and one
for the shadow, and a load swaps the halves. Yosys maps the eight columns of
each ring to distributed RAM (40 DPR16X4), which nextpnr packs into about 240
comb cells. In the ASIC build the columns stay small register files. Returns
of the running job that arrive with the load are dropped as before.

Step 4. A position whose sum overflows is written as INF through the
synchronous set of its cell register. INF is all ones, so the set replaces
the saturation multiplexer behind every position adder.

Step 5. The cost of position p after a step is always the edge cost of the
window registers at p, so the cost registers of the inner positions were a
copy. Those costs are now taken straight from the windows, beside the two
compares of the neighbour minimum that they wait for anyway, and the
windows hold through their enables. Only the four end positions, which feed
the steering loop, still compute their costs a cycle ahead.

The routed figures of the steps, in MHz:

| Width | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst path |
|---|---|---|---|---|---|
| 64, before | 75.53 | 75.82 | 76.28 | 71.78 | chunk buffer to shadow events |
| 64, after step 4 | 84.57 | 82.85 | | | cell register set through the position adder |
| 64, after step 5 | 76.23 | 80.46 | 80.06 | 83.68 | steering loop |
| 64, after | 88.32 | 82.46 | 85.68 | 85.74 | steering loop, seed 1 cell register set |
| 70, after | 87.09 | 80.66 | 87.34 | 86.01 | steering loop, seeds 1 and 4 cell register set |

Step 6 only rewrote the edge cost without unused bits and gave the end
registers blocks of their own, because Icarus does not accept an array that
is driven partly by registers and partly by assignments. Steps 5 and 6
differ by about 100 cells, so most of the spread between their rows comes
from placement. At 70 cells the lane went from 24,707 to 17,031 logic cells,
and from 26,599 to 18,875 comb cells packed. The build before the changes
was not routed at 70 cells with `-nowidelut`.

## Size against the estimate

The lane is still above the 11,500 LUTs of the requirements, at 15,700 logic
cells for 64 cells (17,031 for 70). Most of the rest is the array itself.
Each of the 65 positions holds two 12-bit compares with their selects, a
14-bit adder, an edge-cost unit, the alignment of band s − 2 and the cell
select, about 130 cells. The shadow copies of the state and windows take 2,891 flip-flops but
few LUTs. At 8448322 the store of a paused band still needed its 13-way beat
multiplexer, 1,340 cells, which the store chain above replaces with about
1,490 selects.

## Flag copies per beat

At full size the chains' enables still spanned the lane: one `start_load`,
`beat_fire` or `store_shift` flop drove every beat register of its chain
(twelfth run of the full-size record). Commit 6066ea2 gives every beat its
own copies of the shadow, switch and store flags, and 92c7446 puts each
beat's copies in an `always_ff` of its own with `keep`, because Yosys had
merged the bits of one copy vector back into one flop. Both widths were
built again at 92c7446, four seeds each, eight nextpnr processes beside a
full-size release run:

```sh
make -C syn/lane -j4 WIDTH=70 BUILD_DIR=...
make -C syn/lane -j4 WIDTH=64 BUILD_DIR=...
python3 syn/lane/area.py <build>/lane/w70/lane.json
```

| Width | Run | LUT4 | CCU2C | FF | Logic cells | Comb cells packed |
|---|---|---|---|---|---|---|
| 64 | 9180b1c | 11,348 | 2,158 | 8,497 | 15,664 | 17,396 |
| 64 | 92c7446 | 11,431 | 2,158 | 8,590 | 15,747 | 17,479 |
| 70 | 9180b1c | 12,288 | 2,327 | 9,178 | 16,942 | 18,786 |
| 70 | 92c7446 | 12,370 | 2,327 | 9,277 | 17,024 | 18,868 |

| Width | Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| 64 | 92c7446 | 84.50 MHz | 78.85 MHz | 81.62 MHz | 81.30 MHz |
| 70 | 92c7446 | 76.96 MHz | 77.59 MHz | 78.44 MHz | 79.52 MHz |

All eight seeds meet 67 MHz, so the lane keeps more than a third in hand
over the 50 MHz core clock at both widths. At W = 70 the mean fell from
82.3 to 78.1 MHz. The worst paths are in the array as before: the
synchronous set of a cell register through a position adder (seeds 1 to
3) and the steering loop into `move_group` (seed 4), for example

```
seed 2: PASS, clk 77.59 MHz against 67 MHz, comb 18868, ff 9277, ramw 40, ebr 2
    clk-to-q   0.40   0.40  array.cells_q[2]_TRELLIS_FF_Q_3.Q
    routing    2.06   2.45  band[216]
    setup      0.29  12.89  array.cells_q[2]_TRELLIS_FF_Q_33.LSR
    75 steps, 36 in logic
```

The copies add about 100 flops and 80 LUTs a lane. At W = 70 the lane is
17,024 logic cells by `area.py`, 176 below the plan's 17,200. The lane
testbench passes at both widths at 92c7446 (`tests/tb_lane/run.sh`, 63
passed, 0 failed).

## Group enables per register class, the release lane

At full size the flag copies per beat routed fewer seeds, not more, and a
group's one enable reached cell, band s − 2 and window registers up to 78
tiles apart (`runs/full-size-pnr.md`, fourteenth run). The release lane
(e3e3a92) takes the copies out again and gives each group an enable and
a load for band s − 2 and an enable for the windows, beside the band's
own. The steering decision now loads 56 group registers in place of 20.

```sh
make -C syn/lane -j4 WIDTH=70 BUILD_DIR=...
```

| Width | Run | LUT4 | CCU2C | FF | Logic cells | Comb cells packed |
|---|---|---|---|---|---|---|
| 70 | 92c7446 | 12,370 | 2,327 | 9,277 | 17,024 | 18,868 |
| 70 | e3e3a92 | 12,306 | 2,327 | 9,223 | 16,960 | 18,804 |

| Width | Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| 70 | 92c7446 | 76.96 MHz | 77.59 MHz | 78.44 MHz | 79.52 MHz |
| 70 | e3e3a92 | 81.66 MHz | 78.76 MHz | 81.94 MHz | 80.09 MHz |

All seeds meet 67 MHz. Seed 2's worst path ends in the steering loop, at
a group enable's input:

```
seed 2: PASS, clk 78.76 MHz against 67 MHz, comb 18804, ff 9223, ramw 40, ebr 2
    clk-to-q   0.40   0.40  array.diagonals[70].end_position.aligned_TRELLIS_FF_Q_1.Q
    routing    1.87  12.70  array.enable_group_TRELLIS_FF_Q_DI
    43 steps, 20 in logic
```

The other three end at a cell register's synchronous set, as before. At
W = 70 the release lane is 16,960 logic cells by `area.py`, under the
plan's 17,200. The lane testbench passes at both widths on this RTL
(`tests/tb_lane/run.sh` at ddcf38e, 63 passed, 0 failed).

The release lane at W = 64 was built out of context on 35d00ae, whose RTL
is that of e3e3a92, beside the release's coverage run and a simulation
(machine load 12 to 16):

```sh
make -C syn/lane -j4 WIDTH=64 BUILD_DIR=/var/cache/levanter-build/ooc64
python3 syn/lane/area.py /var/cache/levanter-build/ooc64/lane/w64/lane.json
```

| Width | Run | LUT4 | CCU2C | FF | Logic cells | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|---|---|
| 64 | e3e3a92 | 11,366 | 2,158 | 8,539 | 15,682 | 77.30 MHz | 81.67 MHz | 81.12 MHz | 76.02 MHz |

All four seeds meet 67 MHz, with 13% to 22% margin. The worst paths end at
a cell register's synchronous set through the position adder, as at W = 70.

## Position order, registered reads and control copies

The release 2.1 lane changes release 2.0 (e3e3a92) in three commits. The
array, the band minimum and the decision rules are unchanged, and the lane
testbench passes at both widths after each one (`tests/tb_lane/run.sh`, 63
passed, 0 failed, worst job switch 6 cycles at 70901e9 and 7 cycles at
a8fdb54 and 86176cd, limit 10).

| Commit | Change |
|---|---|
| 70901e9 | The band state is kept in position order, with band s − 1 and band s − 2 of each position side by side. Both chains run along the lane with no wrap, and a beat carries both bands of about five neighbouring positions. |
| a8fdb54 | The target store addresses leave from registers and the read data is registered at the lane boundary. The threshold is read at the registered step and tested a stage after the band minimum, so a passed or stopped job costs one cycle more. The outcome is registered. |
| 86176cd | The band cells get an enable and a load register for every four positions. Every store beat gets its own load select and store valid copy, and the store chain loads a cycle after the switch. |

Both widths were built on a copy of the tree whose lane sources are those
of 86176cd (checked by their hashes), three seeds at a time, because the
run had four cores beside other simulations (machine load 17 to 21):

```sh
make -C syn/lane -j3 WIDTH=70 BUILD_DIR=/var/cache/levanter-build/s16/lane/ooc
make -C syn/lane -j3 WIDTH=64 BUILD_DIR=/var/cache/levanter-build/s16/lane/ooc
python3 syn/lane/area.py /var/cache/levanter-build/s16/lane/ooc/lane/w70/lane.json
```

| Width | Run | LUT4 | CCU2C | FF | Logic cells | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Mean |
|---|---|---|---|---|---|---|---|---|---|---|
| 70 | e3e3a92 | 12,306 | 2,327 | 9,223 | 16,960 | 81.66 MHz | 78.76 MHz | 81.94 MHz | 80.09 MHz | 80.61 MHz |
| 70 | 86176cd | 12,658 | 2,295 | 9,457 | 17,248 | 81.33 MHz | 83.34 MHz | 81.08 MHz | 78.46 MHz | 81.05 MHz |
| 64 | e3e3a92 | 11,366 | 2,158 | 8,539 | 15,682 | 77.30 MHz | 81.67 MHz | 81.12 MHz | 76.02 MHz | 79.03 MHz |
| 64 | 86176cd | 11,635 | 2,126 | 8,769 | 15,887 | 84.51 MHz | 79.93 MHz | 79.90 MHz | 79.40 MHz | 80.94 MHz |

All eight seeds meet 67 MHz, the least with 17% in hand. Seeds 1 to 3 at
W = 70 and seed 2 at W = 64 end at a cell register's synchronous set
through the position adder, as before. The other four end in the steering
loop at an enable register, and that loop's last net now also reaches the
extra enable copies (nine at W = 70, eight at W = 64):

```
seed 4: PASS, clk 78.46 MHz against 67 MHz, comb 19072, ff 9457, ramw 40, ebr 2
    clk-to-q   0.40   0.40  array.cells_q[0]_TRELLIS_FF_Q_23.Q
    routing    2.90  12.74  array.enable_group_TRELLIS_FF_Q_DI
    41 steps, 19 in logic
```

The copies script finds every copy at both widths (18 enable, 18 load, 14
store load and 14 store valid flip-flops at W = 70, and 16, 16, 13 and 13
at W = 64). By block at W = 70, the registered reads add 189 flip-flops
and save 96 cells in the band minimum, where one compare of the minimum
replaces the compares of the four partial minima. The load copies cost
about 330 LUT4 in the positions (6,434 against 6,106 at a8fdb54), because
abc9 then merges fewer load and move selects into one LUT. A variant of
86176cd whose cells take the load of the first four positions of their
group of eight, so that the loads act for every eight positions and the
enables for every four, was synthesized with `make -C syn/lane synth
WIDTH=70` and routed with the Makefile's nextpnr options on seeds 1 to 4,
seed 1 with `--write`. Its nine unused load copies stay in the netlist.

| Width | Run | LUT4 | FF | Logic cells | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Mean |
|---|---|---|---|---|---|---|---|---|---|
| 70 | 86176cd | 12,658 | 9,457 | 17,248 | 81.33 MHz | 83.34 MHz | 81.08 MHz | 78.46 MHz | 81.05 MHz |
| 70 | loads for every eight positions | 12,337 | 9,457 | 16,927 | 84.38 MHz | 84.22 MHz | 78.47 MHz | 80.72 MHz | 81.95 MHz |

Out of context the variant is 321 cells smaller and as fast. Which of the
two routes better at full size is not known.

### Spans of the control nets

Seed 1 at W = 70 was routed again with `--write` for e3e3a92 and 86176cd,
at the same frequencies as in the table. The span of a net is |Δx| + |Δy|
of the box around its driver and sinks, in tiles:

| Net | e3e3a92: nets, sinks, median, longest | 86176cd: nets, sinks, median, longest |
|---|---|---|
| cell enables (`enable_group`) | 9, 99 to 130, 47, 76 | 18, 49 to 75, 39, 53 |
| cell loads (`load_group`) | 9, 183 to 202, 47, 65 | 18, 71 to 113, 33, 51 |
| band s − 2 enables (`enable_previous`) | 9, 72 to 96, 69, 77 | 9, 72 to 96, 42, 71 |
| window loads (`window_load`) | 9, 162 to 230, 43, 90 | 9, 162 to 200, 36, 72 |
| move selects (`move_group`) | 9, 155 to 221, 68, 92 | 9, 176 to 213, 52, 73 |
| store chain clock enables | 2, 44 and 1,664, 108 | 14, 37 to 128, 57, 87 |
| load chain shift enable and start set | 1 each, 1,795 and 1,816, 114 | the same, 116 |

Band s − 2 now lies beside band s − 1 of the same positions, and its
enables' median span fell from 69 to 42 tiles without any change to them.
The store chain's enable of 1,664 sinks became a net per beat. The
load chain's shift enable and start set still reach every beat register
from one LUT, since they were not changed.

### Paths between the lane and shared blocks

The lane's ports were checked for logic between a register and the port.
The target store addresses and data are now registered on the lane's side.
The chunk buffer is a block RAM of each lane, read from the lane's own
fetch logic, and its write port takes the scheduler's `chunk_wr_*`
registers with no logic between. The store data, valid, last and tag, the
outcome, and the trace leave from registers. `state_load_data` enters the
load chain and end-cell registers directly. Three paths still pass one LUT
level at the port: `job_ready` and `busy` from the shadow and job state
registers, and `job_valid` and `state_load_valid`, which form the load
chain's start set and shift enable above.

### Not checked

The full-size design was not placed and routed with this lane, so its
effect on router2's congestion is not known. The spans come from one
out-of-context seed, whose placement spreads the lane more freely than the
full device does. Hold was not examined.

## Earlier runs

These runs were made at W = 64 before the full build chose `-nowidelut`, so
their figures are not comparable with those above. The steering loop was the
same in every run: the move of step s is decided from band s − 1 in the
cycle that computes band s − 1, and the RTL of every run passed the model
lane vectors at both widths.

| Run | Change | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst path |
|---|---|---|---|---|---|---|
| 1 | first build | 52.96 | 51.77 | 51.63 | 52.48 | band minimum, then steering |
| 2 | band minimum in three stages, end compare on neighbour sums | 74.44 | 70.83 | 69.44 | 71.61 | shadow level placement |
| 3 | row validity worked out at request time | 58.36 | 54.63 | 53.09 | 63.59 | shadow level placement through a multiplier |
| 4 | rotation by constant part selects, shifts for row offsets | 81.12 | 79.56 | 83.84 | 80.82 | chunk buffer to shadow events |

In run 1 the band minimum took three compare levels in one cycle (8 cells a
group), and the move comparator sat behind the saturated position values.
Run 2 reduced the band four to one per stage in three stages, which moves the
threshold test one cycle later, and decided the move directly from the
neighbour sums of the four end positions. The end at x is cheaper than the
end at y exactly when a finite sum of x is below every sum of y, so the path
became one adder, one comparator and two LUT levels. Run 3 was a regression.
Yosys had built the rotation of a returned level row, indexed by a variable
scaled by the 10-bit field width, as seven `MULT18X18D` blocks. Run 4 wrote
the rotation as eight constant part selects and the row offsets as shifts.
At W = 70 the run 4 build reached 80.70, 76.20, 71.11 and 74.37 MHz.

## Not checked

The chain distances were measured on one seed at W = 70. Hold was not
examined. The lane was built out of context only, with its ports left
unplaced, so input and output delays toward the target store and the
scheduler are not included (the full-size runs are in
`runs/full-size-pnr.md`). Of the intermediate steps only steps 4 and 5
were routed, on the seeds in the table. The area of a block is estimated
from the cone of each cell, not measured on its own.
