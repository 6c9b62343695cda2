#!/usr/bin/env bash
# Release build and summary
set -u

ROOT=$(cd "$(dirname "$0")/../.." && pwd)
BUILD_DIR=${BUILD_DIR:-$ROOT/build}
OUT=$BUILD_DIR/release
SEEDS=${SEEDS:-1 2 3 4}
COMMITTED_SEED=${COMMITTED_SEED:-1}
OTHER_TARGETS=${OTHER_TARGETS:-full-load coverage netlist-smoke four-state block-ram asic-build}
export BUILD_DIR
# scenarios side by side in the coverage run
export PARALLEL=${PARALLEL:-6}
mkdir -p "$OUT"
rows=()
failed=0

# record one result row
result() {
    rows+=("| $1 | $2 | $3 |")
    echo "release: $1 $2 $3"
    [ "$2" = pass ] || failed=1
}

# name what failed in a flow's log, not make's own error line
flow_cause() {
    local lines
    lines=$(grep -v -E '^make(\[[0-9]+\])?: ' "$1" \
        | grep -E 'MISSED|FAILED|ERROR|[Ee]rror:|%Error|Assertion|timed out' \
        | grep -v -E '^[a-z_]+: (FAILED|FAIL)$' \
        | sed -E 's/^ +//; s/ {2,}/ /g' | awk '!seen[$0]++' | head -n 4 | paste -sd ';' | sed 's/;/; /g')
    echo "${lines:-no failing line found, see $(basename "$1")}"
}

# run a make target, log in OUT, return its status
stage() {
    local name=$1
    shift
    echo "release: $name"
    make "$@" > "$OUT/$name.log" 2>&1
}

# synthesis and pins
if stage synth -C "$ROOT/syn/top" synth; then
    figures=$(grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|DP16KD|CCU2C)$" "$BUILD_DIR/top/synth/utilisation.txt" \
        | awk '{printf "%s%s %s", sep, $1, $2; sep=", "}')
    result synthesis pass "$figures"
else
    result synthesis fail "see synth.log"
fi
if stage pins -C "$ROOT/syn/top" pins; then
    result pins pass "$(grep -o '[0-9]* ports checked' "$OUT/pins.log")"
else
    result pins fail "$(grep -c ERROR "$OUT/pins.log") errors, see pins.log"
fi

# the hold report must be seen to work on this nextpnr
if stage hold-canary -C "$ROOT/syn/top" hold-canary; then
    result "hold canary" pass "$(grep -o '[0-9]* violations reported.*' "$OUT/hold-canary.log")"
else
    result "hold canary" fail "$(grep -E 'FAIL|ERROR' "$OUT/hold-canary.log" | tail -n 1)"
fi

# The other flows start now and run beside the seeds, each a target of the
# top Makefile with its own log. Their results are read after the seeds.
declare -A other_pid
for target in $OTHER_TARGETS; do
    echo "release: $target, beside the seeds"
    make -C "$ROOT" "$target" > "$OUT/$target.log" 2>&1 &
    other_pid[$target]=$!
done

# the seeds side by side, one core each
echo "release: place and route, seeds $SEEDS"
route_pids=()
for seed in $SEEDS; do
    make -C "$ROOT/syn/top" route SEED="$seed" THREADS=1 > "$OUT/route-seed$seed.log" 2>&1 &
    route_pids+=($!)
done
wait "${route_pids[@]}"
for seed in $SEEDS; do
    pnr=$BUILD_DIR/top/pnr_seed$seed
    if stage "pnr-seed$seed" -C "$ROOT/syn/top" pnr SEED="$seed" THREADS=1; then status=pass; else status=fail; fi
    clocks=$(grep -E "^timing: (PASS|FAIL) [a-z_.]+ [0-9.]+ MHz" "$pnr/timing.txt" \
        | awk '{printf "%s%s %s MHz %s", sep, $3, $4, $2; sep=", "}')
    hold=$(grep -E "^timing: (PASS|FAIL) hold" "$pnr/timing.txt" | cut -d' ' -f2-)
    if grep -q "Routing complete" "$pnr/nextpnr.log" 2>/dev/null; then
        routed=routed
    elif [ "$(cat "$pnr/exit_code" 2>/dev/null)" = 124 ]; then
        routed="not routed, stopped by the time limit"
    else
        routed="not routed, nextpnr exit code $(cat "$pnr/exit_code" 2>/dev/null || echo missing)"
    fi
    crossings=$(tail -n 1 "$pnr/crossings.txt" 2>/dev/null | sed 's/^crossings: //')
    registers=$(tail -n 1 "$pnr/io_registers.txt" 2>/dev/null | sed 's/^io-registers: //')
    window=$(grep -E "^rx-delays: window: " "$pnr/rx_window.txt" 2>/dev/null | sed 's/^rx-delays: window: //')
    overuse=$(grep -o "overused wires at iterations 10, 20, 30: .*" "$pnr/congestion.txt" 2>/dev/null \
        | sed 's/^overused wires at iterations 10, 20, 30: //')
    result "seed $seed" $status "$routed; ${clocks:-no clock figures}; ${hold:-no hold result}; \
crossings ${crossings:-not checked}; I/O registers ${registers:-not checked}; \
RGMII window ${window:-not checked}; \
router2 overused wires at iterations 10, 20, 30: ${overuse:-no report}"
done

# bitstream of the committed seed
if stage bit -C "$ROOT/syn/top" bit SEED="$COMMITTED_SEED" THREADS=1; then
    result bitstream pass "seed $COMMITTED_SEED, $(stat -c %s "$BUILD_DIR/top/bit/levanter_top.bit") bytes"
else
    result bitstream fail "see bit.log"
fi

# floorplan table of the committed seed, for doc/floorplan.rst
if python3 "$ROOT/syn/top/floorplan_table.py" "$BUILD_DIR/top/pnr_seed$COMMITTED_SEED/floorplan.json" \
        > "$OUT/floorplan.rst" 2> "$OUT/floorplan.log"; then
    result floorplan pass "seed $COMMITTED_SEED, regions in floorplan.rst"
else
    result floorplan fail "$(tail -n 1 "$OUT/floorplan.log")"
fi

# release checks of the other flows
for target in $OTHER_TARGETS; do
    if wait "${other_pid[$target]}"; then
        result "$target" pass "$(grep -E 'passed|PASS' "$OUT/$target.log" | tail -n 1)"
    elif grep -q "No rule to make target '$target'" "$OUT/$target.log"; then
        result "$target" fail "target missing"
    else
        result "$target" fail "$(flow_cause "$OUT/$target.log")"
    fi
done

# summary
commit=$(git -C "$ROOT" rev-parse --short HEAD 2>/dev/null || echo "not a git checkout")
dirty=$(git -C "$ROOT" status --porcelain --untracked-files=no 2>/dev/null | head -n 1)
{
    echo "# Release results"
    echo
    echo "Made by \`make release\` at $commit${dirty:+ with uncommitted changes}, seeds $SEEDS, committed seed $COMMITTED_SEED."
    echo
    echo "| Result | Status | Figures |"
    echo "|---|---|---|"
    printf '%s\n' "${rows[@]}"
} > "$OUT/summary.md"
echo "release: summary in $OUT/summary.md"
if [ $failed = 0 ]; then
    echo "release: PASS"
else
    echo "release: FAIL"
    exit 1
fi
