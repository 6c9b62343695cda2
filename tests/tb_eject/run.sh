#!/bin/bash
# Eject transmitter on both wrapper sets, then planted faults in copies of rtl/
set -u
cd "$(dirname "$0")/../.."
root=$PWD
build=${BUILD_DIR:-$root/build}/tb/eject
limit=${TIME_LIMIT:-60}
jobs=${JOBS:-4}
mkdir -p "$build"
passed=0
failed=0
start=$SECONDS

note() { echo "tb_eject: $*"; }
finish() {
  note "took $((SECONDS - start)) s"
  echo "tb_eject: $passed passed, $failed failed"
  [ $failed -eq 0 ]
  exit
}

for tool in iverilog vvp timeout stdbuf python3; do
  command -v $tool >/dev/null || { note "$tool not found"; failed=$((failed + 1)); finish; }
done

# Run one simulation into its log. The run must end with its result line, so a crash or a
# time-out is never taken for a result.
simulate() {
  local log=$1 image=$2
  shift 2
  timeout "$limit" stdbuf -oL vvp -n "$image" "$@" >"$log" 2>&1
  local status=$?
  [ $status -eq 124 ] && echo "tb_eject: time-out after $limit s" >>"$log"
  grep -q '^tb_eject: [0-9]* passed, [0-9]* failed$' "$log" || return 1
  [ $status -eq 0 ]
}

# Test one copy of rtl/. The prototype and the ASIC build run on their own, then the ASIC build
# runs again on the inputs that the prototype run gave, and compares the two lines. Every check
# goes into DIR/checks as RUN/NAME passed or RUN/NAME FAILED. Returns 2 when a run did not finish.
test_rtl() {
  local rtl=$1 dir=$2 show=$3
  rm -rf "$dir"
  mkdir -p "$dir"
  : >"$dir/checks"
  for file in read_filter/rf_pkg.sv read_filter/eject_transmitter.sv wrappers/ecp5/clock_divider.sv \
              wrappers/ecp5/ram_1r1w.sv wrappers/asic/clock_divider.sv wrappers/asic/ram_1r1w.sv; do
    [ -f "$rtl/$file" ] || { echo "tb_eject: missing $rtl/$file" >"$dir/error"; return 2; }
  done

  # build with each wrapper set
  for wrappers in ecp5 asic; do
    if ! iverilog -g2012 -s tb_eject -o "$dir/$wrappers.vvp" "$rtl/read_filter/rf_pkg.sv" \
         "$rtl/wrappers/$wrappers/clock_divider.sv" "$rtl/wrappers/$wrappers/ram_1r1w.sv" \
         "$rtl/read_filter/eject_transmitter.sv" tests/tb_eject/tb_eject.sv >"$dir/build_$wrappers.log" 2>&1; then
      { echo "tb_eject: build with the $wrappers wrappers failed"; head -20 "$dir/build_$wrappers.log"; } >"$dir/error"
      return 2
    fi
  done

  # run prototype, ASIC, and ASIC against the prototype
  local run image
  for run in prototype asic builds; do
    case $run in
      prototype) image=$dir/ecp5.vvp; set -- +divider=prototype +log="$dir/prototype.events" ;;
      asic)      image=$dir/asic.vvp; set -- +divider=asic +log="$dir/asic.events" ;;
      builds)    image=$dir/asic.vvp; set -- +divider=asic +against="$dir/prototype.events" ;;
    esac
    [ "$show" = yes ] && note "$run run"
    if ! simulate "$dir/$run.log" "$image" "$@"; then
      { echo "tb_eject: the $run run did not finish, log in $dir/$run.log"; tail -5 "$dir/$run.log"; } >"$dir/error"
      return 2
    fi
    sed -n "s#^tb_eject: check \([a-z_0-9]*\) \(passed\|FAILED\).*#$run/\1 \2#p" "$dir/$run.log" >>"$dir/checks"
    grep '^tb_eject: [0-9]* passed, [0-9]* failed$' "$dir/$run.log" | sed "s/^tb_eject: /$run /" >>"$dir/results"
    if [ "$show" = yes ]; then
      grep -v -E '^tb_eject: check [a-z_0-9]* passed|\$finish' "$dir/$run.log" | sed "s/^tb_eject: /tb_eject: $run: /"
    fi
  done
  return 0
}

# count the result lines of one tested copy
add_results() {
  local run p f
  while read -r run p _ f _; do
    passed=$((passed + p))
    failed=$((failed + f))
  done <"$1/results"
}

# the testbench on rtl/, or on the folder that RTL_DIR names
rtl=$(cd "${RTL_DIR:-rtl}" 2>/dev/null && pwd) || { note "no folder ${RTL_DIR:-rtl}"; failed=$((failed + 1)); finish; }
tested=$build/rtl
[ -n "${RTL_DIR:-}" ] && tested=$build/rtl_dir
note "testing $rtl"
test_rtl "$rtl" "$tested" yes
if [ $? -ne 0 ]; then
  cat "$tested/error"
  failed=$((failed + 1))
  finish
fi
add_results "$tested"
if [ -n "${RTL_DIR:-}" ]; then
  note "planted faults run only on rtl/, not on RTL_DIR"
  finish
fi

# Each fault is a name, a file under rtl/, a piece of one line and its replacement. The hold
# count is written twice, so that fault replaces both. A fault is caught when a check that
# passed on rtl/ fails on its copy.
faults=(
  "idle_9#read_filter/eject_transmitter.sv#IDLE_HALF_BITS = 8;#IDLE_HALF_BITS = 9;"
  "idle_7#read_filter/eject_transmitter.sv#IDLE_HALF_BITS = 8;#IDLE_HALF_BITS = 7;"
  "depth_63#read_filter/eject_transmitter.sv#QUEUE_DEPTH    = 64;#QUEUE_DEPTH    = 63;"
  "ready_half#read_filter/eject_transmitter.sv#queue_count != 7'(QUEUE_DEPTH);#queue_count != 7'(QUEUE_DEPTH / 2);"
  "ready_past_full#read_filter/eject_transmitter.sv#queue_count != 7'(QUEUE_DEPTH);#queue_count <= 7'(QUEUE_DEPTH);"
  "ready_at_63#read_filter/eject_transmitter.sv#queue_count != 7'(QUEUE_DEPTH);#queue_count != 7'(QUEUE_DEPTH - 1);"
  "ready_on_refill#read_filter/eject_transmitter.sv#queue_count != 7'(QUEUE_DEPTH);#(queue_count != 7'(QUEUE_DEPTH) || pop);"
  "ready_off_on_refill#read_filter/eject_transmitter.sv#queue_count != 7'(QUEUE_DEPTH);#queue_count != 7'(QUEUE_DEPTH) && !pop;"
  "refill_late#read_filter/eject_transmitter.sv#queue_count + 7'(push) - 7'(pop);#queue_count + 7'(push) - 7'(fetching);"
  "ready_in_reset#read_filter/eject_transmitter.sv#assign eject_ready = rst_core_n && #assign eject_ready = "
  "crc_polynomial#read_filter/eject_transmitter.sv#? 8'h07 : 8'h00#? 8'h05 : 8'h00"
  "preamble#read_filter/eject_transmitter.sv#{4'b0101, body, crc}#{4'b0100, body, crc}"
  "polarity#read_filter/eject_transmitter.sv#shift       <= offer_frame;#shift       <= ~offer_frame;"
  "no_mid_bit#read_filter/eject_transmitter.sv#line        <= !shift[39];#line        <= shift[39];"
  "bit_8_set#read_filter/eject_transmitter.sv#body = {channel, read, 1'b0};#body = {channel, read, 1'b1};"
  "read_order#read_filter/eject_transmitter.sv#.rd_addr (queue_head),#.rd_addr (queue_tail - 6'd1),"
  "idle_high#read_filter/eject_transmitter.sv#        line <= 1'b0;#        line <= 1'b1;"
  "falling_edge#read_filter/eject_transmitter.sv#always_ff @(posedge clk_divided)#always_ff @(negedge clk_divided)"
  "line_in_reset#read_filter/eject_transmitter.sv#assign eject_data = line && divided_ready;#assign eject_data = line;"
  "hold_2#read_filter/eject_transmitter.sv#4'd10#4'd2#all"
  "sent_never#read_filter/eject_transmitter.sv#eject_sent <= done_seen != done_toggle;#eject_sent <= 1'b0;"
  "sent_at_start#read_filter/eject_transmitter.sv#taken_ack   <= offer_req;#taken_ack   <= offer_req; done_toggle <= !done_toggle;"
  "dropped_never#read_filter/eject_transmitter.sv#eject_dropped <= eject_valid && !eject_ready;#eject_dropped <= 1'b0;"
  "dropped_accepted#read_filter/eject_transmitter.sv#eject_dropped <= eject_valid && !eject_ready;#eject_dropped <= eject_valid;"
  "prototype_phase#wrappers/ecp5/clock_divider.sv#assign phase   = toggle;#assign phase   = 1'b1;"
  "asic_phase#wrappers/asic/clock_divider.sv#assign phase   = 1'b1;#assign phase   = !divided;"
)

plant() {
  local name=$1 file=$2 original=$3 replacement=$4 count=$5
  local dir=$build/faults/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  cp -r rtl "$dir/rtl"
  python3 -c 'import sys; p, a, b, n = sys.argv[1:]; s = open(p).read(); open(p, "w").write(s.replace(a, b, -1 if n == "all" else 1))' \
    "$dir/rtl/$file" "$original" "$replacement" "${count:-one}"
  if cmp -s "$dir/rtl/$file" "rtl/$file"; then
    echo "changed nothing" >"$dir/verdict"
    return
  fi
  if ! test_rtl "$dir/rtl" "$dir/test" no; then
    echo "did not run to its end" >"$dir/verdict"
    return
  fi
  local caught
  caught=$(grep FAILED "$dir/test/checks" | grep -v -x -F -f <(grep FAILED "$build/rtl/checks") \
           | sed 's#^[a-z]*/##; s# FAILED##' | awk '!seen[$0]++' | paste -s -d ' ')
  if [ -n "$caught" ]; then
    echo "caught by $caught" >"$dir/verdict"
  else
    echo "NOT caught" >"$dir/verdict"
  fi
  rm -f "$dir/test/"*.vvp
}

note "planting ${#faults[@]} faults, $jobs at a time"
for fault in "${faults[@]}"; do
  IFS='#' read -r name file original replacement count <<<"$fault"
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
  plant "$name" "$file" "$original" "$replacement" "$count" &
done
wait

for fault in "${faults[@]}"; do
  IFS='#' read -r name _ <<<"$fault"
  verdict=$(cat "$build/faults/$name/verdict" 2>/dev/null || echo "gave no verdict")
  note "fault $name $verdict"
  case $verdict in
    "caught by"*) passed=$((passed + 1)) ;;
    *)            failed=$((failed + 1)) ;;
  esac
done
finish
