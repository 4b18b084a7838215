#!/usr/bin/env bash
# Re-acquisition threshold test
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=$root/build/eco2/src
rtl_dir=
build=$root/build/eco2_thresholds/test
generate=1
while [ $# -gt 0 ]; do
  case $1 in
    --source) source_dir=$2; shift 2 ;;
    --rtl) rtl_dir=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --no-generate) generate=0; shift ;;
    *) echo "eco2_thresholds: unknown option $1"; exit 2 ;;
  esac
done
source_dir=$(cd "$source_dir" 2>/dev/null && pwd) || { echo "eco2_thresholds: no patched copy, run make eco2-src"; exit 1; }
rtl_dir=${rtl_dir:-$source_dir/rtl}
cd "$root"
mkdir -p "$build"

# write the cases from the model
if [ "$generate" -eq 1 ]; then
  echo "eco2_thresholds: generating cases from the model"
  python3 model/wu_thresholds.py > "$build/generate.log" 2>&1 || { cat "$build/generate.log"; exit 1; }
  grep -E "landed|intended" "$build/generate.log"
fi
mapfile -t cases < <(python3 model/wu_thresholds.py --list)
if [ "${#cases[@]}" -eq 0 ]; then
  echo "eco2_thresholds: the generator lists no case"
  exit 1
fi

# Take the unit testbench of the patched copy and its file list, with the RTL from --rtl, and bind the
# decision check into it.
unit_list=$source_dir/tests/unit/frequency_path/files.f
[ -f "$unit_list" ] || { echo "eco2_thresholds: no $unit_list"; exit 1; }
files=$build/files.f
sed -e "s|^rtl/|$rtl_dir/|" -e "t" -e "s|^|$source_dir/|" "$unit_list" > "$files"
echo "$root/tests/eco2_thresholds/reacquire_check.sv" >> "$files"
while read -r file; do
  [ -f "$file" ] || { echo "eco2_thresholds: no $file"; exit 1; }
done < "$files"

# run each case in the four-state simulator
unit_sim=${TEAM_SIM_UNIT:-$root/tools/sim_unit.sh}
results=$build/results.txt
: > "$results"
failed=0
for name in "${cases[@]}"; do
  case_dir=tests/cases/eco2_thresholds/$name
  log=$build/$name.log
  missing=
  for file in params stim eqbin desc snr est reacquire; do
    [ -f "$case_dir/$file.hex" ] || missing="$missing $file.hex"
  done
  if [ -n "$missing" ]; then
    echo "eco2_thresholds: $name ERROR, no$missing in $case_dir"
    echo "$name ERROR" >> "$results"
    failed=1
    continue
  fi
  "$unit_sim" "$files" tb_frequency_path "$build/four_state" x -I"$rtl_dir" "+case=$case_dir" > "$log" 2>&1
  status=$?
  decisions=$(grep -E "^reacquire: [0-9]+ decisions, as many as the model gives" "$log")
  mismatch=$(grep -m1 -E "^ERROR: .*: (reacquire|eqbin|desc|frame_snr|estimate|history|counts|control): " "$log" \
    | sed 's/^ERROR: [^:]*:[0-9]*: //')
  if [ $status -eq 0 ] && grep -q "^frequency path: PASS" "$log" && [ -n "$decisions" ]; then
    echo "eco2_thresholds: $name PASS, $(grep -E '^reacquire: decision 1 ' "$log" | sed 's/^reacquire: //')"
    echo "$name PASS" >> "$results"
  elif [ $status -ne 0 ] && grep -q "frequency path: FAIL" "$log" && [ -n "$mismatch" ]; then
    echo "eco2_thresholds: $name FAIL, $mismatch"
    echo "$name FAIL $mismatch" >> "$results"
    failed=1
  else
    echo "eco2_thresholds: $name ERROR, no result in $log (exit $status)"
    tail -5 "$log"
    echo "$name ERROR" >> "$results"
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "eco2_thresholds: FAIL"
  exit 1
fi
echo "eco2_thresholds: PASS, ${#cases[@]} cases"
