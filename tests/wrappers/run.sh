#!/bin/bash
# Prototype ram_2rw against the behavioural model, in Icarus and Verilator
set -u
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-$PWD/build}/tb/wrappers
wrapper=${WRAPPER:-rtl/wrappers/ecp5/ram_2rw.sv}
mkdir -p "$build"
passed=0
failed=0

note() { echo "ram_2rw: $*"; }

for tool in iverilog vvp verilator; do
  command -v $tool >/dev/null || { note "$tool not found"; echo "ram_2rw: 0 passed, 1 failed"; exit 1; }
done

# rename the behavioural model so that both builds sit in one testbench
sed 's/^module ram_2rw /module ram_2rw_model /' rtl/wrappers/asic/ram_2rw.sv >"$build/ram_2rw_model.sv"
sources="tests/wrappers/ram_2rw_tb.sv $build/ram_2rw_model.sv $wrapper tests/sim_primitives/DP16KD.v"

# the shapes in the design, then one of each block width
for shape in 10:2048 24:1024 2:2048 16:2048 20:1024 5:4096 3:8192 1:16384; do
  width=${shape%:*}
  depth=${shape#*:}
  for simulator in icarus verilator; do
    name="$simulator ${width}x$depth"
    log="$build/${simulator}_${width}x$depth.log"
    if [ $simulator = icarus ]; then
      iverilog -g2012 -s ram_2rw_tb -P ram_2rw_tb.WIDTH=$width -P ram_2rw_tb.DEPTH=$depth \
        -o "$build/tb_${width}x$depth.vvp" $sources >"$log" 2>&1 \
        && vvp -n "$build/tb_${width}x$depth.vvp" >>"$log" 2>&1
    else
      verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ram_2rw_tb \
        -GWIDTH=$width -GDEPTH=$depth -Mdir "$build/obj_${width}x$depth" -o tb $sources >"$log" 2>&1 \
        && "$build/obj_${width}x$depth/tb" >>"$log" 2>&1
    fi
    if grep -q "ram_2rw_tb: PASS" "$log"; then
      passed=$((passed + 1)); note "$name passed, $(grep -o '[0-9]* same-address' "$log" | cut -d' ' -f1) collisions"
    else
      failed=$((failed + 1)); note "$name FAILED, see $log"; grep -E "ram_2rw_tb|rror" "$log" | head -5
    fi
  done
done

echo "ram_2rw: $passed passed, $failed failed"
[ $failed -eq 0 ]
