#!/usr/bin/env bash
# Clock tree and crossing report at SS and FF
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
command_line="$0 $*"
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
sdc=constraints/fde_rx_func.sdc

while [ $# -gt 0 ]; do
  case $1 in
    --def) def=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --spef-ss) spef_ss=$2; shift 2 ;;
    --spef-ff) spef_ff=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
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
for file in "$def" "$netlist" "$sdc" $spef_ss $spef_ff $delay; do
  [ -f "$file" ] || fail "missing $file"
done
command -v openroad > /dev/null || fail "openroad is not on PATH"
rm -rf "$work/run" && mkdir -p "$work/run"
report=$work/clock_report.txt
echo "check_clocks: database $def, netlist $netlist"

# find the crossing registers
python3 scripts/clock_crossings.py --netlist "$netlist" --out "$work/run/crossings.tsv" | tee "$work/run/crossings.log" ||
  fail "cannot list the crossings"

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
  CLOCK_REPORT=$work/run/$corner.txt CLOCK_EXCEPTIONS=$work/run/$corner.multicycle \
  FUNC_SDC=$sdc PLATFORM_DIR=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7 \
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
echo "check_clocks: both corners done, writing $report"

# write the header and the corners
{
  echo "Clock and crossing report, written by $command_line"
  echo "Layout: $def (written $(date -u -r "$def" '+%Y-%m-%d %H:%M UTC')), netlist $netlist"
  echo "Limits: skew $skew_max ps, insertion $core_insertion_max ps (clk_core) and $divided_insertion_max ps" \
       "(clk_half, clk_qtr), edge alignment at crossing registers and multicycle endpoints $alignment_max ps"
  echo
  echo "Crossings in the netlist"
  cat "$work/run/crossings.log"
  for corner in SS FF; do
    echo
    echo "Corner $corner"
    cat "$work/run/$corner.txt" 2> /dev/null || echo "FAIL: the $corner session wrote no report"
  done
  echo
  echo "Multicycle paths in $sdc"
  echo "Alignment is the clock arrival at the divided register minus the arrival at its clk_core partner,"
  echo "the largest in size over the launch and capture pairs that end at the exception's endpoints."
} > "$report"

# merge the SS and FF lists of multicycle paths into one entry each
if [ -s "$work/run/SS.multicycle" ] && [ -s "$work/run/FF.multicycle" ]; then
  awk -F '\t' -v limit="$alignment_max" '
    function wrap(label, text,    words, count, word, line) {
      count = split(text, words, " ")
      line = ""
      for (word = 1; word <= count; word++) {
        if (line != "" && length(line) + 1 + length(words[word]) > 92) {
          printf "   %-11s%s\n", label, line
          label = ""
          line = words[word]
        } else {
          line = line == "" ? words[word] : line " " words[word]
        }
      }
      printf "   %-11s%s\n", label, line
    }
    FNR == 1 { corner++ }
    corner == 1 && $1 == "exception" {
      ff_count++
      ff_endpoints[$2] = $8
      ff_alignment[$2] = sprintf("FF %7s ps  %s to %s", $11, $12, $13)
    }
    corner == 1 { next }
    $1 == "exception" { count++; entry[$2] = $0 }
    $1 == "command" { commands[$2] = commands[$2] (commands[$2] == "" ? "" : "\n") $3 }
    $1 == "object" { objects[$2] = objects[$2] (objects[$2] == "" ? "" : "\n") $3 " = " $4 }
    $1 == "reason" { reasons[$2] = $3 }
    END {
      if (count != ff_count) {
        print "FAIL: " count " multicycle paths at SS and " ff_count " at FF"
        exit 1
      }
      for (number = 1; number <= count; number++) {
        split(entry[number], field, "\t")
        print ""
        print number ". " field[3]
        lines = split(commands[number], items, "\n")
        for (line = 1; line <= lines; line++) printf "   %-11s%s\n", line == 1 ? "Commands" : "", items[line]
        lines = split(objects[number], items, "\n")
        for (line = 1; line <= lines; line++) printf "   %-11s%s\n", line == 1 ? "Objects" : "", items[line]
        printf "   %-11s%s to %s, %s, ratio %s\n", "Clocks", field[4], field[5], field[6], field[7]
        wrap("Reason", reasons[number])
        named = field[9] == "-" ? "" : " of the " field[9] " pins named"
        printf "   %-11s%s data pins%s, launched by %s registers\n", "Endpoints", field[8], named, field[10]
        printf "   %-11sSS %7s ps  %s to %s\n", "Alignment", field[11], field[12], field[13]
        printf "   %-11s%s\n", "", ff_alignment[number]
        printf "   %-11s%s ps at each corner\n", "Limit", limit
        if (field[8] != ff_endpoints[number]) {
          print "FAIL: " field[3] " has " field[8] " endpoints at SS and " ff_endpoints[number] " at FF"
          failed = 1
        }
      }
      exit failed
    }' "$work/run/FF.multicycle" "$work/run/SS.multicycle" >> "$report" || status=1
else
  echo "FAIL: a session wrote no list of multicycle paths" >> "$report"
  status=1
fi
cat "$report"

# judge
for corner in SS FF; do
  if ! grep -q "^RESULT corner $corner findings 0$" "$work/run/$corner.log"; then
    status=1
    grep -q "^RESULT corner $corner findings" "$work/run/$corner.log" ||
      { echo "FAIL: the $corner session ended without a result"; tail -5 "$work/run/$corner.log" | sed 's/^/  /'; }
  fi
done
echo "check_clocks: report in $report"
if [ "$status" -ne 0 ]; then
  echo "check_clocks: FAIL"
  exit 1
fi
echo "check_clocks: pass"
