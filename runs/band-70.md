# The 70-cell band as the default

`BAND_WIDTH` now defaults to 70 in `read_filter`, its submodules and
`levanter_top`, in the model (`lvmodel`) and in the case generator
(`gen/casegen.py --width`). W = 64 stays a legal value. The RTL was already
written in W, so only the defaults changed: the state is 14 beats at W = 70
(`state_beats`), the chunk buffer slot of 32 rows takes the 17 beats of a
chunk and its 72 history events, the store buffers hold 16 beats each, the
memory bridge takes requests of up to 17 beats, and the state slot stays
256 bytes. The trace address keeps 10 bits of step for at most 826 steps.

The testbenches took a state load or store to be a request of 13 or more
beats, which also matched 16-beat chunk reads at W = 64 and would match
17-beat ones at 70. The top-level testbench now compares with
`rf_pkg::state_beats(BAND_WIDTH)`, the full-load probes with the
scheduler's own beat count, and the memory testbench's full-load pattern
uses 14 beats. The top-level run also reads `CONFIG` back against its
`BAND_WIDTH`.

## Cases

Every committed case was made again with the command on its first line, at
the generator's new default, and each came out identical to the committed
file. The presets write `expect` lines for both widths, so the same files
serve W = 70 and 64, and only `pass_bound` has one file per width.

## Synthesis

`make -C syn/top synth` and `make -C syn/top pack` at 1497ff9 (W = 70). The
W = 64 column is the same RTL with `read_slang -G BAND_WIDTH=64` added to the
synthesis script by hand, and it reproduces release 1.0 (29df4c5) cell for
cell. Its logic cells are those of the release run.

| Figure | W = 64 (release 1.0) | W = 70 | Change |
|---|---|---|---|
| LUT4 | 33,626 | 35,421 | +1,795 |
| CCU2C | 5,156 | 5,492 | +336 |
| TRELLIS_FF | 26,581 | 27,977 | +1,396 |
| DP16KD | 130 | 130 | 0 |
| TRELLIS_DPR16X4 | 309 | 309 | 0 |
| MULT18X18D | 5 | 5 | 0 |
| Logic cells after packing | 49,267 of 83,640 (58%) | 51,958 of 83,640 (62%) | +2,691 |

`python3 syn/units/utilization.py build/top/synth/levanter_top.json` puts
the growth in the two lanes. The W = 64 netlist was read with its source
paths made relative to `syn/top`, as `make` gives them, because the script
matches `/rtl/` in them.

| Row | LUT4 | CCU2C | FF | LUT total | Estimate |
|---|---|---|---|---|---|
| Alignment lanes, W = 64 | 22,351 | 4,204 | 16,520 | 31,239 | 23,000 |
| Alignment lanes, W = 70 | 24,146 | 4,540 | 17,913 | 33,706 | 23,000 |
| Whole design, W = 64 | 33,626 | 5,156 | 26,581 | 45,792 | 43,500 |
| Whole design, W = 70 | 35,421 | 5,492 | 27,977 | 48,259 | 43,500 |

The other rows move by a few hundred LUTs between the two runs (the link
receiver from 242 to 477 and the host port from 3,691 to 3,450), because
the script gives a LUT to the row of most cells around it. The lanes are
still built with the 14-way store beat multiplexer, not the shift chains
that the architecture plans for 2.0.

## Simulation

| Run | Result |
|---|---|
| `make -C model check` | 13 passed, 0 failed at W = 64 and 70 |
| `scripts/lint.sh` | 1 passed, 0 failed; `read_filter` also lints clean in Verilator with `-GBAND_WIDTH=64` |
| `tests/tb_lane/run.sh` | 47 passed, 0 failed at W = 64 and 70; worst job switch 6 cycles over 1,922 pairs; the changed vectors, now at W = 70, give 2 errors as they must |
| `PARALLEL=2 tests/tb_top/run.sh ci_set` at W = 70 | 6 passed, 0 failed |
| `PARALLEL=2 tests/scripts/selftest.sh` at W = 70 (before fe1abc2) | 28 passed, 0 failed, the nine planted reset faults each caught |
| its comparison checks again after fe1abc2 (the script up to the SDRAM fault) | 26 passed, 0 failed |

The `ci_set` scenarios at W = 70, run on the tree of bfcc27d:

| Scenario | Checks | Records | Ejects | Simulation |
|---|---|---|---|---|
| `ci` | 101 passed | 37 of 37 | 8 | 577 s |
| `ci_link` | 74 passed | 48 | 2 | 567 s |
| `ci_memory` | 68 passed | 48 | 2 | 571 s |
| `ci_core` | 70 passed | 48 over two epochs | 9 | 499 s |
| `ci_ethernet` | 65 passed | 36 of 37, one in the gap | 10 | 563 s |
| `resets` | 33 testbench checks passed | | | 86 s |

The other scenarios of `all` at W = 70, run with `BUILD_DIR=build/all
JOBS=1 PARALLEL=3 tests/tb_top/run.sh` and the 20 names below on the tree
of bfcc27d, all passed (`tb_top: 20 passed, 0 failed`) on a machine shared
with other builds:

| Scenario | Checks | Records | Simulation |
|---|---|---|---|
| `core_reset_load` | 31 passed | 9, 2 ejects, 1 epoch marker | 1,941 s |
| `core_reset` | 25 passed | 3, 1 epoch marker | 1,401 s |
| `memory_reset_load` | 31 passed | 12, 2 ejects | 1,014 s |
| `bank_held` | 30 passed | 4 | 1,025 s |
| `crc_errors` | 30 passed | 4 | 867 s |
| `link_stop` | 21 passed | 4 | 681 s |
| `link_reset` | 21 passed | 4 | 680 s |
| `memory_reset_store` | 22 passed | 4 | 843 s |
| `transmit_reset` | 27 passed | 3, 1 gap | 842 s |
| `start_in_flight` | 67 passed | 48, 2 ejects | 555 s |
| `start_in_flight_disable` | 48 passed | 29, 10 ejects | 486 s |
| `requeue` | 28 passed | 2, 1 eject | 504 s |
| `disable_queued` | 28 passed | 2 | 464 s |
| `memory_reset_held` | 24 passed | 2, 1 eject | 449 s |
| `flood` | 170 passed | 144 | 334 s |
| `bank_timeout` | 28 passed | 2 | 231 s |
| `ci_short` | 30 passed | 4 | 446 s |
| `models`, `shell`, `core_reset_hold` | 4, 10 and 11 passed | | not timed |

In `memory_reset_store` the reset came 300 ns after a 14-beat store was
taken, and in `memory_reset_load` and `core_reset_load` after a 14-beat
load. Of all 26 scenarios, only the cases of `memory_reset_load`,
`core_reset_load` and `ci_core` hold state loads in the model (7, 18 and 2
jobs, from `lvmodel vectors` on each cut case), and the scenario's reset
cuts every one of those reads. None of them therefore checks a band resumed
at W = 70, which is what the new `mixed` scenario is for.

The `CONFIG` check was planted: a copy of the tree whose `CONFIG` reports
64 was run with `tests/tb_top/run.sh resets`, which failed with
`check config_register_read FAILED CONFIG status 0 value 00021040`.

## The mixed scenario

`mixed` runs `mixed.lvc` for 1,250 rows with no reset. In the model at
W = 70 its reads 2029/1 and 1841/1 stop in chunk 1 at counts 71 and 73,
after their chunk 1 jobs loaded the states stored at the end of chunk 0, so
their records depend on the 14-beat state and on the 72 history events. It
was run with the steps of `run_scenario` (`make_stimulus.py`, `lvmodel
run`, the simulation with `+max_ms=150`, `compare_records.py` with the
counts) on the testbench binary of `build/all`, before the scenario was
added to `run.sh` in 2c2f098. The simulation took 564 s.

It fails on one of 35 checks. All 9 records match the model, 2029/1 and
1841/1 among them, as do the 336 trace entries, the 4 ejects and the
counters of rows, events, reads, jobs (119) and decisions, but:

```
compare: FAILED counter chunks 9, expected 11
```

The expected count comes from the case timeline, which counts every full
chunk. 258/1 and 1554/1 pass in chunk 0 and complete a second chunk in
rows 1,083 and 1,199, after their decision. The per-read table queues the
events of open reads only, so those chunks are never raised, and the model
serves none of them either (its 119 jobs equal the design's). The design
follows the specification, and the expectation was wrong, because
`make_stimulus.py` cannot know the decisions. `lvmodel run` now reports the
chunks it serves beside its jobs, and `compare_records.py` takes both from
the model. Run again offline with the new model on the logs of the
simulations above, the comparison of `mixed` gives `35 passed, 0 failed`,
and `ci`, `ci_short`, `crc_errors`, `requeue`, `disable_queued`,
`bank_timeout`, `bank_held` and `flood`, the other scenarios that compare
counters, pass as before with model chunk counts equal to the case counts.
The `mixed` log with its `CHUNKS` counter changed to 11 fails
(`FAILED counter chunks 11, expected 9`), and a model log without a chunk
count stops the comparison. Run through the script at fe1abc2 with
`BUILD_DIR=build/all JOBS=3 tests/tb_top/run.sh mixed`, it passed with
`35 passed, 0 failed`: 9 of 9 records, 4 ejects, 336 trace entries and
`CHUNKS` 9 against the model's 9.

## Not run

Place and route, the full-load, overload and relock runs, the lane out of
context at 70 on this commit, the memory testbench with its 14-beat pattern,
the planted faults of `tests/mutants/run.sh`, and the coverage, netlist,
four-state and ASIC-wrapper runs were not made at W = 70 here. The
full-load testbench with its new probes was only elaborated
(`verilator --lint-only`), and the full-size figures of the release (timing,
routing) are not known at W = 70.
