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
python3 syn/lane/report.py build/lane/wW 1 2 3 4
python3 syn/lane/area.py build/lane/wW/lane.json
```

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

## Results

The runs below were made at COMMIT with the commands above. Yosys is 0.69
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
few LUTs, and the store of a paused band still needs its 13-way beat
multiplexer, 1,340 cells, because the band is taken in one cycle and leaves
in 13 beats.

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

Hold was not examined. The lane was built out of context only, with its
ports left unplaced, so input and output delays toward the target store and
the scheduler are not included. The full design has not been placed with the
smaller lanes. Of the intermediate steps only steps 4 and 5 were routed, on
the seeds in the table. The area of a block is estimated from the cone of
each cell, not measured on its own.
