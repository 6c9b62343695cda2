# Memory clock, out of context

The memory bridge and the SDRAM controller were built on their own
(`syn/units/memory.mk`, wrapper `syn/units/memory_unit.sv`) with the full
build's synthesis options (`synth_ecp5 -abc9 -nowidelut`) and placed and
routed with `nextpnr-ecp5 --out-of-context`, `clk_mem` at 178 MHz (a third
above 133.33 MHz) and `clk_core` at 67 MHz. The SDRAM pads are left out,
because nextpnr refuses to pack I/O registers without pins.

```sh
make -C syn/units -f memory.mk -j2 SEEDS="1 2 3 4"
```

## Results

`clk_mem` in MHz; `clk_core` is above 67 MHz on every run.

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| e52407a (registered request pop) | 143.16 | 149.59 | 135.06 | 141.06 |
| registered command decisions and bridge flags | 150.94 | 140.59 | 154.54 | 144.99 |
| same, with a 32-entry LUT-RAM request FIFO and registered gray decode (scratch build) | 195.31 | 194.63 | not run | not run |

The controller now decides its commands from flops: the bank, column and
close waits are flags set a cycle ahead, the end of a run and an empty word
count are flags, and the four idle decisions are exclusive. The bridge keeps
each slot's write flag in a flop and lets reads through by a registered
flag, with free space and pushes both seen one cycle late.

With that RTL every worst path is in the request FIFO: the gray pointer
decode, the compare and the fetch into the block RAM clock enable. The
scratch build shows the bridge and controller themselves exceed 178 MHz.
With only the decode registered at 512 entries, the limit moves to the
block RAM output (4.26 ns clock to output plus 1.7 to 1.8 ns of routing),
164 to 167 MHz on seeds 1 to 4.

## Request FIFO

The async FIFO then got a parallel gray decode (`result[i] = ^(gray >>
i)`), registered decoded pointers, a free count and a not-empty flag in
flops, and a prefetch stage through the block RAM's own output register
(`rtl/shell/fifo_ram.sv`, DP16KD with `REGMODE_B "OUTREG"`, which Yosys
0.69 does not infer). The response FIFO, read on `clk_core`, leaves the
output register off.

```sh
make -C syn/units -f memory.mk -j2 SEEDS="1 2 3 4"
```

| Seed | `clk_mem` before | `clk_mem` after, target 178 | `clk_core` after, target 67 |
|---|---|---|---|
| 1 | 150.94 | 189.93 | 140.43 |
| 2 | 140.59 | 196.43 | 140.21 |
| 3 | 154.54 | 185.22 | 134.72 |
| 4 | 144.99 | 190.91 | 142.84 |

Every seed meets both clocks (run with the output register on in both
FIFOs). The worst remaining paths, 5.09 to 5.40 ns, are in the bridge and
the controller (`bridge.pop` to `sdram.state`, `slot_write` to
`command`). A push now takes one more read-clock cycle to appear, two
more through the output register, and the free count sees reads about two
cycles later; the bridge was checked for both.

## Release candidate at 39a0b14

The bridge and the controller were routed again at 39a0b14. Since the
run above, the bridge took the FIFO that it now shares with the host port
(a55b837), and the dual-port wrapper gained its collision-free option
(5da3fb8).

```sh
make -C syn/units -f memory.mk -j2 SEEDS="1 2 3 4" BUILD_DIR=...
```

Before is the run of the section above.

| Seed | `clk_mem` before | `clk_mem` at 39a0b14, target 178 | `clk_core` at 39a0b14, target 67 |
|---|---|---|---|
| 1 | 189.93 | 202.59 | 135.19 |
| 2 | 196.43 | 202.14 | 139.59 |
| 3 | 185.22 | 205.80 | 138.05 |
| 4 | 190.91 | 201.78 | 140.96 |

Every seed meets both clocks, `clk_mem` by 13.4% or more. The worst
`clk_mem` path on seeds 1, 2 and 4 runs from the controller's
`read_push` into the response FIFO's free count (4.94 to 4.96 ns). On
seed 3 it lies in the request FIFO's read side, between flops named after
its synchronized write pointer (4.86 ns). Synthesis gives 735 LUT4, 90 CCU2C, 36 DPR16X4, 1,016 flops and
12 DP16KD. The I/O register check (`make -C syn/units -f memory.mk
iologic`) was not run.
