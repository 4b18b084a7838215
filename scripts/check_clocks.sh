#!/usr/bin/env bash
# Clock tree and crossing report at SS and FF
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
def=build/fde_rx/3_3_detail_place.def
netlist=""
spef_ss=""
spef_ff=""
work=build/checks/clocks
delay=""
skew_max=80
alignment_max=80
core_insertion_max=350
divided_insertion_max=420

while [ $# -gt 0 ]; do
  case $1 in
    --def) def=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --spef-ss) spef_ss=$2; shift 2 ;;
    --spef-ff) spef_ff=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --delay) delay=$2; shift 2 ;;
    --skew-max-ps) skew_max=$2; shift 2 ;;
    --alignment-max-ps) alignment_max=$2; shift 2 ;;
    *) echo "FAIL: unknown option $1"; exit 2 ;;
  esac
done
netlist=${netlist:-${def%.def}.v}

fail() {
  echo "FAIL: $1"
  echo "check_clocks: FAIL"
  exit 1
}

# check the inputs
for file in "$def" "$netlist" constraints/fde_rx_func.sdc $spef_ss $spef_ff $delay; do
  [ -f "$file" ] || fail "missing $file"
done
command -v openroad > /dev/null || fail "openroad is not on PATH"
rm -rf "$work/run" && mkdir -p "$work/run"
report=$work/clock_report.txt
echo "check_clocks: database $def, netlist $netlist"

# find the crossing registers
python3 scripts/clock_crossings.py --netlist "$netlist" --out "$work/run/crossings.tsv" || fail "cannot list the crossings"

# run each corner in a session of its own
delay_register=""
delay_stages=0
if [ -n "$delay" ]; then
  read -r delay_register delay_stages < "$delay" || fail "cannot read $delay"
  grep -q "^$(printf '%s' "$delay_register" | sed 's/[][\.*^$]/\\&/g')	" "$work/run/crossings.tsv" ||
    fail "$delay_register is no crossing register"
fi
pids=()
for corner in SS FF; do
  spef=$spef_ss
  [ "$corner" = FF ] && spef=$spef_ff
  CLOCK_CORNER=$corner CLOCK_DEF=$def CLOCK_SPEF=$spef CLOCK_CROSSINGS=$work/run/crossings.tsv \
  FUNC_SDC=constraints/fde_rx_func.sdc PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 \
  CLOCK_SKEW_MAX_PS=$skew_max CLOCK_ALIGNMENT_MAX_PS=$alignment_max CORE_INSERTION_MAX_PS=$core_insertion_max \
  DIVIDED_INSERTION_MAX_PS=$divided_insertion_max CLOCK_DELAY_REGISTER=$delay_register CLOCK_DELAY_STAGES=$delay_stages \
    openroad -no_init -no_splash -threads 2 -exit scripts/check_clocks.tcl > "$work/run/$corner.log" 2>&1 &
  pids+=($!)
  echo "check_clocks: $corner started, log $work/run/$corner.log"
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

# gather the report
{
  echo "Clock report of $def"
  echo "Limits: skew $skew_max ps, insertion $core_insertion_max ps (clk_core) and $divided_insertion_max ps" \
       "(clk_half, clk_qtr), edge alignment at crossing registers $alignment_max ps"
  for corner in SS FF; do
    echo
    echo "Corner $corner"
    grep -E "^(parasitics|delay|clk_core port|Clock |clk_|Worst|  |FAIL|RESULT)" "$work/run/$corner.log" | grep -v "^RESULT corner .* multicycle"
  done
  echo
  echo "Multicycle paths in constraints/fde_rx_func.sdc"
  grep -E "^(MCP|    )" "$work/run/SS.log"
} > "$report"
cat "$report"

# judge
for corner in SS FF; do
  if ! grep -q "^RESULT corner $corner findings 0$" "$work/run/$corner.log"; then
    status=1
    grep -q "^RESULT corner $corner findings" "$work/run/$corner.log" ||
      { echo "FAIL: the $corner session ended without a result"; tail -5 "$work/run/$corner.log" | sed 's/^/  /'; }
  fi
done
grep -q "^MCP " "$work/run/SS.log" || { echo "FAIL: no multicycle path listed"; status=1; }
echo "check_clocks: report in $report"
if [ "$status" -ne 0 ]; then
  echo "check_clocks: FAIL"
  exit 1
fi
echo "check_clocks: pass"
