diff -ruN a/tb/fde_prof_monitor.sv b/tb/fde_prof_monitor.sv
--- a/tb/fde_prof_monitor.sv
+++ b/tb/fde_prof_monitor.sv
@@ -14,6 +14,8 @@
   int expected_count = 0;
   bit checking = 0;
   bit forbid = 0;
+  bit observing = 0;
+  logic [15:0] observed [$];
 
   // counters read by the test
   int received = 0;
@@ -110,6 +112,8 @@
       if (armed && prof_phase === 1'b1 && prof_valid === 1'b1) begin
         report_count++;
         last_report = prof_data;
+        if (observing)
+          observed.push_back(prof_data);
         if (forbid)
           note_error($sformatf("cycle %0d: report %h where no report may come", cycle, prof_data));
         if (checking) begin
diff -ruN a/tb/fde_rx_tb.sv b/tb/fde_rx_tb.sv
--- a/tb/fde_rx_tb.sv
+++ b/tb/fde_rx_tb.sv
@@ -292,10 +292,11 @@
     end
   end
 
-  // Read a case from the folder of the latest release whose streams differ: tests/cases/eco3, then
-  // tests/cases/eco2, then tests/cases/eco1, then tests/cases.
+  // Read a case from the folder of the latest release whose streams differ: tests/cases/eco4, then
+  // tests/cases/eco3, tests/cases/eco2, tests/cases/eco1 and tests/cases.
   localparam string CASE_ROOT = "tests/cases/";
-  localparam string ECO_CASE_ROOTS [3] = '{"tests/cases/eco3/", "tests/cases/eco2/", "tests/cases/eco1/"};
+  localparam string ECO_CASE_ROOTS [4] = '{"tests/cases/eco4/", "tests/cases/eco3/", "tests/cases/eco2/",
+                                           "tests/cases/eco1/"};
 
   function automatic string case_folder(input string name);
     int fd;
@@ -741,10 +742,37 @@
                          u_decoder.zero_words));
   endtask
 
+  // Print the LLR words and reports that a case left at the ports on lines that begin with OBSERVE (+observe), so
+  // that a judge can hold them to the sent bits apart from the model's streams. The bench writes no file.
+  bit observe = 1'b0;
+
+  task automatic start_observing();
+    u_decoder.recorded.delete();
+    u_decoder.recording = 1;
+    u_prof.observed.delete();
+    u_prof.observing = 1;
+  endtask
+
+  task automatic print_observed(input string name);
+    u_decoder.recording = 0;
+    u_prof.observing = 0;
+    $display("OBSERVE // LLR words (sof, data) and profile reports of case %s as seen at the ports", name);
+    foreach (u_decoder.recorded[i])
+      $display("OBSERVE llr %0d %h", u_decoder.recorded[i][80], u_decoder.recorded[i][79:0]);
+    foreach (u_prof.observed[i])
+      $display("OBSERVE prof %h", u_prof.observed[i]);
+    progress($sformatf("observe: %0d LLR words and %0d reports of %s printed",
+                       u_decoder.recorded.size(), u_prof.observed.size(), name));
+  endtask
+
   // test: a case from the model
   task automatic test_case(input string name);
     u_prof.report_cycles.delete();
+    if (observe)
+      start_observing();
     run_case(name);
+    if (observe)
+      print_observed(name);
     check_case_status();
     measure_headers(frame_count, name);
     check_zero_frame();
@@ -2059,6 +2087,7 @@
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("then=%s", then_cases));
+    observe = $test$plusargs("observe");
     idle_inputs();
     rst_core_n = 1'b0;
     rst_ring_n = 1'b0;
diff -ruN a/tb/runs.txt b/tb/runs.txt
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -1,9 +1,9 @@
-+test=workload
-+test=workload_p1
-+test=badcrc +then=first_pilot_b,first_pilot_a
++test=workload +then=pilot_b_held,pilot_a_held,pilot_a_end
++test=workload_p1 +then=echo_quiet,zero_scale_llr,zero_scale_llr_64
++test=badcrc +then=first_pilot_b,first_pilot_a,one_block_jump,three_block_jump
 +test=cfo +then=qam256_cfo,snr_init_0
-+test=cfo_p1 +then=first_pilot_b_p1
-+test=multipath +then=workload_jump,check_pilot_b
++test=cfo_p1 +then=first_pilot_b_p1,frame_0_qam256,frame_0_qam256_long,frame_0_qam64
++test=multipath +then=workload_jump,check_pilot_b,slip_one_block,slip_uw,slip_default_loop
 +test=slip +then=pilot_b_jump,pilot_b_last,both_pilots,pilot_b_repeat,pilot_a_cut
 +test=latency
 +test=core_reset
diff -ruN a/tests/unit/demapper/make_cases.py b/tests/unit/demapper/make_cases.py
--- a/tests/unit/demapper/make_cases.py
+++ b/tests/unit/demapper/make_cases.py
@@ -2,16 +2,20 @@
 # Demapper unit vectors
 
 import argparse
+import os
 import pathlib
 import sys
 
 import numpy as np
 
-sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3]))
-
-from model import frames
-from model.demapper import (BLOCK_DATA, CREDIT_WAIT_MIN, MODULATION_OFFSET, DemapperUnit,
-                            beat_llrs, gain, words_per_block)
+# In a patched copy of the sources, PROJECT_ROOT names the checkout that holds the model.
+project = pathlib.Path(os.environ.get("PROJECT_ROOT", pathlib.Path(__file__).resolve().parents[3]))
+sys.path.insert(0, str(project / "model"))
+
+import frames  # noqa: E402
+from demapper import (BLOCK_DATA, CREDIT_WAIT_MIN, MODULATION_OFFSET, PAYLOAD_BEATS, Demapper,  # noqa: E402
+                      DemapperUnit, beat_llrs, gain, words_per_block)
+from gen_cases import RELEASES, set_release  # noqa: E402
 
 BLOCK_BEATS = 256
 HEADER_LAST_BEAT = 223
@@ -19,6 +23,9 @@
 SYNC_RELEASE = 5
 INITIAL_CREDITS = 40
 
+# profiles of the scale-0 case as (modulation, llr_shift, word), the first a 16-QAM word with llr_shift 0
+SCALE_ZERO_PROFILES = [(1, 0, 0x00510329), (2, 0, None), (3, 0, None), (0, 0, None), (1, 7, None)]
+
 
 class Decoder:
     """Decoder LLR input: room for INITIAL_CREDITS words, one credit per word it consumes."""
@@ -88,11 +95,14 @@
             values.append(min(max(value, -2048), 2047) & 0xFFF)
         return sum(v << (12 * i) for i, v in enumerate(values))
 
-    def block(self, block_type, modulation, scale, first=False, load_word=None, load_beat=None):
+    def block(self, block_type, modulation, scale, first=False, load_word=None, load_beat=None, symbols=None):
         for beat in range(BLOCK_BEATS):
+            dm_sym = self.samples(modulation)
+            if symbols is not None and beat < len(symbols):
+                dm_sym = symbols[beat]
             self.cycles.append({"dm_valid": 1, "dm_sob": int(beat == 0), "dm_type": block_type,
                                 "dm_first": int(first and beat == 0),
-                                "dm_sym": self.samples(modulation),
+                                "dm_sym": dm_sym,
                                 "dm_scale": scale})
             if load_word is not None and beat == load_beat:
                 self.cycles[-1]["prof_word"] = load_word
@@ -193,6 +203,70 @@
     return schedule.cycles, marks, resets
 
 
+def build_scale_zero(rng):
+    schedule = Schedule(rng)
+    marks = dict.fromkeys(("starve", "starve_end", "slow", "slow_end", "busy", "busy_end"), -1)
+    resets = [(0, 20)]
+    schedule.idle(40)
+
+    # every 12-bit sample once, over the payload beats of five blocks
+    values = list(range(4096)) + [0] * (5 * PAYLOAD_BEATS * 4 - 4096)
+    sweep = [sum(values[4 * beat + axis] << (12 * axis) for axis in range(4)) for beat in range(len(values) // 4)]
+    zero = [0] * PAYLOAD_BEATS
+
+    for modulation, llr_shift, word in SCALE_ZERO_PROFILES:
+        if word is None:
+            word = schedule.profile_word(modulation, llr_shift)
+        for block_type in (0, 1):
+            schedule.block(block_type, 1, schedule.scale())
+        schedule.block(2, 0, schedule.scale(), load_word=word, load_beat=HEADER_LAST_BEAT + PROFILE_LOAD_DELAY)
+        schedule.idle(int(rng.integers(0, 12)))
+
+        # zero samples at scale 0 as after a re-acquisition, then every sample value at scale 0
+        schedule.block(BLOCK_DATA, modulation, 0, first=True, symbols=zero)
+        for start in range(0, len(sweep), PAYLOAD_BEATS):
+            schedule.block(BLOCK_DATA, modulation, 0, symbols=sweep[start:start + PAYLOAD_BEATS])
+
+        # scale 0 right after and right before blocks of other scales
+        schedule.block(BLOCK_DATA, modulation, 1, symbols=zero)
+        schedule.block(BLOCK_DATA, modulation, 255)
+        schedule.block(BLOCK_DATA, modulation, 0)
+        schedule.block(BLOCK_DATA, modulation, int(rng.integers(1, 256)))
+        schedule.idle(int(rng.integers(0, 12)))
+    schedule.idle(300)
+    return schedule.cycles, marks, resets
+
+
+def scale_zero_words(cycles):
+    """Count the words that beats of scale 0 complete, and the nonzero ones among them."""
+    demapper = Demapper()
+    words = 0
+    nonzero = 0
+    for inputs in cycles:
+        for _, word in demapper.step(inputs["dm_valid"], inputs["dm_sob"], inputs["dm_type"], inputs["dm_first"],
+                                     inputs["dm_sym"], inputs["dm_scale"], inputs.get("prof_word", 0),
+                                     inputs.get("prof_load", 0)):
+            if inputs["dm_scale"] == 0:
+                words += 1
+                nonzero += int(word != 0)
+    return words, nonzero
+
+
+def check_scale_zero(cycles):
+    """The case must tell a release that zeroes blocks of scale 0 from one that does not."""
+    zeroing = Demapper.ZERO_SCALE_0
+    words, nonzero = scale_zero_words(cycles)
+    Demapper.ZERO_SCALE_0 = not zeroing
+    _, nonzero_other = scale_zero_words(cycles)
+    Demapper.ZERO_SCALE_0 = zeroing
+    if not zeroing:
+        nonzero, nonzero_other = nonzero_other, nonzero
+    print("cases: %d words from blocks of scale 0, %d nonzero with the zeroing and %d without"
+          % (words, nonzero, nonzero_other))
+    assert nonzero == 0, "a block of scale 0 gives nonzero LLRs with the zeroing"
+    assert nonzero_other > 0, "the case cannot tell the zeroing of scale 0 apart"
+
+
 def run(cycles, marks, resets, rng, wait):
     unit = DemapperUnit()
     decoder = Decoder(rng, wait)
@@ -298,12 +372,23 @@
                                              / "cases" / "unit_demapper"))
     parser.add_argument("--seed", type=int, default=11)
     parser.add_argument("--credit-wait", type=int, default=CREDIT_WAIT_MIN)
+    parser.add_argument("--release", choices=RELEASES, help="model behaviour, the model's defaults without it")
+    parser.add_argument("--case", choices=("base", "scale_zero"), default="base")
     args = parser.parse_args()
+    if args.release:
+        set_release(args.release)
+        print("cases: release %s, blocks of scale 0 %s" % (args.release, "zeroed" if Demapper.ZERO_SCALE_0
+                                                          else "demapped at their gain"))
     rng = np.random.default_rng(args.seed)
     check_labels(np.random.default_rng(args.seed + 1))
-    cycles, marks, resets = build(rng)
+    if args.case == "scale_zero":
+        cycles, marks, resets = build_scale_zero(rng)
+        check_scale_zero(cycles)
+    else:
+        cycles, marks, resets = build(rng)
     stimulus, expected, unit, valid_runs = run(cycles, marks, resets, rng, args.credit_wait)
-    check(cycles, marks, resets, unit, valid_runs, stimulus, expected)
+    if args.case == "base":
+        check(cycles, marks, resets, unit, valid_runs, stimulus, expected)
     out = pathlib.Path(args.out)
     out.mkdir(parents=True, exist_ok=True)
     (out / "stimulus.hex").write_text("\n".join(stimulus) + "\n")
diff -ruN a/tests/unit/demapper/run.sh b/tests/unit/demapper/run.sh
--- a/tests/unit/demapper/run.sh
+++ b/tests/unit/demapper/run.sh
@@ -1,21 +1,31 @@
 #!/usr/bin/env bash
 # Demapper unit test
 #
-# Writes the vectors from the model and runs both testbenches in the team
-# simulator from an unknown start and in Verilator from a random start. A
-# short credit wait and a corrupted expected word must both be caught. Set
-# DM_SIMULATORS to "team" or "verilator" to run one simulator only.
+# Writes the vectors of release 1.7 from the model and runs both testbenches
+# in the team simulator from an unknown start and in Verilator from a random
+# start. A short credit wait and a corrupted expected word must both be
+# caught. Set DM_SIMULATORS to "team" or "verilator" to run one simulator only.
 set -u
 
 root=$(cd "$(dirname "$0")/../../.." && pwd)
+
+# In a patched copy of the sources, PROJECT_ROOT names the checkout that holds the model, the cases and tools/.
+project=$(cd "${PROJECT_ROOT:-$root}" && pwd)
 cd "$root"
-work=build/dm/unit
-cases=tests/cases/unit_demapper
+work=${BUILD_DIR:-build/dm/unit}
+release=1.7
+case_root=$project/tests/cases/unit_demapper/release_1_7
+vectors=(base scale_zero)
 simulators=${DM_SIMULATORS:-team verilator}
-team_bench=${TEAM_SIM_BENCH:-tools/sim_bench.sh}
+team_bench=${TEAM_SIM_BENCH:-$project/tools/sim_bench.sh}
 passed=0
 failed=0
 mkdir -p "$work"
+if [ ! -f "$project/model/demapper.py" ]; then
+  echo "run: no model in $project, set PROJECT_ROOT to the checkout"
+  echo "0 passed, 1 failed"
+  exit 1
+fi
 
 result() {
   if [ "$1" -eq 0 ]; then
@@ -33,14 +43,19 @@
 printf '%s\n' $design tests/unit/demapper/tb_demapper.sv > "$work/tb_demapper.f"
 printf '%s\n' $design rtl/sync_2ff.sv rtl/fde_rst.sv tests/unit/demapper/tb_credit_wait.sv > "$work/tb_credit_wait.f"
 
-# write the vectors
-echo "run: writing vectors into $cases"
-python3 tests/unit/demapper/make_cases.py --out "$cases"
-result $? "vectors from the model"
+# write the vectors, base and blocks of scale 0
+export PROJECT_ROOT=$project
+for name in "${vectors[@]}"; do
+  echo "run: writing the $name vectors of release $release into $case_root/$name"
+  python3 tests/unit/demapper/make_cases.py --release "$release" --case "$name" --out "$case_root/$name"
+  result $? "$name vectors from the model"
+done
+cases=$case_root/base
 
 # a credit wait shorter than the modelled release must lose a credit
 echo "run: credit wait of 4 cycles in the model, must fail"
-python3 tests/unit/demapper/make_cases.py --out "$work/short_wait" --credit-wait 4 > "$work/short_wait.log" 2>&1
+python3 tests/unit/demapper/make_cases.py --release "$release" --out "$work/short_wait" --credit-wait 4 \
+  > "$work/short_wait.log" 2>&1
 grep -q "initial credits counted" "$work/short_wait.log"
 result $? "short credit wait caught by the vector writer"
 
@@ -83,12 +98,14 @@
     continue
   fi
 
-  echo "run: $simulator, unit vectors"
-  run_bench "$simulator" tb_demapper "${simulator}_vectors" "+cases=$cases"
-  status=$?
-  grep "^tb:" "$work/${simulator}_vectors.log" | grep -v "^tb: cycle [0-9]*," || true
-  [ $status -eq 0 ] && grep -q "^tb: PASS" "$work/${simulator}_vectors.log"
-  result $? "$simulator unit vectors"
+  for name in "${vectors[@]}"; do
+    echo "run: $simulator, $name vectors"
+    run_bench "$simulator" tb_demapper "${simulator}_$name" "+cases=$case_root/$name"
+    status=$?
+    grep "^tb:" "$work/${simulator}_$name.log" | grep -v "^tb: cycle [0-9]*," || true
+    [ $status -eq 0 ] && grep -q "^tb: PASS" "$work/${simulator}_$name.log"
+    result $? "$simulator $name vectors"
+  done
 
   echo "run: $simulator, corrupted expected word, must fail"
   run_bench "$simulator" tb_demapper "${simulator}_corrupt" "+cases=$work/corrupt"
diff -ruN a/tests/unit/restart/make_cases.py b/tests/unit/restart/make_cases.py
--- a/tests/unit/restart/make_cases.py
+++ b/tests/unit/restart/make_cases.py
@@ -16,7 +16,7 @@
 import make_cases as unit  # noqa: E402
 from model import phase_loop as pl  # noqa: E402
 
-CASES = PROJECT / "tests" / "cases" / "unit_restart"
+CASES = PROJECT / "tests" / "cases" / "unit_restart" / "release_1_7"
 DATA_BLOCKS = 2
 SMALLEST_INTEGRATOR = 1 << 12
 
@@ -108,6 +108,9 @@
     # the phase loop of release 1.3, whose restart rule ECO 3 keeps
     pl.PhaseLoop.CLEAR_AFTER_SCALE_0 = True
     pl.PhaseLoop.INTEGRATOR_LIMIT = pl.KNOWN_ERROR_LIMIT
+
+    # hold the loop on data blocks after a reset, as the phase loop of release 1.7 does
+    pl.PhaseLoop.HOLD_DATA = True
     unit.CASES = CASES
     CASES.mkdir(parents=True, exist_ok=True)
     status = 0
diff -ruN a/tests/unit/restart/run.sh b/tests/unit/restart/run.sh
--- a/tests/unit/restart/run.sh
+++ b/tests/unit/restart/run.sh
@@ -33,7 +33,7 @@
   echo "unit_restart: four-state run of $name"
   log=$build/$name.log
   if "$unit_sim" tests/unit/phase_loop/files.f tb_pl "$build/four_state" x -Irtl \
-      "+case=$project/tests/cases/unit_restart/$name" > "$log" 2>&1 && grep -q "^PASS " "$log"; then
+      "+case=$project/tests/cases/unit_restart/release_1_7/$name" > "$log" 2>&1 && grep -q "^PASS " "$log"; then
     grep "^PASS " "$log"
   else
     grep -E "FAIL|got|rror" "$log" | head -12
