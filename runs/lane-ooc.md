# Alignment lane, out-of-context timing

One alignment lane (`align_lane` with its `align_array`, the chunk buffer and
the array clock gate) is built on its own and placed and routed on the
LFE5U-85F-8, CABGA381, with the core clock constrained to 67 MHz. That is a
third above the 50 MHz core clock, and it leaves room for the lane to lose
speed once it shares the device with the rest of the design.

## Commands

You run every step of a width with one make call from the repository root.
Each seed is one nextpnr process, so `-j4` runs the four seeds side by side.

```sh
make -C syn/lane -j4 WIDTH=64
make -C syn/lane -j4 WIDTH=70
```

The make targets run these commands, with `W` the band width and `N` the
seed (1 to 4):

```sh
yosys -q -l build/lane/wW/yosys.log -p "read_slang -G BAND_WIDTH=W \
  rtl/read_filter/rf_pkg.sv rtl/wrappers/ecp5/clock_gate.sv rtl/wrappers/ecp5/ram_1r1w.sv \
  rtl/read_filter/align_array.sv rtl/read_filter/align_lane.sv --top align_lane; \
  synth_ecp5 -top align_lane -json build/lane/wW/lane.json; tee -o build/lane/wW/utilization.txt stat"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
  --json build/lane/wW/lane.json --freq 67 --seed N \
  --report build/lane/wW/seedN.json --log build/lane/wW/seedN.log --quiet
python3 syn/lane/report.py build/lane/wW
```

No allow-fail option is given, so a seed that misses 67 MHz ends with an
error and its log still holds the figures. The report script reads every log
and passes only if seed 1 and at least one other seed meet 67 MHz. A seed
whose log has no routed timing counts as failed.

## Results

The Yosys build is 0.69 with `read_slang`, and nextpnr-ecp5 is 0.11.1. The
`abc9` mapping is the default of `synth_ecp5` in this build, so no option
was needed for it. `-nowidelut` was not tried.

| Width | LUT4 | CCU2C | PFUMX | L6MUX21 | FF | EBR | Comb cells placed |
|---|---|---|---|---|---|---|---|
| 64 | 19,181 | 2,412 | 4,525 | 923 | 10,212 | 2 | 25,753 |
| 70 | 20,713 | 2,607 | 4,912 | 1,053 | 10,979 | 2 | 27,817 |

| Width | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| 64 | 81.12 MHz | 79.56 MHz | 83.84 MHz | 80.82 MHz |
| 70 | 80.70 MHz | 76.20 MHz | 71.11 MHz | 74.37 MHz |

At 64 cells the worst path of every seed starts at the chunk buffer output
and ends in the aligned shadow event window, a path that is used only while
the next job is preloaded. Seed 1 reports:

```
Info:   clk-to-q  4.26  4.26 Source chunk_buffer.mem.0.0.DOB8
Info:    routing  1.61  5.87 Net chunk_buffer.mem.0.0_DOB8[1]
Info:      logic  0.19  9.25 Source event_rotated_LUT4_Z_3_D_PFUMX_Z_BLUT_LUT4_Z.OFX
Info:    routing  1.68 12.33 Net event_rotated[47]
Info:      setup  0.00 12.33 Sink shadow_events[1]_TRELLIS_FF_Q_49.M
```

At 70 cells the worst path of every seed is the same chunk buffer to shadow
path, and seed 3 is the slowest at 14.06 ns. The wider steering fan-out does
not appear among the worst paths. The move, enable and load registers are
each kept as eight copies at 64 cells (nine at 70), one a group of eight
cells, and the netlist still holds every copy.

The comb cell count is more than twice the lane estimate of the requirements
(11,500 LUTs). The array itself holds 65 position adders with two minimum
stages each, 65 level-difference units and the shift-register and load
multiplexers, and the shadow registers and their load paths add about a
third of the flip-flops.

## Runs

Each run was routed on seeds 1 to 4 at W = 64. The steering loop is the same
in every run: the move of step s is decided from band s − 1 in the cycle
that computes band s − 1, and the RTL of every run passed the model lane
vectors at both widths.

| Run | Change | Seed 1 | Seed 2 | Seed 3 | Seed 4 | Worst path |
|---|---|---|---|---|---|---|
| 1 | first build | 52.96 | 51.77 | 51.63 | 52.48 | band minimum, then steering |
| 2 | band minimum in three stages, end compare on neighbour sums | 74.44 | 70.83 | 69.44 | 71.61 | shadow level placement |
| 3 | row validity worked out at request time | 58.36 | 54.63 | 53.09 | 63.59 | shadow level placement through a multiplier |
| 4 | rotation by constant part selects, shifts for row offsets | 81.12 | 79.56 | 83.84 | 80.82 | chunk buffer to shadow events |

In run 1 the band minimum took three compare levels in one cycle (8 cells a
group), and the move comparator sat behind the saturated position values.
Seed 4 showed the steering loop at 19 ns: cell register, compare, select,
add, a carry chain for the saturation test, the end compare and three LUTs
into the move registers. Run 2 reduced the band four to one per stage in
three stages, which moves the threshold test one cycle later, and decided
the move directly from the neighbour sums of the four end positions. The end
at x is cheaper than the end at y exactly when a finite sum of x is below
every sum of y, so the path became one adder, one comparator and two LUT
levels. The saturation test became a LUT function and the level difference
lost its comparator.

Run 3 was a regression. Yosys had built the rotation of a returned level
row, indexed by a variable scaled by the 10-bit field width, as seven
`MULT18X18D` blocks. The multiplier had been there in run 2 already, and
taking arithmetic off the return path only put it on the critical path. Run
4 writes the rotation as eight constant part selects and the row offsets as
shifts, and no multiplier is left.

## Not checked

The steering loop is no longer the worst path, so its own delay after run 1
was not reported by nextpnr, which prints only the worst path of a clock.
Hold was not examined. The lane was built out
of context only, with its ports left unplaced, so input and output delays
toward the target store and the scheduler are not included.
