#!/bin/bash
# Run every planted fault of mutants.tsv and require a check to catch it
set -u
cd "$(dirname "$0")/../.."
root=$PWD
table=tests/mutants/mutants.tsv
work=${BUILD_DIR:-$root/build}/mutants
caught=0
missed=0

[ -f "$table" ] || { echo "mutants: $table not found"; echo "mutants: 0 passed, 1 failed"; exit 1; }

# checks in order of cost; the first that fails catches the fault
checks=(
  "scripts/lint.sh"
  "python3 syn/top/check_pins.py constraints/levanter.lpf rtl/shell/levanter_top.sv"
  "tests/tb_lane/run.sh"
  "tests/tb_top/run.sh ci"
)

# run one fault in its own copy of the tree and write its verdict
run_one() {
  local id=$1 file=$2 line=$3 operator=$4 original=$5 mutated=$6
  local copy=$work/$id
  rm -rf "$copy"
  mkdir -p "$copy"
  git ls-files -z | xargs -0 cp --parents -t "$copy"

  # apply the fault to exactly the recorded line
  if ! python3 - "$copy/$file" "$line" "$original" "$mutated" <<'PYTHON'
import sys
path, number, original, mutated = sys.argv[1], int(sys.argv[2]), sys.argv[3], sys.argv[4]
lines = open(path).read().split("\n")
if lines[number - 1].strip() != original:
    sys.exit(f"mutants: line {number} of {path} no longer reads: {original}")
indent = lines[number - 1][:len(lines[number - 1]) - len(lines[number - 1].lstrip())]
lines[number - 1] = indent + mutated
open(path, "w").write("\n".join(lines))
PYTHON
  then
    echo "could not be applied" > "$work/$id.verdict"
    return
  fi

  local check
  for check in "${checks[@]}"; do
    echo "mutants: $id running $check"
    if ! (cd "$copy" && BUILD_DIR="$copy/build" $check >"$copy/check.log" 2>&1); then
      echo "caught by $check" > "$work/$id.verdict"
      return
    fi
  done
  echo "MISSED, every check passed" > "$work/$id.verdict"
}

mkdir -p "$work"
ids=()
while IFS=$'\t' read -r id file line operator original mutated; do
  [ "$id" = id ] && continue
  echo "mutants: $id $file:$line $operator"
  rm -f "$work/$id.verdict"
  run_one "$id" "$file" "$line" "$operator" "$original" "$mutated" &
  ids+=("$id")
done < "$table"
wait

for id in "${ids[@]}"; do
  verdict=$(cat "$work/$id.verdict" 2>/dev/null || echo "no verdict")
  echo "mutants: $id $verdict"
  case $verdict in
    caught*) caught=$((caught + 1)) ;;
    *) missed=$((missed + 1)) ;;
  esac
done

echo "mutants: $caught passed, $missed failed"
[ $missed -eq 0 ]
