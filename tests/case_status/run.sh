#!/usr/bin/env bash
# Status registers after a case against the model
#
# Checks that the committed status.hex of case workload_p1 holds the model's
# registers, and that this check fails on a file with one register changed.
# Then runs the status bench (tests/case_status/fde_rx_status_tb.sv), which
# plays the case through the ports of fde_rx and reads HP_STATUS, HEADER_COUNT
# and FRAME_SNR after it: on the RTL, where it must pass, on a status.hex of two
# registers, where it must stop, on an eqbin.hex with one beat changed, where it
# must fail, and on a copy of the RTL with a fault in the SNR history minimum
# (tests/cases/case_status/history_min.patch). The case's history has its
# minimum in the fifth newest summary, so the faulty copy must fail on
# FRAME_SNR and on nothing else. Set STATUS_SIMULATORS to "team" or "verilator"
# to run one simulator only.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
work=$root/build/case_status
simulators=${STATUS_SIMULATORS:-team verilator}
team_bench=${TEAM_SIM_BENCH:-tools/sim_bench.sh}
case_name=workload_p1
fault=tests/cases/case_status/history_min.patch
top=fde_rx_status_tb
passed=0
failed=0
rm -rf "$work" && mkdir -p "$work"

result() {
  if [ "$1" -eq 0 ]; then
    echo "case_status: pass: $2"
    passed=$((passed + 1))
  else
    echo "case_status: FAIL: $2"
    failed=$((failed + 1))
  fi
}

finish() {
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

# the committed registers against the model's
python3 model/case_status.py --check "$case_name" > "$work/model.log" 2>&1
status=$?
sed 's/^/      /' "$work/model.log"
[ $status -eq 0 ] && tail -n 1 "$work/model.log" | grep -q '^case_status: PASS$'
result $? "status.hex of $case_name holds the model's registers"

# the same check on a copy with FRAME_SNR's minimum moved by one
mkdir -p "$work/bad_file/$case_name"
cp "tests/cases/$case_name/params.hex" "$work/bad_file/$case_name/"
python3 - "tests/cases/$case_name/status.hex" "$work/bad_file/$case_name/status.hex" <<'PY'
import sys
lines = open(sys.argv[1]).read().split("\n")
lines[3] = "%08x" % (int(lines[3], 16) + 256)
open(sys.argv[2], "w").write("\n".join(lines))
PY
if [ $? -ne 0 ] || cmp -s "tests/cases/$case_name/status.hex" "$work/bad_file/$case_name/status.hex"; then
  result 1 "a changed status.hex made"
fi
python3 model/case_status.py --check --out "$work/bad_file" "$case_name" > "$work/model_bad.log" 2>&1
status=$?
grep 'FAIL' "$work/model_bad.log" | sed 's/^/      /'
[ $status -ne 0 ] && grep -q "^case_status: FAIL: $case_name: .* differs from the model's registers" "$work/model_bad.log"
result $? "the check fails on a status.hex with FRAME_SNR's minimum moved by one"

# the faulty copy of the RTL
mkdir -p "$work/src"
cp -r rtl "$work/src/"
if patch -d "$work/src" -p1 --fuzz=0 --batch --forward --no-backup-if-mismatch --reject-file=- --quiet < "$fault" \
    && ! cmp -s rtl/hp_far_end.sv "$work/src/rtl/hp_far_end.sv"; then
  result 0 "faulty copy made with $fault"
else
  result 1 "faulty copy made with $fault"
  finish
fi

# List the sources as the design description does, with absolute paths, once with the RTL and once with the faulty
# copy, and add the models that the description leaves out and the bench with the models of tb/ that it takes.
python3 - "$root" "$work" <<'PY'
import glob, json, os, sys
root, work = sys.argv[1], sys.argv[2]
design = json.load(open("design.json"))
for name, rtl in (("good.f", root), ("faulty.f", os.path.join(work, "src"))):
    files = [os.path.join(rtl, f) if f.startswith("rtl/") else os.path.join(root, f) for f in design["files"]]
    text = "".join(open(f).read() for f in files)
    models = [os.path.join(root, m) for m in sorted(glob.glob("tb/models/*.sv"))
              if "module " + os.path.splitext(os.path.basename(m))[0] not in text]
    if "module ICGx1_ASAP7_75t_R" not in text:
        models.append(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                   "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"))
    incs = [os.path.join(rtl, i) for i in design.get("inc") or []]
    bench = [os.path.join(root, "tb", f) for f in ("fde_te_model.sv", "fde_decoder_model.sv", "fde_ring_bfm.sv",
                                                   "fde_prof_monitor.sv")]
    bench.append(os.path.join(root, "tests", "case_status", "fde_rx_status_tb.sv"))
    with open(os.path.join(work, name), "w") as out:
        out.write("".join("+incdir+%s\n" % i for i in incs))
        out.write("".join(f + "\n" for f in files + models + bench))
PY
result $? "source lists of the RTL and of the faulty copy"
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Folders to run in whose case has a status.hex of two registers, and an eqbin.hex with beat 3000 changed in one
# bit. The bench finds its cases under tests/cases and the team simulator keeps its cache under build/, both
# relative to the folder it runs in.
for folder in short_file bad_eqbin; do
  mkdir -p "$work/$folder/tests/cases" "$work/$folder/build"
  cp -r "tests/cases/$case_name" "$work/$folder/tests/cases/"
done
head -n 3 "tests/cases/$case_name/status.hex" > "$work/short_file/tests/cases/$case_name/status.hex"
python3 - "tests/cases/$case_name/eqbin.hex" "$work/bad_eqbin/tests/cases/$case_name/eqbin.hex" <<'PY'
import sys
lines = open(sys.argv[1]).read().split("\n")
lines[3001] = "%015x" % (int(lines[3001], 16) ^ 1)
open(sys.argv[2], "w").write("\n".join(lines))
PY
result $? "bad case files made"

# A run passes when it ends with BENCH PASS and no error and has read FRAME_SNR as the model's. A failing run must
# end with BENCH FAIL and have the expected error as its only one.
judge() {
  local label=$1
  local log=$2
  local expect=$3
  local last
  local errors
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
  errors=$(grep -c 'ERROR\|%Error\|\$error\|Assertion failed\|%Fatal' "$log")
  grep -m 3 'ERROR\|%Error\|status: FRAME_SNR' "$log" | cut -c1-160 | sed 's/^/      /'
  if [ "$expect" = pass ]; then
    [ "$last" = "BENCH PASS" ] && [ "$errors" -eq 0 ] && grep -q "status: FRAME_SNR reads [0-9a-f]*, the model's$" "$log"
  else
    [ "$last" = "BENCH FAIL" ] && [ "$errors" -eq 1 ] && grep -q "^ERROR $expect" "$log"
  fi
  result $? "$label"
}
frame_snr_error="status: FRAME_SNR reads [0-9a-f]*, the model's is [0-9a-f]*$"

# run the bench in the team simulator from a folder
team_run() {
  local folder=$1
  local files=$2
  local log=$3
  (cd "$folder" && timeout 600 "$root/$team_bench" "$files" "$top" 1 x "+case=$case_name" "+period_ns=$period_ns") \
    > "$log" 2>&1
}

for simulator in $simulators; do
  case $simulator in
    team)
      team_run "$root" "$work/good.f" "$work/team_good.log"
      judge "team simulator: $case_name passes on the RTL with FRAME_SNR as the model's" "$work/team_good.log" pass
      team_run "$work/short_file" "$work/good.f" "$work/team_short_file.log"
      judge "team simulator: $case_name stops on a status.hex of two registers" "$work/team_short_file.log" \
        "case $case_name: status.hex gives 2 registers, 3 expected$"
      team_run "$work/bad_eqbin" "$work/good.f" "$work/team_bad_eqbin.log"
      judge "team simulator: $case_name fails on an eqbin.hex with beat 3000 changed" "$work/team_bad_eqbin.log" \
        "eqbin: cycle [0-9]*: beat 3000 expected"
      team_run "$root" "$work/faulty.f" "$work/team_faulty.log"
      judge "team simulator: $case_name fails on FRAME_SNR alone on the faulty copy" "$work/team_faulty.log" \
        "$frame_snr_error"
      ;;
    verilator)
      for kind in good faulty; do
        if verilator --binary --timing -j 4 -Wno-fatal --top-module "$top" -f "$work/$kind.f" \
             -Mdir "$work/verilator_$kind" > "$work/verilator_${kind}_build.log" 2>&1; then
          timeout 300 "$work/verilator_$kind/V$top" "+case=$case_name" "+period_ns=$period_ns" \
            > "$work/verilator_$kind.log" 2>&1
          if [ $kind = good ]; then
            judge "Verilator: $case_name passes on the RTL with FRAME_SNR as the model's" "$work/verilator_$kind.log" pass
          else
            judge "Verilator: $case_name fails on FRAME_SNR alone on the faulty copy" "$work/verilator_$kind.log" \
              "$frame_snr_error"
          fi
        else
          result 1 "Verilator build of the $kind design, see $work/verilator_${kind}_build.log"
        fi
      done
      ;;
    *)
      result 1 "known simulator $simulator"
      ;;
  esac
done

finish
