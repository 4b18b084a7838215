#!/usr/bin/env bash
# Demapper unit test
#
# Writes the vectors from the model and runs both testbenches in the team
# simulator from an unknown start and in Verilator from a random start. A
# short credit wait and a corrupted expected word must both be caught. Set
# DM_SIMULATORS to "team" or "verilator" to run one simulator only.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
work=build/dm/unit
cases=tests/cases/unit_demapper
simulators=${DM_SIMULATORS:-team verilator}
team_bench=${TEAM_SIM_BENCH:-tools/sim_bench.sh}
passed=0
failed=0
mkdir -p "$work"

result() {
  if [ "$1" -eq 0 ]; then
    echo "run: pass: $2"
    passed=$((passed + 1))
  else
    echo "run: FAIL: $2"
    failed=$((failed + 1))
  fi
}

# list the sources of each testbench
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
design="rtl/fde_pkg.sv $kit_cells rtl/clock_gate.sv rtl/dm_axis.sv rtl/dm_packer.sv rtl/dm_fifo.sv rtl/dm_credit.sv rtl/fde_dm.sv"
printf '%s\n' $design tests/unit/demapper/tb_demapper.sv > "$work/tb_demapper.f"
printf '%s\n' $design rtl/sync_2ff.sv rtl/fde_rst.sv tests/unit/demapper/tb_credit_wait.sv > "$work/tb_credit_wait.f"

# write the vectors
echo "run: writing vectors into $cases"
python3 tests/unit/demapper/make_cases.py --out "$cases"
result $? "vectors from the model"

# a credit wait shorter than the modelled release must lose a credit
echo "run: credit wait of 4 cycles in the model, must fail"
python3 tests/unit/demapper/make_cases.py --out "$work/short_wait" --credit-wait 4 > "$work/short_wait.log" 2>&1
grep -q "initial credits counted" "$work/short_wait.log"
result $? "short credit wait caught by the vector writer"

# flip one bit of one expected word
mkdir -p "$work/corrupt"
cp "$cases/params.hex" "$cases/stimulus.hex" "$work/corrupt/"
python3 - "$cases/expected.hex" "$work/corrupt/expected.hex" <<'PY'
import sys
lines = open(sys.argv[1]).read().split()
index = next(n for n, line in enumerate(lines) if int(line, 16) >> 97 & 1 and n > 5000)
lines[index] = "%025x" % (int(lines[index], 16) ^ (1 << 42))
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PY

# run one testbench: simulator, bench, log name, arguments
run_bench() {
  local simulator=$1 bench=$2 log=$3
  shift 3
  if [ "$simulator" = team ]; then
    "$team_bench" "$work/$bench.f" "$bench" 1 x "$@" > "$work/$log.log" 2>&1
  else
    # start every register from a random value
    "$work/verilator_$bench/$bench" "$@" +verilator+rand+reset+2 +verilator+seed+7 > "$work/$log.log" 2>&1
  fi
}

for simulator in $simulators; do
  if [ "$simulator" = verilator ]; then
    for bench in tb_demapper tb_credit_wait; do
      echo "run: building $bench in Verilator"
      verilator --binary --timing -j 2 -Wno-fatal -Wno-UNUSEDSIGNAL -Wno-UNUSEDPARAM \
        --x-assign unique --x-initial unique \
        --top-module "$bench" -f "$work/$bench.f" -Mdir "$work/verilator_$bench" -o "$bench" \
        > "$work/verilator_$bench.build.log" 2>&1
      result $? "Verilator build of $bench"
    done
  elif [ "$simulator" != team ]; then
    echo "run: unknown simulator $simulator"
    failed=$((failed + 1))
    continue
  fi

  echo "run: $simulator, unit vectors"
  run_bench "$simulator" tb_demapper "${simulator}_vectors" "+cases=$cases"
  status=$?
  grep "^tb:" "$work/${simulator}_vectors.log" | grep -v "^tb: cycle [0-9]*," || true
  [ $status -eq 0 ] && grep -q "^tb: PASS" "$work/${simulator}_vectors.log"
  result $? "$simulator unit vectors"

  echo "run: $simulator, corrupted expected word, must fail"
  run_bench "$simulator" tb_demapper "${simulator}_corrupt" "+cases=$work/corrupt"
  status=$?
  [ $status -ne 0 ] && grep -q "^tb: cycle .*got" "$work/${simulator}_corrupt.log"
  result $? "$simulator catches a corrupted word"

  echo "run: $simulator, credit wait after the reset synchronizer"
  run_bench "$simulator" tb_credit_wait "${simulator}_credit_wait"
  status=$?
  grep "^tb:" "$work/${simulator}_credit_wait.log"
  [ $status -eq 0 ] && grep -q "^tb: PASS" "$work/${simulator}_credit_wait.log"
  result $? "$simulator credit wait"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
