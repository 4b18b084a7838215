#!/usr/bin/env bash
# Re-acquisition threshold mutants
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=$root/build/eco2/src
build=$root/build/eco2_thresholds/mutants
jobs=2
while [ $# -gt 0 ]; do
  case $1 in
    --source) source_dir=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    -j) jobs=$2; shift 2 ;;
    *) echo "eco2_thresholds_bad: unknown option $1"; exit 2 ;;
  esac
done
source_dir=$(cd "$source_dir" 2>/dev/null && pwd) || { echo "eco2_thresholds_bad: no patched copy, run make eco2-src"; exit 1; }
test=$root/tests/eco2_thresholds/run.sh
cd "$root"
rm -rf "$build"
mkdir -p "$build"

# the unchanged design must pass first
echo "eco2_thresholds_bad: cases and the unchanged design"
if ! "$test" --source "$source_dir" --build "$build/unchanged" > "$build/unchanged.log" 2>&1; then
  tail -20 "$build/unchanged.log"
  echo "eco2_thresholds_bad: the unchanged design fails, so no mutant can be judged"
  exit 1
fi
grep -E "PASS, [0-9]+ cases" "$build/unchanged.log"

# Copy the RTL, edit one threshold and run every case on it. An edit that changes no line, or more than one,
# stops the mutant, so that a stale pattern cannot pass as caught.
run_mutant() {
  local name=$1 edit=$2 folder=$build/$1 changed
  mkdir -p "$folder"
  cp -r "$source_dir/rtl" "$folder/rtl"
  sed -i -e "$edit" "$folder/rtl/fde_wu.sv"
  changed=$(diff "$source_dir/rtl/fde_wu.sv" "$folder/rtl/fde_wu.sv" | grep -c '^>')
  if [ "$changed" -ne 1 ]; then
    echo "$name ERROR the edit changed $changed lines" > "$folder/verdict.txt"
  else
    "$test" --source "$source_dir" --rtl "$folder/rtl" --build "$folder/test" --no-generate > "$folder/run.log" 2>&1
    local caught errors
    caught=$(awk '$2 == "FAIL" {print $1}' "$folder/test/results.txt" | paste -sd, -)
    errors=$(awk '$2 == "ERROR"' "$folder/test/results.txt" | wc -l)
    if [ "$errors" -ne 0 ] || [ ! -s "$folder/test/results.txt" ]; then
      echo "$name ERROR $errors cases gave no result" > "$folder/verdict.txt"
    elif [ -n "$caught" ]; then
      echo "$name caught $caught" > "$folder/verdict.txt"
    else
      echo "$name survived" > "$folder/verdict.txt"
    fi
  fi
  echo "eco2_thresholds_bad: $(cat "$folder/verdict.txt")"
}

# run the mutants a few at a time
names=()
while read -r name edit; do
  case $name in ''|'#'*) continue ;; esac
  names+=("$name")
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run_mutant "$name" "$edit" &
done < tests/eco2_thresholds/mutants.txt
wait

# every mutant must be caught
summary=$build/summary.txt
: > "$summary"
for name in "${names[@]}"; do
  cat "$build/$name/verdict.txt" >> "$summary" 2>/dev/null || echo "$name ERROR no verdict" >> "$summary"
done
total=${#names[@]}
caught=$(awk '$2 == "caught"' "$summary" | wc -l)
echo "eco2_thresholds_bad: $caught of $total mutants caught"
if [ "$total" -eq 0 ] || [ "$caught" -ne "$total" ]; then
  grep -v " caught " "$summary"
  echo "eco2_thresholds_bad: FAIL"
  exit 1
fi
echo "eco2_thresholds_bad: PASS"
