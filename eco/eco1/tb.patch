--- a/tb/fde_rx_tb.sv
+++ b/tb/fde_rx_tb.sv
@@ -282,7 +282,20 @@
     end
   end
 
-  // read a case from tests/cases
+  // read a case from tests/cases, or from tests/cases/eco1 where the release 1.1 streams differ
+  localparam string CASE_ROOT = "tests/cases/";
+  localparam string ECO_CASE_ROOT = "tests/cases/eco1/";
+
+  function automatic string case_folder(input string name);
+    int fd;
+    fd = $fopen({ECO_CASE_ROOT, name, "/params.hex"}, "r");
+    if (fd != 0) begin
+      $fclose(fd);
+      return {ECO_CASE_ROOT, name, "/"};
+    end
+    return {CASE_ROOT, name, "/"};
+  endfunction
+
   task automatic require_file(input string path);
     int fd;
     fd = $fopen(path, "r");
@@ -300,7 +313,8 @@
     int count;
     logic [47:0] word;
     string line;
-    dir = {"tests/cases/", name, "/"};
+    dir = case_folder(name);
+    progress($sformatf("case %s: reading %s", name, dir));
     require_file({dir, "params.hex"});
     require_file({dir, "fbin.hex"});
     require_file({dir, "eqbin.hex"});
@@ -642,6 +656,7 @@
 
   // test: a case from the model
   task automatic test_case(input string name);
+    u_prof.report_cycles.delete();
     run_case(name);
     check_case_status();
     measure_headers(frame_count, name);
@@ -1884,8 +1899,28 @@
       progress($sformatf("ring: ring reset in ring cycle %0d of a read in mid-traffic, ID reads back", offset));
   endtask
 
+  // cases that a run plays after its test, each from reset (+then=NAME,NAME)
+  string then_cases = "";
+
+  task automatic test_then_cases();
+    string name;
+    name = "";
+    for (int i = 0; i <= then_cases.len(); i++) begin
+      if (i == then_cases.len() || then_cases[i] == ",") begin
+        if (name.len() > 0) begin
+          progress($sformatf("bench: next case %s", name));
+          test_case(name);
+        end
+        name = "";
+      end else begin
+        name = {name, string'(then_cases[i])};
+      end
+    end
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", then_cases));
     idle_inputs();
     rst_core_n = 1'b0;
     rst_ring_n = 1'b0;
@@ -1915,6 +1950,7 @@
       default:
         note_error($sformatf("bench: no test named %s", test_name));
     endcase
+    test_then_cases();
     finish_run();
   end
 
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -1,10 +1,10 @@
 +test=workload
 +test=workload_p1
 +test=badcrc
-+test=cfo
++test=cfo +then=qam256_cfo
 +test=cfo_p1
-+test=multipath
++test=multipath +then=workload_jump
-+test=slip
++test=slip +then=pilot_b_jump,pilot_b_last,both_pilots,pilot_b_repeat
 +test=latency
 +test=core_reset
 +test=ring
--- a/tests/unit/frequency_path/run.sh
+++ b/tests/unit/frequency_path/run.sh
@@ -7,16 +7,24 @@
 files=tests/unit/frequency_path/files.f
 top=tb_frequency_path
 cases=(base stress)
-case_root=tests/cases/unit_frequency_path
+
+# In a patched copy of the sources, PROJECT_ROOT names the checkout that holds the model, the cases and tools/.
+project=$(cd "${PROJECT_ROOT:-$root}" && pwd)
+case_root=$project/tests/cases/unit_frequency_path/eco1
 cd "$root"
 mkdir -p "$build"
+if [ ! -f "$project/model/wu_cases.py" ]; then
+  echo "unit_frequency_path: no model in $project, set PROJECT_ROOT to the checkout"
+  echo "unit_frequency_path: FAIL"
+  exit 1
+fi
 
-# write the cases from the model
+# write the release 1.1 cases from the model
 echo "unit_frequency_path: generating cases from the model"
-python3 model/wu_cases.py "${cases[@]}"
+python3 "$project/model/wu_cases.py" --release 1.1 "${cases[@]}"
 
 # run each case in the four-state simulator
-unit_sim=${TEAM_SIM_UNIT:-tools/sim_unit.sh}
+unit_sim=${TEAM_SIM_UNIT:-$project/tools/sim_unit.sh}
 failed=0
 for name in "${cases[@]}"; do
   echo "unit_frequency_path: four-state run of $name"
@@ -43,10 +51,11 @@
 done
 
 # catch each injected fault with its own check
-for fault in break_hold:hold_still crowd_pairs:pair_room double_write:estimate unknown_valid:control \
-    corrupt_bin:eqbin; do
+faults=("break_hold:hold_still" "crowd_pairs:pair_room" "double_write:written twice" "unknown_valid:control"
+  "corrupt_bin:eqbin" "write_rejected:rejected observations written")
+for fault in "${faults[@]}"; do
   plusarg=${fault%%:*}
-  message=${fault##*:}
+  message=${fault#*:}
   echo "unit_frequency_path: fault run +$plusarg"
   if "$unit_sim" "$files" "$top" "$build/four_state" x -Irtl \
       "+case=$case_root/base" "+$plusarg" > "$build/fault_$plusarg.log" 2>&1; then
--- a/tests/unit/frequency_path/tb_frequency_path.sv
+++ b/tests/unit/frequency_path/tb_frequency_path.sv
@@ -40,18 +40,22 @@
   localparam int MAX_CYCLES = 16384;
   localparam int MAX_BEATS = 16384;
   localparam int MAX_BLOCKS = 256;
+  localparam int BINS = 512;
+  localparam int MAX_REFRESHES = 128;
 
-  logic [31:0] params [5];
+  logic [31:0] params [6];
   string       case_dir;
   logic [15:0] cfg_wu;
   logic [103:0] stim [MAX_CYCLES];
   logic [56:0] eq_expect [MAX_BEATS];
   logic [10:0] desc_expect [MAX_BLOCKS];
   logic [7:0]  snr_expect [MAX_BLOCKS];
+  logic [BINS:0] est_expect [MAX_REFRESHES];
   int          stim_size;
   int          eq_size;
   int          desc_size;
   int          snr_size;
+  int          est_size;
 
   logic                  fbin_valid;
   logic                  fbin_sob;
@@ -180,7 +184,8 @@
       errors++;
     end
     if (rst_half === 1'b0 && $isunknown({eqbin_valid, eqbin_sob, desc_write, frame_snr_toggle, frame_snr,
-                                 pos_valid, wgt_write, refresh_done, u_wu.est_ce, u_wu.snr_ce})) begin
+                                 pos_valid, wgt_write, refresh_done, u_wu.u_est_even.ce, u_wu.u_est_odd.ce,
+                                 u_wu.u_snr_even.ce, u_wu.u_snr_odd.ce})) begin
       $error("control: an output or macro enable is unknown after reset");
       errors++;
     end
@@ -208,45 +213,112 @@
     end
   end
 
-  // check that each frame writes every estimate address once
-  int est_writes [256];
-  int windows_checked = 0;
-  logic window_open = 1'b0;
+  // Check the estimate and history writes of each refresh against the observations that the model accepts.
+  // Pilot A owns the even words and pilot B the odd ones, and a refresh is judged 64 cycles after its last
+  // beat, after its last write and before the next refresh of the same pilot.
+  localparam int JUDGE_DELAY = 64;
+
+  int est_writes [BINS];
+  int hist_writes [BINS];
+  int judge_wait [2] = '{0, 0};
+  int refreshes_checked = 0;
+  int rejections_checked = 0;
+
+  task automatic clear_writes(input int pilot);
+    for (int k = 0; k < BINS; k++) begin
+      if (((k >> 1) & 1) == pilot) begin
+        est_writes[k] = 0;
+        hist_writes[k] = 0;
+      end
+    end
+  endtask
 
-  task automatic check_window();
-    int missing = 0;
+  task automatic judge_refresh(input int pilot);
+    logic [BINS:0] accepted;
     int doubled = 0;
-    for (int a = 0; a < 256; a++) begin
-      if (est_writes[a] == 0) begin
-        missing++;
-      end
-      if (est_writes[a] > 1) begin
-        doubled++;
+    int missed = 0;
+    int rejected_written = 0;
+    int history_wrong = 0;
+    int taken = 0;
+    accepted = (refreshes_checked < est_size) ? est_expect[refreshes_checked] : '0;
+    if (refreshes_checked >= est_size || accepted[BINS] != pilot[0]) begin
+      $error("estimate: refresh %0d of pilot %s is not the model's next refresh", refreshes_checked,
+             pilot ? "B" : "A");
+      errors++;
+    end
+    for (int k = 0; k < BINS; k++) begin
+      if (((k >> 1) & 1) == pilot) begin
+        doubled += (est_writes[k] > 1) ? 1 : 0;
+        missed += (accepted[k] && est_writes[k] == 0) ? 1 : 0;
+        rejected_written += (!accepted[k] && est_writes[k] != 0) ? 1 : 0;
+        history_wrong += (hist_writes[k] != ((accepted[k]) ? 1 : 0)) ? 1 : 0;
+        taken += accepted[k] ? 1 : 0;
       end
     end
-    if (missing != 0 || doubled != 0) begin
-      $error("estimate: frame refresh wrote %0d addresses more than once and missed %0d",
-             doubled, missing);
+    if (doubled != 0) begin
+      $error("estimate: refresh %0d of pilot %s has %0d words written twice", refreshes_checked, pilot ? "B" : "A",
+             doubled);
       errors++;
     end
-    windows_checked++;
-    for (int a = 0; a < 256; a++) begin
-      est_writes[a] = 0;
+    if (missed != 0) begin
+      $error("estimate: refresh %0d of pilot %s missed %0d accepted observations", refreshes_checked,
+             pilot ? "B" : "A", missed);
+      errors++;
     end
+    if (rejected_written != 0) begin
+      $error("estimate: refresh %0d of pilot %s has %0d rejected observations written", refreshes_checked,
+             pilot ? "B" : "A", rejected_written);
+      errors++;
+    end
+    if (history_wrong != 0) begin
+      $error("history: refresh %0d of pilot %s has %0d words not written exactly once for an accepted observation",
+             refreshes_checked, pilot ? "B" : "A", history_wrong);
+      errors++;
+    end
+    if (doubled == 0 && missed == 0 && rejected_written == 0 && history_wrong == 0) begin
+      $display("estimate: refresh %0d of pilot %s wrote the %0d accepted observations once and none of the %0d rejected",
+               refreshes_checked, pilot ? "B" : "A", taken, 256 - taken);
+    end
+    rejections_checked += 256 - taken;
+    refreshes_checked++;
+    clear_writes(pilot);
   endtask
 
+  // count the writes at the macro pins
   always @(posedge clk_core) begin
     if (rst_core) begin
-      window_open <= 1'b0;
-      for (int a = 0; a < 256; a++) begin
-        est_writes[a] = 0;
-      end
-    end else if (u_wu.est_write) begin
-      if (u_wu.est_addr == 8'd0 && window_open) begin
-        check_window();
+      clear_writes(0);
+      clear_writes(1);
+      judge_wait = '{0, 0};
+    end else begin
+      if (u_wu.u_est_even.ce && u_wu.u_est_even.we) begin
+        est_writes[2 * u_wu.u_est_even.addr]++;
+      end
+      if (u_wu.u_est_odd.ce && u_wu.u_est_odd.we) begin
+        est_writes[2 * u_wu.u_est_odd.addr + 1]++;
+      end
+      if (u_wu.u_snr_even.ce && u_wu.u_snr_even.we) begin
+        hist_writes[2 * u_wu.u_snr_even.addr]++;
+      end
+      if (u_wu.u_snr_odd.ce && u_wu.u_snr_odd.we) begin
+        hist_writes[2 * u_wu.u_snr_odd.addr + 1]++;
+      end
+
+      // judge each pilot's refresh once its writes are done
+      for (int pilot = 0; pilot < 2; pilot++) begin
+        if (judge_wait[pilot] == 1) begin
+          judge_refresh(pilot);
+        end
+        if (judge_wait[pilot] > 0) begin
+          judge_wait[pilot]--;
+        end
+      end
+      if (pos_valid && pos_type == 2'(1) && pos_beat == 8'd255) begin
+        judge_wait[1] = JUDGE_DELAY;
+      end
+      if (pos_valid && pos_type == 2'(0) && pos_beat == 8'd255) begin
+        judge_wait[0] = JUDGE_DELAY;
       end
-      window_open <= 1'b1;
-      est_writes[u_wu.est_addr]++;
     end
   end
 
@@ -264,7 +336,7 @@
 
   initial begin
     if ($test$plusargs("break_hold")) begin
-      wait (windows_checked == 1);
+      wait (refreshes_checked == 2);
       @(posedge clk_core iff (!half_phase && u_wu.hold_valid));
       #10;
       broken_beat = u_wu.hold_beat ^ 8'h01;
@@ -274,7 +346,7 @@
       release u_wu.hold_beat;
     end
     if ($test$plusargs("crowd_pairs")) begin
-      wait (windows_checked == 1);
+      wait (refreshes_checked == 2);
       @(posedge clk_core iff u_wu.select);
       #10;
       force u_wu.select = 1'b1;
@@ -283,7 +355,7 @@
       release u_wu.select;
     end
     if ($test$plusargs("unknown_valid")) begin
-      wait (windows_checked == 1);
+      wait (refreshes_checked == 2);
       @(posedge clk_core);
       #10;
       force u_eq.p7_valid = 1'bx;
@@ -292,7 +364,7 @@
       release u_eq.p7_valid;
     end
     if ($test$plusargs("corrupt_bin")) begin
-      wait (windows_checked == 2);
+      wait (refreshes_checked == 4);
       @(posedge clk_core iff fbin_valid);
       #10;
       force fbin_data = line[47:0] ^ 48'h1;
@@ -301,13 +373,28 @@
       release fbin_data;
     end
     if ($test$plusargs("double_write")) begin
-      wait (windows_checked == 1);
+      wait (refreshes_checked == 2);
       @(posedge clk_core iff (u_wu.stage_valid[4] && half_phase));
       #10;
-      force u_wu.est_write = 1'b1;
+      force u_wu.u_est_even.ce = 1'b1;
+      force u_wu.u_est_even.we = 1'b1;
+      @(posedge clk_core);
+      #10;
+      release u_wu.u_est_even.ce;
+      release u_wu.u_est_even.we;
+    end
+
+    // write back the unchanged estimate of one rejected observation
+    if ($test$plusargs("write_rejected")) begin
+      wait (refreshes_checked == 2);
+      @(posedge clk_core iff (u_wu.stage_valid[4] && !half_phase && u_wu.est_reject_even));
+      #10;
+      force u_wu.u_est_even.ce = 1'b1;
+      force u_wu.u_est_even.we = 1'b1;
       @(posedge clk_core);
       #10;
-      release u_wu.est_write;
+      release u_wu.u_est_even.ce;
+      release u_wu.u_est_even.we;
     end
   end
 
@@ -321,7 +408,9 @@
     eq_size = params[1];
     desc_size = params[2];
     snr_size = params[3];
-    if (stim_size > MAX_CYCLES || eq_size > MAX_BEATS || desc_size > MAX_BLOCKS || snr_size > MAX_BLOCKS) begin
+    est_size = params[5];
+    if (stim_size > MAX_CYCLES || eq_size > MAX_BEATS || desc_size > MAX_BLOCKS || snr_size > MAX_BLOCKS
+        || est_size > MAX_REFRESHES) begin
       $fatal(1, "frequency path: case larger than the testbench arrays");
     end
     cfg_wu = params[4][15:0];
@@ -329,12 +418,20 @@
     $readmemh({case_dir, "/eqbin.hex"}, eq_expect);
     $readmemh({case_dir, "/desc.hex"}, desc_expect);
     $readmemh({case_dir, "/snr.hex"}, snr_expect);
-    $display("frequency path: %s, cfg_wu %04h, %0d cycles, %0d beats, %0d descriptors, %0d summaries expected",
-             case_dir, cfg_wu, params[0], params[1], params[2], params[3]);
+    if (est_size == 0) begin
+      $fatal(1, "frequency path: the case gives no refresh in est.hex");
+    end
+    $readmemh({case_dir, "/est.hex"}, est_expect);
+    $display("frequency path: %s, cfg_wu %04h, %0d cycles, %0d beats, %0d descriptors, %0d summaries, %0d refreshes expected",
+             case_dir, cfg_wu, params[0], params[1], params[2], params[3], params[5]);
     wait (cycle == params[0]);
     @(posedge clk_core);
-    if (window_open && est_writes[255] != 0) begin
-      check_window();
+    for (int k = 0; k < BINS; k++) begin
+      if (est_writes[k] != 0 || hist_writes[k] != 0) begin
+        $error("estimate: bin %0d written after the last refresh was judged", k);
+        errors++;
+        break;
+      end
     end
     if (eq_count != eq_size || desc_count != desc_size
         || snr_count != snr_size) begin
@@ -343,8 +440,8 @@
              snr_size);
       errors++;
     end
-    if (windows_checked < 3) begin
-      $error("estimate: only %0d frame refreshes checked", windows_checked);
+    if (refreshes_checked != est_size) begin
+      $error("estimate: %0d refreshes checked, the model gives %0d", refreshes_checked, est_size);
       errors++;
     end
     if (pilot_phase[0] == 0 || pilot_phase[1] == 0) begin
@@ -352,8 +449,8 @@
              pilot_phase[0], pilot_phase[1]);
       errors++;
     end
-    $display("frequency path: %0d beats, %0d descriptors, %0d summaries, %0d frame refreshes checked",
-             eq_count, desc_count, snr_count, windows_checked);
+    $display("frequency path: %0d beats, %0d descriptors, %0d summaries, %0d refreshes with %0d rejected observations checked",
+             eq_count, desc_count, snr_count, refreshes_checked, rejections_checked);
     $display("frequency path: pilot blocks started %0d times in half_phase 0 and %0d times in 1",
              pilot_phase[0], pilot_phase[1]);
     if (errors == 0) begin
