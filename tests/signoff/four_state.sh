#!/bin/bash
# Four-state power-up run in Icarus, and the same run with a planted unknown
set -u
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-$PWD/build}/signoff/four_state
mkdir -p "$build/include"
: >"$build/include/cells_io.vh"
command -v iverilog >/dev/null && command -v vvp >/dev/null && command -v yosys-config >/dev/null || { echo "four_state: iverilog, vvp or yosys-config not found"; exit 1; }

rf_files="rtl/read_filter/rf_pkg.sv $(ls rtl/read_filter/*.sv | grep -v rf_pkg.sv)"
shell_files="rtl/shell/reset_sync.sv rtl/shell/eth/eth_pkg.sv $(ls rtl/shell/*.sv rtl/shell/eth/*.sv | grep -v -e reset_sync.sv -e eth_pkg.sv)"
sources="$rf_files rtl/wrappers/ecp5/*.sv $shell_files tests/sim_primitives/IDDRX1F.v tests/sim_primitives/DELAYG.v tests/sim_primitives/ODDRX1F.v tests/sim_primitives/EHXPLLL.v tests/sim_primitives/OSCG.v tests/sim_primitives/DP16KD.v tests/tb_top/ecp5_cells.sv \
  tests/models/sensor_model.sv tests/models/rgmii_host.sv tests/models/sdram_model.sv tests/models/eject_decoder.sv \
  tests/signoff/four_state_tb.sv"

# take every primitive model that the top-level testbench takes
for file in $(grep -o 'tests/sim_primitives/[A-Za-z0-9_]*\.v' tests/tb_top/run.sh | sort -u); do
  case " $sources " in
    *" $file "*) ;;
    *) echo "four_state: $file is in tests/tb_top/run.sh but not in this run"; echo "four_state: FAILED"; exit 1 ;;
  esac
done

# build and run once as is and once with the planted unknown
run() {
  local name=$1 defines=$2
  rm -f "$build/$name.log"
  echo "four_state: building $name"
  if ! iverilog -g2012 -s four_state_tb -o "$build/$name.vvp" -I"$build/include" -I"$(yosys-config --datdir)/ecp5" -Itests/models $defines $sources \
       >"$build/$name.build.log" 2>&1; then
    grep -v 'sorry: constant selects' "$build/$name.build.log" | head -20
    echo "four_state: $name build failed"; return 1
  fi
  echo "four_state: running $name"
  vvp -n "$build/$name.vvp" +run_us=${RUN_US:-400} | tee "$build/$name.log" | grep '^four_state'
}

status=0
run clean "" || status=1
grep -q '^four_state: PASS' "$build/clean.log" || { echo "four_state: clean run FAILED"; status=1; }
run planted "-DFOUR_STATE_PLANT" || status=1
if grep -q '^four_state: FAIL, [1-9][0-9]* unknown' "$build/planted.log"; then
  echo "four_state: planted unknown caught"
else
  echo "four_state: planted unknown NOT caught"; status=1
fi
[ $status -eq 0 ] && echo "four_state: 2 passed, 0 failed" || echo "four_state: FAILED"
exit $status
