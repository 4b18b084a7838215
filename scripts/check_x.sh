#!/usr/bin/env bash
# Control outputs after reset
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=""
work=build/checks/x
fault=""
design=design.json
kit_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
simulator=tools/sim_check.sh

while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --fault) fault=$2; shift 2 ;;
    --design) design=$2; shift 2 ;;
    *) echo "FAIL: unknown option $1"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL: $1"
  echo "check_x: FAIL"
  exit 1
}

# check the inputs
for file in "$design" "$simulator" tb/checks/reset_x_tb.sv $netlist $fault; do
  [ -f "$file" ] || fail "missing $file"
done
rm -rf "$work/run" && mkdir -p "$work/run"
python3 scripts/sim_cell_models.py --kit "$kit_models" --out "$work/cells" || fail "cannot prepare the cell models"

# list the sources: the RTL from design.json or a netlist, the macro models and the bench's neighbours
python3 - "$work/run/files.f" "$netlist" "$fault" "$work/cells/cells.f" "$design" <<'PY' || fail "cannot list the sources"
import glob, json, sys
out, netlist, fault, cells, design_file = sys.argv[1:6]
design = json.load(open(design_file))
lines = open(fault).read().split() if fault else []
lines += open(cells).read().split()
lines += sorted(glob.glob("tb/models/*.sv"))
if netlist:
    lines.append(netlist)
else:
    lines += ["+incdir+" + path for path in design.get("inc") or []]
    lines += design["files"]
lines += [path for path in design["bench"]["files"] if not path.endswith(design["bench"]["top"] + ".sv")]
lines.append("tb/checks/reset_x_tb.sv")
open(out, "w").write("\n".join(lines) + "\n")
PY
kind=rtl
[ -n "$netlist" ] && kind=gates
echo "check_x: ${netlist:-RTL of $design}${fault:+, fault from $fault}"

# run reset, idle inputs and traffic
start=$(date +%s)
status=0
"$simulator" "$work/run/files.f" reset_x_tb "$work" "$kind" > "$work/run/sim.log" 2>&1 || status=$?
grep -E "^(\[|ERROR|RESULT|X CHECK)" "$work/run/sim.log" | head -40
echo "check_x: simulation took $(( $(date +%s) - start )) s, exit $status, log $work/run/sim.log"

# judge the run
results=$(grep -c "^RESULT " "$work/run/sim.log")
if [ "$status" -ne 0 ] || ! grep -q "^X CHECK PASS" "$work/run/sim.log" || [ "$results" -ne 8 ]; then
  grep -m 5 -iE "error|fatal" "$work/run/sim.log" | grep -v "^ERROR " | sed 's/^/  /'
  echo "FAIL: the reset simulation did not pass ($results of 8 result lines)"
  echo "check_x: FAIL"
  exit 1
fi
echo "check_x: pass, no control output unknown after reset"
