#!/usr/bin/env bash
# Testbench runs
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/tb
logs=$build/logs
mkdir -p "$logs"
# pick the simulators, "verilator" or "team" alone if BENCH_SIMULATORS says so
simulators=${BENCH_SIMULATORS:-verilator team}
team_bench=${TEAM_SIM_BENCH:-tools/sim_bench.sh}
verilator_budget_s=40
passed=0
failed=0

# list the sources, from design.json where it exists
python3 - "$build/files.f" <<'EOF'
import glob, json, os, sys
out = sys.argv[1]
files, incs = [], []
if os.path.exists("design.json"):
    design = json.load(open("design.json"))
    design_bench = design["bench"]["files"]
    files = design["files"] + design_bench
    incs = design.get("inc") or []
    incs += design["bench"].get("inc") or []
else:
    rtl = sorted(glob.glob("rtl/*.sv"))
    files = [f for f in rtl if f.endswith("_pkg.sv")] + [f for f in rtl if not f.endswith("_pkg.sv")]
    design_bench = sorted(glob.glob("tb/*.sv"))
    files += design_bench
    incs = ["rtl"]
seen = set()

# add the macro and cell models that the design list leaves to the simulator
text = "".join(open(f).read() for f in files if f.endswith(".v") or f.endswith(".sv"))
for model in sorted(glob.glob("tb/models/*.sv")) + sorted(glob.glob("tb/models/*.v")):
    name = os.path.splitext(os.path.basename(model))[0]
    if "module " + name not in text and model not in files:
        files.insert(len(files) - len(design_bench), model)
if "module ICGx1_ASAP7_75t_R" not in text:
    files.append("/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
with open(out, "w") as f:
    for i in incs:
        f.write("+incdir+%s\n" % i)
    for name in files:
        if name not in seen:
            seen.add(name)
            f.write(name + "\n")
EOF
if [ $? -ne 0 ]; then
  echo "bench: cannot list the sources"
  echo "0 passed, 1 failed"
  exit 1
fi

# core period from design.json, else the specification's
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])' 2>/dev/null || echo 0.888889)

# read the runs
mapfile -t runs < <(grep -v '^\s*\(#\|$\)' tb/runs.txt)
if [ ${#runs[@]} -eq 0 ] || [ ${#runs[@]} -gt 12 ]; then
  echo "bench: tb/runs.txt holds ${#runs[@]} runs, 1 to 12 expected"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "bench: ${#runs[@]} runs, core period $period_ns ns, simulators: $simulators"

# judge one log: last own line BENCH PASS, no failure words
judge() {
  local log=$1
  local status=$2
  local last
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] &&
     ! grep -q 'BENCH FAIL\|%Error\|\$error\|Assertion failed\|%Fatal' "$log"; then
    return 0
  fi
  return 1
}

run_name() {
  echo "$1" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_=,.-]/_/g'
}

record() {
  local label=$1
  local log=$2
  local status=$3
  local seconds=$4
  local figures
  figures=$(grep '^FIGURE ' "$log" | sed 's/^FIGURE //' | tr '\n' ' ')
  if judge "$log" "$status"; then
    passed=$((passed + 1))
    printf 'PASS  %-44s %6.1f s  %s\n' "$label" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf 'FAIL  %-44s %6.1f s  see %s\n' "$label" "$seconds" "$log"
    grep -m 5 'ERROR\|%Error\|BENCH FAIL' "$log" | sed 's/^/      /'
  fi
}

# Verilator
if [[ " $simulators " == *" verilator "* ]]; then
  echo "bench: building in Verilator"
  rm -rf "$build/verilator"
  if ! verilator --binary --timing -j 4 -Wno-fatal --top-module fde_rx_tb -f "$build/files.f" \
       -Mdir "$build/verilator" > "$logs/verilator_build.log" 2>&1; then
    echo "FAIL  Verilator build, see $logs/verilator_build.log"
    grep -m 10 '%Error' "$logs/verilator_build.log" | sed 's/^/      /'
    failed=$((failed + ${#runs[@]}))
  else
    total_s=0
    for run in "${runs[@]}"; do
      name=$(run_name "$run")
      log=$logs/verilator_$name.log
      start=$(date +%s.%N)
      # shellcheck disable=SC2086
      timeout 300 "$build/verilator/Vfde_rx_tb" $run +period_ns=$period_ns > "$log" 2>&1
      status=$?
      seconds=$(echo "$(date +%s.%N) - $start" | bc)
      total_s=$(echo "$total_s + $seconds" | bc)
      record "verilator $name" "$log" "$status" "$seconds"
    done
    printf 'bench: Verilator runs took %.1f s together (limit %d s)\n' "$total_s" "$verilator_budget_s"
    if [ "$(echo "$total_s > $verilator_budget_s" | bc)" -eq 1 ]; then
      echo "FAIL  Verilator runs over the time limit"
      failed=$((failed + 1))
    fi
  fi
fi

# team simulator, four-state, then two random two-state starts for the ring and reset runs
if [[ " $simulators " == *" team "* ]]; then
  echo "bench: running in the team simulator"
  for run in "${runs[@]}"; do
    name=$(run_name "$run")
    starts="x"
    if [[ "$run" == *reset* || "$run" == *ring* ]]; then
      starts="x 11 12"
    fi
    for start in $starts; do
      label="team $name"
      log=$logs/team_$name.log
      if [ "$start" != "x" ]; then
        label="team $name random start $start"
        log=$logs/team_${name}_random$start.log
      fi
      begin=$(date +%s.%N)
      # shellcheck disable=SC2086
      timeout 1200 "$team_bench" "$build/files.f" fde_rx_tb 1 "$start" $run +period_ns=$period_ns > "$log" 2>&1
      status=$?
      seconds=$(echo "$(date +%s.%N) - $begin" | bc)
      record "$label" "$log" "$status" "$seconds"
    done
  done
fi

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ] || [ "$passed" -eq 0 ]; then
  exit 1
fi
exit 0
