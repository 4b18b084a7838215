--- a/tb/fde_decoder_model.sv
+++ b/tb/fde_decoder_model.sv
@@ -24,6 +24,7 @@
   bit  forbid = 0;
   bit  recording = 0;
   logic [80:0] recorded [$];
+  int  zero_frame = -1;
 
   // counters read by the test
   int  received = 0;
@@ -32,6 +33,7 @@
   int  words_in_reset = 0;
   int  words_taken = 0;
   int  frames_seen = 0;
+  int  zero_words = 0;
   int  outstanding = 0;
   int  first_credit_cycle = -1;
   int  cycle = 0;
@@ -98,6 +100,14 @@
       $display("[%0d] llr: frame %0d first word, word %0d of %0d, %0d mismatches so far",
                cycle, frames_seen - 1, received, expected_count, errors);
     end
+
+    // a frame sent after a re-acquisition carries zero LLRs
+    if (frames_seen - 1 == zero_frame) begin
+      zero_words++;
+      if (llr_data !== '0)
+        note_error($sformatf("cycle %0d: word %0d of frame %0d carries data %h, zero LLRs expected after the re-acquisition",
+                             cycle, received, zero_frame, llr_data));
+    end
     received++;
   endtask
 
--- a/tb/fde_rx_tb.sv
+++ b/tb/fde_rx_tb.sv
@@ -152,6 +152,7 @@
   int          eq_count = 0;
   int          frame_line [MAX_FRAMES];
   int          frame_block [MAX_FRAMES];
+  int          frame_blocks [MAX_FRAMES];
   int          frame_count = 0;
   logic [47:0] ring_writes [$];
 
@@ -169,6 +170,9 @@
   int  eq_sob_cycle [MAX_LINES / BEATS];
   int  eq_last_cycle = 0;
   int  core_release_cycle = -1;
+  int  zero_block_first = -1;
+  int  zero_block_last = -1;
+  int  zero_beats = 0;
 
   // progress and errors
   task automatic note_error(input string text);
@@ -270,6 +274,12 @@
                                cycle, eq_pointer, eq_pointer / BEATS, eq_pointer % BEATS,
                                eq_expected[eq_pointer][56], eq_expected[eq_pointer][55:0], eqbin_sob, eqbin_data));
         end
+        if (eq_pointer / BEATS >= zero_block_first && eq_pointer / BEATS <= zero_block_last) begin
+          zero_beats++;
+          if (eqbin_data !== '0)
+            note_error($sformatf("cycle %0d: eqbin beat %0d (block %0d beat %0d) carries data %h, zero expected until the swap after a re-acquisition",
+                                 cycle, eq_pointer, eq_pointer / BEATS, eq_pointer % BEATS, eqbin_data));
+        end
         if (eqbin_sob === 1'b1 && eq_pointer % BEATS == 0) begin
           eq_sob_cycle[eq_pointer / BEATS] = cycle;
           if (eq_pointer / BEATS % 8 == 0)
@@ -282,16 +292,19 @@
     end
   end
 
-  // read a case from tests/cases, or from tests/cases/eco1 where the release 1.1 streams differ
+  // Read a case from the folder of the latest release whose streams differ: tests/cases/eco2, then
+  // tests/cases/eco1, then tests/cases.
   localparam string CASE_ROOT = "tests/cases/";
-  localparam string ECO_CASE_ROOT = "tests/cases/eco1/";
+  localparam string ECO_CASE_ROOTS [2] = '{"tests/cases/eco2/", "tests/cases/eco1/"};
 
   function automatic string case_folder(input string name);
     int fd;
-    fd = $fopen({ECO_CASE_ROOT, name, "/params.hex"}, "r");
-    if (fd != 0) begin
-      $fclose(fd);
-      return {ECO_CASE_ROOT, name, "/"};
+    foreach (ECO_CASE_ROOTS[i]) begin
+      fd = $fopen({ECO_CASE_ROOTS[i], name, "/params.hex"}, "r");
+      if (fd != 0) begin
+        $fclose(fd);
+        return {ECO_CASE_ROOTS[i], name, "/"};
+      end
     end
     return {CASE_ROOT, name, "/"};
   endfunction
@@ -344,6 +357,7 @@
     u_decoder.initial_credits = params[6];
     u_prof.load({dir, "prof.hex"}, params[5]);
     index_frames();
+    expect_reacquisition(name);
 
     // optional register writes
     ring_writes.delete();
@@ -362,7 +376,7 @@
                        name, fbin_count, frame_count, params[1], eq_count, params[3], params[4], params[5], params[6], ring_writes.size(), params[8]));
   endtask
 
-  // find frame starts in the schedule
+  // find frame starts in the schedule, and the blocks of each frame, which may be cut short
   task automatic index_frames();
     int blocks;
     frame_count = 0;
@@ -377,8 +391,57 @@
         blocks++;
       end
     end
+    for (int f = 0; f < frame_count; f++)
+      frame_blocks[f] = ((f + 1 < frame_count) ? frame_block[f + 1] : blocks) - frame_block[f];
   endtask
 
+  // The cases of release 1.3 with a jump inside the first refreshes or the check refresh re-acquire at the first
+  // data block after the check, which is in frame 1, or in frame 2 where frame 0 or frame 1 is cut short. From
+  // that frame's first data block to the next frame's, every eqbin beat is zero, and so is every LLR of the frame.
+  task automatic expect_reacquisition(input string name);
+    int frame;
+    frame = -1;
+    zero_block_first = -1;
+    zero_block_last = -1;
+    u_decoder.zero_frame = -1;
+    if (name == "first_pilot_b" || name == "first_pilot_b_p1" || name == "first_pilot_a" || name == "check_pilot_b")
+      frame = 1;
+    if (name == "first_cut_a" || name == "check_cut_b")
+      frame = 2;
+    if (frame > 0 && frame + 1 < frame_count) begin
+      zero_block_first = frame_block[frame] + 3;
+      zero_block_last = frame_block[frame + 1] + 2;
+      u_decoder.zero_frame = data_frames_before(frame);
+      progress($sformatf("case %s: re-acquisition expected, eqbin blocks %0d to %0d and the LLRs of frame %0d zero",
+                         name, zero_block_first, zero_block_last, frame));
+    end
+  endtask
+
+  // frames among the first n that carry a header block, a pilot B or data blocks
+  function automatic int headers_before(input int n);
+    int count;
+    count = 0;
+    for (int f = 0; f < n && f < frame_count; f++)
+      count += (frame_blocks[f] > 2) ? 1 : 0;
+    return count;
+  endfunction
+
+  function automatic int summaries_before(input int n);
+    int count;
+    count = 0;
+    for (int f = 0; f < n && f < frame_count; f++)
+      count += (frame_blocks[f] > 1) ? 1 : 0;
+    return count;
+  endfunction
+
+  function automatic int data_frames_before(input int n);
+    int count;
+    count = 0;
+    for (int f = 0; f < n && f < frame_count; f++)
+      count += (frame_blocks[f] > 3) ? 1 : 0;
+    return count;
+  endfunction
+
   // hold every input idle
   task automatic idle_inputs();
     test_mode = 1'b0;
@@ -433,6 +496,8 @@
   // start checking from the first line of the case
   task automatic arm_checks();
     eq_pointer = 0;
+    zero_beats = 0;
+    u_decoder.zero_words = 0;
     eq_checking = 1;
     eq_idle = 0;
     u_te.flush();
@@ -548,8 +613,8 @@
       play_limit = fbin_count;
     end else begin
       eq_count = frame_block[frames] * BEATS;
-      u_decoder.expected_count = u_decoder.words_before_frame(frames);
-      u_prof.expected_count = (frames < params[5]) ? frames : params[5];
+      u_decoder.expected_count = u_decoder.words_before_frame(data_frames_before(frames));
+      u_prof.expected_count = (headers_before(frames) < params[5]) ? headers_before(frames) : params[5];
       play_limit = frame_line[frames];
     end
   endtask
@@ -592,10 +657,17 @@
     int report;
     int latency;
     int phase;
-    for (int f = 0; f < frames && f < u_prof.report_cycles.size(); f++) begin
+    int r;
+    r = 0;
+    for (int f = 0; f < frames && r < u_prof.report_cycles.size(); f++) begin
+      if (frame_blocks[f] < 3) begin
+        progress($sformatf("header: %s frame %0d cut after %0d blocks, no header", label, f, frame_blocks[f]));
+        continue;
+      end
       header_block = frame_block[f] + 2;
       last_symbol = u_te.block_start[header_block] + 223;
-      report = u_prof.report_cycles[f];
+      report = u_prof.report_cycles[r];
+      r++;
       latency = report - 1 - last_symbol;
       phase = (last_symbol - u_prof.first_phase_cycle) % 4;
       if (phase < 0)
@@ -611,8 +683,8 @@
       if (latency > header_latency_max)
         header_latency_max = latency;
     end
-    if (u_prof.report_cycles.size() < frames)
-      note_error($sformatf("header: %0d reports for %0d headers", u_prof.report_cycles.size(), frames));
+    if (u_prof.report_cycles.size() < headers_before(frames))
+      note_error($sformatf("header: %0d reports for %0d headers", u_prof.report_cycles.size(), headers_before(frames)));
   endtask
 
   // status registers after a case has drained
@@ -647,19 +719,35 @@
     else
       progress($sformatf("ring: STS_PL reads %h, descriptor FIFO empty and no block dropped", data));
     u_ring.read_checked(REG_STS_WU, data);
-    if (data[15:8] !== 8'(frame_count))
-      note_error($sformatf("ring: STS_WU reads %h, %0d frame summaries expected", data, frame_count));
+    if (data[15:8] !== 8'(summaries_before(frame_count)))
+      note_error($sformatf("ring: STS_WU reads %h, %0d frame summaries expected", data, summaries_before(frame_count)));
     else
-      progress($sformatf("ring: STS_WU reads %h, one summary for each of the %0d frames", data, frame_count));
+      progress($sformatf("ring: STS_WU reads %h, one summary for each of the %0d frames with a pilot B", data,
+                         summaries_before(frame_count)));
     expect_register(REG_STS_DM, 0, "STS_DM, no word dropped");
   endtask
 
+  // count the zero beats and words seen after a re-acquisition
+  task automatic check_zero_frame();
+    int beats;
+    if (zero_block_first < 0)
+      return;
+    beats = (zero_block_last - zero_block_first + 1) * BEATS;
+    if (zero_beats != beats || u_decoder.zero_words == 0)
+      note_error($sformatf("reacquire: %0d zero eqbin beats of %0d and %0d zero LLR words checked", zero_beats, beats,
+                           u_decoder.zero_words));
+    else
+      progress($sformatf("reacquire: %0d eqbin beats and %0d LLR words checked for zero", zero_beats,
+                         u_decoder.zero_words));
+  endtask
+
   // test: a case from the model
   task automatic test_case(input string name);
     u_prof.report_cycles.delete();
     run_case(name);
     check_case_status();
     measure_headers(frame_count, name);
+    check_zero_frame();
     if (name == "workload_p1")
       report_throughput(0);
     if (name == "workload") begin
@@ -808,6 +896,55 @@
       note_error($sformatf("reset: llr_overflows reads %0d after both resets, 0 expected", overflows));
   endtask
 
+  // The failing case of release 1.1 is cut by a core reset at three points around its re-acquisition: in the check
+  // refresh of frame 1's pilot B, in frame 1's header after the decision and before the swap that it cancels
+  // (with the ring reset), and in the new first refresh of frame 2's pilot A, whose loop figures pilot B takes.
+  // Each time the case starts again from frame 0, and its last pass must match the model to the end. A pilot count,
+  // a pending re-acquisition or held loop figures kept over the reset change frame 0 of the next pass.
+  localparam string REACQUIRE_CASE = "first_pilot_b";
+  localparam int REACQUIRE_CUTS = 3;
+
+  task automatic test_reacquire_reset();
+    int release_at;
+    int cut_line [REACQUIRE_CUTS];
+    bit cut_ring [REACQUIRE_CUTS];
+    string cut_name [REACQUIRE_CUTS];
+    load_case(REACQUIRE_CASE);
+    cut_line[0] = frame_line[1] + BEATS + BEATS / 2;
+    cut_ring[0] = 0;
+    cut_name[0] = "beat 128 of pilot B of frame 1, in the check refresh";
+    cut_line[1] = frame_line[1] + 2 * BEATS + BEATS / 2;
+    cut_ring[1] = 1;
+    cut_name[1] = "beat 128 of the header of frame 1, after the decision";
+    cut_line[2] = frame_line[2] + BEATS / 2;
+    cut_ring[2] = 0;
+    cut_name[2] = "beat 128 of pilot A of frame 2, in the new first refresh";
+    reset_both();
+    apply_ring_writes();
+    start_replay(-1, 0);
+
+    // cut each pass at its point, then start again from frame 0
+    for (int i = 0; i < REACQUIRE_CUTS; i++) begin
+      while (play_on && play_pointer < cut_line[i])
+        @(negedge clk_core);
+      if (!play_on)
+        note_error($sformatf("reacquire: the case ended before input line %0d", cut_line[i]));
+      progress($sformatf("reacquire: core reset at input line %0d, %s, after %0d eqbin beats and %0d llr words matched",
+                         play_pointer, cut_name[i], eq_pointer, u_decoder.received));
+      reset_mid_traffic(cut_ring[i], release_at);
+      frame_in_window(release_at);
+      apply_ring_writes();
+      u_prof.report_cycles.delete();
+      start_replay(-1, 0);
+    end
+
+    // the last pass runs to the end
+    finish_replay();
+    check_case_status();
+    measure_headers(frame_count, REACQUIRE_CASE);
+    check_zero_frame();
+  endtask
+
   // test: credit starvation without loss, then an overflow
   task automatic test_credits();
     int taken_at_stall;
@@ -981,6 +1118,7 @@
     frame_count = 1;
     frame_line[0] = SYNTH_IDLE;
     frame_block[0] = 0;
+    frame_blocks[0] = blocks;
 
     // tsym blocks
     for (int b = 0; b < blocks; b++) begin
@@ -1935,8 +2073,10 @@
       end
       "latency":
         test_latency();
-      "core_reset":
+      "core_reset": begin
         test_core_reset();
+        test_reacquire_reset();
+      end
       "ring": begin
         test_ring();
         test_ring_reset();
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -1,12 +1,12 @@
 +test=workload
 +test=workload_p1
-+test=badcrc
++test=badcrc +then=first_pilot_b,first_pilot_a
 +test=cfo +then=qam256_cfo
-+test=cfo_p1
-+test=multipath +then=workload_jump
-+test=slip +then=pilot_b_jump,pilot_b_last,both_pilots,pilot_b_repeat
++test=cfo_p1 +then=first_pilot_b_p1
++test=multipath +then=workload_jump,check_pilot_b
++test=slip +then=pilot_b_jump,pilot_b_last,both_pilots,pilot_b_repeat,pilot_a_cut
 +test=latency
 +test=core_reset
 +test=ring
 +test=faults
-+test=profile
++test=profile +then=first_cut_a,check_cut_b
--- a/tests/unit/frequency_path/run.sh
+++ b/tests/unit/frequency_path/run.sh
@@ -10,7 +10,7 @@
 
 # In a patched copy of the sources, PROJECT_ROOT names the checkout that holds the model, the cases and tools/.
 project=$(cd "${PROJECT_ROOT:-$root}" && pwd)
-case_root=$project/tests/cases/unit_frequency_path/eco1
+case_root=$project/tests/cases/unit_frequency_path/eco2
 cd "$root"
 mkdir -p "$build"
 if [ ! -f "$project/model/wu_cases.py" ]; then
@@ -19,9 +19,9 @@
   exit 1
 fi
 
-# write the release 1.1 cases from the model
+# write the release 1.3 cases from the model
 echo "unit_frequency_path: generating cases from the model"
-python3 "$project/model/wu_cases.py" --release 1.1 "${cases[@]}"
+python3 "$project/model/wu_cases.py" --release 1.3 "${cases[@]}"
 
 # run each case in the four-state simulator
 unit_sim=${TEAM_SIM_UNIT:-$project/tools/sim_unit.sh}
--- a/tests/unit/frequency_path/tb_frequency_path.sv
+++ b/tests/unit/frequency_path/tb_frequency_path.sv
@@ -83,6 +83,7 @@
   logic [63:0]           wgt_data;
   logic                  refresh_done;
   logic [7:0]            refresh_scale;
+  logic                  refresh_reacquire;
 
   fde_eq u_eq (
     .clk_core      (clk_core),
@@ -106,7 +107,8 @@
     .wgt_addr      (wgt_addr),
     .wgt_data      (wgt_data),
     .refresh_done  (refresh_done),
-    .refresh_scale (refresh_scale)
+    .refresh_scale (refresh_scale),
+    .refresh_reacquire (refresh_reacquire)
   );
 
   fde_wu u_wu (
@@ -128,6 +130,7 @@
     .wgt_data         (wgt_data),
     .refresh_done     (refresh_done),
     .refresh_scale    (refresh_scale),
+    .refresh_reacquire (refresh_reacquire),
     .frame_snr        (frame_snr),
     .frame_snr_toggle (frame_snr_toggle),
     .cfg_wu           (cfg_wu),
@@ -184,8 +187,8 @@
       errors++;
     end
     if (rst_half === 1'b0 && $isunknown({eqbin_valid, eqbin_sob, desc_write, frame_snr_toggle, frame_snr,
-                                 pos_valid, wgt_write, refresh_done, u_wu.u_est_even.ce, u_wu.u_est_odd.ce,
-                                 u_wu.u_snr_even.ce, u_wu.u_snr_odd.ce})) begin
+                                 pos_valid, wgt_write, refresh_done, refresh_reacquire, u_wu.u_est_even.ce,
+                                 u_wu.u_est_odd.ce, u_wu.u_snr_even.ce, u_wu.u_snr_odd.ce})) begin
       $error("control: an output or macro enable is unknown after reset");
       errors++;
     end
