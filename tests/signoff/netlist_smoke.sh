#!/bin/bash
# Smoke test of the synthesized netlist against the model
set -u
cd "$(dirname "$0")/../.."
root=$PWD
build_root=${BUILD_DIR:-$root/build}
build=$build_root/signoff/netlist
mkdir -p "$build"
case_file=${CASE:-tests/cases/wide.lvc}
rows=${ROWS:-560}
max_ms=${MAX_MS:-80}
jobs=${JOBS:-3}

note() { echo "netlist_smoke: $*"; }
fail() { note "$*"; note "FAILED"; exit 1; }

for tool in make g++ python3 yosys yosys-config verilator; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
cells=$(yosys-config --datdir)/ecp5
for file in "$cells/common_sim.vh" "$cells/ccu2c_sim.vh"; do
  [ -f "$file" ] || fail "Yosys cell model $file not found"
done

# synthesis of syn/top, reused when its inputs are unchanged
note "synthesis, as make -C syn/top synth"
make -s -C syn/top synth BUILD_DIR="$build_root" || fail "synthesis failed"
json=$build_root/top/synth/levanter_top.json
[ -s "$json" ] || fail "no netlist $json"

# Write the netlist as Verilog. The pads are renamed, because the Yosys
# TRELLIS_IO model compares its tristate input with z, which the simulator
# does not resolve.
netlist=$build/levanter_top_netlist.v
if [ ! -s "$netlist" ] || [ "$json" -nt "$netlist" ]; then
  note "writing $netlist"
  TMPDIR=/tmp yosys -q -l "$build/write.log" -p "read_json $json; chtype -map TRELLIS_IO netlist_pad; \
    write_verilog -noattr $netlist" || fail "write_verilog failed"
fi

# every cell type of the netlist needs a model
known="CCU2C DELAYG DP16KD EHXPLLL IDDRX1F LUT4 MULT18X18D ODDRX1F OSCG TRELLIS_DPR16X4 TRELLIS_FF TRELLIS_IO \$_TBUF_"
python3 - "$json" $known <<'END' || fail "the netlist holds a cell type with no model"
import json, sys
design = json.load(open(sys.argv[1]))
counts = {}
for cell in design['modules']['levanter_top']['cells'].values():
    counts[cell['type']] = counts.get(cell['type'], 0) + 1
print('netlist_smoke: cells ' + ', '.join('%d %s' % (n, t) for t, n in sorted(counts.items())))
unknown = sorted(set(counts) - set(sys.argv[2:]) - {'$scopeinfo'})
if unknown:
    print('netlist_smoke: no model for ' + ' '.join(unknown))
    sys.exit(1)
END

# model
note "building the model"
make -s -C model BUILD_DIR="$build_root/tb" >"$build/model.log" 2>&1 || { cat "$build/model.log"; fail "model build failed"; }
lvmodel=$build_root/tb/model/lvmodel

# Yosys models for the logic, carry, flip-flop and LUT RAM cells, project
# models for the block RAM, PLL, DDR cells and multiplier, which Yosys
# gives as black boxes only
binary=$build/obj/netlist_tb
if [ ! -x "$binary" ] || [ "$netlist" -nt "$binary" ] || [ -n "$(find tests/signoff tests/models tests/sim_primitives -newer "$binary" -name '*.*v*')" ]; then
  note "building the netlist testbench with Verilator, $jobs jobs"
  start=$SECONDS
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -j "$jobs" \
       -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1" --top-module netlist_tb -Mdir "$build/obj" -o netlist_tb \
       -DNO_INCLUDES -DDP16KD_READ_OLD -DBOARD_NETLIST -Itests/models "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" tests/signoff/netlist_cells.v tests/sim_primitives/DP16KD.v tests/signoff/MULT18X18D.v \
       tests/sim_primitives/EHXPLLL.v tests/sim_primitives/OSCG.v tests/sim_primitives/IDDRX1F.v tests/sim_primitives/DELAYG.v \
       tests/sim_primitives/ODDRX1F.v "$netlist" \
       tests/models/sensor_model.sv tests/models/rgmii_host.sv tests/models/sdram_model.sv tests/models/eject_decoder.sv \
       tests/signoff/netlist_tb.sv >"$build/build.log" 2>&1; then
    grep -E '%Error' "$build/build.log" | head -20
    fail "testbench build failed, log in $build/build.log"
  fi
  note "build took $((SECONDS - start)) s"
fi

# case, model and stimulus
dir=$build/run
rm -rf "$dir"; mkdir -p "$dir"
note "case $(basename "$case_file"), $rows rows"
python3 tests/scripts/make_stimulus.py case "$case_file" --rows "$rows" --timeline "$dir/timeline.txt" \
  --counts "$dir/counts.txt" --out "$dir/case.lvc" || fail "case failed"
"$lvmodel" run "$dir/case.lvc" --out "$dir/model.txt" 2>"$dir/model.log" || { cat "$dir/model.log"; fail "model run failed"; }
python3 tests/scripts/make_stimulus.py stim "$dir/case.lvc" "$dir/model.txt" --counters --out "$dir/stim.txt" \
  || fail "stimulus failed"
records=$(grep -c '^read' "$dir/model.txt")
[ "$records" -gt 0 ] || fail "the model gives no record for $rows rows, so the run would compare nothing"

# simulation and comparison
note "simulating, $records model records, limit $max_ms ms"
start=$SECONDS
"$build/obj/netlist_tb" +stim="$dir/stim.txt" +log="$dir/netlist.log" +records="$records" +max_ms="$max_ms" \
  2>&1 | tee "$dir/sim.log" | grep --line-buffered -E '^netlist_tb|error'
note "simulation took $((SECONDS - start)) s"
grep -q '^netlist_tb: [0-9]* passed, 0 failed' "$dir/sim.log" || fail "testbench checks failed"
python3 tests/scripts/compare_records.py "$dir/model.txt" "$dir/netlist.log" --timeline "$dir/timeline.txt" \
  --counts="$dir/counts.txt" --model-log="$dir/model.log" >"$dir/compare.log" 2>&1
status=$?
cat "$dir/compare.log"
[ $status -eq 0 ] || fail "comparison with the model failed"
note "PASS"
