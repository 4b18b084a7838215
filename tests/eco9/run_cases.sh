#!/usr/bin/env bash
# ECO 9 top-level cases
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=$root/build/eco9/src
build=$root/build/eco9_cases
cases_dir=$root/tests/cases/eco9
expect=pass
netlist=""
time_limit=1200
while [ $# -gt 0 ]; do
  case $1 in
    --source) source_dir=$2; shift 2 ;;
    --build) build=$2; shift 2 ;;
    --expect) expect=$2; shift 2 ;;
    --cases) cases_dir=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --timeout) time_limit=$2; shift 2 ;;
    *) echo "eco9_cases: unknown option $1"; exit 2 ;;
  esac
done
case $expect in
  pass|fail) ;;
  *) echo "eco9_cases: --expect takes pass or fail"; exit 2 ;;
esac
source_dir=$(cd "$source_dir" 2>/dev/null && pwd) || { echo "eco9_cases: ERROR, no sources in $source_dir"; exit 1; }
cases_dir=$(cd "$cases_dir" 2>/dev/null && pwd) || { echo "eco9_cases: ERROR, no cases in $cases_dir"; exit 1; }
if [ -n "$netlist" ]; then
  [ -s "$netlist" ] || { echo "eco9_cases: ERROR, no netlist $netlist"; exit 1; }
  netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")
fi
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Take the two cases that ECO 9 adds, each with the demand of its own fault: frames at the reset loop setting and
# -10 kHz with three data blocks at a round trip of 956 cycles, and QPSK frames through a two-path channel whose
# second path is the stronger.
cases=(reset_loop_offset two_path_quarter)
declare -A demand=(
  [reset_loop_offset]='{"clean_from": 1, "good_headers_from": 1}'
  [two_path_quarter]='{"good_headers_from": 1, "nonzero_from": 1}'
)
for name in "${cases[@]}"; do
  grep -q "[+,=]$name\(,\|\s\|$\)" "$root/eco/eco9/runs.txt" \
    || { echo "eco9_cases: $name is in no run of eco/eco9/runs.txt"; exit 1; }
  for file in params.hex fbin.hex eqbin.hex tsym.hex llr.hex prof.hex ring.hex sent.json; do
    [ -f "$cases_dir/$name/$file" ] || { echo "eco9_cases: no $file in $cases_dir/$name"; exit 1; }
  done

  # hold the streams to the case's own demand, whichever release wrote them
  python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["should"] != json.loads(sys.argv[2]))' \
    "$cases_dir/$name/sent.json" "${demand[$name]}" \
    || { echo "eco9_cases: $cases_dir/$name/sent.json does not give the demand ${demand[$name]}"; exit 1; }
done

# Take the RTL of the sources and ECO 9's testbench. A copy whose testbench predates ECO 9 (release 1.11's)
# gets eco/eco9/tb.patch, which must apply without fuzz.
rm -rf "$build/src" && cp -r "$source_dir" "$build/src"
if ! grep -q '"tests/cases/eco9/"' "$build/src/tb/fde_rx_tb.sv"; then
  echo "eco9_cases: applying eco/eco9/tb.patch to a copy of $source_dir"
  patch -d "$build/src" -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- --quiet \
    < "$root/eco/eco9/tb.patch" || { echo "eco9_cases: eco/eco9/tb.patch does not apply to $source_dir"; exit 1; }
fi
source_dir=$build/src

# The testbench finds its cases under tests/cases/eco9 and the simulator keeps its cache under build/, both
# relative to the folder it runs in.
rm -rf "$build/run" "$build/observed" && mkdir -p "$build/run/build" "$build/run/tests/cases" "$build/observed"
ln -s "$cases_dir" "$build/run/tests/cases/eco9"
cd "$build/run"

# make the kit's cell models for a netlist
cells=""
if [ -n "$netlist" ]; then
  echo "eco9_cases: making the cell models in $build/cells"
  python3 "$root/scripts/sim_cell_models.py" --kit "${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell" \
    --out "$build/cells" || { echo "eco9_cases: ERROR, cannot make the cell models"; exit 1; }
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
[ $? -eq 0 ] || { echo "eco9_cases: ERROR, cannot list the sources of $source_dir"; exit 1; }

# Run each case alone from reset in the four-state simulator at the grade's period. A netlist runs with zero
# delays, and the cell models keep a small clock-to-output delay so that the ideal clock tree never races the data.
period_ns=0.8
if [ -n "$netlist" ]; then
  echo "eco9_cases: ${#cases[@]} cases on the netlist $netlist with the testbench of $source_dir, expecting them to $expect"
else
  echo "eco9_cases: ${#cases[@]} cases on $source_dir, expecting them to $expect"
fi
: > "$build/results.txt"
for name in "${cases[@]}"; do
  log=$build/$name.log
  echo "eco9_cases: $name, compiling and running, log $log"
  begin=$(date +%s.%N)
  if [ -n "$netlist" ]; then
    timeout "$time_limit" "${TEAM_SIM_CHECK:-$root/tools/sim_check.sh}" files.f fde_rx_tb "$build/sim" gates \
      +test=cases +then=$name +period_ns=$period_ns +observe 2>&1 | tee "$log" | grep --line-buffered '^\[[0-9]*\] ' | sed 's/^/      /'
  else
    timeout "$time_limit" "${TEAM_SIM_BENCH:-$root/tools/sim_bench.sh}" files.f fde_rx_tb 1 x \
      +test=cases +then=$name +period_ns=$period_ns +observe 2>&1 | tee "$log" | grep --line-buffered '^\[[0-9]*\] ' | sed 's/^/      /'
  fi
  status=${PIPESTATUS[0]}
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)

  # judge the log against the model's streams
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
  printf 'eco9_cases: %-21s bench %-5s %6.1f s, %s core cycles simulated (%s us)' "$name" "$result" "$seconds" \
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

  # Judge the ports against the sent bits and the item's demand, apart from the model's streams. The transform
  # engine model returns the case's tsym blocks, which are the model's eqbin blocks transformed, so the copy sees
  # its own blocks only while its eqbin beats equal the case's. Where they differ, the ports show no behaviour of
  # the copy and the judge gives no verdict.
  sed -n 's/^OBSERVE //p' "$log" > "$build/observed/$name.observed"
  python3 "$root/tests/eco4/judge_ports.py" --name "$name" --sent "$cases_dir/$name/sent.json" \
    --observed "$build/observed/$name.observed" > "$build/$name.judge" 2>&1
  judged=$(tail -n 1 "$build/$name.judge" | awk '{ print $NF }')
  grep -v ': frame [0-9]*: [0-9]* data blocks' "$build/$name.judge" | sed 's/^/      /'
  if grep -q '^judge_ports: .*ERROR\|Traceback' "$build/$name.judge" || { [ "$judged" != PASS ] && [ "$judged" != FAIL ]; }; then
    judged=ERROR
  fi
  if grep -qE '^ERROR (cycle [0-9]+: eqbin|eqbin: )' "$log"; then
    echo "eco9_cases: $name: eqbin differs from the case's streams, so the judge has no verdict;" \
      "give the cases of the copy's release with --cases"
    judged=NONE
  fi
  # mark a listed miss, whose demand the copy's release does not meet
  miss=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1])).get("miss", ""))' "$cases_dir/$name/sent.json")
  if [ -n "$miss" ]; then
    echo "eco9_cases: $name is a listed miss: $miss"
    judged="$judged-listed"
  fi
  echo "$name $result $judged" >> "$build/results.txt"
done

# A case passes where the testbench and the port judge both pass it. It fails as expected where the port judge
# fails it on the copy's own eqbin beats, whatever else the testbench found, because a stream that differs from
# the model's shows no fault by itself. A listed miss must match the model's streams and fail the port judge where
# the cases are expected to pass, so that it shows when the miss is mended.
echo "eco9_cases: case, testbench, port judge"
sed 's/^/      /' "$build/results.txt"
if [ "$expect" = pass ]; then
  others=$(awk '!($2 == "PASS" && ($3 == "PASS" || $3 == "FAIL-listed"))' "$build/results.txt" | wc -l)
else
  others=$(awk '$2 == "ERROR" || ($3 != "FAIL" && $3 != "FAIL-listed")' "$build/results.txt" | wc -l)
fi
misses=$(awk '$3 == "FAIL-listed"' "$build/results.txt" | wc -l)
if [ "$others" -ne 0 ]; then
  echo "eco9_cases: FAIL, $others of ${#cases[@]} cases did not $expect"
  exit 1
fi
if [ "$expect" = pass ] && [ "$misses" -ne 0 ]; then
  echo "eco9_cases: PASS, $(( ${#cases[@]} - misses )) of ${#cases[@]} cases passed and $misses listed misses failed" \
    "the port judge as listed"
  exit 0
fi
echo "eco9_cases: PASS, all ${#cases[@]} cases ${expect}ed as expected"
