#!/bin/bash
# Run the CI set in four parallel groups and summarize
set -u
cd "$(dirname "$0")/.."
logs=${BUILD_DIR:-$PWD/build}/ci_logs
mkdir -p "$logs"
rm -f "$logs"/*.status

step() {
  local name=$1
  shift
  echo "tests: $name started"
  local start=$SECONDS
  if "$@" >"$logs/$name.log" 2>&1; then
    echo pass >"$logs/$name.status"
  else
    echo fail >"$logs/$name.status"
  fi
  echo "tests: $name $(cat "$logs/$name.status") after $((SECONDS - start)) s"
}

# Simulation checks, top-level scenarios, synthesis and planted faults side
# by side. The nine top-level scenarios run at once, since the longest sets
# the time of the whole run. The record checks wait for the top-level
# testbench build under its lock and run their planted faults and the SDRAM
# timing run on that build.
(
  step lint scripts/lint.sh
  step host-program make host-program-test
  step model-check make -C model check
  step lane-test tests/tb_lane/run.sh
  step host-test tests/tb_host/run.sh
  step link-test tests/tb_link/run.sh
  step eth-reset-test tests/tb_eth_reset/run.sh
  step eject-test tests/tb_eject/run.sh
  step reset-test tests/shell/reset_test.sh
  step record-checks tests/scripts/selftest.sh
) &
( step top-test env PARALLEL=9 tests/tb_top/run.sh ci_set ) &
(
  step reset-rule tests/scripts/reset_rule.sh
  step synth-pack make -C syn/top synth pack
  step resets make -C syn/top resets
) &
( step mutants tests/mutants/run.sh ) &
wait

passed=0
failed=0
for name in lint host-program model-check lane-test host-test link-test eth-reset-test eject-test reset-test record-checks \
    top-test reset-rule synth-pack resets mutants; do
  status=$(cat "$logs/$name.status" 2>/dev/null || echo missing)
  echo "tests: ---- $name: $status, last lines of $logs/$name.log"
  tail -n 12 "$logs/$name.log" 2>/dev/null | sed 's/^/  /'
  if [ "$status" = pass ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
