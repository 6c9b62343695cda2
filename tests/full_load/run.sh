#!/bin/bash
# Full-load, overload and relock runs of the whole design
set -u
cd "$(dirname "$0")/../.."
root=$PWD
build_root=${BUILD_DIR:-$root/build}
build=$build_root/full_load
mkdir -p "$build"
seed=${SEED:-1}
rows=${ROWS:-3200}
jobs=${JOBS:-3}
band_width=${BAND_WIDTH:-70}
CASE_OPTIONS=()
TB_OPTIONS=()
passed=0
failed=0

note() { echo "full_load: $*"; }
result() {
  if [ "$1" -eq 0 ]; then passed=$((passed + 1)); note "run $2 passed"
  else failed=$((failed + 1)); note "run $2 FAILED"; fi
}
finish() {
  echo "full_load: $passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
}

runs=("$@")
[ ${#runs[@]} -eq 0 ] && runs=(full_load overload flood relock)

case $band_width in
  64|70) ;;
  *) note "BAND_WIDTH must be 64 or 70, not $band_width"; failed=1; finish ;;
esac

for tool in make g++ python3 verilator; do
  command -v "$tool" >/dev/null || { note "$tool not found"; failed=1; finish; }
done

# model
note "building the model"
if ! make -s -C model BUILD_DIR="$build_root" >"$build/model.log" 2>&1; then
  cat "$build/model.log"; failed=1; finish
fi
lvmodel=$build_root/model/lvmodel

# testbench, with the sources of the top-level testbench
rf_files="rtl/read_filter/rf_pkg.sv $(ls rtl/read_filter/*.sv | grep -v rf_pkg.sv)"
shell_files="rtl/shell/reset_sync.sv rtl/shell/eth/eth_pkg.sv $(ls rtl/shell/*.sv rtl/shell/eth/*.sv | grep -v -e reset_sync.sv -e eth_pkg.sv)"
tb_files="tests/tb_top/ecp5_cells.sv tests/models/*.sv tests/full_load/probes.sv tests/full_load/tb_full_load.sv"
primitives="tests/sim_primitives/IDDRX1F.v tests/sim_primitives/DELAYG.v tests/sim_primitives/ODDRX1F.v tests/sim_primitives/EHXPLLL.v
  tests/sim_primitives/OSCG.v"
[ -f tests/sim_primitives/DP16KD.v ] && primitives="$primitives tests/sim_primitives/DP16KD.v"
mkdir -p "$build/include"
: >"$build/include/cells_io.vh"
includes="-I$build/include -I/usr/local/share/yosys/ecp5 -Itests/models"

note "building the testbench with Verilator, $jobs jobs, band width $band_width"
start=$SECONDS
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -j "$jobs" \
     -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" ${THREADS:+--threads $THREADS} \
     --top-module tb_full_load -GBAND_WIDTH="$band_width" -Mdir "$build/obj" -o tb_full_load $includes \
     ${TB_DEFINES:-} \
     $rf_files rtl/wrappers/ecp5/*.sv $shell_files $primitives $tb_files >"$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20; note "build failed"; failed=1; finish
fi
note "build took $((SECONDS - start)) s"

analysis=tests/full_load/analyze.py

# case, model, stimulus and simulation of one run
simulate_run() {
  local name=$1 dir=$2 case_file=$3 run_rows=$4 max_ms=$5 cut_row=$6
  shift 6
  local stim_options=("$@")
  note "run $name: $run_rows rows"
  python3 tests/scripts/make_stimulus.py case "$case_file" --rows "$run_rows" ${cut_row:+--cut-row $cut_row} \
    "${CASE_OPTIONS[@]}" --timeline "$dir/timeline.txt" --counts "$dir/counts.txt" --out "$dir/case.lvc" || return 1
  "$lvmodel" run "$dir/case.lvc" --band-width "$band_width" --out "$dir/model.txt" 2>"$dir/model.log" \
    || { cat "$dir/model.log"; return 1; }
  cat "$dir/model.log"
  python3 tests/scripts/make_stimulus.py stim "$dir/case.lvc" "$dir/model.txt" --counters "${stim_options[@]}" \
    --out "$dir/stim.plain" || return 1
  python3 "$analysis" marks "$dir/stim.plain" --out "$dir/stim.txt" "${MARKS[@]}" || return 1
  local records
  records=$(grep -c '^read' "$dir/model.txt")
  note "run $name: simulating, $records model records"
  local start=$SECONDS
  "$build/obj/tb_full_load" +stim="$dir/stim.txt" +log="$dir/top.log" +probe="$dir/probes.txt" \
    +scenario="$name" +records="$records" +max_ms="$max_ms" "${TB_OPTIONS[@]}" >"$dir/sim.log" 2>&1
  local status=$?
  grep -E '^tb_full_load: (check|[0-9]+ passed)|error' "$dir/sim.log" | head -40
  echo "simulation $((SECONDS - start)) s" >"$dir/wall.txt"
  note "run $name: simulation took $((SECONDS - start)) s, exit $status"
}

run_full_load() {
  local dir=$build/full_load
  rm -rf "$dir"; mkdir -p "$dir"
  python3 gen/casegen.py --preset full_load --seed "$seed" --rows "$rows" --out "$dir/full_load.lvc" || return 1
  MARKS=(--mark "600:window_start" --mark "$((rows - 1)):window_end" --full-trace)
  simulate_run full_load "$dir" "$dir/full_load.lvc" "$rows" $((rows / 5 + 300)) "" || return 1
  note "run full_load: comparing with the model"
  python3 tests/scripts/compare_records.py "$dir/model.txt" "$dir/top.log" --timeline "$dir/timeline.txt" \
    --counts "$dir/counts.txt" --model-log "$dir/model.log" | tail -25
  local compared=${PIPESTATUS[0]}
  python3 "$analysis" report full_load "$dir" --band-width "$band_width"
  local reported=$?
  [ "$compared" -eq 0 ] && [ "$reported" -eq 0 ]
}

# The model runs again on the rows that the design took, with the channels
# cleared at a link loss, since rows the link bridge drops reach no channel.
design_view() {
  local dir=$1
  shift
  python3 "$analysis" design-case "$dir" "$@" --out "$dir/after.lvc" || return 1
  python3 tests/scripts/make_stimulus.py case "$dir/after.lvc" --timeline "$dir/after_timeline.txt" \
    --counts "$dir/after_counts.txt" --out "$dir/after_case.lvc" || return 1
  "$lvmodel" run "$dir/after.lvc" --band-width "$band_width" --out "$dir/after.txt" 2>"$dir/after.log" \
    || { cat "$dir/after.log"; return 1; }
  cat "$dir/after.log"
}

run_overload() {
  local dir=$build/overload
  rm -rf "$dir"; mkdir -p "$dir"
  local wave_events=${WAVE_EVENTS:-128}
  local wave_rows=$((5 * wave_events + 60))
  python3 gen/casegen.py --preset wave --seed "$seed" --events "$wave_events" --rows "$wave_rows" \
    --out "$dir/wave.lvc" || return 1
  MARKS=(--mark "300:window_start" --mark "$((wave_rows - 1)):window_end")
  # The model serves a row's chunks only at the row end, so its own FIFO
  # overflows at other reads than the design's. A deep model FIFO gives
  # every read its decision, and the design's overrun records are set apart.
  CASE_OPTIONS=("--insert=0:fifo_depth 4096")
  simulate_run overload "$dir" "$dir/wave.lvc" "$wave_rows" $((wave_rows / 5 + 260)) "" || return 1
  note "run overload: comparing with the model on the rows that the design took, overrun records apart"
  design_view "$dir" || return 1
  python3 "$analysis" overruns "$dir" --model after.txt --counts after_counts.txt
  local counted=$?
  python3 tests/scripts/compare_records.py "$dir/model.kept" "$dir/top.kept" --timeline "$dir/after_timeline.txt" \
    | tail -25
  local compared=${PIPESTATUS[0]}
  python3 "$analysis" report overload "$dir" --band-width "$band_width" --model after.txt --timeline after_timeline.txt
  local reported=$?
  [ "$counted" -eq 0 ] && [ "$compared" -eq 0 ] && [ "$reported" -eq 0 ]
}

# The wave again, with a disable and a read timeout racing the late rule.
# Channels 1000 to 1019 keep their reads open past their second chunk,
# which waits beyond the dispatch limit in the ready-chunk FIFO. The even
# ones are disabled in row 670 and the odd ones time out at 700 samples in
# row 710. Channels 400 and 401 do the same with a chunk that is served in
# time.
RACE_DISABLES=400,1000,1002,1004,1006,1008,1010,1012,1014,1016,1018
RACE_TIMEOUT=700

run_overload_races() {
  CASE_OPTIONS=("--insert=0:fifo_depth 4096" "--insert=0:read_timeout $RACE_TIMEOUT" --disable "670:$RACE_DISABLES")
  race_run overload_races wave_races 760 "" ""
}

# A wave whose first chunks fill the ready-chunk FIFO, at which the memory
# domain is held in reset for 25 ms through DOMAIN_RESET while the rows go
# on. Reads start before, during and after the reset.
run_overload_reset() {
  CASE_OPTIONS=("--insert=0:fifo_depth 4096")
  race_run overload_reset wave_reset 820 320:memory_reset_full:25000 --memory-reset
}

# One record for every read, each by its rule or equal to the model, on the
# rows that the design took, then the figures of the overload run.
race_run() {
  local name=$1 preset=$2 wave_rows=$3 action=$4 check=$5
  local dir=$build/$name
  rm -rf "$dir"; mkdir -p "$dir"
  python3 gen/casegen.py --preset "$preset" --seed "$seed" --rows "$wave_rows" --out "$dir/wave.lvc" || return 1
  MARKS=(--mark "300:window_start" --mark "$((wave_rows - 1)):window_end")
  TB_OPTIONS=(+chunk_log)
  simulate_run "$name" "$dir" "$dir/wave.lvc" "$wave_rows" $((wave_rows / 5 + 260)) "" ${action:+--at "$action"} \
    || return 1
  note "run $name: checking every read's record on the rows that the design took"
  design_view "$dir" || return 1
  python3 "$analysis" races "$dir" --model after.txt --counts after_counts.txt --timeline after_timeline.txt $check
  local checked=$?
  python3 "$analysis" report "$name" "$dir" --model after.txt --timeline after_timeline.txt
  local reported=$?
  [ "$checked" -eq 0 ] && [ "$reported" -eq 0 ]
}

# Blocks of 10-event reads on every channel between reads that load the
# lanes and the SDRAM. Jobs of partial chunks would show in CHUNKS, JOBS
# and the lane loads against the model.
run_flood() {
  local dir=$build/flood
  local flood_rows=${FLOOD_ROWS:-2000}
  rm -rf "$dir"; mkdir -p "$dir"
  python3 gen/casegen.py --preset flood_full --seed "$seed" --rows "$flood_rows" --out "$dir/flood.lvc" || return 1
  MARKS=(--mark "400:window_start" --mark "$((flood_rows - 1)):window_end")
  simulate_run flood "$dir" "$dir/flood.lvc" "$flood_rows" $((flood_rows / 5 + 300)) "" || return 1
  note "run flood: comparing with the model"
  python3 tests/scripts/compare_records.py "$dir/model.txt" "$dir/top.log" --timeline "$dir/timeline.txt" \
    --counts "$dir/counts.txt" --model-log "$dir/model.log" | tail -25
  local compared=${PIPESTATUS[0]}
  python3 "$analysis" report flood "$dir" --band-width "$band_width"
  local reported=$?
  [ "$compared" -eq 0 ] && [ "$reported" -eq 0 ]
}

run_relock() {
  local dir=$build/relock
  local stop_row=600
  rm -rf "$dir"; mkdir -p "$dir"
  python3 gen/casegen.py --preset full_load --seed "$seed" --rows 1100 --out "$dir/full_load.lvc" || return 1
  MARKS=(--mark "500:window_start" --mark "1099:window_end")
  simulate_run relock "$dir" "$dir/full_load.lvc" 1100 600 "$stop_row" --action link_stop \
    --action-row "$stop_row" || return 1
  note "run relock: comparing with the model on the rows that the design took, every channel cleared at the loss"
  design_view "$dir" --stop-row "$stop_row" || return 1
  python3 tests/scripts/compare_records.py "$dir/after.txt" "$dir/top.log" --timeline "$dir/timeline.txt" \
    --no-trace | tail -25
  local compared=${PIPESTATUS[0]}
  python3 "$analysis" report relock "$dir" --band-width "$band_width" --model after.txt --timeline after_timeline.txt
  local reported=$?
  [ "$compared" -eq 0 ] && [ "$reported" -eq 0 ]
}

# The runs go side by side, each on one core, with its output in its own file.
declare -A pids=()
for name in "${runs[@]}"; do
  case $name in
    full_load|overload|overload_races|overload_reset|flood|relock) ;;
    *) note "unknown run $name"; failed=$((failed + 1)); continue ;;
  esac
  mkdir -p "$build/$name"
  note "starting run $name, output in $build/$name.out"
  "run_$name" >"$build/$name.out" 2>&1 &
  pids[$name]=$!
done
for name in "${!pids[@]}"; do
  wait "${pids[$name]}"
  status=$?
  grep -E '^(report|compare: FAILED|[0-9]+ passed)' "$build/$name.out" | sed "s/^/  $name: /" | head -60
  result $status "$name"
done
finish
