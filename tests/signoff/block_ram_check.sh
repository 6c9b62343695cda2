#!/bin/bash
# Block RAM model of the netlist run against the behavioural wrappers
set -u
cd "$(dirname "$0")/../.."
build=${BUILD_DIR:-$PWD/build}/signoff/block_ram
mkdir -p "$build"

note() { echo "block_ram: $*"; }
fail() { note "$*"; note "FAILED"; exit 1; }

for tool in yosys yosys-config verilator; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
cells=$(yosys-config --datdir)/ecp5

# synthesize the shapes with the prototype wrappers and the options of syn/top
note "synthesizing the memory shapes"
TMPDIR=/tmp yosys -q -l "$build/yosys.log" -p "read_verilog -lib $cells/cells_sim.v; \
  read_slang --top block_ram_shapes -v $cells/cells_bb.v rtl/wrappers/ecp5/ram_1r1w.sv rtl/wrappers/ecp5/ram_2rw.sv \
  tests/signoff/block_ram_shapes.sv; synth_ecp5 -top block_ram_shapes -abc9 -nowidelut; \
  rename block_ram_shapes block_ram_shapes_netlist; tee -o $build/cells.txt stat; \
  write_verilog -noattr $build/block_ram_shapes_netlist.v" || fail "synthesis failed"
grep -E '^ +[0-9]+ +(DP16KD|TRELLIS_DPR16X4|LUT4|TRELLIS_FF)$' "$build/cells.txt" | sed 's/^ */  /'
grep -qE '^ +[0-9]+ +DP16KD$' "$build/cells.txt" || fail "the shapes map to no DP16KD"

# Run the netlist with a planted fault in the model too, which must fail:
# byte 1 of a width-18 write is dropped.
run() {
  local name=$1 model=$2
  local dir=$build/$name
  rm -rf "$dir"; mkdir -p "$dir"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module block_ram_tb \
    -Mdir "$dir/obj" -o tb -DNO_INCLUDES -DDP16KD_READ_OLD "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" "$model" \
    rtl/wrappers/asic/ram_1r1w.sv rtl/wrappers/asic/ram_2rw.sv tests/signoff/block_ram_shapes.sv \
    "$build/block_ram_shapes_netlist.v" tests/signoff/block_ram_tb.sv >"$dir/build.log" 2>&1 \
    || { grep %Error "$dir/build.log" | head; return 2; }
  "$dir/obj/tb" >"$dir/sim.log" 2>&1
  grep '^block_ram_tb' "$dir/sim.log" | sed "s/^/  $name: /" | tail -4
  grep -q '^block_ram_tb: PASS' "$dir/sim.log" && return 0
  grep -q '^block_ram_tb: FAIL' "$dir/sim.log" && return 1
  return 2
}

status=0
run model tests/sim_primitives/DP16KD.v
case $? in 0) note "model matches the behavioural wrappers" ;; *) note "model FAILED"; status=1 ;; esac
sed 's/if (address\[1\]) mem\[{address\[13:4\], 1.b1}\] <= data\[17:9\];//' tests/sim_primitives/DP16KD.v >"$build/DP16KD_planted.v"
cmp -s tests/sim_primitives/DP16KD.v "$build/DP16KD_planted.v" && { note "the planted fault could not be made"; status=1; }
run planted "$build/DP16KD_planted.v"
case $? in 1) note "planted fault caught" ;; *) note "planted fault NOT caught"; status=1 ;; esac
[ $status -eq 0 ] && note "PASS" || note "FAILED"
exit $status
