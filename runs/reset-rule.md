# Reset-derived data on the RTL of 09870c2

The crossing check took an asynchronous set or clear pin as the first flop
of a synchronizer, so a flop cleared by a reset of another domain, or set
by a signal of its own, could feed logic that no reset holds. The new check
(`syn/top/check_resets.py`, rules in `doc/pins.rst`, Reset-derived data)
follows every asynchronously reset flop to the clocked inputs that it
reaches. It was run with `make -C syn/top resets` at 3352315 on the RTL of
09870c2 (`synth` at 09870c2 first, 7.5 minutes), and it fails:

```
resets: 3363 asynchronously set or cleared flops on 37 resets of the packed netlist
resets: FAIL filter.link_in_reset (clk_core): 2 flops, 16 of 17 inputs refused (not reset by the source 16)
resets:   filter.u_link_monitor.reset_sync (link_monitor.sv:48): 16 inputs of 3 sink buses
resets:     -> filter.u_link_monitor.lock_count (link_monitor.sv:56) CE, 13 inputs: not reset by the source, its reset ~resets.core_sync.combined.held_n
resets: accepted inputs: asynchronous reset 3408, forced next state 2324, same reset 29876
resets: 22 passed, 15 failed
```

The refused inputs by reset, with the RTL reset that each group stands for
where Yosys left the register no name:

| Reset | Domain | Flops | Refused of reached | Reasons |
| --- | --- | --- | --- | --- |
| `rst_core_n` register itself | core | 1 | 4,689 of 9,593 | next state held 3,023, not reset by the source 1,108, LUT RAM write 280, block RAM 277, another domain 1 |
| flops that `rst_core_n` clears | core | 124 | 37 of 789 | another domain 36, not reset by the source 1 |
| `core_side_n` of the memory bridge | core | 131 | 10,200 of 11,659 | not reset by the source 8,218, next state held 1,200, block RAM 470, LUT RAM write 292, another domain 20 |
| `mem_side_n` register itself (`port_cancel`) | memory | 1 | 110 of 307 | not reset by the source 77, next state held 33 |
| flops that `mem_side_n` clears | memory | 171 | 2,388 of 3,410 | LUT RAM write 1,152, not reset by the source 873, block RAM 196, next state held 147, another domain 20 |
| `rst_mem_n` register itself | memory | 1 | 128 of 340 | next state held 128 |
| flops that `rst_mem_n` clears | memory | 157 | 854 of 2,786 | not reset by the source 424, next state held 414, block RAM 15, another domain 1 |
| `rst_link_n` register itself | link | 1 | 49 of 104 | next state held 49 |
| `link_in_reset` (link monitor) | core | 2 | 16 of 17 | not reset by the source 16 |
| `divider_run` (eject transmitter) | core | 1 | 109 of 110 | next state held 108, I/O register 1 |
| `rst_tx_core_n` of the host port | core | 61 | 307 of 1,041 | block RAM 160, not reset by the source 84, next state held 53, another domain 10 |
| the six transmit reset copies | Ethernet transmit | 2,396 | 2,019 of 20,949 | not reset by the source 1,508, block RAM 253, next state held 237, another domain 11, I/O register 10 |
| the frame reset copies | Ethernet transmit | 84 | 658 of 1,097 | next state held 473, not reset by the source 115, block RAM 57, another domain 13 |
| `rst_frames_tx_n` | Ethernet transmit | 3 | 8 of 93 | not reset by the source 8 |
| `rst_rx_n` | Ethernet receive | 170 | 65 of 2,125 | block RAM 51, another domain 14 |

The three paths that the check was written for are among them: the link
monitor's `reset_sync` into `state`, `lock_count` and `link_lost`,
`mem_side_n` (`port_cancel`) into the SDRAM controller's command, address,
bank and data registers, and `rst_core_n` (`record_ready`) into the record
FIFO's `write_ptr`, `published_gray` and block RAM write enables. Every
gray pointer crossing is refused as another domain, because its
synchronizer flops have the destination reset and so are not plain flops.
No refusal has been waived. The full list, 3,323 lines, comes from
`check_resets.py --all` on the same dump.

`make -C syn/top pnr THREADS=3` at d18fbf9 (same RTL, seed 1, 23.8
minutes in all) routed and met every clock, hold too, and passed the I/O
registers, the receive window and 66 of 66 crossings. The reset check on
the routed netlist took about 2.5 minutes and refused exactly the inputs
of the packed run, with the same counts in every group, so the seed fails:

```
resets: 3363 asynchronously set or cleared flops on 37 resets of the placed netlist
resets: 22 passed, 15 failed
crossings: 66 passed, 0 failed
pnr: seed 1 FAIL, see .../top/pnr_seed1
```

Not checked: seeds 2 to 4 were not routed. I/O registers with an
asynchronous reset are not taken as sources. The three-valued propagation treats carry, LUT RAM and
multiplier outputs as unknown, and a LUT that Yosys shares between a reset
flop and a datapath flop makes the datapath flop count as reached even
where the function does not depend on the reset.

## The mended RTL

The mends assert every domain reset on a clock edge: `reset_sync` catches
each source asynchronously in its chains as before, and two plain flops
follow, whose second drives the reset. The asynchronous clears of the host
port, the FIFOs, the memory bridge and the SDRAM controller are then driven
by registers of their own clock. The check of 69b8be2 takes such a flop as
synchronously reset, and its sources are only the flops that a signal of
another clock, or of no clock, can change between edges.

`check_resets.py` of 69b8be2 on the packed netlist of the RTL of 3f89cf1
(dumped by `make -C syn/top resets`, 9.0 minutes with its synthesis on a
shared machine), and on the dump of 09870c2 above:

```
3f89cf1:
resets: 3318 flops with an asynchronous reset pin driven on their own clock's edges, taken as synchronously reset
resets: 43 asynchronously set or cleared flops on 21 resets of the packed netlist
resets: 21 passed, 0 failed
09870c2:
resets: 5 flops with an asynchronous reset pin driven on their own clock's edges, taken as synchronously reset
resets: 3358 asynchronously set or cleared flops on 34 resets of the packed netlist
resets: 20 passed, 14 failed
```

| RTL | Source resets | Source flops | Failed | Refused inputs |
| --- | --- | --- | --- | --- |
| 09870c2 | 34 | 3,358 | 14 | 21,528 |
| 3f89cf1 | 21 | 43 | 0 | 0 |

On 09870c2 the three paths above are still refused. The new case
`clocked_clear` passes, and the check of 467758a refused it as not reset by
the source.
