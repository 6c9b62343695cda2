#!/bin/bash
# PLL model test in Icarus and Verilator
set -u
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-$PWD/build}/shell/pll_tb
mkdir -p "$build"
sources="tests/shell/pll_tb.sv rtl/shell/clocks.sv ${PLL_MODEL:-tests/sim_primitives/EHXPLLL.v}"
passed=0
failed=0

# check one log for the pass line
result() {
  if grep -q '^pll_tb: PASS' "$build/$1.log"; then passed=$((passed + 1)); echo "pll_test: $1 passed"
  else failed=$((failed + 1)); echo "pll_test: $1 FAILED"; fi
}

echo "pll_test: icarus"
if iverilog -g2012 -s pll_tb -o "$build/pll_tb.vvp" $sources; then
  vvp -n "$build/pll_tb.vvp" | tee "$build/icarus.log"
else
  : >"$build/icarus.log"
fi
result icarus

echo "pll_test: verilator"
if verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Werror-INITIALDLY \
     --top-module pll_tb -Mdir "$build/obj" -o pll_tb $sources >"$build/verilator_build.log" 2>&1; then
  "$build/obj/pll_tb" | tee "$build/verilator.log"
else
  grep -A3 '%Error' "$build/verilator_build.log" | head -20
  : >"$build/verilator.log"
fi
result verilator

echo "pll_test: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
