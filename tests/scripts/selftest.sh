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
"$build/model/lvmodel" run tests/cases/ci.lvc --out "$build/model.txt" 2>/dev/null

# Write the log that a correct run would give: every model read as a
# record, an eject for each eject decision, and the trace entries.
python3 - "$build/model.txt" "$build/good.log" <<'EOF'
import sys
number = 0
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
            number += 1
        elif words[0] == 'trace':
            entry = int(words[4], 16)
            log.write('trace_entry %d %d %d\n' % (int(words[3]), entry & 0xFFFFFFFF, entry >> 32))
    log.write('summary rows 0\n')
EOF
compare() { python3 tests/scripts/compare_records.py "$build/model.txt" "$@"; }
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

# the SDRAM model must catch two refresh commands one cycle apart
note "running the shell smoke test with two refresh commands forced onto the pins"
expect fail sdram_timing env BUILD_DIR="$build" TB_DEFINES=+define+TB_BAD_SDRAM_TIMING tests/tb_top/run.sh shell
grep -m1 'sdram_model: error' "$build/sdram_timing.log" || { note "the SDRAM model reported nothing"; failed=$((failed + 1)); }

echo "selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]
