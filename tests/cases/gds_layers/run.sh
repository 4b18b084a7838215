#!/usr/bin/env bash
# Layer XOR on its metal-only and base-layer cases
set -u

gds=${1:?usage: run.sh GDS WORKDIR}
work=${2:?usage: run.sh GDS WORKDIR}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
python=${PYTHON_EXE:-python3}
mkdir -p "$work"

# Generate both copies
"$python" "$here/make_cases.py" "$gds" "$work" || { echo "FAIL: the cases could not be generated"; exit 1; }

# Compare the metal-only copy, which must pass and list M3 and V2 alone
echo "run: metal-only copy against $gds"
"$python" "$root/scripts/gds_layer_diff.py" "$gds" "$work/metal_only.gds" --report "$work/metal_only.tsv" \
  > "$work/metal_only.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$work/metal_only.log"
if [ $status -ne 0 ]; then
  echo "FAIL: the metal-only copy failed, see $work/metal_only.log"
  exit 1
fi
if ! grep -qx 'PASS: only M1 and above differ: V2 drawing (25/0), M3 drawing (30/0)' "$work/metal_only.log"; then
  echo "FAIL: the metal-only copy passed without listing exactly V2 and M3, see $work/metal_only.log"
  exit 1
fi

# Compare the base-layer copy, which must fail on the active layer alone
echo "run: base-layer copy against $gds"
"$python" "$root/scripts/gds_layer_diff.py" "$gds" "$work/base_layer.gds" --report "$work/base_layer.tsv" \
  > "$work/base_layer.log" 2>&1
status=$?
grep -E '^(PASS|FAIL)' "$work/base_layer.log"
if [ $status -eq 0 ]; then
  echo "FAIL: the base-layer copy passed, see $work/base_layer.log"
  exit 1
fi
if [ "$(grep -c '^FAIL' "$work/base_layer.log")" -ne 1 ] || \
   ! grep -q '^FAIL: Active drawing (11/0) differs below M1' "$work/base_layer.log"; then
  echo "FAIL: the base-layer copy failed, but not on the active layer alone, see $work/base_layer.log"
  exit 1
fi
echo "run: pass, the metal-only copy passed and the base-layer copy failed"
