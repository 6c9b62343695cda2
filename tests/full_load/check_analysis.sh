#!/bin/bash
# Overload checks against doctored run folders
set -u
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-$PWD/build}/full_load
work=$build/doctored
analysis=tests/full_load/analyze.py
passed=0
failed=0

note() { echo "check_analysis: $*"; }

# Copy a run folder, apply a sed script to one of its files, and run a check on the copy.
doctor() {
  local run=$1 name=$2 file=$3 script=$4
  rm -rf "$work/$name"
  cp -r "$build/$run" "$work/$name"
  [ -z "$script" ] && return 0
  sed -i "$script" "$work/$name/$file"
  if cmp -s "$build/$run/$file" "$work/$name/$file"; then
    note "$name: the sed script changed nothing in $file"
    return 1
  fi
}

# The correct folder must pass, and each doctored one must fail on the named check.
expect() {
  local want=$1 name=$2 pattern=$3
  shift 3
  "$@" >"$work/$name.log" 2>&1
  local status=$?
  if [ "$want" = pass ] && [ $status -eq 0 ]; then
    passed=$((passed + 1)); note "$name: passes"
  elif [ "$want" = fail ] && [ $status -ne 0 ] && grep -q -- "$pattern" "$work/$name.log"; then
    passed=$((passed + 1)); note "$name: fails on $(grep -m1 -- "$pattern" "$work/$name.log" | sed 's/  */ /g')"
  else
    failed=$((failed + 1)); note "$name: does not $want as it must (exit $status)"; tail -5 "$work/$name.log"
  fi
}

report() { python3 "$analysis" report "$1" "$work/$2" --model after.txt --timeline after_timeline.txt; }
races() { python3 "$analysis" races "$work/$1" --model after.txt --counts after_counts.txt --timeline after_timeline.txt "${@:2}"; }

mkdir -p "$work"
for run in overload overload_races overload_reset; do
  [ -f "$build/$run/after.txt" ] || { note "no finished $run run in $build"; failed=$((failed + 1)); }
done
[ $failed -eq 0 ] || { echo "check_analysis: $passed passed, $failed failed"; exit 1; }

# overload: the worst record latency and LATE_READS
doctor overload overload_good top.log '' && expect pass overload_good '' report overload overload_good
# the last datagram 1 ms later puts its records past 20 ms
last=$(grep -n '^arrival' "$build/overload/probes.txt" | tail -1 | cut -d: -f1)
doctor overload late_datagram probes.txt "${last}s/^\(arrival [0-9]*\) \([0-9]*\)\$/echo \"\1 \$((\2 + 1000000))\"/e" \
  && expect fail late_datagram 'latency of every record, worst.*MISSED' report overload late_datagram
doctor overload late_reads_count top.log 's/^\(counters .*\) \([0-9]*\)$/echo "\1 $((\2 - 1))"/e' \
  && expect fail late_reads_count 'late aborts (LATE_READS).*MISSED' report overload late_reads_count

# races: the disabled and timed-out reads, one record each
doctor overload_races races_good top.log '' && expect pass races_good '' races races_good
disabled=$(awk '$1 == "record" && $6 == 6 && $4 >= 1000 {print; exit}' "$build/overload_races/top.log")
doctor overload_races second_record top.log "/^$disabled\$/{p;s/^\(record [0-9]* [0-9]* [0-9]* [0-9]*\) 6 /\1 8 /}" \
  && expect fail second_record 'no read reported twice: FAILED' races second_record
doctor overload_races dropped_record top.log "/^$disabled\$/d" \
  && expect fail dropped_record 'no read without its record: FAILED' races dropped_record
overrun=$(awk '$1 == "chunk_overrun" {print; exit}' "$build/overload_races/top.log")
doctor overload_races unlogged_overrun top.log "/^$overrun\$/d" \
  && expect fail unlogged_overrun 'chunk overruns and overrun records: FAILED' races unlogged_overrun
timed_out=$(awk '$1 == "record" && $6 == 8 && $4 % 2 == 1 && $4 >= 1000 && $4 < 1020 {print; exit}' "$build/overload_races/top.log")
doctor overload_races timeout_reason top.log "s/^\(${timed_out% 0 8 *} 0\) 8 /\1 4 /" \
  && expect fail timeout_reason 'timeout reads each with one record of the right reason: FAILED' races timeout_reason

# memory reset: the full FIFO, and the reads that start while the memory side is down
doctor overload_reset reset_good top.log '' && expect pass reset_good '' races reset_good --memory-reset
doctor overload_reset fifo_not_full top.log 's/^memory_reset_full 1024 /memory_reset_full 1000 /' \
  && expect fail fifo_not_full 'FIFO full at the memory reset: FAILED' races fifo_not_full --memory-reset
during=$(awk '$1 == "record" && $6 == 7 && $4 >= 1280 && $4 < 1536 {print; exit}' "$build/overload_reset/top.log")
doctor overload_reset decided_while_down top.log "s/^\(${during% 0 7 *} 0\) 7 /\1 3 /" \
  && expect fail decided_while_down 'every record by its rule or equal to the model: FAILED' \
    races decided_while_down --memory-reset
# a chunk overrun with no overrun record, though the memory side was up and the read was there
unrecorded=$(awk '$1 == "chunk_overrun" && ($4 == 0 || $5 == 0) {print; exit}' "$build/overload_reset/top.log")
doctor overload_reset overrun_unrecorded top.log "s/^${unrecorded% * * *} [01] [01] /${unrecorded% * * *} 1 1 /" \
  && expect fail overrun_unrecorded 'chunk overruns and overrun records: FAILED' races overrun_unrecorded --memory-reset
doctor overload_reset unmarked_reset top.log '' && expect fail unmarked_reset 'a memory reset in a run that has none' \
  races unmarked_reset

echo "check_analysis: $passed passed, $failed failed"
[ $failed -eq 0 ]
