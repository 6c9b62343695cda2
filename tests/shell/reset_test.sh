#!/bin/bash
# Reset button testbench in Verilator
set -u
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-$PWD/build}/shell/reset_tb
mkdir -p "$build"
sources="tests/shell/reset_tb.sv rtl/shell/reset_sync.sv ${RESET_CONTROL:-rtl/shell/reset_control.sv} tests/sim_primitives/OSCG.v"
log=$build/verilator.log
: >"$log"
command -v verilator >/dev/null || { echo "reset_test: verilator not found"; echo "reset_test: 0 passed, 1 failed"; exit 1; }

# build and run
echo "reset_test: building $sources"
if verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "${JOBS:-2}" \
     -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
     --top-module reset_tb -Mdir "$build/obj" -o reset_tb $sources >"$build/build.log" 2>&1; then
  echo "reset_test: simulating about 70 ms"
  "$build/obj/reset_tb" | tee "$log"
else
  grep -A3 '%Error' "$build/build.log" | head -20
fi

# the run passes only with its summary line and no failed check
if grep -q '^reset_tb: [0-9]* passed, 0 failed' "$log" && ! grep -q 'FAIL' "$log"; then
  echo "reset_test: 1 passed, 0 failed"
else
  echo "reset_test: 0 passed, 1 failed"
  exit 1
fi
