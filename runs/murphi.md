# Murphi model runs

Rumur v2025.02.02 (Debian package `rumur`), gcc 12 with `-O2 -mcx16`, on the 15-core, 48 GiB development machine. Each verifier was generated with `--deadlock-detection stuck` and run with every core unless noted. The full set is one command:

```
make -C murphi
```

It runs the five model runs (`check`) and then the twelve broken variants (`broken`). The whole target took 9 min 57 s of wall time.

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

## Broken variants

Each variant drops one rule (a switch at the top of the model) and must end with an error. These ran single-threaded to get the shortest trace.

| Variant | Dropped rule | States | Error |
|---|---|---|---|
| `no_slot_hold_to_store` | lane holds the slot until its store is in the port | 20,110 | load returned a slot never stored since reset |
| `no_strict_ready_order` | ready chunks strictly in order | 326,045 | load did not return the state of the previous chunk |
| `no_engine_reset` | memory reset clears the swap engine | 1,714 | write beat without its start |
| `no_abort_while_down` | abort a read started while the memory is down | 3,939 | read decided on events lost in a memory reset |
| `swap_no_decide_at_end` | decide at the end when all chunks are done | 48,469 | deadlock |
| `no_forward` | table forwarding | 51 | invariant "bound counts match the table" failed |
| `table_no_decide_at_end` | decide at the end when all chunks are done | 1,551,708 | deadlock |
| `no_chunk_after_end` | queue a chunk of an ended read | 103,586 | deadlock |
| `no_count_dropped` | count dropped outcomes | 787,160 | deadlock |
| `release_at_decision` | bank bound until the entry is free | 344 | invariant "no bank writable while a read bound to it has work" failed |
| `bind_at_read` | bind the bank when the start is written | 10 | invariant "no bank writable while a read bound to it has work" failed |
| `events_before_start` | start written before the first event | 1,163 | chunk served out of order |

From the `broken` output:

```
no_forward: caught as expected, 51 states, 67 rules fired in 0s. (0.0 s wall)
    invariant "bound counts match the table" failed
no_count_dropped: caught as expected, 787160 states, 2690031 rules fired in 11s. (11.1 s wall)
    deadlock
```

## Checks of the run script

`run_model.sh` was run on bad input once each, and each run failed with a message: a variant expected to fail on the unbroken model (`expected the broken rule to be caught, but no error was found`), an edit that matches nothing in the model (`did not change read_table.m`), a `PATH` without Rumur (`rumur not found`), a 2 s limit (`time-out after 2 s`), and a broken variant expected to pass (`expected no error, got: invariant "bound counts match the table" failed`).

## Not checked

The table model has one channel, so the abort sweep across channels is not checked. A commit with a memory reset or a link loss, and a disable with a link loss, are not in any one run. The chunk buffer reads and the lanes' state preload are not modelled in the state swap model. FINDINGS.rst in `murphi/` lists the rest.
