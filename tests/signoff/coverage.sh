#!/bin/bash
# Line coverage of the RTL over the top-level scenarios and the full-load runs
set -u
cd "$(dirname "$0")/../.."
root=$PWD
build_root=${BUILD_DIR:-$root/build}
build=$build_root/signoff/coverage
mkdir -p "$build"
status=0

note() { echo "coverage: $*"; }

for tool in verilator verilator_coverage python3; do
  command -v "$tool" >/dev/null || { note "$tool not found"; note "FAILED"; exit 1; }
done

# run every scenario with a coverage build, unless RERUN=0 keeps the last data
if [ "${RERUN:-1}" != 0 ]; then
  rm -rf "$build/tb/top"
  note "running tests/tb_top/run.sh all with line coverage, ${PARALLEL:-3} at a time"
  COVERAGE=1 JOBS=${JOBS:-3} PARALLEL=${PARALLEL:-3} BUILD_DIR="$build" tests/tb_top/run.sh all \
    >"$build/scenarios.log" 2>&1
  scenario_status=$?
  grep -E '^tb_top: (scenario .* (passed|FAILED)|[0-9]+ passed)' "$build/scenarios.log"
  if [ $scenario_status -ne 0 ]; then
    note "scenario set FAILED, its coverage is still merged"
    status=1
  fi
fi

# a kept run counts its failed scenarios too
if [ "${RERUN:-1}" = 0 ] && grep -q '^tb_top: scenario [a-z0-9_]* FAILED$' "$build/scenarios.log" 2>/dev/null; then
  note "scenario set of the kept run has failures: $(sed -n 's/^tb_top: scenario \([a-z0-9_]*\) FAILED$/\1/p' "$build/scenarios.log" | tr '\n' ' ')"
  status=1
fi

# Each scenario but models, which builds the sensor and eject models alone,
# must have written its data.
scenarios=$(sed -n 's/^tb_top: scenario \([a-z0-9_]*\) \(passed\|FAILED\)$/\1/p' "$build/scenarios.log" | sort -u)
[ -n "$scenarios" ] || { note "no scenario result in $build/scenarios.log"; note "FAILED"; exit 1; }
files=()
for scenario in $scenarios; do
  [ "$scenario" = models ] && continue
  file=$build/tb/top/$scenario/coverage.dat
  if [ -s "$file" ]; then files+=("$file")
  else note "scenario $scenario wrote no coverage data"; status=1; fi
done
note "${#files[@]} scenario data files"
[ ${#files[@]} -gt 0 ] || { note "FAILED"; exit 1; }

# merge, annotate and count one set of data files
report() {
  local name=$1
  shift
  local out=$build/$name
  mkdir -p "$out"
  verilator_coverage --write "$out/merged.dat" "$@" >"$out/merge.log" 2>&1 \
    || { cat "$out/merge.log"; note "$name: merge failed"; return 1; }
  verilator_coverage --write-info "$out/merged.info" "$out/merged.dat" >>"$out/merge.log" 2>&1 \
    || { cat "$out/merge.log"; note "$name: info failed"; return 1; }
  rm -rf "$out/annotated"
  verilator_coverage --annotate "$out/annotated" --annotate-min 1 "$out/merged.dat" >>"$out/merge.log" 2>&1 \
    || { cat "$out/merge.log"; note "$name: annotation failed"; return 1; }
  python3 tests/signoff/coverage_report.py "$out/merged.info" --root "$root" --name "$name" \
    --uncovered "$out/uncovered.txt" | tee "$out/report.txt"
  local result=${PIPESTATUS[0]}
  note "$name: uncovered lines in $out/uncovered.txt, annotated sources in $out/annotated"
  return "$result"
}

note "scenario set"
report scenarios "${files[@]}" || status=1

# Merge the full-load runs when their coverage data exists. Their build
# must be made with --coverage-line as well.
full_load=()
for file in ${FULL_LOAD_COVERAGE:-$build_root/full_load/*/coverage.dat $build_root/full_load/coverage.dat}; do
  [ -s "$file" ] && full_load+=("$file")
done
if [ ${#full_load[@]} -eq 0 ]; then
  note "full-load coverage data not found, so there is no merged figure"
else
  note "scenario set with ${#full_load[@]} full-load data files"
  report with_full_load "${files[@]}" "${full_load[@]}" || status=1
fi

[ $status -eq 0 ] && note "PASS" || note "FAILED"
exit $status
