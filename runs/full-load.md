# Full load, overload and relock at the pins

The whole design (`levanter_top` with the sensor, RGMII host and SDRAM
models) was run in Verilator at the sensor's real row rate, one row of
2,048 samples every 200 µs. Every record, cost and trace entry was compared
with the bit-exact model, and the figures were taken from the design's own
counters, read over UDP, and from probes into the design. The runs, their
stimulus and their checks are described in `tests/full_load/README.rst`.

## Command

```sh
make full-load                       # tests/full_load/run.sh, every run side by side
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
- A flood of short reads on all 2,048 channels (finding R7) was not run
  here. It was run later, see the flood section below.
- In the wave the chunks decide nothing by themselves, because the reads end
  in row 650. The time to clear the queued chunks is measured in the
  sections below.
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

## Overload wave with the port priority (R22)

The overload run was repeated with the new probes, first on the RTL of
release 1.0 (26ffa71, with the testbench of aeb4ed7) and then with the
memory port that serves event writes and chunk reads ahead of state traffic
merged (8cac616). The command was `tests/full_load/run.sh overload` with
seed 1 in both cases, and the figures come from `analyze.py report overload`
of 31c5fd9 on each run's output.

| Figure | 26ffa71 (round robin) | 8cac616 (priority) | Limit |
|---|---|---|---|
| `ROWS_DROPPED`, row starts that found the bridge full | 6, 6 | 0, 0 | 0 |
| longest time a row was held in the link bridge | 968.6 µs | 164.1 µs | |
| least margin to the row start that would drop a row | −650.5 µs | 154.0 µs | above 0 |
| longest unbroken sample wait at the segmenter | 40 cycles | 27 cycles | |
| `OVERRUNS`, overrun records following the rules | 898, 898 | 1,018, 1,018 | above 0 |
| other records equal to the model | 1,150 of 1,150 | 1,030 of 1,030 | all |
| ready-chunk FIFO, most held | 1,024 | 1,024 | 1,024 |
| row 330 (2,048 first chunks) to FIFO empty, lanes idle | 8.37 ms, 8.42 ms | 7.51 ms, 7.55 ms | |
| row 650 (1,030 second chunks) to FIFO empty, lanes idle | | 21.80 ms, 21.93 ms | |
| latency of every record: median, 99.9th percentile, worst | 0.144, 0.989, 1.082 ms | 0.254, 21.919, 22.028 ms | 20 ms, known miss |
| latency of the overrun records, least to worst | 0.533 to 1.082 ms | 0.068 to 0.229 ms | |
| worst preloaded job switch | 57 cycles | 111 cycles | |

The bridge holds two rows. A row written to it must be read out before the
second row start after it, 318.1 µs later at the row rate, or that start is
dropped. With the round-robin port the event writes of all 2,048 channels
waited behind the state stores of the first-chunk jobs, a row waited up to
969 µs and rows 332 to 335, 356 and 357 were dropped. With the priority no
row was dropped and the bridge kept at least 154 µs in hand.

With no rows dropped, every surviving read has all 128 of its events, so
its second chunk is full and is aligned, which did not happen at 26ffa71
(the dropped rows left those reads short of a second chunk). The 1,030
second chunks all became ready in row 650 and took 21.8 ms to clear, which
is the case of finding R22: every record decided after them waited up to
22.0 ms against the 20 ms bound. That bound is a known miss for a
synchronized wave, since 2,048 × 16 × 122 ÷ 2 ÷ 50 MHz = 40 ms of jobs and
the FIFO of 1,024 chunks caps the wait at about half of that. All 1,018
overruns came in the first burst, within 0.23 ms of their chunk.

```
report overload latency of every record (ms): n 2048, least 0.068, median 0.254, 90% 17.741, 99% 21.589, 99.9% 21.919, most 22.028
report overload   histogram (ms): < 1: 1057, 1 to 2: 51, 2 to 5: 140, 5 to 10: 234, 10 to 20: 474, 20 to 40: 92
report overload chunks ready in row 650 (case)               2048
report overload   row end to ready-chunk FIFO empty         21.795 ms
report overload bridge margin, least (last sample out to the row two later)          154.0 us     limit > 0: met
report overload rows dropped (ROWS_DROPPED)                     0        limit 0: met
```

A longer wave, `WAVE_EVENTS=192 tests/full_load/run.sh overload` at d940b9b
(1,020 rows), puts the second and third chunks of the 1,030 surviving reads
into rows 650 and 970. The bursts cleared in 22.3 ms and 18.5 ms, no row was
dropped (least bridge margin 153.4 µs), all 1,030 other records equal the
model, and the worst record latency was 18.7 ms, because these reads are
decided at their end, after the third chunk.

The run at 26ffa71 fails on `ROWS_DROPPED`, the bridge margin and the
full bridge, which is how these three checks were seen to fail. The record
latency is reported against the 20 ms bound but does not fail the run.

## Flood of 10-event reads on all channels (R7)

`tests/full_load/run.sh flood` ran at 8cac616 (port priority merged), seed
1, 2,000 rows. Every channel alternates blocks of 15 to 45 reads of 10
events with one read of 64 to 499 or 512 to 540 events, all at one event
per five samples, so about half of the sample time is 10-event reads and
the other reads keep the lanes and the SDRAM loaded. The case has 37,353
reads, 34,886 of them of exactly 10 events, and 5,944 full chunks. Rates
are taken between rows 400 and 1,999 (319.8 ms).

| Figure | Measured | Limit or budget |
|---|---|---|
| reads/s (`READS`) | 90,544 | |
| events/s (`EVENTS`) | 2.003 M | 2.048 M at full load |
| job rate (`JOBS`) | 255,550 /s | 512,000 budgeted: met |
| memory traffic (read beats and enabled write bytes) | 105.5 MB/s | 373 usable: met |
| SDRAM busy | 23.5% of 133.3 M cycles | |
| lane utilization | 28.0% | |
| jobs loaded by the lanes over the whole run | 95,104 | the model's 95,104: met |
| decision latency, worst, 99.9th percentile | 0.305 ms, 0.117 ms | 20 ms: met |
| `OVERRUNS`, `ROWS_DROPPED` | 0, 0 | 0: met |
| longest time a row was held in the bridge | 41.0 µs | |

All 35,330 records (every read that ended) equal the model. No job was
made from a partial chunk: the lanes loaded exactly the model's 95,104
jobs, which come from full chunks only. With the model's job count lowered
by one chunk (16 jobs) in a copy of the run's files, the analysis reported
that figure as missed, which is how the check was seen to fail.

The run itself failed two counter comparisons: `CHUNKS` read 5,941 against
the case's 5,944 full chunks, and `JOBS` 94,983 against the model's
95,104. Thirteen chunks became ready in the last row, 1,999, and the
testbench read the counters as soon as the last record was in, while those
chunks were still in the lanes. The lane probes, written after the
counters, saw all 95,104 jobs. The testbench now waits until the lanes and
the ready-chunk FIFO have been idle for 500 µs before it reads the
counters (a8d831e). That fix was checked with `FLOOD_ROWS=500
tests/full_load/run.sh flood` at a8d831e: 8,387 comparisons passed and
none failed, `CHUNKS` read 1,026 for 1,026 full chunks, and `JOBS` and the
lanes' loads were 16,416, equal to the model. Its report stopped because
the short window (rows 400 to 499) holds first-chunk jobs only, so there
was no other preloaded switch to judge; the analysis now requires one only
in the full-load run (372d022), and the report of that run's output then passed.
The 2,000-row run was not repeated.

## Job switches (R21)

The lane probes now keep the length of every job switch over the whole
run, preloaded or not, and label each cycle of a switch with the condition
that holds it (`tests/full_load/README.rst`, section Full-load figures).
The full-load run was made with 1,100 rows (`ROWS=1100
tests/full_load/run.sh full_load` on the RTL of 26ffa71 with the testbench
of aeb4ed7), because the machine was too loaded for 3,200 rows in the time
available. Its window (rows 600 to 1,099) is at full load: 10.24 M
samples/s, 2.048 M events/s, 534,749 jobs/s, lanes 60.2% busy, 203.3 MB/s,
SDRAM 43.4% busy, worst decision latency 0.141 ms, no overrun and no row
dropped. The traced read does not end within 1,100 rows, so the report
stopped on its missing trace section.

| Run | Preloaded switches | 2 cycles | Longer | Worst |
|---|---|---|---|---|
| full load, 1,100 rows, 26ffa71 | 67,727 | 67,724 | 7, 8 and 14 cycles, once each | 14 |
| flood, 2,000 rows, 8cac616 | 75,668 | 75,602 | 66, from 3 to 29 cycles | 29 |
| overload wave, 26ffa71 | 7,603 | 6,147 | 1,456, up to 57 cycles | 57 |
| overload wave, 8cac616 | 23,465 | 22,300 | 1,165, up to 111 cycles | 111 |

Switches without a preloaded job are mostly waits for work: at full load
4,351 of them, 19 of 2 cycles, most between 7 and 100 cycles while the
shadow fetches its windows (`shadow_fetch`) or no job is queued (`no_job`),
and up to 18,453 cycles in the ramp.

Every preloaded switch above 2 cycles, in every run, came after a job of 31
to 43 steps, which at W = 64 is a first-chunk job, and every one was held
by `retire_valid`. A lane keeps one retiring job, and `move_out` waits
until it is gone. When the short job ends, the job before it is still
storing its 13 state beats (`store_beats`, and `store_wait_port` while the
port does not take them), and after the last beat the outcome takes two
more cycles (`retire_other`: `outcome_q` is set a cycle after `store_done`
and `retire_valid` clears when the scheduler takes it). The 14-cycle
switch of the full-load run:

```
report full_load   worst switch lane1, 14 cycles at 129.637400 ms after a job of 36 steps: store_beats store_beats store_beats store_beats store_beats store_beats store_beats store_beats store_beats store_beats retire_other retire_other move_out load
```

A first-chunk job of 36 steps ends about 38 cycles after the job before
it moved out, while that job's store needs its 4 pipeline stages, 13 beats
and 2 outcome cycles, about 19 cycles, if the port takes a beat every
cycle. The switch is therefore held only when that store waited at the
port for about 20 cycles or more during the short job.

To see why the store was late, the probe also counts what the memory port
did in each cycle that the store of the job before waited, and a preloaded
switch after a first-chunk job is now kept apart from the others. The
binary of 3396bd5, built on the RTL of 26ffa71, was run on the same
stimulus up to 132 ms, which gives the same simulation up to that point:

```
switch lane1 after_first 14 1 load=1 move_out=1 store_wait_port=0 store_beats=10 outcome_wait=0 retire_pipeline=0 retire_other=2 ...
switch_trace lane1 14 129637400 36 1 store_beats ... retire_other retire_other move_out load | store waited: port idle 1, stalled 7, state stores 23, state loads 0, event writes 0, chunk reads 0
```

The 7-, 8- and 14-cycle switches all came before row 600, when every job
is a first-chunk job (the first reads start in rows 1 to 500 and their
second chunks only from row 641), and all three followed a first-chunk job.
In the 14-cycle case the store of the job before waited 31 cycles: 23
while the port took the other lane's state store beats, 7 while the port
was not ready and 1 idle cycle. The short job had ended by then, so the
switch waited for the last 10 beats and the 2 outcome cycles. This is the
mechanism of finding R21 at W = 64: a 13-beat store is 52 SDRAM words,
about 20 core cycles of SDRAM time, so two lanes on back-to-back
first-chunk jobs of 31 to 43 steps need about 40 cycles of stores per
pair of jobs of about 38 cycles, and a lane's store can fall behind its
next job. The
worst case of 8 cycles in the release run is taken to be the same, since
no RTL of the lane, the scheduler or the memory port changed between
e3d0771 (worst 2) and 29df4c5; the change of the worst case between them
was not traced to a commit, and a shift of the event timing (105f826
registers the segmenter's products) is the likely reason.

Following R21, the full-load run now judges the 10-cycle limit only on
preloaded switches after a job that is not a first chunk, and reports
those after a first chunk apart as memory-bound. In the 1,100-row run
every preloaded switch of that kind took 2 cycles, since all three longer
ones followed first chunks. With the port priority merged (8cac616) the
stores wait longer behind event writes and chunk reads: in the overload
wave the longest preloaded switch grew from 57 to 111 cycles, 94 of them
in `store_wait_port`. The overload run repeated at ae6b264 (priority
merged, with the split) gave the same records and figures, and all 16,453
of its preloaded switches that did not follow a first chunk took 2 cycles.
The 7,012 after a first chunk reached 111 cycles, where the store of the
job before waited 126 cycles: 68 with the port not ready, 39 while it took
the other lane's state store and 19 while it took event writes.

The full-load run was repeated with the priority merged and the split
(`ROWS=1100 tests/full_load/run.sh full_load` at ae6b264). All 79
comparisons passed, and the window gave the same rates as at 26ffa71
(10.24 M samples/s, 2.048 M events/s, 534,749 jobs/s, lanes 60.2% busy,
203.3 MB/s, SDRAM 43.4% busy, worst decision latency 0.141 ms, least
bridge margin 277.1 µs). All 36,964 preloaded switches after a job that was
not a first chunk took 2 cycles (limit 10, met). The 30,756 after a first
chunk reached 8 cycles, where the store of the job before waited 27 cycles
(18 behind the other lane's state store, 8 with the port not ready, 1
idle). The report again stopped only on the missing trace section of the
cut run.

| Preloaded switches, 1,100 rows | 26ffa71 | ae6b264 (priority) |
|---|---|---|
| after a job that is not a first chunk: count, worst | 2 cycles at most | 36,964, 2 cycles |
| after a first-chunk job: worst | 14 cycles | 8 cycles |

## Runs at W = 70

The four runs were made at W = 70, the default from 902d361, by `make
full-load` inside `make release`: first on 92c7446, then in the release
candidate run of a3405a0 (the same RTL) and in the release run of e3e3a92
(`runs/release.md`). The overload, flood and relock runs gave the same
figures on all three, because e3e3a92 changes only how the lane's enables
are replicated, not what they do.

### Overload wave

`tests/full_load/run.sh overload` at 92c7446, seed 1, 700 rows:

| Figure | W = 64, 8cac616 (switches ae6b264) | W = 70, 92c7446 | Limit |
|---|---|---|---|
| `ROWS_DROPPED` | 0 | 0 | 0 |
| least bridge margin | 154.0 µs | 153.6 µs | above 0 |
| longest time a row was held in the bridge | 164.1 µs | 164.4 µs | |
| `OVERRUNS`, overrun records following the rules | 1,018 | 1,018 | above 0 |
| other records equal to the model | 1,030 of 1,030 | 1,030 of 1,030 | all |
| first burst (2,048 first chunks) to FIFO empty | 7.51 ms | 8.07 ms | |
| second burst (1,030 second chunks) to FIFO empty | 21.80 ms | 21.57 ms | |
| latency of every record: median, 99.9th percentile, worst | 0.254, 21.919, 22.028 ms | 0.271, 21.668, 21.781 ms | 20 ms, known miss |
| latency of the overrun records, least to worst | 0.068 to 0.229 ms | 0.068 to 0.229 ms | |
| preloaded switches after other jobs: count, worst | 16,453, 2 cycles | 16,453, 2 cycles | 10 |
| preloaded switches after a first chunk: count, worst | 7,012, 111 cycles | 6,008, 128 cycles | memory-bound |

```
report overload latency of every record (ms): n 2048, least 0.068, median 0.271, 90% 17.514, 99% 21.324, 99.9% 21.668, most 21.781
report overload   row end to ready-chunk FIFO empty         21.567 ms
report overload bridge margin, least (last sample out to the row two later)          153.6 us     limit > 0: met
report overload rows dropped (ROWS_DROPPED)                     0        limit 0: met
report overload every judged figure within its limit
```

A first-chunk job is 28 steps at W = 70, against 31 at W = 64. The worst
switch after one, 128 cycles, waited 75 cycles with the port not ready,
42 behind the other lane's state stores and 21 behind event writes.

### Flood of 10-event reads

`tests/full_load/run.sh flood`, 2,000 rows, passed: 35,354 comparisons,
every one of the 35,330 records equal to the model.

| Figure | W = 64, 8cac616 | W = 70, e3e3a92 | Limit or budget |
|---|---|---|---|
| reads/s | 90,544 | 90,544 | |
| job rate | 255,550 /s | 255,572 /s | 512,000 budgeted |
| memory traffic | 105.5 MB/s | 113.2 MB/s | 373 usable |
| SDRAM busy | 23.5% | 25.0% | |
| lane utilization | 28.0% | 28.1% | |
| jobs loaded by the lanes, whole run | 95,104 | 95,104 | the model's 95,104 |
| `CHUNKS`, whole run | 5,941 (read too early) | 5,944 | 5,944 full chunks |
| decision latency, worst and 99.9th percentile | 0.305, 0.117 ms | 0.305, 0.117 ms | 20 ms |
| `OVERRUNS`, `ROWS_DROPPED` | 0, 0 | 0, 0 | 0 |
| least bridge margin | | 277.1 µs | above 0 |

The W = 64 run read the counters before the last chunks were through; the
drain wait of a8d831e makes `CHUNKS` equal the full chunks here.

### Relock

`tests/full_load/run.sh relock`, 1,100 rows, link stopped in row 600. The
record check passed (2,073 comparisons: 9 reads decided before the loss
equal to the model, 2,048 lost as the specification gives, one either),
and the report failed on the known limit:

```
report relock relock, lock to first sample                0.206 ms     limit <= 10 ms: met
report relock relock, lock to first read start            2.193 ms
report relock relock, lock to first chunk aligned         66.199 ms     limit <= 10 ms: MISSED
```

From aeb4ed7 the report had left out the relock figures, so a relock run
ended with "every judged figure within its limit", and the record check
was called with two options that it had dropped in 133d226, so the run
failed on the call. a3405a0 restores both: the testbench now logs the
link abort that the check reads, and the report judges the relock figures
again. The check was seen to fail without the abort line (2,048 reads
reported `lost` against the model's `disabled`).

### Full load

`tests/full_load/run.sh full_load`, 3,200 rows, all 2,048 channels at the
row rate: 2,095 comparisons passed, every one of the 2,071 records equal
to the model, 543 ejects, and the traced read's 13,216 entries equal to
the model with the other 3,168 read back as 0. Figures over rows 600 to
3,199 (519.8 ms), against release 1.0 at W = 64:

| Figure | W = 64, 29df4c5 | W = 70, e3e3a92 | Limit or budget at W = 70 |
|---|---|---|---|
| samples/s | 10.24 M | 10.24 M | 10.24 M |
| events/s | 2.046 M | 2.046 M | 2.048 M |
| jobs/s | 498,253 | 498,253 | 512,000 |
| band steps/s served | 50.15 M | 49.73 M | 57.3 M demand |
| band steps/s with both lanes busy | 91.78 M | 90.49 M | at least 57.3 M |
| lane utilization | 54.6% | 55.0% | 58% |
| steps and cycles per job | | 99.8, 110.3 | 104, 114 |
| preloaded switch after other jobs, mean and worst | 2.00, 8 cycles (first chunks not apart) | 2.00, 2 cycles | 10 cycles |
| preloaded switch after a first chunk, worst | | 62 cycles, 41,870 switches | memory-bound (R21) |
| memory traffic | 198.4 MB/s | 213.2 MB/s | 242 MB/s budgeted, 373 usable |
| SDRAM busy | 42.3% | 45.1% | 56% |
| decision latency, worst and 99.9th percentile | 0.314, 0.303 ms | 0.321, 0.307 ms | 20 ms |
| `OVERRUNS`, `ROWS_DROPPED` | 0, 0 | 0, 0 | 0 |
| least bridge margin | | 277.1 µs | above 0 |
| trace entries equal to the model | 13,312 of 13,312 | 13,216 of 13,216 | all |

```
report full_load band steps/s at full lanes                90.49 M /s     limit >= 57.3 M: met
report full_load job switch, preloaded, worst (whole run)              2 cyc    limit <= 10: met
report full_load job switch after a first chunk, preloaded, worst             62 cyc    budget memory-bound
report full_load trace entries equal to the model   13216 of 13216        limit all: met
report full_load every judged figure within its limit
```

Every preloaded switch above 2 cycles followed a first-chunk job of 28
steps, and the worst, 62 cycles, waited for the store of the job before,
which the port held behind the other lane's state stores (34 cycles) and
its own stalls (34). The report prints the memory and SDRAM budgets of
W = 64 (213 MB/s, 52%) beside the figures; the W = 70 budgets are those
of the specification, given in the table.


## Late rule in the wave (R23, R24)

The late rule (specification, section Full load) aborts the read of a
chunk that has waited in the ready-chunk FIFO beyond `DISPATCH_LIMIT`
(19,275 µs) with reason `late`, but only while the read is still open or
ended. A read that
already has its record keeps it, and its late chunk is dropped with none.
These runs check both halves in the wave of the overload run. The overload
report now fails when the latency of any record other than a `lost` one is
above 20 ms, or when `LATE_READS` differs from the late records, and the two
new runs check that every read of the wave gets exactly one record.

```sh
tests/full_load/run.sh overload overload_races overload_reset
tests/full_load/check_analysis.sh
```

The runs were made at c1c3502, seed 1, W = 70, side by side on three cores
of the shared machine, with the build taking 226 s and the simulations
1,218 s (`overload`), 1,223 s (`overload_races`) and 1,272 s
(`overload_reset`). A first round of the same runs, made on the testbench
before it logged chunk overruns, gave the same records and figures.

### Overload

The wave gives the same figures as the first run with the late rule
(ea74a00), and the report judges them now:

| Figure | Before the late rule (e3e3a92) | With it (c1c3502) | Limit |
|---|---|---|---|
| overrun records and `OVERRUNS`, all at chunk 0 | 1,018 | 1,018 | |
| late records and `LATE_READS`, all at chunk 1 | none | 108 | equal |
| other records equal to the model | 1,030 of 1,030 | 922 of 922 | all |
| row 650 (second chunks) to FIFO empty | 21.57 ms | 19.37 ms | |
| latency of every record: median, worst | 0.271, 21.781 ms | 0.271, 19.470 ms | 20 ms |
| `ROWS_DROPPED`, least bridge margin | 0, 153.6 µs | 0, 153.6 µs | 0, above 0 |

```
report overload latency of late records (ms): n 108, least 19.372, median 19.372, 90% 19.470, 99% 19.470, 99.9% 19.470, most 19.470
report overload latency of every record, worst             19.470 ms     limit <= 20 ms: met
report overload late records by the last chunk ready before them: 1:108
report overload late aborts (LATE_READS)                      108        limit = 108 late records: met
```

### Disable and read timeout beyond the limit

`overload_races` is the wave of 760 rows with `READ_TIMEOUT` at 700
samples. The reads of channels 400, 401 and 1000 to 1019 are held open for
40 more events after their second chunk, whose last event is in row 650.
Channel 400 and the even channels from 1000 are disabled before row 670,
and the others time out in row 710. In the plain wave the second chunks of
channels 922 to 1029 are late, and those of channels 400 and 401 are served
about 8 ms after row 650, so they make the pair whose chunk is taken in
time. The held-open read of channel 1008 merged its 128th event with the
next one, so its second chunk became ready in row 655, at the tail of the
FIFO, and was taken 18.36 ms later, in time.

Every read got exactly one record. The chunk log shows the late flag on 104
chunk requests, each of which agrees with its chunk's age:

| Reads | Chunk taken | Records |
|---|---|---|
| 11 disabled (400, 1000 to 1018) | 9 late, 2 in time | 11 `disabled`, equal to the model, none `late` |
| 11 timed out (401, 1001 to 1019) | 10 late, 1 in time | 10 `late`, 1 `timeout` equal to the model |
| 2,026 others | | 1,018 overruns at chunk 0, 85 late at chunk 1, 923 equal to the model |

A disabled read's late chunk found its entry aborted and was dropped, after
the `disabled` record, with `LATE_READS` unchanged. A timed-out read is not
decided at its timeout. Its entry stays ended until its chunks are through
(specification, sections Read timeout and Per-read table), so the late
chunk aborts it, and `late` is its one record. The late flag therefore
acts on it as on any read that ends while its chunk waits, and the read
never gets a `timeout` record as well.

```
report overload_races check timeout reads each with one record of the right reason: ok (reasons 401/1:4 1001/1:8 1003/1:8 ...)
report overload_races check disabled reads with a chunk beyond the limit: ok (9 of 11 had their chunk taken late, the others in time)
report overload_races latency of every record, worst             19.476 ms     limit <= 20 ms: met
report overload_races rows dropped (ROWS_DROPPED)                     0        limit 0: met
```

### Memory reset with the FIFO full

`overload_reset` is a wave of 820 rows. Channels 0 to 1,279 start reads of
64 or 96 events in row 10, so their first chunks end in row 330, channels
1,280 to 1,535 start reads of 20 events in rows 340 to 440, and channels
1,536 to 2,047 start reads of 64 events in row 470. When the ready-chunk
FIFO held 1,024 chunks, in row 330 at 77.842 ms, the testbench wrote
`DOMAIN_RESET` bit 2 and cleared it 25 ms later, and the memory port came
up again in row 456, 25.103 ms after the write.

| Reads | Records |
|---|---|
| 1,280 open or ended at the reset | 1,262 `lost`, 17 `overrun` before the reset, 1 equal to the model (its first chunk was aligned before the reset) |
| 256 started while the memory side was down | 256 `lost` at once, count 0 |
| 512 started after the port came up | 512 equal to the model, each with its first chunk aligned |

`ROWS_DROPPED` stayed 0, but the reset's sweep held the segmenter back
for up to 6,929 cycles (139 µs), so a row waited 233.1 µs in the link bridge
and the least margin fell to 85.0 µs, against 153.6 µs in the plain wave.
Leaving out the 1,518 `lost` records, which the 20 ms bound does not cover,
the worst record latency was 3.99 ms.

`OVERRUNS` was 18 against 17 overrun records. The chunk log shows 18 chunk
overruns taken by the table, one of them with the memory side already down,
whose read was given `lost` by the reset. The counter counts chunks that
find the FIFO full (interface document, section Counters), so it is right,
but it does not equal the overrun records when a reset meets an overrun.
In the first round the check held `OVERRUNS` against the overrun records
and failed on this, and the run script did not yet tell the check of the
memory reset, which made it stop on "a memory reset in a run that has
none". The check now holds `OVERRUNS` against the chunk overruns that the
testbench logs, and the script passes `--memory-reset`.

### Checks seen to fail

`tests/full_load/check_analysis.sh` at c1c3502 on the three folders of
these runs: the untouched copies pass and each of the ten broken copies
fails on its own check (`tests/full_load/README.rst`, section Models),
among them the worst latency and `LATE_READS`:

```
check_analysis: overload_good: passes
check_analysis: late_datagram: fails on report overload latency of every record, worst 20.470 ms limit <= 20 ms: MISSED
check_analysis: late_reads_count: fails on report overload late aborts (LATE_READS) 107 limit = 108 late records: MISSED
check_analysis: second_record: fails on report second_record check no read reported twice: FAILED (1 reads with a second record, first 1000/1)
check_analysis: overrun_unrecorded: fails on report overrun_unrecorded check chunk overruns and overrun records: FAILED (18 taken by the table, 1 without an overrun record, all with the memory side down or the read gone: not so for 1048/1)
check_analysis: 13 passed, 0 failed
```

### Not checked

- Seed 1 and `DISPATCH_LIMIT` at its reset value only, and no run at
  W = 64.
- A late chunk racing a link loss or a core reset is not run at full load
  (the Murphi table model covers the link loss). The read end is raced in
  every run, since the wave's reads end in the row of their second chunk.
- A disable of a read that has ended while its late chunk waits, and a
  memory reset while late chunks wait, are not run.
- The overrun counted without an overrun record at the memory reset was
  seen once. No run tells how often it happens.

## Band width

`BAND_WIDTH` (64 or 70, 70 by default from 902d361) sets the testbench
parameter and the model's band width, and reaches the read filter through
the `BAND_WIDTH` parameter of `levanter_top`. The testbench reads the band
width from the `GLOBAL` register and checks it (`band_width passed GLOBAL
status 0, band width 70, testbench 70` in every run at W = 70). The runs
at W = 64 above were made before 902d361, with 64 as the default.

## Not checked in these runs

- Seed 1 only. The flood keeps the lanes at 28% and the SDRAM at 25%,
  about half of full load, because the 10-event reads make no jobs.
- The release RTL was not run at W = 64 in full load; its lane testbench
  runs at both widths.
