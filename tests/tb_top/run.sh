#!/bin/bash
# Top-level testbench: build, run scenarios against the model, compare
set -u
cd "$(dirname "$0")/../.."
root=$PWD
build_root=${BUILD_DIR:-$root/build}/tb
build=$build_root/top
mkdir -p "$build"
simulator=${SIM:-verilator}
passed=0
failed=0

note() { echo "tb_top: $*"; }
result() {
  if [ "$1" -eq 0 ]; then passed=$((passed + 1)); note "scenario $2 passed"
  else failed=$((failed + 1)); note "scenario $2 FAILED"; fi
}
finish() {
  echo "tb_top: $passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
}

scenarios=("$@")
[ ${#scenarios[@]} -eq 0 ] && scenarios=(ci)
if [ "${scenarios[0]}" = all ]; then
  scenarios=(models shell ci crc_errors link_stop link_reset memory_reset_store memory_reset_load core_reset
             transmit_reset requeue disable_queued bank_timeout)
fi

for tool in make g++ python3 $simulator; do
  command -v "${tool/icarus/iverilog}" >/dev/null || { note "$tool not found"; failed=1; finish; }
done

# model
note "building the model"
if ! make -s -C model BUILD_DIR="$build_root" >"$build/model.log" 2>&1; then
  cat "$build/model.log"; failed=1; finish
fi
lvmodel=$build_root/model/lvmodel

# testbench sources
rf_files="rtl/read_filter/rf_pkg.sv $(ls rtl/read_filter/*.sv | grep -v rf_pkg.sv)"
shell_files="rtl/shell/reset_sync.sv rtl/shell/eth/eth_pkg.sv $(ls rtl/shell/*.sv rtl/shell/eth/*.sv | grep -v -e reset_sync.sv -e eth_pkg.sv)"
tb_files="tests/tb_top/ecp5_cells.sv tests/models/*.sv tests/tb_top/tb_top.sv"

# Shadow the Yosys I/O cell file, whose TRELLIS_IO tristates the simulators
# reject. The testbench models BB itself.
mkdir -p "$build/include"
: >"$build/include/cells_io.vh"
includes="-I$build/include -I/usr/local/share/yosys/ecp5"

note "building the testbench with $simulator"
if [ "$simulator" = verilator ]; then
  # The shared PLL model schedules no edge under Verilator, so the stand-in is used.
  note "using tests/tb_top/pll_stand_in.sv in place of tests/sim_primitives/EHXPLLL.v"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -j 8 \
       --top-module tb_top -Mdir "$build/obj" -o tb_top $includes ${TB_DEFINES:-} \
       $rf_files rtl/wrappers/ecp5/*.sv $shell_files tests/sim_primitives/IDDRX1F.v \
       tests/sim_primitives/ODDRX1F.v tests/tb_top/pll_stand_in.sv $tb_files >"$build/build.log" 2>&1; then
    grep -E '%Error' "$build/build.log" | head -20; note "build failed"; failed=1; finish
  fi
  simulate() { "$build/obj/tb_top" "$@"; }
else
  if ! iverilog -g2012 -s tb_top -o "$build/tb_top.vvp" $includes ${TB_DEFINES:-} \
       $rf_files rtl/wrappers/ecp5/*.sv $shell_files tests/sim_primitives/*.v $tb_files >"$build/build.log" 2>&1; then
    head -20 "$build/build.log"; note "build failed"; failed=1; finish
  fi
  simulate() { vvp -n "$build/tb_top.vvp" "$@"; }
fi

# one scenario: case, model, stimulus, simulation, comparison
run_scenario() {
  local name=$1 case_file=$2 rows=$3 action_row=$4
  shift 4
  local dir=$build/$name
  local case_options=() compare_options=() tb_options=()
  local option
  for option in "$@"; do
    case $option in
      case:*) case_options+=("${option#case:}") ;;
      compare:*) compare_options+=("${option#compare:}") ;;
      tb:*) tb_options+=("${option#tb:}") ;;
    esac
  done
  rm -rf "$dir"; mkdir -p "$dir"
  note "scenario $name: $(basename "$case_file"), $rows rows"

  python3 tests/scripts/make_stimulus.py case "$case_file" --rows "$rows" --scenario "$name" \
    --action-row "$action_row" "${case_options[@]}" --out "$dir/case.lvc" || return 1
  "$lvmodel" run "$dir/case.lvc" --out "$dir/model.txt" 2>"$dir/model.log" || { cat "$dir/model.log"; return 1; }
  python3 tests/scripts/make_stimulus.py stim "$dir/case.lvc" "$dir/model.txt" --scenario "$name" \
    --action-row "$action_row" --out "$dir/stim.txt" || return 1
  local records
  records=$(grep -c '^read' "$dir/model.txt")

  # the number of records after a core reset is known only after the run
  [ "$name" = core_reset ] && records=0

  note "scenario $name: simulating, $records model records"
  simulate +stim="$dir/stim.txt" +log="$dir/top.log" +scenario="$name" +records="$records" \
    "${tb_options[@]}" 2>&1 | tee "$dir/sim.log" | grep --line-buffered -E '^tb_top|error|sdram_model' | head -300

  # a core reset starts a second epoch, which the model sees as a fresh start at the logged row
  if [ "$name" = core_reset ]; then
    local first_row
    first_row=$(sed -n 's/^core_reset_row //p' "$dir/top.log")
    if [ -z "$first_row" ]; then
      note "scenario $name: the log names no core reset row"; return 1
    fi
    python3 tests/scripts/make_stimulus.py case "$case_file" --rows "$rows" --after-row "$first_row" \
      --out "$dir/after.lvc" || return 1
    "$lvmodel" run "$dir/after.lvc" --out "$dir/after.txt" 2>>"$dir/model.log" || return 1
    compare_options+=(--after-reset "$dir/after.txt")
  fi
  note "scenario $name: comparing with the model"
  python3 tests/scripts/compare_records.py "$dir/model.txt" "$dir/top.log" "${compare_options[@]}"
}

# shell and models alone, with no stimulus
run_shell() {
  local dir=$build/shell
  rm -rf "$dir"; mkdir -p "$dir"
  echo end >"$dir/stim.txt"
  simulate +stim="$dir/stim.txt" +log="$dir/top.log" +scenario=shell +max_ms=5 2>&1 | tee "$dir/sim.log" \
    | grep --line-buffered -E '^tb_top|error|sdram_model'
  grep -q '^tb_top: [0-9]* passed, 0 failed' "$dir/sim.log"
}

# sensor and eject models against their own decoders
run_models() {
  local dir=$build/models
  rm -rf "$dir"; mkdir -p "$dir"
  if [ "$simulator" = verilator ]; then
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module tb_models \
      -Mdir "$dir/obj" -o tb_models tests/models/sensor_model.sv tests/models/eject_decoder.sv \
      tests/tb_top/tb_models.sv >"$dir/build.log" 2>&1 || { grep %Error "$dir/build.log"; return 1; }
    "$dir/obj/tb_models" | tee "$dir/sim.log" | grep -E '^tb_models|error'
  else
    iverilog -g2012 -s tb_models -o "$dir/tb_models.vvp" tests/models/sensor_model.sv tests/models/eject_decoder.sv \
      tests/tb_top/tb_models.sv >"$dir/build.log" 2>&1 || { cat "$dir/build.log"; return 1; }
    vvp -n "$dir/tb_models.vvp" | tee "$dir/sim.log" | grep -E '^tb_models|error'
  fi
  grep -q '^tb_models: [0-9]* passed, 0 failed' "$dir/sim.log"
}

for scenario in "${scenarios[@]}"; do
  case $scenario in
    models)
      run_models ;;
    shell)
      run_shell ;;
    ci)
      run_scenario ci tests/cases/ci.lvc 900 0 tb:+stall=20 tb:+link_ppm=80 tb:+max_ms=120 ;;
    crc_errors)
      run_scenario crc_errors tests/cases/ci.lvc 900 0 case:--crc-every=7 tb:+max_ms=120 ;;
    link_stop)
      run_scenario link_stop tests/cases/ci.lvc 900 450 compare:--allow-lost tb:+max_ms=130 ;;
    link_reset)
      run_scenario link_reset tests/cases/ci.lvc 900 450 compare:--allow-lost tb:+max_ms=130 ;;
    memory_reset_store)
      run_scenario memory_reset_store tests/cases/ci.lvc 900 600 compare:--allow-lost tb:+max_ms=130 ;;
    memory_reset_load)
      run_scenario memory_reset_load tests/cases/ci.lvc 900 600 compare:--allow-lost tb:+max_ms=130 ;;
    core_reset)
      run_scenario core_reset tests/cases/ci.lvc 1600 600 compare:--no-trace compare:--expect-epoch tb:+max_ms=220 ;;
    transmit_reset)
      run_scenario transmit_reset tests/cases/ci.lvc 900 600 compare:--allow-gap compare:--expect-gap tb:+max_ms=130 ;;
    requeue|disable_queued|bank_timeout)
      # These need chunk service held off for many rows, which takes a test input on the scheduler.
      note "scenario $scenario needs a hold input on the chunk scheduler, which the RTL does not have yet"
      false ;;
    *)
      note "unknown scenario $scenario"; false ;;
  esac
  result $? "$scenario"
done
finish
