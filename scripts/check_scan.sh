#!/usr/bin/env bash
# Scan shift check
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=build/fde_rx/3_3_detail_place.v
report=build/fde_rx/reports/scan_chains.tsv
work=build/checks/scan
cut=""
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
simulator=tools/sim_check.sh

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --report) report=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --cut) cut=$2; shift 2 ;;
    *) echo "FAIL: unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL: $1"
  echo "check_scan: FAIL"
  exit 1
}

# check the inputs
for file in "$netlist" "$report" "$simulator" tb/checks/scan_shift_tb.sv $cut; do
  [ -f "$file" ] || fail "missing $file"
done
models=(tb/models/*.sv)
[ -f "${models[0]}" ] || fail "no macro models in tb/models"
rm -rf "$work/run" && mkdir -p "$work/run"
echo "check_scan: netlist $netlist, chains from $report"

# prepare the kit's cell models
python3 scripts/sim_cell_models.py --kit "$kit_models" --out "$work/cells" || fail "cannot prepare the cell models"

# cut one scan input in a copy
if [ -n "$cut" ]; then
  echo "check_scan: cutting the chain that $cut names"
  python3 scripts/scan_chains.py --netlist "$netlist" --report "$report" --cut "$cut" \
    --cut-netlist "$work/run/cut_netlist.v" || fail "cannot make the cut netlist"
  netlist=$work/run/cut_netlist.v
fi

# trace the chains in the netlist
faults=0
echo "check_scan: tracing the chains"
python3 scripts/scan_chains.py --netlist "$netlist" --report "$report" --plusargs "$work/run/chains.args" || faults=$((faults + 1))
[ -s "$work/run/chains.args" ] || fail "no chain lengths from $report"

# shift a pattern through every chain
{
  cat "$work/cells/cells.f"
  printf '%s\n' "${models[@]}" "$netlist" tb/checks/scan_shift_tb.sv
} > "$work/run/files.f"
echo "check_scan: simulating the shift"
start=$(date +%s)
status=0
# shellcheck disable=SC2046
"$simulator" "$work/run/files.f" scan_shift_tb "$work" gates $(cat "$work/run/chains.args") > "$work/run/sim.log" 2>&1 || status=$?
grep -E "^(chain|\[|ERROR|RESULT|SCAN)" "$work/run/sim.log" | grep -v "shifts, " | head -60
echo "check_scan: simulation took $(( $(date +%s) - start )) s, exit $status, log $work/run/sim.log"

# judge the run
results=$(grep -c "^RESULT chain" "$work/run/sim.log")
chains=$(grep -c "^+length" "$work/run/chains.args")
if [ "$status" -ne 0 ] || ! grep -q "^SCAN PASS" "$work/run/sim.log" || [ "$results" -ne "$chains" ]; then
  grep -m 5 -iE "error|fatal" "$work/run/sim.log" | grep -v "^ERROR chain" | sed 's/^/  /'
  faults=$((faults + 1))
  echo "FAIL: the shift simulation did not pass ($results of $chains chains reported)"
fi
if [ "$faults" -ne 0 ]; then
  echo "check_scan: FAIL"
  exit 1
fi
echo "check_scan: pass, $chains chains shifted and compared"
