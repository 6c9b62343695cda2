#!/bin/bash
# Alignment lane test against the model's lane vectors
set -u
cd "$(dirname "$0")/../.."
root=$PWD
build=${BUILD_DIR:-$root/build}/tb/lane
rm -f "$build"/*.log
mkdir -p "$build"
passed=0
failed=0

note() { echo "tb_lane: $*"; }
result() {
  if [ "$1" -eq 0 ]; then passed=$((passed + 1)); else failed=$((failed + 1)); note "FAILED: $2"; fi
}

for tool in verilator make g++; do
  command -v $tool >/dev/null || { note "$tool not found"; echo "tb_lane: 0 passed, 1 failed"; exit 1; }
done

# build the model
note "building the model"
if ! make -s -C model BUILD_DIR="${BUILD_DIR:-$root/build}/tb" >"$build/model.log" 2>&1; then
  cat "$build/model.log"; echo "tb_lane: 0 passed, 1 failed"; exit 1
fi
lvmodel=${BUILD_DIR:-$root/build}/tb/model/lvmodel

# build the testbench at each band width
for width in 64 70; do
  note "building the testbench at band width $width"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "${VERILATOR_JOBS:-8}" \
       --top-module tb_lane -GBAND_WIDTH=$width -Mdir "$build/obj$width" -o tb_lane \
       rtl/read_filter/rf_pkg.sv rtl/read_filter/align_array.sv rtl/read_filter/align_lane.sv \
       rtl/wrappers/asic/*.sv tests/tb_lane/tb_lane.sv >"$build/build$width.log" 2>&1; then
    grep -E '%Error' "$build/build$width.log" | head -20
    note "build at band width $width failed"; echo "tb_lane: 0 passed, 1 failed"; exit 1
  fi
done

# run every case at both widths, once for timing and once with stalls
cases=${LANE_CASES:-$(ls tests/cases/*.lvc)}
for case_file in $cases; do
  name=$(basename "$case_file" .lvc)
  for width in 64 70; do
    case $name in
      pass_bound_64) [ $width -eq 64 ] || continue ;;
      pass_bound_70) [ $width -eq 70 ] || continue ;;
    esac
    vectors=$build/vectors/${name}_$width
    if ! "$lvmodel" vectors "$case_file" --band-width $width --out "$vectors" >"$build/${name}_$width.model.log" 2>&1; then
      cat "$build/${name}_$width.model.log"; result 1 "model vectors of $name at $width"; continue
    fi
    if grep -q ': 0 jobs written' "$build/${name}_$width.model.log"; then
      note "$name gives the lane no job at band width $width, so it is not run"
      continue
    fi
    for stall in 0 25; do
      log=$build/${name}_${width}_stall$stall.log
      note "running $name at band width $width with ${stall}% stalls"
      "$build/obj$width/tb_lane" +vectors="$vectors/vectors.txt" +name="$name" +stall=$stall +seed=$width \
        >"$log" 2>&1
      status=$?
      grep -E 'W=[0-9]+:|stores held|error|FAILED|passed' "$log" | sed 's/^/  /'
      grep -q '^tb_lane: [0-9]* passed, 0 failed' "$log" || status=1
      result $status "$name at band width $width with ${stall}% stalls"
    done
  done
done

# store the one paused job of a lane that gets no further job, a first job
# of ci and a job of band_end with a loaded state
for source in ci band_end; do
  for width in 64 70; do
    vectors=$build/vectors/${source}_$width/vectors.txt
    job=$(awk '/^job /{j = $2} /^state_in /{i = $2} /^state_out /{if ($2 > 0 && (i > 0 || p == "")) p = j; if ($2 > 0 && i > 0) exit} END {print p}' "$vectors" 2>/dev/null)
    if [ -z "$job" ]; then
      result 1 "no paused job in the $source vectors at $width"; continue
    fi
    for stall in 0 25; do
      log=$build/alone_${source}_${width}_stall$stall.log
      note "running job $job of $source alone at band width $width with ${stall}% stalls"
      "$build/obj$width/tb_lane" +vectors="$vectors" +name=alone +only=$job +stall=$stall +seed=$width \
        >"$log" 2>&1
      status=$?
      grep -E 'stores held|error|passed' "$log" | sed 's/^/  /'
      grep -q '^tb_lane: 1 passed, 0 failed' "$log" && grep -q '^tb_lane: 1 stores held valid' "$log" || status=1
      result $status "job $job of $source alone at band width $width with ${stall}% stalls"
    done
  done
done

# judge the job switch over every run without stalls
pairs=$(cat "$build"/*_stall0.log | sed -n 's/.*job switch over \([0-9]*\) pairs.*/\1/p' | awk '{n += $1} END {print n + 0}')
worst=$(cat "$build"/*_stall0.log | sed -n 's/.*job switch over [0-9]* pairs with a lead of [0-9]* cycles: max \([0-9]*\),.*/\1/p' | sort -n | tail -1)
note "job switch over $pairs measured pairs: worst ${worst:-none} cycles, limit 10"
[ "$pairs" -gt 0 ] && [ -n "$worst" ] && [ "$worst" -le 10 ]
result $? "job switch"

# the checks must catch a wrong vector and a job switch over its limit, at the default width
width=70
note "running a copy of the ci vectors at band width $width with one step and one state beat changed"
bad=$build/bad_vectors.txt
beats=$(sed -n 's/^beats //p' "$build/vectors/ci_$width/vectors.txt")
awk -v beats="$beats" \
  '/^steps/ && !s {$4 = "000000000"; s = 1} $1 == "state_out" && $2 == beats && !t {$3 = "00000000000000000000000000000000"; t = 1} {print}' \
  "$build/vectors/ci_$width/vectors.txt" >"$bad"
if "$build/obj$width/tb_lane" +vectors="$bad" +name=bad >"$build/bad.log" 2>&1; then
  result 1 "changed vectors were not caught"
else
  grep -c 'error at' "$build/bad.log" | sed 's/^/  errors reported: /'
  result 0 "changed vectors"
fi
note "running the ci vectors with a job switch limit of 2 cycles"
if "$build/obj$width/tb_lane" +vectors="$build/vectors/ci_$width/vectors.txt" +name=limit +max_switch=2 >"$build/limit.log" 2>&1; then
  result 1 "a switch limit of 2 cycles was not caught"
else
  grep 'switch check' "$build/limit.log" | sed 's/^/  /'
  result 0 "switch limit"
fi

echo "tb_lane: $passed passed, $failed failed"
[ $failed -eq 0 ]
