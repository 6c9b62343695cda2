# Full load, overload and relock at the pins

The whole design (`levanter_top` with the sensor, RGMII host and SDRAM
models) was run in Verilator at the sensor's real row rate, one row of
2,048 samples every 200 µs. Every record, cost and trace entry was compared
with the bit-exact model, and the figures were taken from the design's own
counters, read over UDP, and from probes into the design. The runs, their
stimulus and their checks are described in `tests/full_load/README.rst`.

## Command

```sh
make full-load                       # tests/full_load/run.sh, all three runs side by side
tests/full_load/run.sh overload      # one run
```

The full-load and relock figures come from one run of `make full-load` on
the RTL of e52407a with the testbench as committed next (the commit that
adds this record). Its overload report stopped on a fault of the analysis
script, which is fixed, so the overload figures come from a second run of
`tests/full_load/run.sh overload` on the same files, which gave the same
counts. Seed 1 throughout. The RTL changes committed after e52407a (lane
area, per-read table stage, memory and host-port timing) have not been run
at full load in this record.

| Run | Simulated | Wall time | Speed |
|---|---|---|---|
| build (3 jobs) | | 27 s | |
| `full_load`, 3,200 rows | 661 ms | 1,878 s | 356 µs/s |
| `overload`, 700 rows | 152 ms | 414 s | 367 µs/s |
| `relock`, 1,100 rows | 232 ms | 671 s | 356 µs/s |

A 150-row run (42 ms, 106 s) gave the speed beforehand, so the full run was
planned at about 30 minutes on one core and no Verilator threads were used.
`make full-load` takes about 32 minutes on three cores.

## Full load

All 2,048 channels give one event per five samples. The first read of each
channel starts at a random row from 1 to 500, and then reads of 512 to 540
events follow with a gap of 1 to 4 samples, with a tenth of 64 to 499
events. All 16 targets are live and are near copies of one window, so a read
that follows the window makes the full 832 steps on every target. The rates
are measured between rows 600 and 3,199 (519.8 ms), when every channel is in
its reads.

| Figure | Measured | Limit or budget |
|---|---|---|
| samples/s (`ROWS_RECEIVED`) | 10.2400 M | 10.24 M, the load |
| events/s (`EVENTS`) | 2.0459 M | at least 99% of 2.048 M, the load |
| chunks/s, jobs/s (`CHUNKS`, `JOBS`) | 31,141, 498,253 | 32,000, 512,000 budgeted |
| band steps/s served | 50.15 M | 57.3 M demand |
| band steps/s with both lanes busy (served ÷ utilization) | 91.89 M | at least 57.3 M: met |
| lane utilization, lane 0 and lane 1 | 54.4%, 54.7% | 58% budgeted |
| steps per job, cycles per job (mean) | 100.6, 109.5 | 104, 114 budgeted |
| job switch with the next job preloaded, mean and worst | 2.00, 2 cycles | 10 cycles: met |
| memory traffic (read beats and enabled write bytes) | 198.4 MB/s | 213 budgeted, 373 usable: met |
| SDRAM busy cycles | 42.3% of 133.3 M | 52% budgeted |
| ready-chunk FIFO, most held | 17 chunks | 1,024 |
| decision latency, worst | 0.314 ms | 20 ms: met |
| decision latency, 99.9th percentile, median | 0.302 ms, 0.127 ms | 20 ms: met |
| `OVERRUNS` | 0 | 0: met |

All 2,071 records match the model (947 pass, 204 stop, 697 limit, 223 end),
and so do every counter and the 543 ejects on the eject line. The lane
probes saw 258,992 jobs in the window, which equals the change of `JOBS`.
The worst latency belongs to read 1 of channel 1628 (limit at 512 events,
its last chunk ready in row 2,658).

```
report full_load decision latency, worst                     0.314 ms     limit <= 20 ms: met
report full_load job switch, preloaded, worst                    2 cyc    limit <= 10: met
report full_load band steps/s at full lanes                91.89 M /s     limit >= 57.3 M: met
```

The served steps stay below the 57.3 M/s of the requirements because that
figure counts 896 steps per read and target, while at W = 64 a target makes
at most 832 (512 event and 320 reference moves), and because this case has
short reads and reads that saturate and make few reference moves. The check
is therefore made on the step rate the lanes reach when busy.

The traced read (read 1 of channel 232, which runs to the limit) wrote
13,312 entries, 832 on each of the 16 targets. All 16,384 entries were read
back over UDP: the 13,312 equal the model and the other 3,072 are 0. The
14,336 entries of the requirements assume 896 steps per target.

## Overload

Every channel starts a read of 128 events in row 10, so all 2,048 chunks 0
become ready in row 330.

| Figure | Measured |
|---|---|
| overrun records, `OVERRUNS` | 898, 898 (above 0: met) |
| overrun records against the rules (undecided, no candidate, cost 4,095, count 0, no eject) | 898 of 898 |
| other records equal to the model | 1,150 of 1,150 |
| ready-chunk FIFO, most held | 1,024 |
| `ROWS_DROPPED` | 6 (rows 332 to 335, 356 and 357) |
| decision latency of the other records, worst | 0.190 ms |

The run ended with every read reported and no hang. The model, whose own
FIFO is served only at row ends, would overrun 1,024 reads, so it was run
with a FIFO of 4,096 on the rows that the design took, and the design's
overrun records were set apart before the comparison.

The link bridge dropped six rows. When all 2,048 channels close a group of
four events in the same row (every 20 rows of the wave), their 2,048 event
writes wait behind the state stores of the short first-chunk jobs, which
keep the memory port busy. The event path then holds back the segmenter for
more than two row times:

```
report overload cycles held back: samples 155361, table events 159683, event stores 157482, event writes 156936, records 2997
```

The specification says what happens to reads above the specified load but
not that rows can be dropped. Such rows are counted in `ROWS_DROPPED`, as
the interface requires. At full load no row was dropped and no sample waited
(samples held back 0 cycles, event writes at most 17 cycles at a time).

## Relock

The forwarded clock was stopped for 50 µs half way through row 600, with
every channel in a read and chunks in service. Times are from the link PLL
lock (`locked_ll`).

| Step | Time from lock |
|---|---|
| PLL lock lost, link declared down | −0.050 ms |
| clock restarted, PLL locked | 0 |
| link reset released, link up | +0.100 ms |
| first row taken by the core, first sample to the segmenter | +0.191 ms, +0.205 ms |
| first read start | +2.193 ms |
| first chunk given to the lanes, and aligned | +66.193 ms, +66.200 ms |

| Figure | Measured | Limit |
|---|---|---|
| lock to first sample | 0.205 ms | 10 ms: met |
| lock to first chunk aligned | 66.200 ms | 10 ms: **missed** |

All 2,048 open reads were reported lost, and the 10 other records match the
model run on the rows the design took (row 600 only is missing), with every
channel cleared at the loss. The miss is not in the design's part of the
relock: reads open at a loss are not resumed, and a new read needs an
open-pore sample and then 64 events of at least five samples, 64 ms, before
its first chunk exists. The lanes aligned the first chunk after relock 7 µs
after they took it. No design can align a chunk within 10 ms of relock, so the
limit as written cannot be met; it can be met for the first sample, which
is 0.205 ms.

## SDRAM read timing in simulation

The first full-load run failed 1,798 of 2,093 comparisons: nearly every read
aligned past its second chunk got a higher cost than the model, and no read
passed.
The events at the end of each SDRAM column run (events 62 and 63 of chunk 0,
126 and 127 of chunk 1, and so on) came back from the SDRAM as 0. The pad
cell models have no delay, so the controller's input register, timed for
the board's 5.5 ns of clock to pad and flights, took each word at edge 5
after the SDRAM model had already let go of it (at tOH). Inside a run the
model holds the old word until the next one arrives at tAC, so only the last
word of each run was lost. A run of the alignment lane alone on the model's
vectors of the same reads passed.

The testbench now returns the SDRAM model's read data 5.5 ns late. A
one-channel run then matched the model's job outcomes in all three chunks,
and the full-load run matched every record. The top-level testbench has the
same zero-delay pads. Its scenarios pass, but whether any of their compared
decisions depends on the last word of a column run was not checked.

## Not checked

- One seed and one case. Band width 70, the ASIC wrappers, memory stalls and
  a link clock offset were not used in these runs.
- The relock run has no read start in flight at the loss, so the reason
  `end` with count 0 for such a read was not provoked.
- A flood of short reads on all 2,048 channels (finding R7) was not run.
  The overload run is the synchronized wave.
- In the wave the chunks decide nothing by themselves, because the reads end
  in row 650, so the time to clear the 1,024 queued chunks was not measured.
- Decision latency is measured to the end of the record's datagram at the
  RGMII pins, and from the end of its trigger row at the sensor model, as
  given by the case timeline.

## Rerun at e3d0771

`make full-load` was run again on e3d0771, which carries the smaller lanes,
the table's read stage, the registered chunk request, the FIFO and
controller pipelining and the registered crossings. The full-load run
passed with 2,094 checks and 0 failures (2,071 records, 13,312 trace
entries equal to the model) and gave the same figures within a tenth of a
percent: 10.24 M samples/s, 2.046 M events/s, 50.15 M band steps/s, lanes
54.5% and 54.8% busy, 100.6 steps per job, 198.4 MB/s moved, worst decision
latency 0.314 ms and 99.9th percentile 0.303 ms, no overrun. The overload
run passed with 898 overruns counted and a worst latency of 0.190 ms. The
simulation took 2,510 s.

The relock run stopped at once on "unknown stimulus keyword 0": the
stimulus writer had begun to give every action an argument, which the
full-load testbench did not read. With the testbench reading it
(`tests/full_load/run.sh relock` on e3d0771 with the fixed testbench), the
relock run gives the same figures as before: the link PLL locks again
0.050 ms after the stop, the first sample reaches the segmenter 0.206 ms
after lock, the first read starts 2.193 ms after lock and its first chunk
is aligned 66.200 ms after lock, against the 10 ms limit. All 10 other
records match the model, with no overrun. The read start in flight at a link
loss (9e96bed) and the framer change (1b82172) came after e3d0771 and were
not run at full load.
