# Murphi model runs

Rumur v2025.02.02 (Debian package `rumur`), gcc 12 with `-O2 -mcx16`, on the 15-core, 48 GiB development machine. Each verifier was generated with `--deadlock-detection stuck` and run with every core unless noted. The full set is one command:

```
make -C murphi
```

It runs the five model runs (`check`) and then the broken variants (`broken`), twelve before the table pipeline change and fourteen after it. The whole target took 9 min 57 s of wall time.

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

These runs were made at COMMIT on 2 cores, so every pass run used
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

## Broken variants

Each variant drops one rule (a switch at the top of the model) and must end with an error. These ran single-threaded to get the shortest trace. The state swap variants were not rerun with the table pipeline change, because `state_swap.m` did not change, so their rows are from 95eedbf. The table variants are from COMMIT.

| Variant | Dropped rule | States | Error |
|---|---|---|---|
| `no_slot_hold_to_store` | lane holds the slot until its store is in the port | 20,110 | load returned a slot never stored since reset |
| `no_strict_ready_order` | ready chunks strictly in order | 326,045 | load did not return the state of the previous chunk |
| `no_engine_reset` | memory reset clears the swap engine | 1,714 | write beat without its start |
| `no_abort_while_down` | abort a read started while the memory is down | 3,939 | read decided on events lost in a memory reset |
| `swap_no_decide_at_end` | decide at the end when all chunks are done | 48,469 | deadlock |
| `no_forward` | last write forwarded into the RAM read of C and R | 197 | invariant "bound counts match the table" failed |
| `no_bypass` | write of E forwarded into R and E | 129 | invariant "bound counts match the table" failed |
| `stall_e_only` | a start or end waits for R as well as E | 208,140 | deadlock |
| `table_no_decide_at_end` | decide at the end when all chunks are done | over 14,490,000 | not caught, time-out at 300 s on 1 thread (a listed miss) |
| `no_chunk_after_end` | queue a chunk of an ended read | 796,399 | deadlock |
| `no_count_dropped` | count dropped outcomes | 4,659,493 | deadlock |
| `release_at_decision` | bank bound until the entry is free | 1,121 | invariant "no bank writable while a read bound to it has work" failed |
| `bind_at_read` | bind the bank when the start is written | 10 | invariant "no bank writable while a read bound to it has work" failed |
| `events_before_start` | start written before the first event | 13,028 | chunk served out of order |

From the output of the table variants at COMMIT:

```
no_forward: caught as expected, 197 states, 302 rules fired in 0s. (0.0 s wall)
    invariant "bound counts match the table" failed
no_bypass: caught as expected, 129 states, 197 rules fired in 0s. (0.0 s wall)
    invariant "bound counts match the table" failed
stall_e_only: caught as expected, 208140 states, 520515 rules fired in 3s. (2.7 s wall)
    deadlock
no_count_dropped: caught as expected, 4659493 states, 14557893 rules fired in 83s. (82.8 s wall)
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

The table model has one channel, so the abort sweep across channels is not checked. A commit with a memory reset or a link loss, and a disable with a link loss, are not in any one run. The chunk buffer reads and the lanes' state preload are not modelled in the state swap model. FINDINGS.rst in `murphi/` lists the rest.
