#!/bin/bash
# Lane and top-level testbenches
set -u
cd "$(dirname "$0")/.."
passed=0
failed=0

step() {
  local name=$1
  shift
  echo "run_all: $name"
  if "$@"; then
    passed=$((passed + 1)); echo "run_all: $name passed"
  else
    failed=$((failed + 1)); echo "run_all: $name FAILED"
  fi
}

step "lane testbench" tests/tb_lane/run.sh
step "checks of the top-level checks" tests/scripts/selftest.sh
step "top-level testbench" env PARALLEL=${PARALLEL:-3} tests/tb_top/run.sh models shell ci ${TOP_SCENARIOS:-}

echo "run_all: $passed passed, $failed failed"
[ $failed -eq 0 ]
