#!/usr/bin/env bash
# Phase loop unit test
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/pl/unit}
cases=(track slip latency reset open extremes)
cd "$root"

# write the cases from the model
echo "unit_phase_loop: generating cases from the model"
python3 tests/unit/phase_loop/make_cases.py "${cases[@]}"

# build the testbench
echo "unit_phase_loop: building the testbench in $build"
mkdir -p "$build"
verilator --binary --timing --assert -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
  -j 2 -Irtl -f tests/unit/phase_loop/files.f --top-module tb_pl \
  -Mdir "$build" -o tb_pl > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; exit 1; }

# check the table at every index
echo "unit_phase_loop: building the table testbench"
verilator --binary --timing -Wall -Wno-DECLFILENAME -Irtl rtl/sincos_rom.sv tests/unit/phase_loop/tb_sincos.sv \
  --top-module tb_sincos -Mdir "$build/sincos" -o tb_sincos > "$build/sincos.log" 2>&1 || { tail -20 "$build/sincos.log"; exit 1; }
failed=0
if ! "$build/sincos/tb_sincos" | grep -v "^- "; then
  failed=1
fi

# run every case, the latency case with its measurement
for name in "${cases[@]}"; do
  extra=()
  if [ "$name" = latency ]; then
    extra=(+latency)
  fi
  if ! "$build/tb_pl" "+case=tests/cases/unit_phase_loop/$name" "${extra[@]}" | grep -v "^- "; then
    failed=1
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "unit_phase_loop: FAIL"
  exit 1
fi
echo "unit_phase_loop: PASS"
