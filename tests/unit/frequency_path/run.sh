#!/usr/bin/env bash
# Frequency path unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/wu/unit}
files=tests/unit/frequency_path/files.f
top=tb_frequency_path
cases=(base stress)
case_root=tests/cases/unit_frequency_path
cd "$root"
mkdir -p "$build"

# write the cases from the model
echo "unit_frequency_path: generating cases from the model"
python3 model/wu_cases.py "${cases[@]}"

# run each case in the four-state simulator
unit_sim=${TEAM_SIM_UNIT:-tools/sim_unit.sh}
failed=0
for name in "${cases[@]}"; do
  echo "unit_frequency_path: four-state run of $name"
  if "$unit_sim" "$files" "$top" "$build/four_state" x -Irtl \
      "+case=$case_root/$name" > "$build/$name.log" 2>&1; then
    grep -E "^(frame_snr|frequency path):" "$build/$name.log"
  else
    grep -E "ERROR|error" "$build/$name.log" | head -20
    failed=1
  fi
done

# start each unit from a random two-state register and memory state
for module in fde_eq fde_wu; do
  echo "unit_frequency_path: random start of $module"
  if "$unit_sim" "$files" "$top" "$build/random_start" "11:$module" -Irtl \
      "+case=$case_root/stress" \
      > "$build/random_$module.log" 2>&1; then
    grep -E "^frequency path: PASS" "$build/random_$module.log"
  else
    grep -E "ERROR|error" "$build/random_$module.log" | head -20
    failed=1
  fi
done

# catch each injected fault with its own check
for fault in break_hold:hold_still crowd_pairs:pair_room double_write:estimate unknown_valid:control \
    corrupt_bin:eqbin; do
  plusarg=${fault%%:*}
  message=${fault##*:}
  echo "unit_frequency_path: fault run +$plusarg"
  if "$unit_sim" "$files" "$top" "$build/four_state" x -Irtl \
      "+case=$case_root/base" "+$plusarg" > "$build/fault_$plusarg.log" 2>&1; then
    echo "unit_frequency_path: +$plusarg passed, so its check is blind"
    failed=1
  elif ! grep -q "$message" "$build/fault_$plusarg.log"; then
    echo "unit_frequency_path: +$plusarg failed without the $message message"
    failed=1
  else
    echo "unit_frequency_path: +$plusarg caught by the $message check"
  fi
done

# run the cases in Verilator as well, two-state
echo "unit_frequency_path: building the two-state testbench"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2 -Irtl -f "$files" \
  --top-module "$top" -Mdir "$build/verilator" -o "$top" > "$build/verilator_build.log" 2>&1 \
  || { tail -20 "$build/verilator_build.log"; exit 1; }
for name in "${cases[@]}"; do
  echo "unit_frequency_path: two-state run of $name"
  if "$build/verilator/$top" "+case=$case_root/$name" > "$build/verilator_$name.log" 2>&1 \
      && grep -q "frequency path: PASS" "$build/verilator_$name.log"; then
    grep -E "^frequency path:" "$build/verilator_$name.log"
  else
    grep -E "Error|error" "$build/verilator_$name.log" | head -20
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "unit_frequency_path: FAIL"
  exit 1
fi
echo "unit_frequency_path: PASS"
