# Trace entries of an earlier read after an arm

An arm clears the 16 trace banks, one word of every bank per cycle, and the
next read on the armed channel is captured. A disable or a link loss ends a
capture at once, while jobs of the traced read can still be in a lane or
waiting in the scheduler. In the RTL of release 2.0 those jobs keep their
trace flag, and the capture takes every lane entry while the trace is armed,
so an entry that lands after the clear has passed its word stays in the new
trace.

## The scenario

`trace_rearm` (`tests/tb_top/run.sh trace_rearm`, case
`tests/cases/trace_rearm.lvc`) holds the first chunks of 99/1 and of the
traced 100/1, arms channel 1900 during the capture and releases the chunks.
As soon as the table answers the traced chunk, channel 100 is disabled, so
the record of 100/1 ends the capture while the lanes run the 16 jobs of 99/1
and the 16 jobs of 100/1 wait in the scheduler. 1900/1 is then traced on a
bank with target 0 alone live. All 16,384 entries are read back at the end,
and every entry outside the model's trace of 1900/1 must be 0.

## Run on the release RTL

Run with `BUILD_DIR=/var/cache/levanter-build/s16/trace JOBS=3
tests/tb_top/run.sh trace_rearm` on the files of 79be0d3 before they were
committed, whose RTL is that of e3e3a92 (`git diff e3e3a92 79be0d3 -- rtl`
is empty). The scenario fails:

```
tb_top: check trace_rearm_jobs_after_record passed record of channel 100 seen, 2 lanes busy at it, 26 jobs taken and 448 trace entries written after it
compare: ok trace 16 entries, 0 differ
compare: FAILED trace outside the traced read 16384 entries read back, 432 of them non-zero outside the model's 16, first 16 (0558f7034), 17 (05a4f7035), 18 (05d0f7036), 19 (0634f7037)
```

Each of the 16 jobs of 100/1 wrote 28 entries after the record, at words 0
to 27 of its target's bank. The clear had started at the record and run
freely during the untraced jobs of 99/1, so it had passed those words, and
all 448 entries stayed. 1900/1 wrote words 0 to 15 of bank 0 over 16 of
them, which leaves 432.

A first version of the scenario had no chunk ahead of the traced one. It
armed and then disabled as soon as a lane took the first traced job, so the
capture ended with traced jobs in both lanes, and 119 of their entries were
written after the record. That run passed with no stale entry. While both
lanes write traced entries the clear hardly moves, because it takes only
cycles with no lane write, so a running job writes ahead of it and its
entries are cleared afterwards. The stale entries come from jobs that start
after the clear has passed their first words. Two shorter runs of 360 rows
used while setting the timing are not counted, because the trace of 1900/1
was not done by their end and every read returned 0.

## Fix

Every write of `TRACE_CONTROL` with bit 16 set now increments an 8-bit arm
generation (bits 31:24), and the capture writes a lane entry only if the
entry's generation equals the current one. The generation travels with the
work:

| Unit | Change |
|---|---|
| `register_block` | the counter, read back in `TRACE_CONTROL` 31:24, sent with every arm |
| `read_table` | keeps the generation of the arm under which the capture began and answers every traced chunk with it |
| `chunk_scheduler` | keeps that generation in the chunk's slot, issues every job with the current generation, and issues a job traced only while its slot's generation is the current one |
| `align_lane` | keeps the generation in the job's context and returns it with every trace entry |
| `trace_capture` | takes an entry only if its generation equals the current one |

A job can be issued after an arm from a chunk that the table answered before
it, as the jobs of 100/1 are in `trace_rearm`. Such a job carries the
current generation, so the scheduler's test of the slot's generation is what
keeps its entries out. The capture's test drops the entries of jobs that
were already in a lane at the arm. A copy of cf7157d with the slot's test
taken out (`issue_trace = slot_trace[head]`), run with
`BUILD_DIR=/var/cache/levanter-build/s16/trace/literal JOBS=3
tests/tb_top/run.sh trace_rearm`, fails as the release RTL does:

```
tb_top: check trace_rearm_jobs_after_record passed record of channel 100 seen, 2 lanes busy at it, 26 jobs taken and 448 trace entries written after it
compare: FAILED trace outside the traced read 16384 entries read back, 432 of them non-zero outside the model's 16, first 16 (0558f7034), 17 (05a4f7035), 18 (05d0f7036), 19 (0634f7037)
```

## Runs of the fix

Run on the files of cf7157d before they were committed (the scheduler's
descriptor lines were realigned afterwards, whitespace only), with
`BUILD_DIR=/var/cache/levanter-build/s16/trace`:

| Command | e3e3a92 RTL | cf7157d |
|---|---|---|
| `JOBS=3 PARALLEL=3 tests/tb_top/run.sh trace_rearm mixed ci trace_ready`, `trace_rearm` | failed, 432 entries outside the trace | passed, 24 checks, 0 entries outside, no lane entry after the record |
| the same run, `trace_ready`, `ci`, `mixed` | not run here | passed, 28, 102 and 36 checks |
| `VERILATOR_JOBS=3 tests/tb_lane/run.sh` | not run here | 67 passed, 0 failed |
| `tests/tb_host/run.sh` | not run here | 6 passed, 0 failed, `no_generation_test` caught |

```
tb_top: check trace_rearm_jobs_after_record passed record of channel 100 seen, 2 lanes busy at it, 26 jobs taken and 0 trace entries written after it
compare: ok trace 16 entries, 0 differ
compare: ok trace outside the traced read 16384 entries read back, 0 of them non-zero outside the model's 16
```

The lane testbench now issues every job with its index as the generation
and checks it on every entry. With the lane returning the generation plus
one (a copy of the design, `LANE_CASES=tests/cases/ci.lvc`) it fails with
`step 2: arm generation 1, the job's is 0` and 10 of 13 runs failed. The
register-bus testbench checks the counter after reset, after a write
without bit 16, after an arm and after 256 arms, and that an entry of the
previous generation is dropped. With the capture's test taken out
(`no_generation_test`) it fails on the dropped entry.

## Not checked

- At the top level no job of the old read is in a lane with its trace flag
  when the capture ends, so the capture's own test is checked only by the
  register-bus testbench.
- A capture ended by a link loss was not run.
- The test is an equality, so an entry whose job saw 256 arms between its
  issue and the entry would be taken. No run checks how close the design
  can come to that.
- `trace_rearm` finds its moment through the table's chunk answer and the
  lanes' job signals, which are internal names.
