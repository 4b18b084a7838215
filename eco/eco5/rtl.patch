diff -ruN a/rtl/fde_pl.sv b/rtl/fde_pl.sv
--- a/rtl/fde_pl.sv
+++ b/rtl/fde_pl.sv
@@ -25,7 +25,8 @@
   output logic [3:0]            hdr_bits,
   output logic [23:0]           pl_freq,
   output logic [23:0]           pl_ref,
-  output logic [3:0]            pl_blocks
+  output logic [3:0]            pl_blocks,
+  output logic                  pl_pull
 );
 
   typedef struct packed {
@@ -368,6 +369,57 @@
     assign hdr_bits[2*lane+1] = !coarse_q[lane][13];
   end
 
+  // Flag a pull of a slip. While the loop pulls a slip back on known symbols, they lie outside the sector of 45
+  // degrees around the I axis. A test of four known beats that finds 7 or 8 of their 8 symbols there raises the
+  // flag for the next 255 beats, about the time that the loop takes to pull a half turn in and settle.
+  logic [1:0] pull_outside;
+  logic       pull_valid;
+  logic       pull_known;
+  logic [1:0] pull_beats;
+  logic [2:0] pull_count;
+  logic [3:0] pull_sum;
+  logic [7:0] pull_hold;
+  logic       pulled;
+
+  always_ff @(posedge clk_core) begin
+    if (rst_core) begin
+      pull_valid <= 1'b0;
+      pull_known <= 1'b0;
+      pull_outside <= '0;
+    end else begin
+      pull_valid <= beat_sliced.valid;
+      pull_known <= beat_sliced.valid && beat_sliced.known;
+      for (int lane = 0; lane < LANES; lane++) begin
+        pull_outside[lane] <= beat_sliced.valid && beat_sliced.known
+          && (coarse_i[lane][13] || (coarse_q[lane][12:0] ^ {13{coarse_q[lane][13]}})
+                                    > (coarse_i[lane][12:0] ^ {13{coarse_i[lane][13]}}));
+      end
+    end
+  end
+
+  assign pull_sum = 4'(pull_count) + 4'(pull_outside[0]) + 4'(pull_outside[1]);
+  assign pulled = pull_known && pull_beats == 2'd3 && pull_sum >= 4'd7;
+
+  always_ff @(posedge clk_core) begin
+    if (rst_core) begin
+      pull_beats <= '0;
+      pull_count <= '0;
+      pull_hold <= '0;
+    end else if (pull_valid) begin
+      if (pull_known) begin
+        pull_beats <= pull_beats + 2'd1;
+        pull_count <= (pull_beats == 2'd3) ? 3'd0 : pull_sum[2:0];
+      end
+      if (pulled) begin
+        pull_hold <= 8'd255;
+      end else if (pull_hold != '0) begin
+        pull_hold <= pull_hold - 8'd1;
+      end
+    end
+  end
+
+  assign pl_pull = pull_hold != '0;
+
   // choose the detector shift
   always_comb begin
     if (beat_sliced.known) begin
diff -ruN a/rtl/fde_rx.sv b/rtl/fde_rx.sv
--- a/rtl/fde_rx.sv
+++ b/rtl/fde_rx.sv
@@ -55,6 +55,7 @@
   logic [PHASE_BITS-1:0] pl_freq;
   logic [PHASE_BITS-1:0] pl_ref;
   logic [3:0]            pl_blocks;
+  logic                  pl_pull;
   logic                  dm_valid;
   logic                  dm_sob;
   logic [1:0]            dm_type;
@@ -161,6 +162,7 @@
     .pl_freq          (pl_freq),
     .pl_ref           (pl_ref),
     .pl_blocks        (pl_blocks),
+    .pl_pull          (pl_pull),
     .pos_valid        (pos_valid),
     .pos_sob          (pos_sob),
     .pos_type         (pos_type),
@@ -203,7 +205,8 @@
     .hdr_bits   (hdr_bits),
     .pl_freq    (pl_freq),
     .pl_ref     (pl_ref),
-    .pl_blocks  (pl_blocks)
+    .pl_blocks  (pl_blocks),
+    .pl_pull    (pl_pull)
   );
 
   fde_dm u_dm (
diff -ruN a/rtl/fde_wu.sv b/rtl/fde_wu.sv
--- a/rtl/fde_wu.sv
+++ b/rtl/fde_wu.sv
@@ -10,6 +10,7 @@
   input  logic [PHASE_BITS-1:0]  pl_freq,
   input  logic [PHASE_BITS-1:0]  pl_ref,
   input  logic [3:0]             pl_blocks,
+  input  logic                   pl_pull,
 
   input  logic                   pos_valid,
   input  logic                   pos_sob,
@@ -65,6 +66,17 @@
     end
   end
 
+  // sample the pull flag
+  logic loop_pull;
+
+  always_ff @(posedge clk_core) begin
+    if (rst_core) begin
+      loop_pull <= 1'b0;
+    end else begin
+      loop_pull <= pl_pull;
+    end
+  end
+
   // Extrapolate the loop's phase at symbol 0 of its last block over the
   // blocks between that block and this one.
   logic [3:0]            block_count;
@@ -134,7 +146,7 @@
   // queue selected pairs two deep
   // A pilot A that follows pilot B directly selects its beat 0 one cycle after beat 255 of pilot B,
   // so the second entry holds one pair until the gap at the end of the block.
-  localparam int PAIR_BITS = FBIN_WIDTH + 8 + 10 + 3;
+  localparam int PAIR_BITS = FBIN_WIDTH + 8 + 10 + 4;
 
   logic                 pair_valid;
   logic                 spare_valid;
@@ -147,7 +159,36 @@
   logic [1:0] age;
 
   assign age = pilot_b ? age_b : age_a;
-  assign arrival = {pos_data, pos_beat, phase_round[23:14], age == 2'd1, age == 2'd0, pilot_b};
+
+  // A pilot sampled while the loop pulls a slip back is referred to a phase between the old and the new one, so
+  // its refresh keeps the estimates. First and check refreshes never keep, and no pilot keeps twice in a row.
+  logic keep_now;
+  logic keep_block;
+  logic kept_a;
+  logic kept_b;
+  logic keep;
+
+  assign keep_now = loop_pull && (pos_type == BLOCK_PILOT_A || pilot_b) && age == 2'd2
+                    && !(pilot_b ? kept_b : kept_a);
+  assign keep = (pos_valid & pos_sob) ? keep_now : keep_block;
+
+  always_ff @(posedge clk_core) begin
+    if (rst_core) begin
+      keep_block <= 1'b0;
+      kept_a <= 1'b0;
+      kept_b <= 1'b0;
+    end else if (pos_valid & pos_sob) begin
+      keep_block <= keep_now;
+      if (pos_type == BLOCK_PILOT_A) begin
+        kept_a <= keep_now;
+      end
+      if (pilot_b) begin
+        kept_b <= keep_now;
+      end
+    end
+  end
+
+  assign arrival = {pos_data, pos_beat, phase_round[23:14], age == 2'd1, age == 2'd0, keep, pilot_b};
 
   always_ff @(posedge clk_core) begin
     if (rst_core) begin
@@ -187,6 +228,7 @@
   logic [9:0]            hold_phase;
   logic                  hold_check;
   logic                  hold_first;
+  logic                  hold_keep;
   logic                  hold_pilot;
 
   always_ff @(posedge clk_core) begin
@@ -199,13 +241,14 @@
 
   always_ff @(posedge clk_core) begin
     if (half_phase) begin
-      {hold_data, hold_beat, hold_phase, hold_check, hold_first, hold_pilot} <= pair;
+      {hold_data, hold_beat, hold_phase, hold_check, hold_first, hold_keep, hold_pilot} <= pair;
     end
   end
 
   // The holding register feeds clk_half with a multicycle of two core cycles.
   hold_still : assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0)
-    !half_phase |=> $stable({hold_valid, hold_data, hold_beat, hold_phase, hold_check, hold_first, hold_pilot}));
+    !half_phase |=> $stable({hold_valid, hold_data, hold_beat, hold_phase, hold_check, hold_first, hold_keep,
+                             hold_pilot}));
 
   // index the rotation by minus the pilot and block phases
   logic [9:0] bin_even;
@@ -292,6 +335,7 @@
   logic [7:0]    stage_beat [1:LAST];
   logic          stage_pilot [1:LAST];
   logic          stage_check [1:6];
+  logic          stage_keep [1:4];
 
   always_ff @(posedge clk_half) begin
     if (rst_half) begin
@@ -305,6 +349,7 @@
     stage_beat[1] <= hold_beat;
     stage_pilot[1] <= hold_pilot;
     stage_check[1] <= hold_check;
+    stage_keep[1] <= hold_keep;
     for (int i = 2; i <= LAST; i++) begin
       stage_beat[i] <= stage_beat[i-1];
       stage_pilot[i] <= stage_pilot[i-1];
@@ -312,6 +357,9 @@
     for (int i = 2; i <= 6; i++) begin
       stage_check[i] <= stage_check[i-1];
     end
+    for (int i = 2; i <= 4; i++) begin
+      stage_keep[i] <= stage_keep[i-1];
+    end
   end
 
   // read estimates for stage 1 and write them from stage 4
@@ -471,6 +519,7 @@
     .bin         (hold_data[23:0]),
     .rotation    (rotation_even),
     .first       (hold_first),
+    .keep        (hold_keep),
     .smooth      (smooth),
     .snr_init    (snr_init),
     .test_on     (test_on),
@@ -494,6 +543,7 @@
     .bin         (hold_data[47:24]),
     .rotation    (rotation_odd),
     .first       (hold_first),
+    .keep        (hold_keep),
     .smooth      (smooth),
     .snr_init    (snr_init),
     .test_on     (test_on),
@@ -539,7 +589,7 @@
     end
   end
 
-  // count refreshes with 12 rejections or more
+  // count refreshes with 12 rejections or more, of which a refresh that keeps its estimates has none
   logic       refresh_first;
   logic       refresh_last;
   logic [3:0] rejections;
@@ -550,7 +600,8 @@
 
   assign refresh_first = stage_beat[4][7:1] == 7'd0;
   assign refresh_last = stage_beat[4][7:1] == 7'd127;
-  assign rejections_sum = (refresh_first ? 4'd0 : rejections) + 4'(est_reject_even) + 4'(est_reject_odd);
+  assign rejections_sum = (refresh_first ? 4'd0 : rejections)
+                          + (stage_keep[4] ? 4'd0 : 4'(est_reject_even) + 4'(est_reject_odd));
   assign rejections_next = (rejections_sum > 4'd12) ? 4'd12 : rejections_sum;
   assign streak = stage_pilot[4] ? streak_b : streak_a;
   assign streak_next = (rejections_next != 4'd12) ? 2'd0 : (streak == 2'd2) ? 2'd2 : streak + 2'd1;
diff -ruN a/rtl/wu_bin.sv b/rtl/wu_bin.sv
--- a/rtl/wu_bin.sv
+++ b/rtl/wu_bin.sv
@@ -4,6 +4,7 @@
   input  logic [23:0] bin,
   input  logic [9:0]  rotation,
   input  logic        first,
+  input  logic        keep,
   input  logic [1:0]  smooth,
   input  logic [7:0]  snr_init,
   input  logic        test_on,
@@ -41,6 +42,7 @@
   logic signed [11:0] rot_cos;
   logic signed [11:0] rot_sin;
   logic               first1;
+  logic               keep1;
   logic               test1;
   logic               test1_half;
 
@@ -48,6 +50,7 @@
     yi <= bin[11:0];
     yq <= bin[23:12];
     first1 <= first;
+    keep1 <= keep;
     test1 <= test_on;
     test1_half <= test_half;
   end
@@ -67,6 +70,7 @@
   logic signed [24:0] rot_re;
   logic signed [24:0] rot_im;
   logic               first2;
+  logic               keep2;
   logic               test2;
   logic               test2_half;
 
@@ -82,6 +86,7 @@
     rot_re <= prod_ic - prod_qs;
     rot_im <= prod_is + prod_qc;
     first2 <= first1;
+    keep2 <= keep1;
     test2 <= test1;
     test2_half <= test1_half;
     est2 <= est_old;
@@ -151,9 +156,10 @@
 
   assign nearest = distance[quadrant];
   assign size = 14'(apart(coarse_old_re, 12'sd0)) + 14'(apart(coarse_old_im, 12'sd0));
-  // Widen the limit by 2, the largest rounding error of the coarse distance.
+  // Widen the limit by 2, the largest rounding error of the coarse distance. A refresh that keeps its estimates
+  // rejects every observation.
   assign limit = (test2_half ? (size >> 1) : (size >> 2)) + 14'd2;
-  assign reject = test2 && !first2 && nearest > limit;
+  assign reject = !first2 && (keep2 || (test2 && nearest > limit));
 
   // flag an observation beyond the half and the quarter threshold for the check refresh
   // Noise alone sets the turn and the distance of a faded bin, so an estimate smaller than 24 counts as turn 0 and
