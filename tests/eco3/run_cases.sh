#!/usr/bin/env bash
# ECO 3 top-level cases
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=$root/build/eco3/src
build=$root/build/eco3_cases
expect=pass
netlist=""
time_limit=1200
while [ $# -gt 0 ]; do
  case $1 in
    --source) source_dir=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --expect) expect=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --timeout) time_limit=$2; shift 2 ;;
    *) echo "eco3_cases: unknown option $1"; exit 2 ;;
  esac
done
case $expect in
  pass|fail) ;;
  *) echo "eco3_cases: --expect takes pass or fail"; exit 2 ;;
esac
source_dir=$(cd "$source_dir" 2>/dev/null && pwd) || { echo "eco3_cases: ERROR, no sources in $source_dir"; exit 1; }
if [ -n "$netlist" ]; then
  [ -s "$netlist" ] || { echo "eco3_cases: ERROR, no netlist $netlist"; exit 1; }
  netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
fi
mkdir -p "$build"
build=$(cd "$build" && pwd)

# take the cases that ECO 3 adds, in the order of its runs
cases=(snr_init_0)
for name in "${cases[@]}"; do
  grep -q "[+,=]$name\(,\|\s\|$\)" "$root/eco/eco3/runs.txt" \
    || { echo "eco3_cases: $name is in no run of eco/eco3/runs.txt"; exit 1; }
  for file in params fbin eqbin tsym llr prof ring; do
    [ -f "$root/tests/cases/eco3/$name/$file.hex" ] \
      || { echo "eco3_cases: no $file.hex in tests/cases/eco3/$name"; exit 1; }
  done
done

# Take the RTL of the sources and ECO 3's testbench. A copy whose testbench predates ECO 3 (release 1.4's)
# gets eco/eco3/tb.patch, which must apply without fuzz.
rm -rf "$build/src" && cp -r "$source_dir" "$build/src"
if ! grep -q '"tests/cases/eco3/"' "$build/src/tb/fde_rx_tb.sv"; then
  echo "eco3_cases: applying eco/eco3/tb.patch to a copy of $source_dir"
  patch -d "$build/src" -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- --quiet \
    < "$root/eco/eco3/tb.patch" || { echo "eco3_cases: eco/eco3/tb.patch does not apply to $source_dir"; exit 1; }
fi
source_dir=$build/src

# The testbench finds its cases under tests/ and the simulator keeps its cache under build/, both relative to
# the folder it runs in.
rm -rf "$build/run" && mkdir -p "$build/run/build"
ln -s "$root/tests" "$build/run/tests"
cd "$build/run"

# make the kit's cell models for a netlist
cells=""
if [ -n "$netlist" ]; then
  echo "eco3_cases: making the cell models in $build/cells"
  python3 "$root/scripts/sim_cell_models.py" --kit "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell" \
    --out "$build/cells" || { echo "eco3_cases: ERROR, cannot make the cell models"; exit 1; }
  cells=$build/cells/cells.f
fi

# List the copy's sources as the bench does without a design description. A netlist takes the place of the RTL,
# with the cell models and every macro model.
python3 - "$source_dir" files.f "$netlist" "$cells" <<'EOF'
import glob, os, sys
source, out, netlist, cells = sys.argv[1:5]
bench = sorted(glob.glob(os.path.join(source, "tb", "*.sv")))
if netlist:
    files = open(cells).read().split()
    files += sorted(glob.glob(os.path.join(source, "tb", "models", "*.sv")))
    files.append(netlist)
    open(out, "w").write("".join(name + "\n" for name in files + bench))
    sys.exit(0)
rtl = sorted(glob.glob(os.path.join(source, "rtl", "*.sv")))
files = [f for f in rtl if f.endswith("_pkg.sv")] + [f for f in rtl if not f.endswith("_pkg.sv")]
text = "".join(open(f).read() for f in files + bench)
for model in sorted(glob.glob(os.path.join(source, "tb", "models", "*.sv"))):
    if "module " + os.path.splitext(os.path.basename(model))[0] not in text:
        files.append(model)
if "module ICGx1_ASAP7_75t_R" not in text:
    files.append("/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
with open(out, "w") as f:
    f.write("+incdir+%s\n" % os.path.join(source, "rtl"))
    f.write("".join(name + "\n" for name in files + bench))
EOF
[ $? -eq 0 ] || { echo "eco3_cases: ERROR, cannot list the sources of $source_dir"; exit 1; }

# Run each case alone from reset in the four-state simulator at the grade's period. A netlist runs with zero
# delays, and the cell models keep a small clock-to-output delay so that the ideal clock tree never races the data.
period_ns=0.8
if [ -n "$netlist" ]; then
  echo "eco3_cases: ${#cases[@]} cases on the netlist $netlist with the testbench of $source_dir, expecting them to $expect"
else
  echo "eco3_cases: ${#cases[@]} cases on $source_dir, expecting them to $expect"
fi
: > "$build/results.txt"
for name in "${cases[@]}"; do
  log=$build/$name.log
  echo "eco3_cases: $name, compiling and running, log $log"
  begin=$(date +%s.%N)
  if [ -n "$netlist" ]; then
    timeout "$time_limit" "${TEAM_SIM_CHECK:-$root/tools/sim_check.sh}" files.f fde_rx_tb "$build/sim" gates \
      +test=cases +then=$name +period_ns=$period_ns 2>&1 | tee "$log" | grep --line-buffered '^\[[0-9]*\] ' | sed 's/^/      /'
  else
    timeout "$time_limit" "${TEAM_SIM_BENCH:-$root/tools/sim_bench.sh}" files.f fde_rx_tb 1 x \
      +test=cases +then=$name +period_ns=$period_ns 2>&1 | tee "$log" | grep --line-buffered '^\[[0-9]*\] ' | sed 's/^/      /'
  fi
  status=${PIPESTATUS[0]}
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)

  # judge the log
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  mismatch='^ERROR (llr: |tsym: |prof: )?cycle [0-9]+: .*(expected|carries data)'
  mismatches=$(grep -cE "$mismatch" "$log")
  unknowns=$(grep -E "$mismatch|^ERROR .* unknown" "$log" \
    | grep -ciE ' unknown|(seen|carries data) .*\b[0-9a-f]*[xz][0-9a-f]*\b')
  cycles=$(grep -oE '^\[[0-9]+\]' "$log" | tail -n 1 | tr -d '[]')
  if [ $status -eq 124 ]; then
    result=ERROR
    reason="stopped after $time_limit s"
  elif [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'ERROR\|%Error' "$log"; then
    result=PASS
  elif [ "$last" = "BENCH FAIL" ] && [ "$mismatches" -gt 0 ] && [ "$unknowns" -eq 0 ] \
      && ! grep -q '%Error\|ERROR case:' "$log"; then
    result=FAIL
  elif [ "$unknowns" -gt 0 ]; then
    result=ERROR
    reason="$unknowns unknown values at the ports"
  else
    result=ERROR
    reason="no verdict from the testbench (exit $status)"
  fi
  printf 'eco3_cases: %-12s %-5s %6.1f s, %s core cycles simulated (%s us)' "$name" "$result" "$seconds" \
    "${cycles:-no}" "$(awk -v cycles="${cycles:-0}" -v period="$period_ns" 'BEGIN { printf "%.2f", cycles * period / 1000 }')"
  if [ "$result" = FAIL ]; then
    printf ', %s mismatching words or beats shown\n' "$mismatches"
    grep -m 3 -E '^ERROR (llr: |tsym: |prof: )?cycle [0-9]+: ' "$log" | cut -c1-160 | sed 's/^/      /'
  elif [ "$result" = ERROR ]; then
    printf ', %s, see %s\n' "$reason" "$log"
    grep -m 5 'ERROR\|%Error\|rror' "$log" | cut -c1-160 | sed 's/^/      /'
  else
    printf '\n'
  fi
  echo "$name $result" >> "$build/results.txt"
done

# judge the results against what was expected
wanted=$(echo "$expect" | tr a-z A-Z)
others=$(awk -v wanted="$wanted" '$2 != wanted' "$build/results.txt" | wc -l)
if [ "$others" -ne 0 ]; then
  echo "eco3_cases: FAIL, $others of ${#cases[@]} cases did not $expect"
  exit 1
fi
echo "eco3_cases: PASS, all ${#cases[@]} cases ${expect}ed as expected"
