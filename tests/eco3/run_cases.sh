#!/usr/bin/env bash
# ECO 3 top-level cases
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=$root/build/eco3/src
build=$root/build/eco3_cases
expect=pass
while [ $# -gt 0 ]; do
  case $1 in
    --source) source_dir=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --expect) expect=$2; shift 2 ;;
    *) echo "eco3_cases: unknown option $1"; exit 2 ;;
  esac
done
case $expect in
  pass|fail) ;;
  *) echo "eco3_cases: --expect takes pass or fail"; exit 2 ;;
esac
source_dir=$(cd "$source_dir" 2>/dev/null && pwd) || { echo "eco3_cases: no sources in $source_dir"; exit 1; }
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

# list the copy's sources as the bench does without a design description
python3 - "$source_dir" files.f <<'EOF'
import glob, os, sys
source, out = sys.argv[1], sys.argv[2]
rtl = sorted(glob.glob(os.path.join(source, "rtl", "*.sv")))
bench = sorted(glob.glob(os.path.join(source, "tb", "*.sv")))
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
[ $? -eq 0 ] || { echo "eco3_cases: cannot list the sources of $source_dir"; exit 1; }

# run each case alone from reset in the four-state simulator at the grade's period
period_ns=0.8
bench=${TEAM_SIM_BENCH:-$root/tools/sim_bench.sh}
echo "eco3_cases: ${#cases[@]} cases on $source_dir, expecting them to $expect"
: > "$build/results.txt"
for name in "${cases[@]}"; do
  log=$build/$name.log
  begin=$(date +%s.%N)
  timeout 1200 "$bench" files.f fde_rx_tb 1 x +test=cases +then=$name +period_ns=$period_ns > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  mismatches=$(grep -cE '^ERROR (llr: |tsym: |prof: )?cycle [0-9]+: .*(expected|carries data)' "$log")
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'ERROR\|%Error' "$log"; then
    result=PASS
  elif [ "$last" = "BENCH FAIL" ] && [ "$mismatches" -gt 0 ] && ! grep -q '%Error\|ERROR case:' "$log"; then
    result=FAIL
  else
    result=ERROR
  fi
  printf 'eco3_cases: %-12s %-5s %6.1f s' "$name" "$result" "$seconds"
  if [ "$result" = FAIL ]; then
    printf ', %s mismatching words or beats shown\n' "$mismatches"
    grep -m 3 -E '^ERROR (llr: |tsym: |prof: )?cycle [0-9]+: ' "$log" | cut -c1-160 | sed 's/^/      /'
  elif [ "$result" = ERROR ]; then
    printf ', no verdict from the testbench (exit %s), see %s\n' "$status" "$log"
    grep -m 5 'ERROR\|%Error\|rror' "$log" | sed 's/^/      /'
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
