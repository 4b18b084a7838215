#!/usr/bin/env bash
# Header, ring, clock and reset unit tests
#
# Writes the header vectors from the model and runs the header and ring
# testbenches in the team simulator and in Verilator. A corrupted report, a
# ring node that never gives up a request in a core reset and dividers that
# stay shut in reset must each make a testbench fail. Set HR_SIMULATORS to
# "team" or "verilator" to run one simulator only.
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
work=build/hp/unit
cases=tests/cases/unit_header_ring
here=tests/unit/header_ring
simulators=${HR_SIMULATORS:-team verilator}
team_bench=${TEAM_SIM_BENCH:-tools/sim_bench.sh}
passed=0
failed=0
mkdir -p "$work/mutant" "$work/corrupt"

result() {
  if [ "$1" -eq 0 ]; then
    echo "run: pass: $2"
    passed=$((passed + 1))
  else
    echo "run: FAIL: $2"
    failed=$((failed + 1))
  fi
}

# The clock gate's simulation model is the kit's own, read where it is installed.
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
if [ ! -f "$kit_cells" ]; then
  result 1 "kit cell models found at $kit_cells"
  echo "$passed passed, $failed failed"
  exit 1
fi

# list the sources
common="rtl/fde_pkg.sv
rtl/sync_2ff.sv
-v $kit_cells
rtl/clock_gate.sv
rtl/fde_clk.sv
rtl/fde_rst.sv
rtl/ring_node.sv
rtl/ring_core_port.sv
rtl/fde_regs.sv
rtl/fde_ring.sv
$here/ring_bfm.sv"
header="rtl/hp_capture.sv
rtl/hp_crc16.sv
rtl/hp_decode.sv
rtl/hp_far_end.sv
rtl/fde_hp.sv"
printf '%s\n%s\n%s\n' "$common" "$header" "$here/tb_header.sv" > "$work/header.f"
printf '%s\n%s\n' "$common" "$here/tb_ring.sv" > "$work/ring.f"

# write the vectors
echo "run: writing vectors into $cases"
python3 "$here/make_cases.py" --out "$cases"
result $? "vectors from the model"

# flip one bit of one expected report
cp "$cases"/params.hex "$cases"/ring.hex "$cases"/status.hex "$cases"/after_reset.hex "$work/corrupt/"
python3 - "$cases/frames.hex" "$work/corrupt/frames.hex" <<'PY'
import sys
lines = open(sys.argv[1]).read().split()
lines[5] = "%048x" % (int(lines[5], 16) ^ (1 << 164))
open(sys.argv[2], "w").write("\n".join(lines) + "\n")
PY

# make the two faulty designs
sed 's/end else if (req \& core_reset_sync) begin/end else if (1'"'"'b0) begin/' rtl/ring_node.sv \
  > "$work/mutant/ring_node.sv"
sed 's/assign \([a-z]*\)_enable = \([a-z]*\)_phase | rst_core;/assign \1_enable = \2_phase;/' rtl/fde_clk.sv \
  > "$work/mutant/fde_clk.sv"
if cmp -s rtl/ring_node.sv "$work/mutant/ring_node.sv" || cmp -s rtl/fde_clk.sv "$work/mutant/fde_clk.sv"; then
  result 1 "faulty designs made"
fi
sed "s#rtl/ring_node.sv#$work/mutant/ring_node.sv#" "$work/ring.f" > "$work/ring_mutant.f"
sed "s#rtl/fde_clk.sv#$work/mutant/fde_clk.sv#" "$work/header.f" > "$work/header_mutant.f"

# run one testbench and judge its closing line
check() {
  local name=$1
  local expect=$2
  shift 2
  "$@" > "$work/$name.log" 2>&1
  local status=$?
  grep "^tb: \(PASS\|FAIL\)" "$work/$name.log" | head -3
  if [ "$expect" = pass ]; then
    [ $status -eq 0 ] && grep -q "^tb: PASS" "$work/$name.log"
  else
    [ $status -ne 0 ] && grep -q "^tb: " "$work/$name.log" && ! grep -q "^tb: PASS" "$work/$name.log"
  fi
  result $? "$name, expected to $expect"
}

for simulator in $simulators; do
  case $simulator in
    team)
      echo "run: team simulator"
      check team_header pass "$team_bench" "$work/header.f" tb_header 1 x "+cases=$cases"
      check team_header_corrupt fail "$team_bench" "$work/header.f" tb_header 1 x "+cases=$work/corrupt"
      check team_ring pass "$team_bench" "$work/ring.f" tb_ring 1 x
      check team_ring_no_abort fail "$team_bench" "$work/ring_mutant.f" tb_ring 1 x
      check team_header_shut_gates fail "$team_bench" "$work/header_mutant.f" tb_header 1 x "+cases=$cases"
      ;;
    verilator)
      for top in header ring; do
        echo "run: building the Verilator testbench tb_$top"
        verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "tb_$top" \
          -f "$work/$top.f" -Mdir "$work/verilator_$top" -o tb > "$work/verilator_$top.log" 2>&1
        result $? "Verilator build of tb_$top"
      done
      check verilator_header pass "$work/verilator_header/tb" "+cases=$cases"
      check verilator_header_corrupt fail "$work/verilator_header/tb" "+cases=$work/corrupt"
      check verilator_ring pass "$work/verilator_ring/tb"
      ;;
    *)
      echo "run: unknown simulator $simulator"
      failed=$((failed + 1))
      ;;
  esac
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
