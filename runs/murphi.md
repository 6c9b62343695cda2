# Murphi model runs

Rumur v2025.02.02 (Debian package `rumur`), gcc 12 with `-O2 -mcx16`, on the 15-core, 48 GiB development machine. Each verifier was generated with `--deadlock-detection stuck`. The runs before the table pipeline change used every core, and the later ones use 6 threads (`THREADS ?= 6` in the Makefile), because the machine is shared. The full set is one command:

```
make model
```

It runs the model runs (`check`, five before the table model was cut and six after) and then the broken variants (`broken`, twelve before the table pipeline change and fourteen after it). The whole target took 9 min 57 s of wall time before the table pipeline change and 11 min 24 s after the table model was cut.

## Model runs

| Run | States | Rules fired | Time |
|---|---|---|---|
| `state_swap` (1 channel, 2 reads, 3 chunks) | 1,317,020 | 5,312,643 | 20 s |
| `state_swap_two_channels` (2 channels, 1 read each, 2 chunks) | 5,398,838 | 24,549,823 | 127 s |
| `read_table` (commit, disable) | 7,004,508 | 28,726,414 | 164 s |
| `read_table_memory_reset` (disable, memory reset) | 3,729,664 | 15,896,558 | 81 s |
| `read_table_link_loss` (link loss) | 1,771,666 | 6,788,224 | 39 s |

Every run ended with `No error found`, with the liveness property "every run can finish" and the stuck-state check in force.

## Sizes that were cut

The state swap model was first run at 2 channels with 2 reads each and 3 chunks per read. It reached 402 million states after 1,417 s with 5 to 10 million states still queued per thread, and was then killed for lack of memory. Two channels with one read each and 3 chunks reached 51 million states in 231 s without finishing. The model was split into the two sizes above, which between them keep two reads sharing a channel's slots and two channels sharing the port.

The per-read table model with commit, disable and memory reset in one run finished in 37 s while the scheduler waited for both lanes to be idle. Once the scheduler was allowed to take a chunk as soon as the previous chunk's jobs were all issued, the same run passed the 300 s limit without finishing, so the events were split into the three runs above.

| Run | Before | After |
|---|---|---|
| state swap | 2 channels × 2 reads × 3 chunks, over 402 M states, killed | 1 × 2 × 3 in 20 s, and 2 × 1 × 2 in 127 s |
| per-read table | all events in one run, time-out at 300 s | three runs, 164 s at most |

## Found by an early run

An early run of the table model stopped on `chunk served out of order` after 5,329 states. The chunk-ready notice of a read's chunk 0 had reached the table before the read's start, found no entry and was dropped, and chunk 1 was then served as the first chunk. Since the event address holds the entry, the event queue must learn the entry before it writes the read's first event. The model now issues chunk notices only after the start has been written, and `events_before_start` shows the earlier behaviour.

## Table pipeline with an R stage

The per-read table was given a register stage R between the entry RAM read
and the update in E (specification, section Per-read table, subsection
Pipeline), and `read_table.m` was brought to the same stages C, R and E, the
channel word, the stall of a start or end while R or E holds an operation,
and the bypasses. A disable and a sweep are now one operation per entry, as
in the design. Two switches were added, `BYPASS` (the write of E forwarded
into R and E) and `STALL_FOR_R` (a start or end also waits for R).

These runs were made at 16233bb on 2 cores, so every pass run used
`THREADS=2` or `THREADS=1` instead of every core:

```
THREADS=2 make -C murphi BUILD=<build folder>
BUILD=<build folder> THREADS=1 TIMEOUT=300 ./run_model.sh read_table.m <run> pass '<edit>'
```

| Run | Threads | States | Time | Result |
|---|---|---|---|---|
| `state_swap` (model unchanged) | 2 | 1,317,020 | 29.4 s | no error |
| `state_swap_two_channels` (model unchanged) | 2 | 5,398,838 | 192.7 s | no error |
| `read_table` (commit, disable) | 2 | over 25,560,000, 1.7 M still queued | time-out at 300 s | undecided |
| `read_table_memory_reset` | | | | not run with the R stage, for lack of time |
| `read_table_link_loss` | 1 | over 10,670,000, still searching | time-out at 300 s | undecided |

The table model with the R stage has more than three times as many states
as before. In the cut-down runs below, Rumur's liveness proof, which follows
the state search, took most of the time. Two cut-down runs of `read_table` searched the whole
state space without an error and then ran out of the 300 s limit in the
liveness proof:

| Cut | Threads | States searched | Liveness |
|---|---|---|---|
| commit only (`DISABLES: 0`) | 1 | 8,053,146 | not finished in 300 s |
| two reads (`READS: 2`), commit and disable | 2 | 8,503,104 | not finished in 300 s |

The broken variant `table_no_decide_at_end`, caught as a deadlock at 1,551,708 states before the change, was not caught within 300 s on one thread with the R stage. It stays in the `broken` target as a miss until a run with more threads or a cut-down size catches it.

So the safety properties hold in both cut-down runs, but the property
"every run can finish" is not proved for the table model with the R stage,
and `read_table` at full size is undecided. It needs a run with every core,
or a further cut, before the table model counts as passed.

## Table model cut to five minutes

The R stage left the pass runs undecided, the cut-down runs without a
liveness proof and `table_no_decide_at_end` uncaught. The main cause was
Rumur's liveness proof. Rumur proves a liveness property in a separate pass
after the search, on one thread, by sweeping the state table again and
again until no state learns that it can reach the end. In the table model
only the finished states start that sweep, so it advanced by a few thousand
states per second. With a commit only, the search itself took 37 s on 6
threads and the proof pass then ran out the 300 s limit:

```
trying to prove remaining liveness constraints...
	 8053119 constraints remaining
	 2 further liveness constraints proved in 1s, with 8053117 remaining
```

The liveness property was therefore replaced in the table model by a
progress check, which runs inside the search on every thread. Each rule
asserts that it has either counted one of the bounded events (read start,
commit, disable, link loss, memory reset) or lowered the work left, a
weighted count of the chunks to be written, the requests at each source,
the operations in C, R and E, the ready chunks and the jobs and outcomes.
Since no state is stuck either, every run must end with all reads finished,
which is stronger than the liveness property. The check was seen to fail
once, with the weight of a chunk request lowered below that of the two jobs
it creates:

```
BUILD=<build folder> THREADS=2 ./run_model.sh read_table.m bad_weight pass 's/case REQUEST: return 13 + stage;/case REQUEST: return 11 + stage;/; s/DISABLES: 1;/DISABLES: 0;/'
bad_weight: FAIL, expected no error, got: Assertion failed: .../bad_weight.m:714.3-715.27: step without progress
```

The search alone was still too large for a commit and a disable in one run.
`read_table` as committed passed 57.8 million states at 285 s on 6 threads
without finishing. Three changes removed states that no check can tell
apart: a decided or aborted entry drops its horizon, chunk count and live
mask, the ghost flag of an ended read is kept only while the read is open
in the table, and the unused count of raised chunks was removed. A fourth
change cuts timings that other timings already cover. A cycle passes
without a grant only while C is stalled or no request but the scheduler's
waits, since every other source can as well raise its request a cycle
later. With the first three changes, a commit and a disable in one run
passed 24.8 million states at 300 s without finishing. With all four, the
same run ended with no error at 22,407,980 states in 190 s, at a machine
load of 34. That leaves too little margin on the shared machine, so the
commit and the disable were put into separate runs (`read_table` and
`read_table_disable`). Finally, the broken variant `table_no_decide_at_end`
runs without commit and disable, because its deadlock comes only after
every other read has finished.

Per-run state counts of the steps, all with the commit alone (6 threads,
machine load 15 to 34):

| Model | States | Time | Result |
|---|---|---|---|
| with the R stage, as committed | 8,053,146 | time-out at 300 s | search done in 37 s, liveness not proved |
| idle cycles only while nothing waits | over 6,590,000 | time-out at 300 s | search done in 39 s, liveness not proved |
| progress check, state reductions | 7,731,791 | 125 s (beside another 6-thread run) | no error |
| and idle cycles only while nothing but the scheduler waits | 6,525,944 | 53 s | no error |

Each run of `make model` at dfe7c3d, 6 threads for the model runs and 1 for the broken variants:

```
make model BUILD=<build folder>
```

| Run | Events | States | Rules fired | Time | Before |
|---|---|---|---|---|---|
| `state_swap` (model unchanged) | 1 memory reset | 1,317,020 | 5,312,643 | 27.9 s | 29.4 s on 2 threads |
| `state_swap_two_channels` (model unchanged) | 1 memory reset | 5,398,838 | 24,549,823 | 158.5 s | 192.7 s on 2 threads |
| `read_table` | commit | 6,525,944 | 19,569,566 | 49.8 s | commit and disable, time-out at 300 s on 2 threads |
| `read_table_disable` | disable | 5,688,146 | 15,530,873 | 41.5 s | (new run) |
| `read_table_memory_reset` | disable, memory reset | 11,741,258 | 37,314,458 | 102.0 s | not run |
| `read_table_link_loss` | link loss | 5,688,146 | 15,530,873 | 41.8 s | time-out at 300 s on 1 thread |

Every run ended with `No error found`, and `make` ended with status 0. An
earlier run of the same target, before comments in `read_table.m` were
reworded, gave the same state counts in 74.4 s, 58.2 s, 101.0 s and 51.8 s
for the four table runs, at a machine load of about 24. The state swap runs still use
Rumur's liveness proof, which takes most of the 158 s of
`state_swap_two_channels`. The disable and the link loss runs have the same
state count. Each aborts every entry with one operation per entry ahead of
every other source present in its run, and a new read waits until the last
of them has been written, so the two runs are alike.

The table model now leaves out a commit together with a disable, a memory
reset or a link loss, a disable together with a link loss, and idle cycles
while a request other than the scheduler's waits (as under record FIFO
back-pressure). Its sizes are unchanged (3 reads, 2 entries, 2 targets, 2
lanes, 2 chunks, FIFOs of 2), so two operations on one channel in
consecutive cycles through C, R and E, and a disable or sweep meeting a
start or end, are still searched.

## Broken variants

Each variant drops one rule (a switch at the top of the model) and must end with an error. These ran single-threaded to get the shortest trace. The rows are from the `make model` run above, at dfe7c3d. The state swap variants gave the same counts as at 95eedbf.

| Variant | Dropped rule | States | Error |
|---|---|---|---|
| `no_slot_hold_to_store` | lane holds the slot until its store is in the port | 20,110 | load returned a slot never stored since reset |
| `no_strict_ready_order` | ready chunks strictly in order | 326,045 | load did not return the state of the previous chunk |
| `no_engine_reset` | memory reset clears the swap engine | 1,714 | write beat without its start |
| `no_abort_while_down` | abort a read started while the memory is down | 3,939 | read decided on events lost in a memory reset |
| `swap_no_decide_at_end` | decide at the end when all chunks are done | 48,469 | deadlock |
| `no_forward` | last write forwarded into the RAM read of C and R | 140 | invariant "bound counts match the table" failed |
| `no_bypass` | write of E forwarded into R and E | 88 | invariant "bound counts match the table" failed |
| `stall_e_only` | a start or end waits for R as well as E | 103,363 | deadlock |
| `table_no_decide_at_end` | decide at the end when all chunks are done (run without commit and disable) | 735,742 | deadlock |
| `no_chunk_after_end` | queue a chunk of an ended read | 427,954 | deadlock |
| `no_count_dropped` | count dropped outcomes | 2,107,516 | deadlock |
| `release_at_decision` | bank bound until the entry is free | 728 | invariant "no bank writable while a read bound to it has work" failed |
| `bind_at_read` | bind the bank when the start is written | 10 | invariant "no bank writable while a read bound to it has work" failed |
| `events_before_start` | start written before the first event | 7,660 | chunk served out of order |

From the output of the table variants at dfe7c3d:

```
no_forward: caught as expected, 140 states, 200 rules fired in 0s. (0.0 s wall)
    invariant "bound counts match the table" failed
no_bypass: caught as expected, 88 states, 129 rules fired in 0s. (0.0 s wall)
    invariant "bound counts match the table" failed
stall_e_only: caught as expected, 103363 states, 225170 rules fired in 2s. (1.8 s wall)
    deadlock
table_no_decide_at_end: caught as expected, 735742 states, 1939666 rules fired in 18s. (18.4 s wall)
    deadlock
no_count_dropped: caught as expected, 2107516 states, 5553037 rules fired in 47s. (46.5 s wall)
    deadlock
```

In `no_bypass` the disable request for entry 0 was in R while the read
start wrote entry 0, and it wrote the entry back as free. In `no_forward`
the same request read the entry RAM in the cycle of the start's write. In
`stall_e_only` a read with no events ended one cycle after its start, and
the end left C while the start was in R. It found no open entry, so the
read was never ended and its entry never freed. The test cases are
`table_disable_behind_start` and `table_end_behind_start` in
`tests/cases/protocol`.

## Checks of the run script

`run_model.sh` was run on bad input once each, and each run failed with a message: a variant expected to fail on the unbroken model (`expected the broken rule to be caught, but no error was found`), an edit that matches nothing in the model (`did not change read_table.m`), a `PATH` without Rumur (`rumur not found`), a 2 s limit (`time-out after 2 s`), and a broken variant expected to pass (`expected no error, got: invariant "bound counts match the table" failed`).

## Not checked

The table model has one channel, so the abort sweep across channels is not checked. A commit with a disable, a memory reset or a link loss, and a disable with a link loss, are not in any one run of `make model`, although a commit and a disable together passed once in 190 s. Idle table cycles while a request other than the scheduler's waits are not modelled. The chunk buffer reads and the lanes' state preload are not modelled in the state swap model. FINDINGS.rst in `murphi/` lists the rest.

## Memory port with two classes

The memory port was changed to serve event writes and chunk reads ahead of
state loads and stores (specification, section Scheduling and state swap),
because in the overload wave event writes waited behind the first chunks'
state stores and the link bridge dropped rows. `state_swap.m` was brought to
the new port. It now holds the event queue's write register, the chunk read
of the scheduler's chunk, the lanes' store chains, two scheduler store
buffers and a port that grants one transfer per rule in the design's order,
with the store lock, the alternation within each class and the list of read
tags. Behind the port it keeps the bridge's staging, which takes every
transfer after a write's first beat as a beat of that write. A chunk read is
checked against the event writes the memory has carried out for its read,
and every read beat against the unit its tag names.

The first run of the new model at full size took 173 s on 4 threads at a
machine load of about 40, 133 s of it in Rumur's one-thread liveness proof:

```
trying to prove remaining liveness constraints...
	 6274 further liveness constraints proved in 1s, with 2473308 remaining
	6489298 states, 27255172 rules fired in 173s.
```

The liveness property was therefore replaced by the progress check of the
table model: every rule but the bounded events (read start, read end,
memory reset, memory up) must lower a weighted count of the work left. The
same run then took 149 s on 2 threads. The two-channel run with two targets
per channel and two chunks per read passed 35 million states in 400 s on 2
threads without finishing the search, so it now has one target per channel
and three chunks per read, and the base run keeps the two targets.

A third run, `state_swap_idle_lane`, is the case of finding R20 of the
design review: one channel, one read of three chunks with one live target
(one job chain), a ready-chunk FIFO of three, no memory reset, and a second
lane that stays idle. Every paused job's store must leave its lane with no
job following there, and every read must end decided.

Each run of `make model` at e0c31a3, on 3 threads for the model runs and 1
for the broken variants, at a machine load of 30 to 40 beside an overload
run in Verilator:

```
make -C murphi THREADS=3 BUILD=<build folder>
```

| Run | Size | States | Rules fired | Time | Before (dfe7c3d, 6 threads) |
|---|---|---|---|---|---|
| `state_swap` | 1 channel, 2 reads, 3 chunks, 2 targets, 1 memory reset | 6,489,298 | 27,255,172 | 167.6 s | 1,317,020 states, 27.9 s |
| `state_swap_two_channels` | 2 channels, 1 read, 3 chunks, 1 target, 1 memory reset | 3,894,649 | 17,638,430 | 106.0 s | 5,398,838 states at 2 chunks and 2 targets, 158.5 s |
| `state_swap_idle_lane` | 1 channel, 1 read, 3 chunks, 1 target, no reset | 1,534 | 3,709 | 0.0 s | (new run) |
| `read_table` (model unchanged) | commit | 6,525,944 | 19,569,566 | 148.1 s | 49.8 s |
| `read_table_disable` | disable | 5,688,146 | 15,530,873 | 130.0 s | 41.5 s |
| `read_table_memory_reset` | disable, memory reset | 11,741,258 | 37,314,458 | 278.6 s | 102.0 s |

Every run ended with `No error found`, and `make` ended with status 0 after
about 31 minutes. `read_table_memory_reset` came within 22 s of the 300 s
limit on 3 threads at that load; on the default 4 threads of the Makefile,
or on a quieter machine, it has more margin. The table runs took about
three times as long as at dfe7c3d on half the threads and twice the load,
with the same state counts.

The broken variants, one thread each, from the same run. The four new ones
drop a rule of the new port or of finding R20:

| Variant | Dropped rule | States | Error |
|---|---|---|---|
| `no_slot_hold_to_store` | lane holds the slot until its store is in the port | 158,940 | load returned a slot never stored since reset |
| `no_strict_ready_order` | ready chunks strictly in order | 1,779,944 | load did not return the state of the previous chunk |
| `no_engine_reset` | memory reset clears the swap engine | 559 | chunk read returned events not yet written |
| `no_abort_while_down` | abort a read started while the memory is down | 295 | chunk served out of order |
| `swap_no_decide_at_end` | decide at the end when all chunks are done | 139,360 | deadlock |
| `event_write_inside_store` | no grant between a store's beats (`STORE_LOCKED`) | 4,048 | write beat without its start |
| `load_before_store` | slot held until the port has taken the store's last beat (`SLOT_HELD_TO_PORT`) | 327,684 | load returned a slot never stored since reset |
| `store_waits_for_load` | a lane's store chain drains alone (`LANE_STORE_DRAINS_ALONE`), idle-lane run | 207 | deadlock |
| `chunk_read_before_write` | chunk ready only once its last event write is taken (`CHUNK_READY_AT_WRITE`) | 114 | chunk read returned events not yet written |

The table variants gave the same state counts as at dfe7c3d. Three of the
old state swap variants now end on another check than before, because the
model has more to check. Without the engine reset, the scheduler's chunk
survives the reset and its chunk read finds the events gone, ahead of the
store split found before. A read started while the memory is down loses its
first chunk's events, which are now discarded as the design does, so the
next chunk is served first.

In `event_write_inside_store` an event write arrived after the first beat
of a store and won the next grant. The bridge took it as the store's second
beat, and the store's real second beat then arrived with no write open. In
`load_before_store` the store of chunk 0 waited in a store buffer while the
other target's store had just been granted, so the alternation gave the
next grant to the load of chunk 1, which read the slot before it was
written. In `store_waits_for_load` a read of one chunk paused on lane 0,
the read was decided at its end, and the store stayed in lane 0 for ever,
because no further job came to that lane. In `chunk_read_before_write` the
chunk read won the first class's alternation over its own event write.

## Checks of the new model

Each new check was seen to fail once on a planted fault, by a run of
`run_model.sh` on an edited copy, expected to pass:

| Planted fault | Error |
|---|---|
| `LANE_STORE_WEIGHT` one below `BUFFER_WEIGHT` (progress measure) | step without progress |
| read beats routed by the newest tag instead of the oldest | load returned another slot |
| every tag marked as a load of lane 0 | chunk beat routed to a lane |
| idle-lane run with a ready-chunk FIFO of two (an overrun is possible) | read aborted in a run that cannot abort |
| `STORE_LOCKED` off | write beat without its start (the variant above) |
| `CHUNK_READY_AT_WRITE` off | chunk read returned events not yet written (the variant above) |

The first version of the model stopped `event_write_inside_store` on a read
of an undefined field in the bridge staging, which was a fault of the
model: the staged write lost its slot when a foreign beat corrupted its
data. The staging now keeps the slot of the first beat and a corrupt flag,
and the variant ends on the bridge check above. `chunk_read_before_write`
first ended on the progress check, because a chunk raise then creates both
an event write and a ready chunk, so the weight of a raise was made larger
than the two together.

## The store lock in simulation

The lock that `event_write_inside_store` drops was also removed from a
copy of `memory_port.sv` (the `locked` branch of the grant), to see whether
a simulation finds the same fault. `tests/tb_top/run.sh ci_memory` on that
copy passed, 68 checks and the boundary check with 0 errors: at 40
channels no event write arrived while a store was under way. The overload
run of the full-load testbench (`tests/full_load/run.sh overload`, whole
design in Verilator) on the same copy failed on it in the first-chunk
wave, at the same boundary check that the top-level testbench has:

```
tb_full_load: boundary error at 77891610.0 ns: request fields changed inside a write
tb_full_load: boundary error at 77892450.0 ns: write beats not on consecutive cycles
tb_full_load: check read_filter_boundary FAILED 230754 errors
full_load: run overload FAILED
```

So the fault is caught by the model and by the overload run, which is
outside CI, and not by the CI scenarios. The file was restored before any
commit.

## Not checked

The two-channel run has one target per channel. The chunk read is one beat
and covers only the events of its own chunk, one event write stands for a
chunk, the scheduler holds one chunk, and the port's tag list holds two
reads. The four new counterexamples are not yet written up as test cases in
`tests/cases/protocol`.

## Late chunk requests

The per-read table model was given the late rule of release 2.1
(specification, sections Per-read table and Pipeline). A chunk request can
carry the late flag. The model keeps no ages, so the flag is chosen when the
request is granted, and any request can be the late one, once in a run
(`LATE_REQUESTS: 1`). Stage E drops a request with no record, and counts it
down, when the swap engine is in reset or the entry is already decided or
aborted. Otherwise a late request is not served. It aborts its read and
counts its chunk down, and an on-time request is answered go. The switch
`AGE_AFTER_LOOKUP` off tests the age ahead of the lookup, which is the
fault of finding R23 of the design review.

With the late request, the run with a disable and a memory reset grew from
11,741,258 to 19,121,022 states and took 237.7 s on 3 threads at a machine
load of 14 to 16, too close to the limit. That run therefore keeps no late
request, and the new run `read_table_late_memory_reset` pairs the late
request with a memory reset alone. Every other table run has one late
request. The figure is from this run at 32e8d86:

```
BUILD=<build folder> THREADS=3 TIMEOUT=900 ./run_model.sh read_table.m read_table_memory_reset_with_late pass 's/MEMORY_RESETS: 0;/MEMORY_RESETS: 1;/; s/COMMITS: 1;/COMMITS: 0;/'
read_table_memory_reset_with_late: pass, 19121022 states, 60193168 rules fired in 238s. (237.7 s wall)
```

Each run of `make model` at 32e8d86, on 3 threads for the model runs and 1
for the broken variants, at a machine load of 9 to 14 (its own 3 threads
included):

```
make model THREADS=3 BUILD=<build folder>
```

| Run | Events | States | Rules fired | Time | Before (e0c31a3, load 30 to 40) |
|---|---|---|---|---|---|
| `state_swap` (model unchanged) | 1 memory reset | 6,489,298 | 27,255,172 | 78.1 s | 167.6 s |
| `state_swap_two_channels` (model unchanged) | 1 memory reset | 3,894,649 | 17,638,430 | 52.7 s | 106.0 s |
| `state_swap_idle_lane` (model unchanged) | none | 1,534 | 3,709 | 0.0 s | 0.0 s |
| `read_table` | commit, late request | 10,394,250 | 30,969,435 | 118.9 s | 6,525,944 states, 148.1 s |
| `read_table_disable` | disable, late request | 9,215,416 | 24,942,852 | 99.7 s | 5,688,146 states, 130.0 s |
| `read_table_memory_reset` | disable, memory reset | 11,741,258 | 37,314,458 | 129.6 s | 11,741,258 states, 278.6 s |
| `read_table_late_memory_reset` | memory reset, late request | 5,499,110 | 17,353,800 | 65.8 s | (new run) |
| `read_table_link_loss` | link loss, late request | 9,215,416 | 24,942,852 | 94.4 s | 5,688,146 states (dfe7c3d) |

Every run ended with `No error found`, all 19 broken variants were caught,
and the whole target took 20 min 50 s of wall time. The longest run is
still `read_table_memory_reset`, which is unchanged and took 278.6 s at a
load of 30 to 40 at e0c31a3. The late runs have not been timed at such a
load. The disable and the link loss runs again have the same state count.

The broken variants of the table model, from the same run. The state swap
variants gave the counts of e0c31a3. Six table variants now search more
states before their error, because the late request adds branches at each
chunk request:

| Variant | States | Before (e0c31a3) | Error |
|---|---|---|---|
| `no_forward` | 140 | 140 | invariant "bound counts match the table" failed |
| `no_bypass` | 88 | 88 | invariant "bound counts match the table" failed |
| `stall_e_only` | 123,206 | 103,363 | deadlock |
| `table_no_decide_at_end` | 1,000,045 | 735,742 | deadlock |
| `no_chunk_after_end` | 478,344 | 427,954 | deadlock |
| `no_count_dropped` | 2,631,605 | 2,107,516 | deadlock |
| `release_at_decision` | 790 | 728 | invariant "no bank writable while a read bound to it has work" failed |
| `bind_at_read` | 10 | 10 | invariant "no bank writable while a read bound to it has work" failed |
| `events_before_start` | 9,666 | 7,660 | chunk served out of order |
| `age_before_lookup` | 1,742 | (new variant) | second decision record for one read |

```
age_before_lookup: caught as expected, 1742 states, 2842 rules fired in 0s. (0.0 s wall)
    Assertion failed: .../age_before_lookup.m:175.3-64: second decision record for one read
```

In `age_before_lookup` read 0 started, its chunk 0 passed E and was
queued, and the host disabled the channel. The scheduler's request for
chunk 0 was granted late two cycles behind the disable of entry 0, so the
disable aborted the read in E and the request, which then tested its age
first, aborted it again. The test case is `table_late_after_disable` in
`tests/cases/protocol`.

## Checks of the late path

The late path adds no property of its own. It is checked by the existing
ones (one record per read, entries freed, no stuck state, progress). The
following runs of `run_model.sh` at 32e8d86 on an edited copy of the
model, one thread each and each expected to pass, show that every branch of
the path is reached and that the checks see a fault in it. All ran with the
disable unless the table says otherwise.

| Edit | Result |
|---|---|
| the late abort does not count its chunk down | deadlock |
| an error in the late abort | `late abort reached` |
| the late abort asserts that the read is `open` | `late abort of an ended read` |
| the dropped branch asserts that the request is not late | `late request dropped` |
| the same with a memory reset and no disable, asserting that the swap engine is not in reset | `late request dropped in a memory reset` |
| the same as the fourth row with a link loss and no disable | `late request dropped` |

So a late request reaches E for an `open` and an `ended` read, for a read
that already has its record, and during a memory reset, and a late abort
that leaves its chunk counted is caught as a deadlock.

## Not checked

Chunk ages and `DISPATCH_LIMIT` are not in the model, and at most one
request per run is late. A late request together with a disable and a
memory reset passed once, in the run above, but is not part of
`make model`. A late request whose entry holds another read cannot occur
in the model, because no entry is freed while a chunk of its read is
queued, so the read-number test of stage E is not checked. The counterexample
`table_late_after_disable` is written up as a test case but has not been
run in the top-level testbench.
