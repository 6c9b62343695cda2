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
  # longest first, so that the parallel runs end together
  scenarios=(core_reset_load core_reset memory_reset_load mixed host_program host_program_plain ci_ethernet ci_core
             ci_memory ci ci_link bank_held crc_errors link_stop link_reset memory_reset_store transmit_reset
             start_in_flight start_in_flight_disable requeue disable_queued memory_reset_held flood bank_timeout ci_short
             single_target disable_burst trace_ready trace_rearm late resets mean_wrap relock_in_row models shell
             core_reset_hold)
elif [ "${scenarios[0]}" = ci_set ]; then
  scenarios=(mixed host_program ci_ethernet ci_core ci_memory ci_link ci late resets mean_wrap relock_in_row)
  count_state_loads=1
elif [ "${scenarios[0]}" = faults ]; then
  scenarios=(fault_sdram_late fault_power_up_marker fault_replay_status fault_transmit_subscription fault_core_first_access
             fault_receive_first_access fault_memory_reset_write fault_memory_first_request fault_link_first_row
             fault_link_monitor_blind)
elif [ "${scenarios[0]}" = host_faults ]; then
  scenarios=(fault_host_blind_arm fault_host_record_drop)
fi

for tool in make g++ python3 flock sha256sum $simulator; do
  command -v "${tool/icarus/iverilog}" >/dev/null || { note "$tool not found"; failed=1; finish; }
done

# one build at a time in this folder, the model's and the testbench's
exec 9>"$build/build.lock"
flock 9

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
bridge_files=tests/models/udp_bridge.c

# WRAPPERS=asic builds with the behavioural ASIC wrappers in place of the prototype ones
wrappers=rtl/wrappers/${WRAPPERS:-ecp5}
[ -d "$wrappers" ] || { note "no wrapper folder $wrappers"; failed=1; finish; }

# Shadow the Yosys I/O cell file, whose TRELLIS_IO tristates the simulators
# reject. The testbench models BB itself.
mkdir -p "$build/include"
: >"$build/include/cells_io.vh"
includes="-I$build/include -I/usr/local/share/yosys/ecp5 -Itests/models"

build_testbench() {
  note "building the testbench with $simulator"
  if [ "$simulator" = verilator ]; then
    # compile the simulation with -O2 in place of the default -Os
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -j ${JOBS:-8} \
      -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" ${COVERAGE:+--coverage-line} \
      --top-module tb_top -Mdir "$build/obj" -o tb_top $includes ${TB_DEFINES:-} -DHOST_BRIDGE $bridge_files \
      $rf_files $wrappers/*.sv $shell_files tests/sim_primitives/IDDRX1F.v \
      tests/sim_primitives/DELAYG.v tests/sim_primitives/ODDRX1F.v tests/sim_primitives/EHXPLLL.v \
      tests/sim_primitives/OSCG.v tests/sim_primitives/DP16KD.v $tb_files >"$build/build.log" 2>&1 \
      || { grep -E '%Error' "$build/build.log" | head -20; return 1; }
  else
    iverilog -g2012 -s tb_top -o "$build/tb_top.vvp" $includes ${TB_DEFINES:-} \
      $rf_files $wrappers/*.sv $shell_files tests/sim_primitives/IDDRX1F.v tests/sim_primitives/ODDRX1F.v \
      tests/sim_primitives/DELAYG.v tests/sim_primitives/EHXPLLL.v tests/sim_primitives/OSCG.v tests/sim_primitives/DP16KD.v \
      $tb_files \
      >"$build/build.log" 2>&1 || { grep -v 'sorry: constant selects' "$build/build.log" | head -20; return 1; }
  fi
}
simulate() {
  if [ "$simulator" = verilator ]; then "$build/obj/tb_top" "$@"; else vvp -n "$build/tb_top.vvp" "$@"; fi
}

# The build is kept while the content of its sources, its options and the
# simulator's version stay the same, so that scenario sets run one after
# the other, or side by side under the lock, share one build.
stamp=$({ echo "$simulator ${COVERAGE:-} ${TB_DEFINES:-} $wrappers"; "${simulator/icarus/iverilog}" -V 2>&1 | head -1
          cat $rf_files $wrappers/*.sv $shell_files tests/sim_primitives/*.v $tb_files $bridge_files tests/models/*.svh \
            /usr/local/share/yosys/ecp5/*.vh; } | sha256sum | cut -d' ' -f1)
if [ -f "$build/build.stamp" ] && [ "$(cat "$build/build.stamp")" = "$stamp" ]; then
  note "the testbench build of these sources is kept"
else
  rm -f "$build/build.stamp"
  build_testbench || { note "build failed"; failed=1; finish; }
  echo "$stamp" >"$build/build.stamp"
fi
flock -u 9

# one scenario: case, model, stimulus, simulation, comparison
run_scenario() {
  local name=$1 case_file=$2 rows=$3
  shift 3
  local dir=$build/$name
  local case_options=() stim_options=() compare_options=() tb_options=()
  local option
  for option in "$@"; do
    case $option in
      case:*) case_options+=("${option#case:}") ;;
      stim:*) stim_options+=("${option#stim:}") ;;
      compare:*) compare_options+=("${option#compare:}") ;;
      tb:*) tb_options+=("${option#tb:}") ;;
    esac
  done
  rm -rf "$dir"; mkdir -p "$dir"
  note "scenario $name: $(basename "$case_file"), $rows rows"

  python3 tests/scripts/make_stimulus.py case "$case_file" --rows "$rows" "${case_options[@]}" \
    --timeline "$dir/timeline.txt" --counts "$dir/counts.txt" --out "$dir/case.lvc" || return 1
  "$lvmodel" run "$dir/case.lvc" --out "$dir/model.txt" --events "$dir/events.txt" 2>"$dir/model.log" \
    || { cat "$dir/model.log"; return 1; }
  python3 tests/scripts/make_stimulus.py stim "$dir/case.lvc" "$dir/model.txt" "${stim_options[@]}" --counters \
    --events "$dir/events.txt" --out "$dir/stim.txt" || return 1
  local records
  records=$(grep -c '^read' "$dir/model.txt")

  # the number of records after a core reset is known only after the run
  case $name in core_reset*|ci_core|resets|fault_*) records=0 ;; esac

  note "scenario $name: simulating, $records model records"
  local start=$SECONDS
  simulate +stim="$dir/stim.txt" +log="$dir/top.log" +scenario="$name" +records="$records" \
    ${COVERAGE:+"+verilator+coverage+file+$dir/coverage.dat"} \
    "${tb_options[@]}" ${TB_ARGS:-} 2>&1 | tee "$dir/sim.log" | grep --line-buffered -E '^tb_top|error|sdram_model' \
    | head -300
  note "scenario $name: simulation took $((SECONDS - start)) s"

  # a planted fault passes when the check that it breaks fails
  case $name in fault_*)
    local check_name=${compare_options[0]#--check=}
    if grep -q "^check $check_name failed" "$dir/top.log"; then
      note "scenario $name: check $check_name fails as it must"; return 0
    fi
    note "scenario $name: check $check_name did not fail"; return 1 ;;
  esac

  # only the testbench checks of a short reset run
  if [ "$name" = resets ]; then
    grep -q '^tb_top: [0-9]* passed, 0 failed' "$dir/sim.log"
    return
  fi

  # a core reset starts a second epoch, which the model sees as a fresh start at the logged row
  if grep -q '^core_reset_row' "$dir/top.log"; then
    local first_row
    first_row=$(sed -n 's/^core_reset_row //p' "$dir/top.log")
    python3 tests/scripts/make_stimulus.py case "$case_file" --rows "$rows" --after-row "$first_row" \
      "${case_options[@]}" --out "$dir/after.lvc" || return 1
    "$lvmodel" run "$dir/after.lvc" --out "$dir/after.txt" 2>>"$dir/model.log" || return 1
    compare_options+=(--after-reset "$dir/after.txt")
  fi
  note "scenario $name: comparing with the model"
  python3 tests/scripts/compare_records.py "$dir/model.txt" "$dir/top.log" --timeline "$dir/timeline.txt" \
    --model-events "$dir/events.txt" "${compare_options[@]}"
}

# Every scenario reads the counters at the end, and one with no reset
# compares them with the case and the model.
counted() {
  echo compare:--counts="$build/$1/counts.txt" compare:--model-log="$build/$1/model.log"
}

# The host program drives the design through the UDP bridge while the
# testbench sends the case's rows, as far as the program lets it.
run_host_program() {
  local name=$1 case_file=$2
  shift 2
  local dir=$build/$name
  local program=host/levanter drop_echo=arm,enable fault_check="" option
  local tb_options=()
  for option in "$@"; do
    case $option in
      program:*) program=${option#program:} ;;
      drop_echo:*) drop_echo=${option#drop_echo:} ;;
      check:*) fault_check=${option#check:} ;;
      tb:*) tb_options+=("${option#tb:}") ;;
    esac
  done
  rm -rf "$dir"; mkdir -p "$dir/program"
  if [ "$simulator" != verilator ]; then
    note "scenario $name: the UDP bridge needs the Verilator build"; return 1
  fi
  python3 tests/scripts/make_stimulus.py case "$case_file" --timeline "$dir/timeline.txt" --counts "$dir/counts.txt" \
    --out "$dir/case.lvc" || return 1
  "$lvmodel" run "$dir/case.lvc" --out "$dir/model.txt" 2>"$dir/model.log" || { cat "$dir/model.log"; return 1; }
  python3 tests/scripts/make_stimulus.py stim "$dir/case.lvc" "$dir/model.txt" --host-program --counters \
    --out "$dir/stim.txt" || return 1
  local records
  records=$(grep -c '^read' "$dir/model.txt")

  # the bridge takes free ports and logs them
  note "scenario $name: simulating, $records model records, the program beside it"
  local start=$SECONDS
  "$build/obj/tb_top" +stim="$dir/stim.txt" +log="$dir/top.log" +scenario="$name" +records="$records" \
    +host_bridge=0 ${drop_echo:++drop_echo=$drop_echo} +max_ms=400 \
    ${COVERAGE:+"+verilator+coverage+file+$dir/coverage.dat"} "${tb_options[@]}" ${TB_ARGS:-} \
    >"$dir/sim.log" 2>&1 &
  local simulation=$!
  tail -n +1 -f --pid=$simulation "$dir/sim.log" | grep --line-buffered -E '^(tb_top|rgmii_host)|error' &
  local ports=""
  while [ -z "$ports" ] && kill -0 $simulation 2>/dev/null && [ $((SECONDS - start)) -lt 600 ]; do
    sleep 1
    ports=$(sed -n 's/^tb_top: bridge ports //p' "$dir/sim.log" 2>/dev/null)
  done
  if [ -z "$ports" ]; then
    note "scenario $name: the bridge did not open"; kill $simulation 2>/dev/null; wait $simulation; return 1
  fi
  set -- $ports
  timeout 1800 python3 tests/tb_top/host_program.py --case "$dir/case.lvc" --model "$dir/model.txt" \
    --data-port "$1" --control-port "$2" --simulation $simulation --out "$dir/program" --program "$program" 2>&1 \
    | tee "$dir/program.log"

  # the program sends its end, but a program that died has not
  python3 -c 'import socket, sys; socket.socket(socket.AF_INET, socket.SOCK_DGRAM).sendto(b"end", ("127.0.0.1", int(sys.argv[1])))' "$2"
  local waited=0
  while kill -0 $simulation 2>/dev/null && [ $waited -lt 300 ]; do sleep 1; waited=$((waited + 1)); done
  if kill -0 $simulation 2>/dev/null; then
    note "scenario $name: the simulation did not end 300 s after the program, stopped"; kill $simulation
  fi
  wait $simulation
  note "scenario $name: simulation took $((SECONDS - start)) s"

  note "scenario $name: comparing with the model"
  python3 tests/scripts/compare_records.py "$dir/model.txt" "$dir/top.log" --timeline "$dir/timeline.txt" --no-trace \
    $(counted "$name" | sed 's/compare://g') >"$dir/compare.log" 2>&1
  local compared=$?
  cat "$dir/compare.log"
  python3 tests/tb_top/check_program.py --case "$dir/case.lvc" --model "$dir/model.txt" \
    --timeline "$dir/timeline.txt" --program "$dir/program" --log "$dir/top.log" --drop-echo "$drop_echo" \
    >"$dir/check.log" 2>&1
  local checked=$?
  cat "$dir/check.log"

  # a planted fault passes when the check that it breaks fails and the testbench's own view holds
  if [ -n "$fault_check" ]; then
    if [ $compared -eq 0 ] && grep -q "^check_program: FAILED $fault_check " "$dir/check.log"; then
      note "scenario $name: check $fault_check fails as it must"; return 0
    fi
    note "scenario $name: check $fault_check did not fail"; return 1
  fi
  [ $compared -eq 0 ] && [ $checked -eq 0 ]
}

# shell and models alone, with no stimulus
run_shell() {
  local name=$1
  local dir=$build/$name
  rm -rf "$dir"; mkdir -p "$dir"
  echo end >"$dir/stim.txt"
  simulate +stim="$dir/stim.txt" +log="$dir/top.log" +scenario="$name" +max_ms=5 \
    ${COVERAGE:+"+verilator+coverage+file+$dir/coverage.dat"} ${TB_ARGS:-} 2>&1 | tee "$dir/sim.log" \
    | grep --line-buffered -E '^tb_top|error|sdram_model'
  grep -q '^tb_top: [0-9]* passed, 0 failed' "$dir/sim.log"
}

# sensor, eject and host models against their own decoders and clocks
run_models() {
  local dir=$build/models
  rm -rf "$dir"; mkdir -p "$dir"
  if [ "$simulator" = verilator ]; then
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module tb_models \
      -Mdir "$dir/obj" -o tb_models tests/models/sensor_model.sv tests/models/eject_decoder.sv \
      tests/models/rgmii_host.sv tests/tb_top/tb_models.sv >"$dir/build.log" 2>&1 \
      || { grep %Error "$dir/build.log"; return 1; }
    "$dir/obj/tb_models" | tee "$dir/sim.log" | grep -E '^tb_models|error'
  else
    iverilog -g2012 -s tb_models -o "$dir/tb_models.vvp" tests/models/sensor_model.sv tests/models/eject_decoder.sv \
      tests/models/rgmii_host.sv tests/tb_top/tb_models.sv >"$dir/build.log" 2>&1 || { cat "$dir/build.log"; return 1; }
    vvp -n "$dir/tb_models.vvp" | tee "$dir/sim.log" | grep -E '^tb_models|error'
  fi
  grep -q '^tb_models: [0-9]* passed, 0 failed' "$dir/sim.log"
}

run_one() {
  local scenario=$1
  case $scenario in
    models)
      run_models ;;
    shell|core_reset_hold)
      run_shell $scenario ;;
    ci)
      # 40 channels, lane 1 first until row 560, every 29th row with a bad CRC
      run_scenario ci tests/cases/wide.lvc 900 case:--lanes=1 "case:--insert=560:lanes 0" case:--crc-every=29 \
        stim:--at=250:host_errors stim:--at=400:receive_reset stim:--at=700:host_errors $(counted ci) \
        tb:+stall=20 tb:+link_ppm=80 tb:+both_lanes tb:+max_ms=130 ;;
    ci_link)
      # one core cycle of link reset half way through row 560, and row 561 sent in the monitor's hold
      run_scenario ci_link tests/cases/wide.lvc 900 case:--cut-row=560 case:--cut-row=561 \
        "case:--condition=no_start 559 562" stim:--at=560:link_reset_short $(counted ci_link) compare:--rows-only=2 \
        tb:+stall=20 tb:+link_ppm=-60 \
        tb:+both_lanes tb:+max_ms=130 ;;
    ci_memory)
      # the memory domain is reset in the first state store taken from row 550 on
      run_scenario ci_memory tests/cases/wide.lvc 900 stim:--at=550:memory_reset_store tb:+stall=20 tb:+both_lanes \
        tb:+max_ms=130 ;;
    ci_core)
      # the reads of wide_fast.lvc reach their first chunk in about 320 rows, so both epochs decide reads
      run_scenario ci_core tests/cases/wide_fast.lvc 1000 stim:--at=450:core_reset compare:--no-trace compare:--expect-epoch \
        tb:+stall=20 tb:+max_ms=170 ;;
    ci_ethernet)
      run_scenario ci_ethernet tests/cases/wide.lvc 900 stim:--at=300:receive_reset stim:--at=560:transmit_reset \
        compare:--allow-gap compare:--expect-gap tb:+link_ppm=40 tb:+max_ms=130 ;;
    start_in_flight)
      # the start of 1335/2 in row 567 is held before the table as the link PLL loses lock, and row 568 is cut
      run_scenario start_in_flight tests/cases/wide.lvc 700 case:--cut-row=568 "case:--condition=no_start 568 569" \
        stim:--at=568:start_in_flight:1335 tb:+max_ms=100 ;;
    start_in_flight_disable)
      # the start of 1245/2 in row 555 is held before the table while the channel is disabled, as the case
      # does before row 556, and the channel is enabled again before row 560
      run_scenario start_in_flight_disable tests/cases/wide.lvc 700 "case:--insert=556:control 1245 0 1" \
        "case:--insert=560:control 1245 1 1" stim:--at=556:start_in_flight_disable:$((1245 + 2048)) tb:+max_ms=100 ;;
    fault_sdram_late)
      # Read data 0.40 ns late, past the 0.36 ns read setup margin of the SDRAM timing budget. The model's first
      # jobs come in rows 341 to 345, so by row 360 twelve chunks have been read from the SDRAM.
      run_scenario fault_sdram_late tests/cases/wide_fast.lvc 360 compare:--check=sdram tb:+sdram_late=0.40 \
        tb:+max_ms=100 ;;
    host_program)
      run_host_program host_program tests/cases/host_program.lvc ;;
    host_program_plain)
      run_host_program host_program_plain tests/cases/host_program.lvc drop_echo: ;;
    fault_host_blind_arm)
      # the arm is sent again without a read-back, in a capture
      run_host_program $scenario tests/cases/host_program.lvc "program:python3 tests/tb_top/planted_program.py blind_arm" \
        check:trace ;;
    fault_host_record_drop)
      run_host_program $scenario tests/cases/host_program.lvc tb:+drop_decisions=2 check:records ;;
    resets|fault_*)
      # every domain reset alone on a short run, which the planted faults break one at a time
      local fault_options=()
      case $scenario in
        fault_power_up_marker) fault_options=(compare:--check=power_up_marker_dropped) ;;
        fault_replay_status) fault_options=(compare:--check=replayed_setup) ;;
        fault_transmit_subscription) fault_options=(compare:--check=subscribe_after_transmit_reset) ;;
        fault_core_first_access) fault_options=(compare:--check=first_access_after_core_reset) ;;
        fault_receive_first_access) fault_options=(compare:--check=first_access_after_receive_reset) ;;
        fault_memory_reset_write) fault_options=(compare:--check=memory_reset_write) ;;
        fault_memory_first_request) fault_options=(compare:--check=first_memory_request_after_reset) ;;
        fault_link_first_row) fault_options=(compare:--check=first_row_after_link_hold) ;;
        fault_link_monitor_blind) fault_options=(compare:--check=link_monitor_tripped) ;;
        resets) ;;
        *) note "unknown scenario $scenario"; return 1 ;;
      esac
      [ "$scenario" != resets ] && fault_options+=(tb:+fault=${scenario#fault_})
      run_scenario $scenario tests/cases/wide.lvc 80 stim:--at=12:link_reset_short stim:--at=24:memory_reset_now \
        stim:--at=36:receive_reset stim:--at=48:transmit_reset_now stim:--at=60:core_reset_now "${fault_options[@]}" \
        tb:+max_ms=60 ;;
    ci_short)
      # lane 1 first for the chunks of rows 531 and 567, lane 0 first for those of rows 618 and 629
      run_scenario ci_short tests/cases/ci.lvc 900 case:--lanes=1 "case:--insert=600:lanes 0" $(counted ci_short) \
        tb:+stall=20 tb:+link_ppm=80 tb:+max_ms=120 ;;
    crc_errors)
      run_scenario crc_errors tests/cases/ci.lvc 900 case:--crc-every=7 $(counted crc_errors) tb:+max_ms=120 ;;
    link_stop|link_reset)
      run_scenario $scenario tests/cases/ci.lvc 900 case:--cut-row=450 stim:--action=$scenario stim:--action-row=450 \
        "case:--condition=no_start 449 451" tb:+max_ms=130 ;;
    memory_reset_store)
      # The paused jobs of the chunks ready in rows 531 and 567 store their state. The rows go on to 1,100, so
      # that 3/2, which starts in row 858, stores events after the reset.
      run_scenario memory_reset_store tests/cases/ci.lvc 1100 stim:--action=memory_reset_store stim:--action-row=520 \
        tb:+max_ms=150 ;;
    memory_reset_load)
      # the first state loads come with the second chunks of mixed.lvc, from row 1,083 on
      run_scenario memory_reset_load tests/cases/mixed.lvc 1250 stim:--action=memory_reset_load \
        stim:--action-row=1000 tb:+max_ms=150 ;;
    mixed)
      # The chunk 1 jobs of 1841/1 and 2029/1 load the band states that their chunk 0 jobs stored, and both reads
      # stop in chunk 1.
      run_scenario mixed tests/cases/mixed.lvc 1250 $(counted mixed) tb:+max_ms=150 ;;
    core_reset)
      run_scenario core_reset tests/cases/ci.lvc 1600 stim:--action=core_reset stim:--action-row=600 \
        compare:--no-trace compare:--expect-epoch tb:+max_ms=220 ;;
    core_reset_load)
      # the new epoch decides reads in rows 1,732 and 2,116
      run_scenario core_reset_load tests/cases/mixed.lvc 2150 stim:--action=core_reset_load stim:--action-row=1000 \
        compare:--no-trace compare:--expect-epoch tb:+max_ms=240 ;;
    transmit_reset)
      run_scenario transmit_reset tests/cases/ci.lvc 900 stim:--action=transmit_reset stim:--action-row=600 \
        compare:--allow-gap compare:--expect-gap tb:+max_ms=130 ;;
    requeue)
      # read 1 of channel 12 ends in row 394 with its chunk held, and read 2 starts in row 396
      run_scenario requeue tests/cases/requeue.lvc 760 "case:--insert=390:hold 1" "case:--insert=400:hold 0" \
        "case:--condition=two_unresolved 12 1" $(counted requeue) tb:+max_ms=110 ;;
    disable_queued)
      run_scenario disable_queued tests/cases/requeue.lvc 760 "case:--insert=730:hold 1" \
        "case:--insert=740:control 12 0 0" "case:--insert=742:control 12 1 0" "case:--insert=745:hold 0" \
        "case:--condition=disabled_held 12 2" $(counted disable_queued) tb:+max_ms=110 ;;
    bank_timeout)
      # read 1 of channel 5 times out in row 394 as its 64th event closes, with that chunk held
      run_scenario bank_timeout tests/cases/timeout.lvc 420 "case:--insert=380:hold 1" \
        "case:--insert=396:commit 0" "case:--insert=396:expect_status 1" "case:--insert=396:mask 1 0x0003" \
        "case:--insert=398:hold 0" "case:--insert=400:expect_status 0" "case:--insert=400:mask 1 0x0003" \
        "case:--insert=400:commit 1" "case:--condition=timeout_boundary 5 1" $(counted bank_timeout) tb:+max_ms=70 ;;
    bank_held)
      # Only read 1 of channel 2047 binds bank 1, and its chunk waits behind three others. The hold of 85 ms
      # is beyond the reset DISPATCH_LIMIT, which is raised so that the held chunks are served.
      run_scenario bank_held tests/cases/ci.lvc 955 case:--mirror "case:--insert=0:limit 200000" "case:--insert=0:commit 0" \
        "case:--insert=35:commit 1" "case:--insert=38:commit 0" "case:--insert=520:hold 1" \
        "case:--insert=945:expect_status 1" "case:--insert=945:mask 1 0xffff" "case:--insert=947:hold 0" \
        "case:--insert=950:expect_status 0" "case:--insert=950:mask 1 0xffff" \
        "case:--condition=ended_held 2047 1" "case:--condition=behind 2047 1" $(counted bank_held) tb:+max_ms=130 ;;
    memory_reset_held)
      run_scenario memory_reset_held tests/cases/requeue.lvc 760 "case:--insert=390:hold 1" \
        "case:--insert=396:hold 0" "case:--condition=ended_held 12 1" stim:--action=memory_reset_held \
        stim:--action-row=395 compare:--expect-lost=12:1 \
        tb:+max_ms=110 ;;
    single_target)
      # one live target on channel 5, so each lane is idle after every paused job
      run_scenario single_target tests/cases/single_target.lvc 1050 $(counted single_target) tb:+min_state_loads=2 \
        tb:+max_ms=240 ;;
    disable_burst)
      # Disables before row 250 with the records held at the host port, while the table sweeps after a link
      # loss before row 450, and while it sweeps after a memory reset before row 560. Reads open at the loss
      # must be lost, and the reset rule decides the others.
      run_scenario disable_burst tests/cases/wide.lvc 640 \
        "case:--disable=250:0,5,59,130,193,210,276,430,469,523,546,651,778,799,887,913" \
        "case:--disable=450:921,968,1000,1015,1166,1211,1245,1335,1426,1478,1559,1562" \
        "case:--disable-idle=560:1565,1572,1616,1643,1644,1712,1736,1830,1847,1936" \
        "case:--condition=no_start 449 451" stim:--retry-disables stim:--at=250:records_held \
        stim:--at=450:link_loss_burst stim:--at=560:memory_reset_burst compare:--expect-lost=921:1 \
        compare:--expect-lost=968:2 compare:--expect-lost=1000:1 compare:--expect-lost=1015:1 \
        compare:--expect-lost=1166:1 compare:--expect-lost=1211:1 compare:--expect-lost=1245:1 \
        compare:--expect-lost=1335:1 compare:--expect-lost=1426:1 compare:--expect-lost=1478:1 \
        compare:--expect-lost=1559:1 compare:--expect-lost=1562:1 tb:+expect_refused tb:+max_ms=150 ;;
    trace_ready)
      # 1900/1 and 1900/2 hold both entries with their chunks held, so 1900/3 finds none as it starts in row 704.
      # The hold of 76 ms is beyond the reset DISPATCH_LIMIT, which is raised so that the held chunks are served.
      run_scenario trace_ready tests/cases/trace_ready.lvc 730 "case:--insert=0:limit 200000" "case:--insert=330:hold 1" \
        "case:--insert=704:trace 1900" "case:--insert=708:hold 0" stim:--at=704:trace_ready:1900 compare:--no-trace \
        tb:+max_ms=170 ;;
    late)
      # DISPATCH_LIMIT at 1,000 us and chunk service held from row 340 to row 366, so the chunks ready before
      # about row 355 are late at the release. 1847/1 and 1830/1 end during the hold, and 1478/1 is disabled
      # with its chunk held, so its late chunk must give no second record.
      run_scenario late tests/cases/wide_fast.lvc 420 "case:--insert=0:limit 1000" "case:--insert=340:hold 1" \
        case:--disable=356:1478 "case:--insert=358:control 1478 1 1" "case:--insert=366:hold 0" \
        "case:--condition=ended_held 1847 1" "case:--condition=disabled_held 1478 1" $(counted late) \
        compare:--late=1000 tb:+chunk_log tb:+max_ms=60 ;;
    trace_rearm)
      # The first chunks of 99/1 and of the traced 100/1 are held from row 300 to row 340, where channel 1900 is
      # armed during the capture. As the table answers the traced chunk, channel 100 is disabled, which the case
      # does before row 340.
      run_scenario trace_rearm tests/cases/trace_rearm.lvc 720 "case:--insert=300:hold 1" \
        "case:--insert=340:hold 0" "case:--condition=disabled_held 100 1" stim:--at=340:trace_rearm:100 \
        stim:--trace-all tb:+max_ms=170 ;;
    mean_wrap)
      # Event means of 65,536 and above, whose levels are read back from the event ring in the SDRAM. Each read
      # holds four events, which are written as one group as the fourth closes.
      run_scenario mean_wrap tests/cases/mean_wrap.lvc 120 stim:--ring=100:1 stim:--ring=1900:1 \
        compare:--levels=100:1:255,128,255,128 compare:--levels=1900:1:49,0,1,0 $(counted mean_wrap) tb:+max_ms=40 ;;
    relock_in_row)
      # The link PLL loses lock as the core reads channel 400, 1,300 or 1,900 of a row in which every channel is
      # open, for 20, 60 or 120 cycles. READS must not move in the four blocked rows after each relock.
      run_scenario relock_in_row tests/cases/relock_in_row.lvc 41 case:--link-loss=3 case:--link-loss=16 \
        case:--link-loss=29 stim:--at=3:lock_loss:$((1300 + 2048 * 20)) stim:--at=16:lock_loss:$((400 + 2048 * 60)) \
        stim:--at=29:lock_loss:$((1900 + 2048 * 120)) stim:--at=3:read_count stim:--at=7:read_count \
        stim:--at=16:read_count stim:--at=20:read_count stim:--at=29:read_count stim:--at=33:read_count \
        compare:--link-losses=3 $(counted relock_in_row) tb:+max_ms=30 ;;
    flood)
      run_scenario flood tests/cases/flood.lvc 600 "case:--condition=no_chunks 100 1" $(counted flood) \
        tb:+max_ms=90 ;;
    *)
      note "unknown scenario $scenario"; false ;;
  esac
}

# Scenarios run one after the other, or PARALLEL at a time with their
# output collected in their own folders.
parallel=${PARALLEL:-1}
declare -A pids=()
for scenario in "${scenarios[@]}"; do
  if [ "$parallel" -le 1 ]; then
    run_one "$scenario"
    result $? "$scenario"
    continue
  fi
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do wait -n; done
  mkdir -p "$build/$scenario"
  note "starting scenario $scenario, output in $build/$scenario.out"
  run_one "$scenario" >"$build/$scenario.out" 2>&1 &
  pids[$scenario]=$!
done
for scenario in "${!pids[@]}"; do
  wait "${pids[$scenario]}"
  status=$?
  grep -E '^(tb_top: check .*FAILED|compare: FAILED|[0-9]+ passed)' "$build/$scenario.out" | head -5 | sed "s/^/  $scenario: /"
  result $status "$scenario"
done

# The CI set must load a paused job's state from the SDRAM at least once.
if [ "${count_state_loads:-0}" = 1 ]; then
  loads=0
  unread=0
  for scenario in "${scenarios[@]}"; do
    count=$(sed -n 's/^state_loads //p' "$build/$scenario/top.log" 2>/dev/null | tail -1)
    if [ -z "$count" ]; then
      note "scenario $scenario logged no state load count"; unread=1
    else
      note "scenario $scenario: $count state loads"; loads=$((loads + count))
    fi
  done
  note "$loads state loads in the CI set"
  [ $unread -eq 0 ] && [ $loads -gt 0 ]
  result $? state_loads
fi
finish
