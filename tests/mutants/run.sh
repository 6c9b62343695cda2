#!/bin/bash
# Run every planted fault of mutants.tsv and require a check to catch it
set -u
cd "$(dirname "$0")/../.."
root=$PWD
table=${MUTANTS_TABLE:-tests/mutants/mutants.tsv}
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
  local id=$1
  local copy=$work/$id
  rm -rf "$copy"
  mkdir -p "$copy"
  git ls-files -z | xargs -0 cp --parents -t "$copy"

  # plant the fault on the one line that reads its text
  if ! python3 tests/mutants/plant.py --table "$table" apply "$id" "$copy" >"$work/$id.plant" 2>&1; then
    echo "could not be applied: $(tail -n 1 "$work/$id.plant")" > "$work/$id.verdict"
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

# every fault's text must be found exactly once before any fault runs
if ! python3 tests/mutants/plant.py --table "$table" check; then
  echo "mutants: the table does not match the tree"
  echo "mutants: $caught passed, 1 failed"
  exit 1
fi

ids=()
while IFS=$'\t' read -r id file operator original mutated; do
  [ "$id" = id ] && continue
  while [ "$(jobs -rp | wc -l)" -ge "${PARALLEL:-99}" ]; do wait -n; done
  echo "mutants: $id $file $operator"
  rm -f "$work/$id.verdict"
  run_one "$id" &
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
