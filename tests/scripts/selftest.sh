#!/bin/bash
# Show that the top-level checks fail on bad input
set -u
cd "$(dirname "$0")/../.."
root=$PWD
build=${BUILD_DIR:-$root/build}/tb/selftest
rm -rf "$build"
mkdir -p "$build"
passed=0
failed=0

note() { echo "selftest: $*"; }
expect() {
  local want=$1 name=$2
  shift 2
  "$@" >"$build/$name.log" 2>&1
  local status=$?
  if { [ "$want" = pass ] && [ $status -eq 0 ]; } || { [ "$want" = fail ] && [ $status -ne 0 ]; }; then
    passed=$((passed + 1)); note "$name: gives $want as it must"
  else
    failed=$((failed + 1)); note "$name: does not $want"; tail -5 "$build/$name.log"
  fi
}

# model output for a case with ejects and a trace
make -s -C model BUILD_DIR="$build" >/dev/null || { note "model build failed"; echo "selftest: 0 passed, 1 failed"; exit 1; }
python3 tests/scripts/make_stimulus.py case tests/cases/wide.lvc --rows 900 --timeline "$build/timeline.txt" \
  --counts "$build/counts.txt" --out "$build/case.lvc" >/dev/null
"$build/model/lvmodel" run "$build/case.lvc" --out "$build/model.txt" 2>"$build/model.log"

# Write the log that a correct run would give: every model read as a
# record, an eject for each eject decision, and the trace entries.
python3 - "$build/model.txt" "$build/good.log" "$build/counts.txt" "$build/model.log" <<'EOF'
import sys
number = 0
ejects = 0
with open(sys.argv[1]) as model, open(sys.argv[2], 'w') as log:
    log.write('check arp passed\n')
    for line in model:
        words = line.split()
        if words[0] == 'read':
            channel, read, decision, reason, candidate, valid, cost, count, bank = map(int, words[1:10])
            sent = 1 if decision == 2 else 0
            log.write('record %d %d %d %d %d %d %d %d %d %d %d %d\n' % (number, read, channel, decision, reason,
                      candidate, valid, bank, sent, count, cost, number))
            if sent:
                log.write('eject %d %d %d\n' % (channel, read, number))
                ejects += 1
            number += 1
        elif words[0] == 'trace':
            entry = int(words[4], 16)
            log.write('trace_entry %d %d %d\n' % (int(words[3]), entry & 0xFFFFFFFF, entry >> 32))
    counts = open(sys.argv[3]).read().split()
    counts = dict(zip(counts[0::2], map(int, counts[1::2])))
    model_log = open(sys.argv[4]).read().split()
    jobs = int(model_log[model_log.index('jobs,') - 1])
    log.write('counters %d %d %d %d %d %d %d 0 0 0 %d 0 0\n' % (counts['rows'], counts['dropped'], counts['events'],
              counts['reads'], counts['chunks'], jobs, number, ejects))
    log.write('summary rows 0\n')
EOF
compare() {
  python3 tests/scripts/compare_records.py "$build/model.txt" --timeline "$build/timeline.txt" \
    --counts "$build/counts.txt" --model-log "$build/model.log" "$@"
}
mutate() { sed "$1" "$build/good.log" >"$build/$2.log.in"; }

expect pass correct_log compare "$build/good.log"
mutate '0,/^record/s/^\(record [0-9]* [0-9]* [0-9]* [0-9]* [0-9]* [0-9]* [0-9]* [0-9]* [0-9]* [0-9]*\) \([0-9]*\)/\1 4000/' cost
expect fail changed_cost compare "$build/cost.log.in"
mutate '0,/^record/{/^record/d}' missing
expect fail missing_record compare "$build/missing.log.in"
mutate '0,/^record/{/^record/p}' twice
expect fail duplicate_record compare "$build/twice.log.in"
mutate '$ a eject 5 77 1' stray
expect fail stray_eject compare "$build/stray.log.in"
mutate '0,/^eject/{/^eject/d}' noeject
expect fail missing_eject compare "$build/noeject.log.in"
mutate '0,/^trace_entry/s/^trace_entry \([0-9]*\) [0-9]*/trace_entry \1 12345/' trace
expect fail changed_trace compare "$build/trace.log.in"
mutate '$ a gap 10 12' gap
expect fail unexpected_gap compare "$build/gap.log.in"
mutate '/^summary/d' unfinished
expect fail unfinished_run compare "$build/unfinished.log.in"
mutate '$ a check sdram failed 1 errors' check
expect fail failed_check compare "$build/check.log.in"
mutate '$ a something odd' odd
expect fail unparsed_line compare "$build/odd.log.in"

# counters, lost reads and the scenario set-up
mutate 's/^counters \([0-9]* [0-9]* [0-9]* [0-9]* [0-9]*\) \([0-9]*\)/counters \1 1\2/' jobs
expect fail changed_job_counter compare "$build/jobs.log.in"
mutate '/^counters/d' nocounters
expect fail missing_counters compare "$build/nocounters.log.in"
# Write the log of a link loss in row 600: reads decided more than 12 rows
# before it keep their model records, every other read that started before
# it is lost, and the rest keep their records. Each variant breaks one rule.
python3 tests/scripts/abort_logs.py "$build/model.txt" "$build/timeline.txt" 600 "$build"
rule() {
  python3 tests/scripts/compare_records.py "$build/model.txt" --timeline "$build/timeline.txt" --no-trace "$@"
}
expect pass abort_rule_correct rule "$build/abort.log.in"
expect fail abort_lost_count rule "$build/abort_lost_count.log.in"
expect fail abort_lost_reason rule "$build/abort_lost_reason.log.in"
expect fail abort_lost_bank rule "$build/abort_lost_bank.log.in"
expect fail abort_lost_missing rule "$build/abort_lost_missing.log.in"
expect fail abort_decided_before rule "$build/abort_decided_before.log.in"
expect fail abort_decided_after rule "$build/abort_decided_after.log.in"
expect pass abort_in_flight_lost rule "$build/abort_in_flight.log.in"
expect fail abort_in_flight_end rule "$build/abort_in_flight_end.log.in"

# Write the log of a read aborted late at its first chunk, with every chunk
# request and its age, and one variant per broken rule.
late() { compare "$@" --late 1000 --timeline "$build/late_timeline.txt"; }
if python3 tests/scripts/late_logs.py "$build/model.txt" "$build/timeline.txt" "$build/good.log" "$build"; then
  expect pass late_correct late "$build/late.log.in"
  expect fail late_without_option compare "$build/late.log.in"
  expect fail late_none late "$build/late_none.log.in"
  expect fail late_count late "$build/late_count.log.in"
  expect fail late_twice late "$build/late_twice.log.in"
  expect fail late_counter late "$build/late_counter.log.in"
  expect fail late_young late "$build/late_young.log.in"
  expect fail late_unflagged late "$build/late_unflagged.log.in"
  expect fail late_needless late "$build/late_needless.log.in"
  expect fail late_after_record late "$build/late_after_record.log.in"
else
  note "late_logs.py wrote no logs"; failed=$((failed + 1))
fi

# a read named lost must have exactly one lost record
lost_key=$(sed -n 's/^record [0-9]* \([0-9]*\) \([0-9]*\) 0 7 .*/\2:\1/p' "$build/abort.log.in" | head -1)
expect pass lost_read_named rule "$build/abort.log.in" --expect-lost "$lost_key"
first_read=$(sed -n 's/^read \([0-9]*\) \([0-9]*\) 1 .*/\1:\2/p' "$build/model.txt" | head -1)
expect fail lost_read_missing compare "$build/good.log" --expect-lost "$first_read"
expect fail condition_not_reached python3 tests/scripts/make_stimulus.py case tests/cases/requeue.lvc --rows 760 \
  --condition "two_unresolved 12 1" --out "$build/requeue.lvc"
python3 tests/scripts/make_stimulus.py case tests/cases/timeout.lvc --rows 420 --insert "380:hold 1" \
  --insert "396:commit 0" --insert "396:expect_status 0" --insert "396:mask 1 0x0003" --out "$build/timeout.lvc" \
  >/dev/null
"$build/model/lvmodel" run "$build/timeout.lvc" --out "$build/timeout.txt" 2>/dev/null
expect fail status_not_reached python3 tests/scripts/make_stimulus.py stim "$build/timeout.lvc" "$build/timeout.txt" \
  --out "$build/timeout.stim"

# Add to the correct log the event ring of a read with four events or more,
# two READS values with their actions, and a link loss. Each variant breaks
# one of them.
"$build/model/lvmodel" run "$build/case.lvc" --out /dev/null --events "$build/events.txt" 2>/dev/null
ring_read=$(awk '$1 == "event" && $5 == 3 {print $2 ":" $3; exit}' "$build/events.txt")
ring_levels=$(awk -v key="$ring_read" '$1 == "event" && $2 ":" $3 == key && $5 < 4 {printf "%s%s", sep, $6; sep = ","}' \
  "$build/events.txt")
cp "$build/good.log" "$build/ring.log.in"
awk -v key="$ring_read" '$1 == "event" && $2 ":" $3 == key && $5 < 4 {
  print "ring_entry", $2, $3, $5, $6 + ($5 == 0 ? 32768 : 0), 1 }' "$build/events.txt" >>"$build/ring.log.in"
reads_before() { awk -v row="$1" '$6 + 0 < row {n++} END {print n + 0}' "$build/timeline.txt"; }
printf 'action read_count 300 0\nreads_at 300 %d\naction read_count 600 0\nreads_at 600 %d\n' \
  "$(reads_before 300)" "$(reads_before 600)" >>"$build/ring.log.in"
echo 'lock_loss 299 1300 1305 20' >>"$build/ring.log.in"
levels() { compare "$@" --model-events "$build/events.txt" --levels "$ring_read:$ring_levels"; }
ring_variant() { sed "$2" "$build/ring.log.in" >"$build/$1.log.in"; expect fail "$1" levels "$build/$1.log.in"; }
expect pass ring_correct levels "$build/ring.log.in"
ring_variant ring_level 's/^\(ring_entry [0-9]* [0-9]* 1\) [0-9]*/\1 300/'
ring_variant ring_unwritten '0,/^ring_entry/s/ 1$/ 0/'
ring_variant ring_missing '/^ring_entry/d'
ring_variant reads_changed '0,/^reads_at/s/^\(reads_at 300\) [0-9]*/\1 9999/'
ring_variant reads_rise '$ a action read_count 601 0\nreads_at 601 9999'
ring_variant reads_missing '0,/^reads_at/{/^reads_at/d}'
expect fail levels_stated compare "$build/ring.log.in" --model-events "$build/events.txt" --levels "$ring_read:1,2,3,4"
expect fail loss_with_open_read python3 tests/scripts/make_stimulus.py case tests/cases/wide.lvc --rows 900 \
  --link-loss 450 --out "$build/loss.lvc"

# Write the files that a correct host program run would leave, then break
# one thing at a time.
good=$build/program_good
mkdir -p "$good"
python3 tests/scripts/make_stimulus.py case tests/cases/host_program.lvc --timeline "$build/program_timeline.txt" \
  --out "$build/program_case.lvc" >/dev/null
"$build/model/lvmodel" run "$build/program_case.lvc" --out "$build/program_model.txt" 2>/dev/null
python3 - "$build/program_case.lvc" "$build/program_model.txt" "$good" <<'PROGRAM'
import os, sys
sys.path[:0] = ['tests/tb_top', 'tests/scripts']
from compare_records import read_model
from host_program import ADDRESS, STATION, Case
case = Case(sys.argv[1])
reads, order, entries, _ = read_model(sys.argv[2])
folder = sys.argv[3]
records = open(os.path.join(folder, 'records.txt'), 'w')
log = open(os.path.join(folder, 'top.log'), 'w')
for number, (channel, read) in enumerate(order, 1):
    model = reads[(channel, read)]
    sent = 1 if model['decision'] == 2 else 0
    records.write('record %d %d %d %d %d %d %d %d %d %d %d %d\n' % (
        number, channel, read, model['decision'], model['reason'], model['candidate'], model['valid'], model['cost'],
        model['count'], model['bank'], sent, number))
    log.write('record %d %d %d %d %d %d %d %d %d %d %d %d\n' % (
        number, read, channel, model['decision'], model['reason'], model['candidate'], model['valid'], model['bank'],
        sent, model['count'], model['cost'], number))
with open(os.path.join(folder, 'trace.txt'), 'w') as trace:
    trace.write(''.join('trace %d %09x\n' % item for item in sorted(entries.items()) if item[1]))
log.write('echo_dropped enable 7 0\ncommand_after_drop enable 0\n')
log.write('echo_dropped arm 9 %d\ncommand_after_drop arm %d\n' % (case.arm_row, case.arm_row + 9))
log.write('bridge_device %s %s\n' % (STATION.replace(':', ''), ''.join('%02x' % int(b) for b in ADDRESS.split('.'))))
with open(os.path.join(folder, 'state.txt'), 'w') as out:
    for channel, (enable, action) in sorted(case.controls.items()):
        out.write('channel %d %d\n' % (channel, enable | action << 1))
    out.write('register TARGET_MASK_%s %d\nregister REFUSED_WRITES 60\n' % (case.refused[0][1],
                                                                        int(case.refused[0][2], 0)))
with open(os.path.join(folder, 'steps.txt'), 'w') as out:
    out.write('step load passed 12.0\nstep trace_arm passed 10.2\n')
PROGRAM
program_check() {
  python3 tests/tb_top/check_program.py --case "$build/program_case.lvc" --model "$build/program_model.txt" \
    --timeline "$build/program_timeline.txt" --program "$1" --log "$1/top.log" --drop-echo arm,enable
}
program_variant() {
  local name=$1 file=$2 edit=$3
  rm -rf "$build/program_$name"
  cp -r "$good" "$build/program_$name"
  sed -i "$edit" "$build/program_$name/$file"
  expect fail "program_$name" program_check "$build/program_$name"
}
expect pass program_correct program_check "$good"
program_variant cost records.txt '0,/^record/s/^\(record\( [0-9]*\)\{7\}\) [0-9]*/\1 4000/'
program_variant missing records.txt '0,/^record/{/^record/d}'
program_variant gap records.txt '$ a gap 40 2'
program_variant unparsed records.txt '$ a record 1 2'
program_variant wire top.log '0,/^record/{/^record/d}'
program_variant trace trace.txt '0,/^trace/s/^trace \([0-9]*\) .*/trace \1 000000001/'
program_variant stale_trace trace.txt '$ a trace 16383 000000001'
program_variant channel state.txt '0,/^channel/s/ [0-9]*$/ 0/'
program_variant mask state.txt 's/^register TARGET_MASK_1 .*/register TARGET_MASK_1 65535/'
program_variant refusals state.txt 's/^register REFUSED_WRITES .*/register REFUSED_WRITES 0/'
program_variant step steps.txt 's/^step load passed/step load failed/'
program_variant address top.log 's/^bridge_device \(.*\) .*/bridge_device \1 c0a80a02/'
program_variant arm_late top.log 's/^echo_dropped arm \([0-9]*\) .*/echo_dropped arm \1 12/'
program_variant readback_early top.log 's/^command_after_drop arm .*/command_after_drop arm 13/'
program_variant no_enable_drop top.log '/enable/d'
grep -v '^refused' "$build/program_model.txt" >"$build/program_unrefused.txt"
expect fail program_not_refused python3 tests/tb_top/check_program.py --case "$build/program_case.lvc" \
  --model "$build/program_unrefused.txt" --timeline "$build/program_timeline.txt" --program "$good" \
  --log "$good/top.log" --drop-echo arm,enable

# the SDRAM model must catch two refresh commands one cycle apart
note "running the shell smoke test with two refresh commands forced onto the pins"
# The top-level runs share the testbench build of the scenario sets in
# ${BUILD_DIR}/tb/top, whose run.sh keeps it while its sources are unchanged.
top_build=${BUILD_DIR:-$root/build}
expect fail sdram_timing env BUILD_DIR="$top_build" PARALLEL=1 TB_ARGS=+bad_sdram_timing tests/tb_top/run.sh shell
grep -m1 'sdram_model: error' "$build/sdram_timing.log" || { note "the SDRAM model reported nothing"; failed=$((failed + 1)); }

# every reset check of the short reset run must fail on its planted fault
note "running the short reset run with each planted fault"
expect pass planted_faults env BUILD_DIR="$top_build" PARALLEL=${PARALLEL:-3} tests/tb_top/run.sh faults
grep -E '^tb_top: scenario fault_[a-z_]* (passed|FAILED)' "$build/planted_faults.log" | sed 's/^/  /'

echo "selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
