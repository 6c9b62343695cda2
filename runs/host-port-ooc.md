# Host port, out of context

The host port (`host_port` with the command parser, register bridge,
framer, MACs and RGMII cells) was built on its own with the full build's
synthesis options (`synth_ecp5 -abc9 -nowidelut`) and placed and routed
with `nextpnr-ecp5 --out-of-context`, both 125 MHz clocks at 167 MHz (a
third above) and `clk_core` at 67 MHz. The DDR cells are replaced by
ordinary flops in this build only (`syn/units/eth_ddr_standin.v`), because
I/O cells need a placed pin, so the last hop into and out of the I/O cells
is timed only in the full build.

```sh
make -f syn/units/eth.mk -j2
```

## Results

MHz, targets 167, 167 and 67.

| Seed | `clk_eth_tx` before | `clk_eth_tx` after | `rgmii_rxc` before | `rgmii_rxc` after | `clk_core` after |
|---|---|---|---|---|---|
| 1 | 134.41 | 173.55 | 177.34 | 163.72, miss | 174.09 |
| 2 | 138.12 | 172.44 | 175.72 | 178.51 | 166.22 |
| 3 | 136.05 | 159.24, miss | 172.44 | 186.64 | 154.32 |
| 4 | 129.20 | 149.97, miss | 172.77 | 181.72 | 166.33 |

The command parser decodes host registers by word index with write
strobes a cycle ahead, checks headers over two cycles with one-hot
verdicts, and checks the IP checksum without an adder. The framer keeps
reply words in LUT RAM instead of block RAM, whose 4.1 to 4.3 ns clock to
output left too little of the 6 ns cycle, steps the reply address a byte
early, and adds a register on the record FIFO output and on the timestamp
RAM. Use went from 2,641 to 2,996 LUT4 and from 8 to 7 DP16KD, with 128
LUT RAM cells added.

Only seed 2 meets every clock. The seed 1 `rgmii_rxc` miss (6.11 ns) and
the seed 3 `clk_eth_tx` miss (6.28 ns) are gray pointer decodes in the
frame and record FIFOs. The seed 4 miss (6.67 ns) is the transmit MAC's
pull signal fanning out to the framer's byte registers.

## FIFO pointers

The frame and record FIFOs then got the same parallel gray decode,
registered decoded pointers, and free count and not-empty flag in flops as
the memory FIFOs. Their block RAM outputs did not limit, so they have no
output register.

| Seed | `clk_eth_tx` | `rgmii_rxc` | `clk_core` |
|---|---|---|---|
| 1 | 161.19, miss | 182.95 | 155.67 |
| 2 | 160.49, miss | 183.32 | 151.24 |
| 3 | 172.24 | 180.80 | 156.03 |
| 4 | 172.62 | 178.99 | 154.94 |

No FIFO path is the worst on any clock now. The two misses are the
framer's pull to the transmit DDR data input (6.20 ns) and the MDIO
output enable to the management shift register (6.23 ns). The FIFO block
RAM outputs sit at 5.67 to 5.87 ns against the 5.99 ns period.

## Framer one byte ahead

The full-size run of fec21ae failed `clk_eth_tx` on every routed seed on
the MAC's pull running through the framer's record pop logic back into the
MAC. The framer now steps each byte out a cycle before the MAC takes it,
from its own register, and the MAC sends a one-cycle start pulse at
preamble byte 5 instead of a pull, so the pull reaches no framer logic.
`ci_ethernet` gives a byte-identical log before and after the change.

```sh
make -f syn/units/eth.mk -j2 SEEDS="1 4"
```

| Seed | `clk_eth_tx` | `rgmii_rxc` | `clk_core` | Worst `clk_eth_tx` path |
|---|---|---|---|---|
| 1 | 165.04, miss | 186.39 | 158.23 | framer timestamp block RAM to `oldest_read`, 6.06 ns, 4.26 ns of it the RAM's clock to output |
| 4 | 169.72 | 191.46 | 147.75 | `bridge.request_toggle` to `command.state`, 5.89 ns |

Seeds 2 and 3 were not run.

## Body load and reply memory slices

Commit 28fe7d2 decides the framer's body load a cycle ahead into a flop,
and d8e9026 cuts the reply memory into four byte slices, each read from
its own copy of the word address. The run below was made on the working
tree holding exactly the host port files of d8e9026:

```sh
make -f syn/units/eth.mk -j2 BUILD_DIR=...
```

| Seed | `clk_eth_tx` | `rgmii_rxc` | `clk_core` | Worst `clk_eth_tx` path |
|---|---|---|---|---|
| 1 | 177.49 | 189.68 | 156.89 | frame FIFO block RAM to its data flop, 5.63 ns |
| 2 | 163.05, miss | 186.60 | 148.39 | framer timestamp block RAM to `oldest_stamp`, 6.13 ns |
| 3 | 159.03, miss | 194.06 | 157.95 | framer timestamp block RAM to `oldest_stamp`, 6.29 ns |
| 4 | 173.04 | 179.89 | 143.41 | frame FIFO block RAM to its data flop, 5.78 ns |

With the body load alone (28fe7d2's files) the figures were 164.20,
170.30, 165.40 and 161.84 MHz, the timestamp block RAM the worst path on
seed 1. Each remaining worst path is one block RAM's clock to output
(about 4.3 ns) and its route to the first flop, with no logic.

## I/O cells

`syn/units/eth_iologic.py` reads the packed or routed netlist and checks,
for each of the 11 RGMII pins, the pad and its site, an I/O logic cell in
the same tile and slot on the pad's net, DDR mode and its clock
(`rgmii_rxc` for receive, `clk_eth_tx` for transmit data and control,
`clk_eth_tx90` for `rgmii_txc`). It passes 11 of 11 on the packed netlist
of the working tree and on the routed netlist of be3c531. On a copy of
that netlist with one receive I/O cell deleted and one transmit cell moved
to another clock it reported 9 passed, 2 failed.

## Block RAM output registers and one FIFO design

In the release run of 29df4c5 (`runs/release.md`) `clk_eth_tx` closed at
125.74 MHz on the committed seed 1, on the command check's `word_bad`
(five LUTs behind a 3.90 ns route from the header, 7.95 ns). Seed 3 missed
at 110.78 MHz on the reply memory's LUT RAM read from one address copy
(`slice_word` to `body_word_read`, 9.03 ns, 4.44 ns of it the address
route), and on seed 4 the worst path was the record FIFO's block RAM
output into its data flop (7.04 ns, 4.26 ns of it clock to output). Out of
context the limits were the block RAM outputs of the stamp memory and the
frame FIFO.

The changes, from a55b837 to b787737:

- The shell's `async_fifo` now serves the host port as well. It took the
  frame discard, the written count and a refill from flops only
  (`REFILL_ON_TAKE` off, used by the record FIFO), and `eth_async_fifo.sv`
  is gone. The frame and record FIFOs read through the DP16KD output
  register (`fifo_ram`).
- The reply words sit in a DP16KD read through its output register. The
  block latches the word address itself, and a word still passes three
  stages in the four cycles its address leads the load. The stamp memory
  reads through its output register too, so the age takes five stages,
  two cycles inside the seven-cycle settle count.
- The framer decides each record arrival a cycle ahead into a flop and
  keeps the waiting count in a flop stepped by one adder. Records are
  stamped one transmit cycle (8 ns) later than before.
- The command check gained a GROUP state between CLASSIFY and CHECK. The
  length compares run behind registered floors, the broadcast and station
  compares are registered as 24-bit halves and the station IP compares as
  16-bit halves, and the word count tests are registered apart. A command
  takes one more transmit cycle.

```sh
make -f syn/units/eth.mk -j2 BUILD_DIR=...
```

MHz against 167 for both Ethernet clocks. Before is 26ffa71 (the host port
files of d8e9026, the same figures as the section above), after is
b787737.

| Seed | `clk_eth_tx` before | `clk_eth_tx` after | `rgmii_rxc` before | `rgmii_rxc` after | `clk_core` after |
|---|---|---|---|---|---|
| 1 | 177.49 | 199.64 | 189.68 | 176.09 | 160.46 |
| 2 | 163.05, miss | 208.64 | 186.60 | 175.16 | 147.67 |
| 3 | 159.03, miss | 187.65 | 194.06 | 183.62 | 139.80 |
| 4 | 173.04 | 181.46 | 179.89 | 175.19 | 149.72 |

Every seed meets every clock, `clk_eth_tx` by 8.7% or more and
`rgmii_rxc` by 4.9% or more. The receive side did not change apart from
the shared FIFO's write side, and its figures move with the placement of
the rest (187.51 to 193.35 MHz at e4f743a). The worst `clk_eth_tx` paths
after run within the command's frame state machine (4.79 to 5.51 ns on
seeds 1, 2 and 4) and within the frame FIFO's read side (5.33 ns on seed
3). The worst `rgmii_rxc` paths run within the receive MAC or from it into
the frame FIFO's write side (5.45 to 5.71 ns). Use went from 3,056 to 2,594
LUT4, from 3,344 to 3,318 flops and from 7 to 14 DP16KD, with the 128 LUT
RAM cells of the reply memory gone. The frame FIFO takes three 4-bit
blocks, the record FIFO eight 18-bit blocks with their output registers
where four 36-bit blocks served before, and the reply memory two.

The steps in between, `clk_eth_tx` on seeds 1 to 4, show how much the
seeds scatter:

| RTL | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| one FIFO, reply and stamp output registers, `word_bad` split (working tree) | 160.28 | 187.06 | 168.55 | 183.39 |
| and the waiting count in a flop, host port files of 5c581d2 | 170.13 | 188.04 | 181.42 | 182.22 |
| and the GROUP state, 5248a44 | 168.61 | 160.90 | 167.81 | 170.13 |
| and the address halves (working tree) | 177.90 | 176.06 | 151.88 | 169.92 |
| and the arrival a cycle ahead, e4f743a | 202.18 | 172.89 | 190.11 | 191.72 |
| and the station IP halves, b787737 | 199.64 | 208.64 | 187.65 | 181.46 |

At 5248a44 seeds 2 and 3 were limited by the arrival compare into the
waiting count's two adders and seed 1 by the station address compare. The
address halves removed the second, and the arrival compare into the one
adder still limited seed 3 (6.58 ns) until the last step moved the compare
a cycle ahead. The station IP halves follow the full-size run of 5248a44
(`runs/full-size-pnr.md`, tenth run), whose worst `clk_eth_tx` path was
the 32-bit `ip_for_station` compare.

`tests/tb_top/run.sh ci_ethernet ci` (`PARALLEL=2`) passes at e4f743a
and again at b787737 with 67 and 104 checks, and both logs equal those of the release's
coverage run of the same scenarios (29df4c5) in every record, eject, gap,
trace entry, counter, command status and frame and datagram count. Only
the times of the two Ethernet reset checks moved, from 126 and 120 ns to
42 and 136 ns between the reply and the reset at the receive side, and
from 796 and 790 ns to 712 and 806 ns for the command sent inside the
reset. The transmitted bytes were not dumped and compared one by one. The
100 µs datagram rule was not measured again; the stamp now lags by one
more transmit cycle and the age by one more stage, 16 ns in all.
`make -C syn/top memory-test` passes in Icarus and Verilator with the
shared FIFO.

## Release candidate at 39a0b14

Of the host port's files, only the command parser changed after b787737.
At c2fd378 its count checks are registered as the upper bits being zero
and the lower nine bits being zero or above 256, and the write word is
loaded on every decode instead of on a commit only. The flow and its
targets are unchanged.

```sh
make -f syn/units/eth.mk -j3 BUILD_DIR=...
```

MHz against 167 for both Ethernet clocks and 67 for `clk_core`. Before is
b787737, from the section above.

| Seed | `clk_eth_tx` before | `clk_eth_tx` at 39a0b14 | `rgmii_rxc` before | `rgmii_rxc` at 39a0b14 | `clk_core` at 39a0b14 |
|---|---|---|---|---|---|
| 1 | 199.64 | 189.00 | 176.09 | 188.64 | 145.54 |
| 2 | 208.64 | 188.96 | 175.16 | 179.34 | 153.89 |
| 3 | 187.65 | 202.27 | 183.62 | 186.88 | 153.42 |
| 4 | 181.46 | 194.21 | 175.19 | 188.36 | 148.19 |

The report passed 4 of 4 seeds, so no clock misses its target.
`clk_eth_tx` keeps 13.1% or more and `rgmii_rxc` 7.4% or more. The worst
`clk_eth_tx` paths lie in the record FIFO's read side, between flops named
after its synchronized write pointer (`record_fifo.write_gray_sync`), on
seeds 1 and 3 (5.29 and 4.94 ns, 8 logic steps). On seeds 2 and 4 they run
from command parser flops into the station address halves
(`station_low`, `station_high`, 5.29 and 5.15 ns). The worst `rgmii_rxc`
path on every seed lies within the receive MAC, between flops named after
its FIFO data (`rx_mac.fifo_data`), 5.30 to 5.58 ns with 15 or 16 logic
steps. Synthesis gives 2,596 LUT4, 312 CCU2C, 3,319 flops and 14 DP16KD,
two LUT4 and one flop more than at b787737.

The command parser's change was not run through `ci_ethernet` for this
record, and the I/O cell check was not repeated.
