#!/bin/bash
# ASIC wrapper build: clock gate in both simulators, then top-level scenarios
set -u
cd "$(dirname "$0")/../.."
root=$PWD
build_root=${BUILD_DIR:-$root/build}
build=$build_root/signoff/asic
mkdir -p "$build"
scenarios=(${SCENARIOS:-ci})
status=0

note() { echo "asic_build: $*"; }

for tool in iverilog vvp verilator python3; do
  command -v "$tool" >/dev/null || { note "$tool not found"; note "FAILED"; exit 1; }
done

# Run the gate and divider testbench in one simulator. A gate without its
# latch must fail it.
gate_test() {
  local simulator=$1 gate=$2 name=$3
  local dir=$build/clock_gate/$name
  rm -rf "$dir"; mkdir -p "$dir"
  local sources="$gate rtl/wrappers/asic/clock_divider.sv tests/signoff/clock_gate_tb.sv"
  if [ "$simulator" = icarus ]; then
    iverilog -g2012 -s clock_gate_tb -o "$dir/tb.vvp" $sources >"$dir/build.log" 2>&1 || { cat "$dir/build.log"; return 2; }
    vvp -n "$dir/tb.vvp" >"$dir/sim.log" 2>&1
  else
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module clock_gate_tb -Mdir "$dir/obj" \
      $sources >"$dir/build.log" 2>&1 || { grep %Error "$dir/build.log"; return 2; }
    "$dir/obj/Vclock_gate_tb" >"$dir/sim.log" 2>&1
  fi
  grep '^clock_gate_tb: [0-9]' "$dir/sim.log" | sed "s/^/  $name: /"
  grep -q '^clock_gate_tb: PASS' "$dir/sim.log" && return 0
  grep -q '^clock_gate_tb: FAIL' "$dir/sim.log" && return 1
  note "$name: no result line"
  return 2
}

mkdir -p "$build/clock_gate"
sed 's/if (!clk_in) enable_latched/enable_latched/' rtl/wrappers/asic/clock_gate.sv >"$build/clock_gate/no_latch.sv"
cmp -s rtl/wrappers/asic/clock_gate.sv "$build/clock_gate/no_latch.sv" && { note "the latch could not be removed"; status=1; }
for simulator in icarus verilator; do
  gate_test $simulator rtl/wrappers/asic/clock_gate.sv $simulator
  case $? in
    0) note "clock gate and divider in $simulator passed" ;;
    *) note "clock gate and divider in $simulator FAILED"; status=1 ;;
  esac
  gate_test $simulator "$build/clock_gate/no_latch.sv" ${simulator}_no_latch
  case $? in
    1) note "gate without latch in $simulator fails as it must" ;;
    *) note "gate without latch in $simulator NOT caught"; status=1 ;;
  esac
done

# top-level scenarios with the ASIC wrappers, in Verilator
note "tests/tb_top/run.sh ${scenarios[*]} with WRAPPERS=asic"
WRAPPERS=asic BUILD_DIR="$build" tests/tb_top/run.sh "${scenarios[@]}" 2>&1 | tee "$build/scenarios.log" \
  | grep --line-buffered -E '^tb_top: (scenario|check .*FAILED|[0-9]+ passed)|^compare: (FAILED|ok (ejects|eject records|trace))|^[0-9]+ passed'
[ "${PIPESTATUS[0]}" -eq 0 ] || { note "top-level scenarios FAILED"; status=1; }

# the build must have taken the ASIC wrappers and none of the prototype ones
depends=$build/tb/top/obj/Vtb_top__ver.d
if [ ! -f "$depends" ]; then
  note "no dependency list $depends"; status=1
elif ! grep -q 'rtl/wrappers/asic/clock_gate.sv' "$depends" || grep -q 'rtl/wrappers/ecp5/' "$depends"; then
  note "the build did not use the ASIC wrappers alone"; status=1
else
  note "built with rtl/wrappers/asic only"
fi

# every scenario that ran must have decoded ejects without error
for scenario in "${scenarios[@]}"; do
  log=$build/tb/top/$scenario/top.log
  [ -f "$log" ] || { note "scenario $scenario left no log"; status=1; continue; }
  ejects=$(grep -c '^eject ' "$log")
  errors=$(grep -c '^eject_error' "$log")
  note "scenario $scenario: $ejects ejects decoded on the divided clock, $errors eject errors"
  [ "$ejects" -gt 0 ] && [ "$errors" -eq 0 ] || status=1
done

[ $status -eq 0 ] && note "PASS" || note "FAILED"
exit $status
