#!/bin/bash
# Reset-derived data rule on small cases
set -u
cd "$(dirname "$0")/../.."
root=$PWD
cases=$root/tests/cases/reset_rule
build=${BUILD_DIR:-$root/build}/reset_rule
jobs=${JOBS:-3}
rm -rf "$build"
mkdir -p "$build"

# case, then pass or the reason that the check must give
expected=(
  "catch_two_flops pass"
  "sync_reset_lut pass"
  "clocked_clear pass"
  "async_set_state not reset by the source"
  "cancel_as_data not reset by the source"
  "reset_as_enable next state held"
  "reset_other_domain another domain"
  "synchronizer_tap another domain"
  "synchronizer_reset another domain"
)

note() { echo "reset-rule: $*"; }

# synthesize, pack and check one case
run_case() {
  local name=$1
  local out=$build/$name
  mkdir -p "$out"
  yosys -q -l "$out/yosys.log" -p "read_verilog $cases/reset_chain.v $cases/$name.v; \
    synth_ecp5 -top $name -json $out/$name.json" \
    >/dev/null 2>&1 || { echo "synthesis failed, see $out/yosys.log" > "$out/resets.txt"; echo 2 > "$out/status"; return; }
  RESETS_OUT=$out/netlist.json nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$out/$name.json" \
    --no-place --no-route --run "$root/syn/top/reset_dump.py" -l "$out/nextpnr.log" -q >"$out/dump.txt" 2>&1 \
    || { { echo "nextpnr failed"; tail -n 3 "$out/dump.txt"; } > "$out/resets.txt"; echo 2 > "$out/status"; return; }
  python3 "$root/syn/top/check_resets.py" "$out/netlist.json" > "$out/resets.txt"
  echo $? > "$out/status"
  echo "reset-rule: $name checked"
}
export -f run_case
export root cases build

start=$SECONDS
note "checking ${#expected[@]} cases, $jobs at a time"
printf '%s\n' "${expected[@]}" | cut -d' ' -f1 | xargs -P "$jobs" -I{} bash -c 'run_case {}'

# compare each verdict with the expected one
passed=0
failed=0
for entry in "${expected[@]}"; do
  name=${entry%% *}
  want=${entry#* }
  status=$(cat "$build/$name/status" 2>/dev/null || echo missing)
  report=$build/$name/resets.txt
  if [ "$want" = pass ]; then
    [ "$status" = 0 ] && verdict=ok || verdict=wrong
  elif [ "$status" = 1 ] && grep -q "^resets: FAIL" "$report" && grep -q ": $want, " "$report"; then
    verdict=ok
  else
    verdict=wrong
  fi
  if [ $verdict = ok ]; then
    passed=$((passed + 1))
    note "$name: $want, as expected"
  else
    failed=$((failed + 1))
    note "$name: expected $want, got status $status"
    sed 's/^/  /' "$report" 2>/dev/null | head -n 12
  fi
done

# a dump that is not a netlist must fail
echo '{}' > "$build/empty.json"
if python3 syn/top/check_resets.py "$build/empty.json" > "$build/empty.txt"; then
  failed=$((failed + 1))
  note "empty dump: accepted"
else
  passed=$((passed + 1))
  note "empty dump: refused, as expected"
fi

note "done in $((SECONDS - start)) s"
echo "reset-rule: $passed passed, $failed failed"
[ $failed -eq 0 ]
