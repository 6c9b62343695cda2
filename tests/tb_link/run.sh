#!/bin/bash
# Link losses at the read_filter boundary, or with planted faults (run.sh faults)
set -u
cd "$(dirname "$0")/../.."
root=$PWD
build=${BUILD_DIR:-$root/build}/tb/link
mkdir -p "$build"

note() { echo "tb_link: $*"; }
give_up() { note "$*"; echo "tb_link: 0 passed, 1 failed"; exit 1; }

for tool in verilator make g++ timeout stdbuf python3; do
  command -v $tool >/dev/null || give_up "$tool not found"
done

# Build and run the testbench on one copy of rtl/. Returns 0 when every
# check passed, 1 when a check failed and 2 when the run did not finish.
run_testbench() {
  local rtl=$1 dir=$2
  [ -f "$rtl/read_filter/read_filter.sv" ] || { note "no read_filter in $rtl"; return 2; }
  local sources="$rtl/read_filter/rf_pkg.sv $(ls "$rtl"/read_filter/*.sv | grep -v rf_pkg.sv) $rtl/wrappers/asic/*.sv
    tests/sim_primitives/IDDRX1F.v tests/models/sensor_model.sv tests/tb_link/tb_link.sv"

  note "building with Verilator from $rtl"
  rm -rf "$dir/obj"
  mkdir -p "$dir"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j ${JOBS:-3} \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1" --top-module tb_link -Mdir "$dir/obj" -o tb_link \
    $sources >"$dir/build.log" 2>&1 || { grep %Error "$dir/build.log" | head -20; note "build failed"; return 2; }

  # Run with a wall-clock limit besides the testbench's own, and with line
  # buffering, so that a stopped run still shows how far it came.
  note "running"
  timeout ${TIME_LIMIT:-300} stdbuf -oL "$dir/obj/tb_link" 2>&1 | tee "$dir/sim.log" | grep --line-buffered '^tb_link: .*:'
  local status=${PIPESTATUS[0]}
  [ $status -eq 124 ] && { note "simulation stopped after ${TIME_LIMIT:-300} s"; return 2; }
  local result
  result=$(grep -E '^tb_link: [0-9]+ passed, [0-9]+ failed$' "$dir/sim.log")
  [ -n "$result" ] || { note "no result line, simulation exit status $status"; return 2; }
  echo "$result"
  [ $status -eq 0 ] || { note "simulation exit status $status"; return 2; }
  case $result in
    *" 0 failed") return 0 ;;
    *) return 1 ;;
  esac
}

# the testbench on rtl/, or on the copy that RTL_DIR names
if [ "${1:-}" != faults ]; then
  rtl=$(cd "${RTL_DIR:-rtl}" 2>/dev/null && pwd) || give_up "no folder ${RTL_DIR:-rtl}"
  run_testbench "$rtl" "$build"
  status=$?
  [ $status -eq 2 ] && give_up "the testbench did not run to its end"
  exit $status
fi

# Each fault is a name, a file under rtl/read_filter, a piece of one line and
# its replacement. Every faulty copy must fail.
faults=(
  "watch_80#link_monitor.sv#WATCH_CYCLES = 50,#WATCH_CYCLES = 80,"
  "lock_4000#link_monitor.sv#LOCK_CYCLES  = 5000#LOCK_CYCLES  = 4000"
  "reset_not_loss#link_monitor.sv#if (!locked || reset_seen || #if (!locked || "
  "reset_in_wait_is_marker#link_monitor.sv#else if (marker_seen) state#else if (marker_seen || reset_seen) state"
  "hold_to_up#link_monitor.sv#else                                         state      <= LINK_WAIT;#else state <= LINK_UP;"
  "start_up#link_monitor.sv#      state       <= LINK_WAIT;#      state       <= LINK_UP;"
  "no_hold#link_monitor.sv#link_hold_reset <= state == LINK_HOLD;#link_hold_reset <= 1'b0;"
  "toggle_reset#link_receiver.sv#if (rst_link_n && word_valid && marker_count == 3'd7)#if (!rst_link_n) marker_flag <= 1'b0; else if (word_valid && marker_count == 3'd7)"
  "no_row_count#link_receiver.sv#        row_received <= 1'b1;#        row_received <= 1'b0;"
  "losses_not_counted#register_block.sv#eject_sent, link_lost, refused#eject_sent, 1'b0, refused"
  "counters_kept#register_block.sv#if (!rst_core_n)         counter[i] <= '0;#if (1'b0)         counter[i] <= '0;"
  "status_link_down#register_block.sv#mem_up, link_up, bank_bound#mem_up, 1'b0, bank_bound"
)

passed=0
failed=0
for fault in "${faults[@]}"; do
  IFS='#' read -r name file original replacement <<<"$fault"
  dir=$build/faults/$name
  note "fault $name"
  rm -rf "$dir"; mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  python3 -c 'import sys; p, a, b = sys.argv[1:]; s = open(p).read(); open(p, "w").write(s.replace(a, b, 1))' \
    "$dir/rtl/read_filter/$file" "$original" "$replacement"
  if cmp -s "$dir/rtl/read_filter/$file" "rtl/read_filter/$file"; then
    failed=$((failed + 1)); note "fault $name changed nothing"; continue
  fi
  run_testbench "$dir/rtl" "$dir" | grep -E 'FAILED|^tb_link: [0-9]+ passed|time-out|simulation stopped|no result|build failed|no read_filter' | sed "s/^tb_link: /  $name: /"
  case ${PIPESTATUS[0]} in
    1) passed=$((passed + 1)); note "fault $name caught" ;;
    0) failed=$((failed + 1)); note "fault $name NOT caught" ;;
    *) failed=$((failed + 1)); note "fault $name did not run to its end" ;;
  esac
  rm -rf "$dir/obj"
done

echo "tb_link: $passed passed, $failed failed"
[ $failed -eq 0 ]
