diff -ruN a/tb/fde_rx_tb.sv b/tb/fde_rx_tb.sv
--- a/tb/fde_rx_tb.sv	2026-12-25 07:07:46.350287955 +0000
+++ b/tb/fde_rx_tb.sv	2026-12-25 07:07:46.528089697 +0000
@@ -292,10 +292,10 @@
     end
   end
 
-  // Read a case from the folder of the latest release whose streams differ: tests/cases/eco2, then
-  // tests/cases/eco1, then tests/cases.
+  // Read a case from the folder of the latest release whose streams differ: tests/cases/eco3, then
+  // tests/cases/eco2, then tests/cases/eco1, then tests/cases.
   localparam string CASE_ROOT = "tests/cases/";
-  localparam string ECO_CASE_ROOTS [2] = '{"tests/cases/eco2/", "tests/cases/eco1/"};
+  localparam string ECO_CASE_ROOTS [3] = '{"tests/cases/eco3/", "tests/cases/eco2/", "tests/cases/eco1/"};
 
   function automatic string case_folder(input string name);
     int fd;
@@ -2087,6 +2087,8 @@
       end
       "profile":
         test_profile();
+      "cases":
+        progress("bench: only the cases of +then=");
       default:
         note_error($sformatf("bench: no test named %s", test_name));
     endcase
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt	2026-12-25 07:07:46.350220198 +0000
+++ b/tb/runs.txt	2026-12-25 07:07:46.528526907 +0000
@@ -1,7 +1,7 @@
 +test=workload
 +test=workload_p1
 +test=badcrc +then=first_pilot_b,first_pilot_a
-+test=cfo +then=qam256_cfo
++test=cfo +then=qam256_cfo,snr_init_0
 +test=cfo_p1 +then=first_pilot_b_p1
 +test=multipath +then=workload_jump,check_pilot_b
 +test=slip +then=pilot_b_jump,pilot_b_last,both_pilots,pilot_b_repeat,pilot_a_cut
diff -ruN a/tests/unit/frequency_path/run.sh b/tests/unit/frequency_path/run.sh
--- a/tests/unit/frequency_path/run.sh	2026-12-25 07:07:46.351733405 +0000
+++ b/tests/unit/frequency_path/run.sh	2026-12-25 07:09:23.255218824 +0000
@@ -6,11 +6,11 @@
 build=${BUILD_DIR:-$root/build/wu/unit}
 files=tests/unit/frequency_path/files.f
 top=tb_frequency_path
-cases=(base stress)
+cases=(base stress snr_zero)
 
 # In a patched copy of the sources, PROJECT_ROOT names the checkout that holds the model, the cases and tools/.
 project=$(cd "${PROJECT_ROOT:-$root}" && pwd)
-case_root=$project/tests/cases/unit_frequency_path/eco2
+case_root=$project/tests/cases/unit_frequency_path/eco3
 cd "$root"
 mkdir -p "$build"
 if [ ! -f "$project/model/wu_cases.py" ]; then
@@ -19,9 +19,9 @@
   exit 1
 fi
 
-# write the release 1.3 cases from the model
+# write the cases of ECO 3 from the model
 echo "unit_frequency_path: generating cases from the model"
-python3 "$project/model/wu_cases.py" --release 1.3 "${cases[@]}"
+python3 "$project/model/wu_cases.py" --release eco3 "${cases[@]}"
 
 # run each case in the four-state simulator
 unit_sim=${TEAM_SIM_UNIT:-$project/tools/sim_unit.sh}
diff -ruN a/tests/unit/restart/make_cases.py b/tests/unit/restart/make_cases.py
--- a/tests/unit/restart/make_cases.py	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/unit/restart/make_cases.py	2026-12-25 07:09:48.598475802 +0000
@@ -0,0 +1,126 @@
+#!/usr/bin/env python3
+"""Phase loop restart cases: descriptor scales around the clear of the frequency integrator."""
+
+import argparse
+import os
+import pathlib
+import sys
+
+import numpy as np
+
+HERE = pathlib.Path(__file__).resolve().parent
+PROJECT = pathlib.Path(os.environ.get("PROJECT_ROOT", HERE.parents[2])).resolve()
+sys.path.insert(0, str(PROJECT))
+sys.path.insert(0, str(PROJECT / "tests" / "unit" / "phase_loop"))
+
+import make_cases as unit  # noqa: E402
+from model import phase_loop as pl  # noqa: E402
+
+CASES = PROJECT / "tests" / "cases" / "unit_restart"
+DATA_BLOCKS = 2
+SMALLEST_INTEGRATOR = 1 << 12
+
+# Each frame is (scale of its pilots and header, scale of its data blocks), as the equalizer writes them: the
+# pilots and header carry the active bank, and the data blocks the bank swapped in at the first of them. A
+# frame marked "clear" must clear the integrator at its first data block, and no other block may.
+#   after_reset: no weights after the reset, then the first bank, and a core reset before the same again
+#   reacquire: a re-acquisition drops the swap, and the next bank is the first of the new weights
+#   zero_banks: two banks of scale 0 in a row, a bank of scale 1 after them, and another after that
+STREAMS = {
+    "after_reset": [[(0, 0, False), (0, 20, True), (20, 20, False)],
+                    [(0, 0, False), (0, 24, True), (24, 24, False)]],
+    "reacquire": [[(0, 0, False), (0, 20, True), (20, 20, False), (20, 0, False), (0, 0, False), (0, 30, True),
+                   (30, 30, False)]],
+    "zero_banks": [[(0, 0, False), (0, 20, True), (20, 0, False), (0, 0, False), (0, 1, True), (1, 25, False)]],
+}
+
+
+def build(name, rng):
+    channel = unit.Channel(phase_deg=30.0, freq=2.0e-5, noise=8.0)
+    runs = STREAMS[name]
+    frame_cycles = (3 + DATA_BLOCKS) * 256
+    cycles = sum(unit.first_after_window() + len(frames) * frame_cycles + 400 for frames in runs)
+    stream = unit.Stream(cycles, rng)
+    expected = []
+    t = unit.first_after_window()
+    for number, frames in enumerate(runs):
+        for pilot_scale, data_scale, clear in frames:
+            for block_type in (pl.PILOT_A, pl.PILOT_B, pl.HEADER):
+                stream.block(t, block_type, 0, channel, scale=pilot_scale)
+                if block_type == pl.HEADER:
+                    stream.inputs[t + 223 + 21].update(prof_load=1, prof_word=unit.profile_word(0))
+                t += 256
+            for block in range(DATA_BLOCKS):
+                stream.block(t, pl.DATA, 0, channel, scale=data_scale)
+                if block == 0:
+                    expected.append((t, clear))
+                t += 256
+
+        # reset the core, then wait out the window in which tsym is dropped
+        if number + 1 < len(runs):
+            for cycle in range(t + 100, t + 164):
+                stream.inputs[cycle]["rst"] = 1
+            t += 164 + unit.first_after_window()
+    return stream, expected
+
+
+def run(stream):
+    """Model outputs, and the integrator after each cycle."""
+    model = pl.PhaseLoop()
+    outs = []
+    integrator = []
+    for line in stream.inputs:
+        outs.append(model.step(line["tsym_valid"], line["tsym_sob"], line["tsym_data"], line["desc_write"],
+                               line["desc_data"], line["prof_word"], line["prof_load"], cfg_pl=line["cfg_pl"],
+                               rst=line["rst"]))
+        integrator.append(pl.signed(model.freq_acc, 32))
+    return outs, integrator
+
+
+def check(stream, integrator, expected):
+    """Cycles at which the integrator was cleared against the first data blocks that must clear it."""
+    problems = []
+    resets = [line["rst"] for line in stream.inputs]
+    cleared = [cycle for cycle in range(1, len(integrator))
+               if integrator[cycle] == 0 and abs(integrator[cycle - 1]) >= SMALLEST_INTEGRATOR
+               and not resets[cycle] and not resets[cycle - 1]]
+
+    # A block starts on the port register one cycle after its first beat, and that edge clears.
+    wanted = [start + 1 for start, clear in expected if clear]
+    if cleared != wanted:
+        problems.append(f"integrator cleared in cycles {cleared}, {wanted} expected")
+
+    # every first data block must meet a running integrator, so that a clear or its absence shows
+    for start, clear in expected:
+        before = integrator[start]
+        print(f"  first data block at cycle {start}: integrator {before} before it, "
+              f"{'cleared' if clear else 'kept'}")
+        if abs(before) < SMALLEST_INTEGRATOR:
+            problems.append(f"integrator {before} at cycle {start}, too small to show a clear")
+    return problems
+
+
+def main():
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("cases", nargs="*", default=list(STREAMS))
+    args = parser.parse_args()
+
+    # the phase loop of release 1.3, whose restart rule ECO 3 keeps
+    pl.PhaseLoop.CLEAR_AFTER_SCALE_0 = True
+    pl.PhaseLoop.INTEGRATOR_LIMIT = pl.KNOWN_ERROR_LIMIT
+    unit.CASES = CASES
+    CASES.mkdir(parents=True, exist_ok=True)
+    status = 0
+    for name in args.cases:
+        print(f"case {name}:")
+        stream, expected = build(name, np.random.default_rng(sum(map(ord, name))))
+        outs, integrator = run(stream)
+        for problem in check(stream, integrator, expected):
+            print(f"  model check failed: {problem}")
+            status = 1
+        unit.write_case(name, stream, outs)
+    return status
+
+
+if __name__ == "__main__":
+    sys.exit(main())
diff -ruN a/tests/unit/restart/run.sh b/tests/unit/restart/run.sh
--- a/tests/unit/restart/run.sh	1970-01-01 00:00:00.000000000 +0000
+++ b/tests/unit/restart/run.sh	2026-12-25 07:10:04.596119068 +0000
@@ -0,0 +1,48 @@
+#!/usr/bin/env bash
+# Phase loop restart test
+set -uo pipefail
+
+root=$(cd "$(dirname "$0")/../../.." && pwd)
+build=${BUILD_DIR:-$root/build/pl/restart}
+cases=(after_reset reacquire zero_banks)
+
+# In a patched copy of the sources, PROJECT_ROOT names the checkout that holds the model, the cases and tools/.
+project=$(cd "${PROJECT_ROOT:-$root}" && pwd)
+cd "$root"
+mkdir -p "$build"
+if [ ! -f "$project/model/phase_loop.py" ] || [ ! -f "$project/tests/unit/phase_loop/make_cases.py" ]; then
+  echo "unit_restart: no model in $project, set PROJECT_ROOT to the checkout"
+  echo "unit_restart: FAIL"
+  exit 1
+fi
+
+# write the cases from the model, which must clear exactly where each case says
+echo "unit_restart: generating cases from the model"
+PROJECT_ROOT=$project python3 tests/unit/restart/make_cases.py "${cases[@]}" > "$build/generate.log" 2>&1
+status=$?
+grep -v "^  first data block" "$build/generate.log"
+if [ $status -ne 0 ]; then
+  echo "unit_restart: FAIL"
+  exit 1
+fi
+
+# run the phase loop's testbench on each case in the four-state simulator
+unit_sim=${TEAM_SIM_UNIT:-$project/tools/sim_unit.sh}
+failed=0
+for name in "${cases[@]}"; do
+  echo "unit_restart: four-state run of $name"
+  log=$build/$name.log
+  if "$unit_sim" tests/unit/phase_loop/files.f tb_pl "$build/four_state" x -Irtl \
+      "+case=$project/tests/cases/unit_restart/$name" > "$log" 2>&1 && grep -q "^PASS " "$log"; then
+    grep "^PASS " "$log"
+  else
+    grep -E "FAIL|got|rror" "$log" | head -12
+    failed=1
+  fi
+done
+
+if [ "$failed" -ne 0 ]; then
+  echo "unit_restart: FAIL"
+  exit 1
+fi
+echo "unit_restart: PASS"
