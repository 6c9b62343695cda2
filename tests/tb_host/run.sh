#!/bin/bash
# Host disables and trace reads, then the same with planted faults
set -u
cd "$(dirname "$0")/../.."
root=$PWD
build=${BUILD_DIR:-$root/build}/tb/host
mkdir -p "$build"
passed=0
failed=0

note() { echo "tb_host: $*"; }

command -v iverilog >/dev/null || { note "iverilog not found"; echo "tb_host: 0 passed, 1 failed"; exit 1; }

units="register_block channel_settings event_segmenter trace_capture"

# Each fault is a name, a file, a piece of one line and its replacement. The clean run must
# pass and every faulty run must fail.
faults=(
  "clean###"
  "no_refusal#register_block.sv#(is_disable && !disable_ready)#1'b0"
  "no_handoff_wait#event_segmenter.sv#table_disable_valid && table_disable_ready;#table_disable_valid;"
  "done_in_clear#register_block.sv#trace_done && !trace_clearing;#trace_done;"
  "no_early_clear_bit#trace_capture.sv#clearing || (trace_armed && !armed_q);#clearing;"
  "no_generation_test#trace_capture.sv#trace_armed && trace_generation_0 == arm_generation;#trace_armed;"
)

# build and run one variant, and say whether the testbench and the RTL passed
run_variant() {
  local name=$1 file=$2 original=$3 replacement=$4
  local dir=$build/$name
  rm -rf "$dir"; mkdir -p "$dir"
  local sources="rtl/read_filter/rf_pkg.sv"
  local unit
  for unit in $units; do
    cp "rtl/read_filter/$unit.sv" "$dir/"
    sources="$sources $dir/$unit.sv"
  done
  if [ -n "$file" ]; then
    python3 -c 'import sys; p, a, b = sys.argv[1:]; s = open(p).read(); open(p, "w").write(s.replace(a, b, 1))' \
      "$dir/$file" "$original" "$replacement"
    if cmp -s "$dir/$file" "rtl/read_filter/$file"; then note "fault $name changed nothing"; return 2; fi
  fi
  if ! iverilog -g2012 -s tb_host -o "$dir/tb_host.vvp" $sources rtl/wrappers/asic/*.sv \
       tests/tb_host/tb_host.sv >"$dir/build.log" 2>&1; then
    grep -v 'sorry: constant selects' "$dir/build.log" | head -20; note "build of $name failed"; return 2
  fi
  vvp -n "$dir/tb_host.vvp" >"$dir/sim.log" 2>&1
  grep -E '^tb_host|ERROR|error' "$dir/sim.log" | sed "s/^/  $name: /" | head -12
  grep -q '^tb_host: [0-9]* passed, 0 failed' "$dir/sim.log" && ! grep -q -E 'ERROR|error' "$dir/sim.log"
}

for fault in "${faults[@]}"; do
  IFS='#' read -r name file original replacement <<<"$fault"
  note "running $name"
  run_variant "$name" "$file" "$original" "$replacement"
  status=$?
  if [ "$name" = clean ]; then
    if [ $status -eq 0 ]; then passed=$((passed + 1)); note "clean design passed"
    else failed=$((failed + 1)); note "clean design FAILED"; fi
  elif [ $status -eq 1 ]; then
    passed=$((passed + 1)); note "fault $name caught"
  else
    failed=$((failed + 1)); note "fault $name NOT caught"
  fi
done

echo "tb_host: $passed passed, $failed failed"
[ $failed -eq 0 ]
