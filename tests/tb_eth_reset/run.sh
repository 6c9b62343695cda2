#!/bin/bash
# Host port resets and the frame drop counter, then planted expectations
set -u
cd "$(dirname "$0")/../.."
root=$PWD
build=${BUILD_DIR:-$root/build}/tb/eth_reset
rtl=${RTL_DIR:-$root/rtl}
jobs=${JOBS:-3}
limit=${TIME_LIMIT:-300}
mkdir -p "$build"
passed=0
failed=0

note() { echo "tb_eth_reset: $*"; }
finish() {
  echo "tb_eth_reset: $passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
}

for tool in iverilog vvp timeout; do
  command -v $tool >/dev/null || { note "$tool not found"; failed=$((failed + 1)); finish; }
done

# host port sources in the order of syn/units/eth.mk, with the simulation cells of its I/O
sources=""
for file in wrappers/ecp5/ram_1r1w.sv shell/reset_sync.sv shell/eth/eth_pkg.sv shell/eth/eth_sync.sv \
            shell/async_fifo.sv shell/fifo_ram.sv shell/eth/eth_rgmii_rx.sv shell/eth/eth_rgmii_tx.sv \
            shell/eth/eth_rx_mac.sv shell/eth/eth_tx_mac.sv shell/eth/eth_mdio.sv shell/eth/eth_reg_bridge.sv \
            shell/eth/eth_command.sv shell/eth/eth_framer.sv shell/eth/host_port.sv; do
  [ -f "$rtl/$file" ] || { note "missing $rtl/$file"; failed=$((failed + 1)); finish; }
  sources="$sources $rtl/$file"
done
cells="tests/sim_primitives/IDDRX1F.v tests/sim_primitives/ODDRX1F.v tests/sim_primitives/DELAYG.v
       tests/sim_primitives/DP16KD.v"

note "building with the RTL in $rtl"
rm -f "$build/tb_eth_reset.vvp"
if ! iverilog -g2012 -s tb_eth_reset -o "$build/tb_eth_reset.vvp" $sources $cells tests/models/rgmii_host.sv \
     tests/tb_eth_reset/tb_eth_reset.sv >"$build/build.log" 2>&1; then
  grep -v 'sorry: constant selects' "$build/build.log" | head -20
  note "build failed"; failed=$((failed + 1)); finish
fi

# Run one simulation into its log. Every result line must be followed by the closing count,
# so a crash or a time-out fails the run.
simulate() {
  local log=$1
  shift
  timeout "$limit" vvp -n "$build/tb_eth_reset.vvp" "$@" >"$log" 2>&1
  local status=$?
  [ $status -eq 124 ] && echo "tb_eth_reset: time-out after $limit s" >>"$log"
  grep -q '^tb_eth_reset: [0-9]* passed, [0-9]* failed$' "$log"
}

note "running the resets"
start=$SECONDS
simulate "$build/sim.log"
complete=$?
grep -E '^(tb_eth_reset|rgmii_host)' "$build/sim.log" | grep -v ' passed, [0-9]* failed$'
note "simulation took $((SECONDS - start)) s, log in $build/sim.log"
if [ $complete -ne 0 ]; then
  note "the simulation did not finish"; failed=$((failed + 1))
fi

checks=$(sed -n 's/^tb_eth_reset: check \([a-z_]*\) passed.*/\1/p' "$build/sim.log")
passed=$((passed + $(grep -c '^tb_eth_reset: check [a-z_]* passed' "$build/sim.log")))
failed=$((failed + $(grep -c '^tb_eth_reset: check [a-z_]* FAILED' "$build/sim.log")))

# Each check that passed must fail with its expectation raised by one.
note "running $(echo $checks | wc -w) planted expectations, $jobs at a time"
mkdir -p "$build/planted"
for check in $checks; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  simulate "$build/planted/$check.log" +plant=$check &
done
wait
for check in $checks; do
  if grep -q "^tb_eth_reset: check $check FAILED" "$build/planted/$check.log" \
     && grep -q '^tb_eth_reset: [0-9]* passed, [0-9]* failed$' "$build/planted/$check.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1)); note "planted $check NOT caught, log in $build/planted/$check.log"
  fi
done
note "planted expectations done"
finish
