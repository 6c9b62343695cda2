#!/bin/bash
# Run one Murphi model with Rumur
set -u

model=$1
name=$2
expect=$3
edit=${4:-}
build=${BUILD:-../build/murphi}
limit=${TIMEOUT:-300}
threads=${THREADS:-6}

fail() {
  echo "$name: FAIL, $*"
  exit 1
}

command -v rumur >/dev/null || fail "rumur not found (apt-get install rumur)"
command -v gcc >/dev/null || fail "gcc not found"
mkdir -p "$build"

# apply the variant edit and make sure it changed the model
source_file=$build/$name.m
if [ -n "$edit" ]; then
  sed "$edit" "$model" > "$source_file"
  cmp -s "$model" "$source_file" && fail "edit '$edit' did not change $model"
else
  cp "$model" "$source_file"
fi

echo "$name: generating and compiling"
rumur -q --threads "$threads" --deadlock-detection stuck "$source_file" -o "$build/$name.c" \
  || fail "rumur could not read the model"
gcc -O2 -mcx16 "$build/$name.c" -o "$build/$name" -lpthread \
  || fail "gcc could not compile the verifier"

echo "$name: checking on $threads threads, limit ${limit} s"
start=$(date +%s.%N)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(awk -v a="$start" -v b="$(date +%s.%N)" 'BEGIN { print b - a }')
[ $status -eq 124 ] && fail "time-out after $limit s"

states=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
[ -n "$states" ] || fail "no state count in $build/$name.log"
error=$(awk '/error trace for the error/ { found = 1; next } found && NF { sub(/^[ \t]+/, ""); print; exit }' "$build/$name.log")

# judge the run against what was expected
if [ "$expect" = pass ]; then
  [ $status -eq 0 ] && grep -q 'No error found' "$build/$name.log" \
    || fail "expected no error, got: ${error:-exit $status}"
  printf '%s: pass, %s (%.1f s wall)\n' "$name" "$states" "$seconds"
else
  [ $status -ne 0 ] && grep -q 'error(s) found' "$build/$name.log" \
    || fail "expected the broken rule to be caught, but no error was found"
  printf '%s: caught as expected, %s (%.1f s wall)\n' "$name" "$states" "$seconds"
  echo "    $error"
fi
