diff --git a/rtl/fde_eq.sv b/rtl/fde_eq.sv
index 8aefb2b..42fafb2 100644
--- a/rtl/fde_eq.sv
+++ b/rtl/fde_eq.sv
@@ -28,7 +28,8 @@ module fde_eq
   input  logic [7:0]             wgt_addr,
   input  logic [63:0]            wgt_data,
   input  logic                   refresh_done,
-  input  logic [7:0]             refresh_scale
+  input  logic [7:0]             refresh_scale,
+  input  logic                   refresh_reacquire
 );
 
   // register the fbin ports
@@ -112,15 +113,18 @@ module fde_eq
 
   // take the end of a refresh from the weight unit
   logic       done;
+  logic       done_reacquire;
   logic       pending;
   logic [7:0] shadow_scale;
 
   always_ff @(posedge clk_core) begin
     if (rst_core) begin
       done <= 1'b0;
+      done_reacquire <= 1'b0;
       shadow_scale <= '0;
     end else begin
       done <= refresh_done & ~half_phase;
+      done_reacquire <= refresh_done & refresh_reacquire & ~half_phase;
       if (refresh_done & ~half_phase) begin
         shadow_scale <= refresh_scale;
       end
@@ -128,26 +132,37 @@ module fde_eq
   end
 
   // swap banks at the first beat of a data block
+  // After a re-acquisition the swap is dropped instead, and the equalizer returns to its state after a reset
+  // until the bank of the new first refreshes is swapped in.
   logic       swap;
+  logic       drop;
+  logic       reacquire_pending;
   logic       active;
   logic       weights_ok;
   logic [7:0] active_scale;
 
-  assign swap = start & (index_next == BLOCK_DATA) & pending;
+  assign swap = start & (index_next == BLOCK_DATA) & pending & ~reacquire_pending;
+  assign drop = start & (index_next == BLOCK_DATA) & reacquire_pending;
 
   always_ff @(posedge clk_core) begin
     if (rst_core) begin
       pending <= 1'b0;
+      reacquire_pending <= 1'b0;
       active <= 1'b0;
       weights_ok <= 1'b0;
       active_scale <= '0;
     end else begin
-      pending <= (pending & ~swap) | done;
+      pending <= (pending & ~(swap | drop)) | done;
+      reacquire_pending <= (reacquire_pending & ~drop) | done_reacquire;
       if (swap) begin
         active <= ~active;
         weights_ok <= 1'b1;
         active_scale <= shadow_scale;
       end
+      if (drop) begin
+        weights_ok <= 1'b0;
+        active_scale <= '0;
+      end
     end
   end
 
@@ -158,7 +173,7 @@ module fde_eq
     if (rst_core) begin
       block_desc <= '0;
     end else if (start) begin
-      block_desc <= {swap ? shadow_scale : active_scale, active ^ swap, index_next};
+      block_desc <= {swap ? shadow_scale : drop ? 8'd0 : active_scale, active ^ swap, index_next};
     end
   end
 
@@ -177,7 +192,7 @@ module fde_eq
       pos_sob <= start;
       pos_type <= index_next;
       pos_beat <= beat_next;
-      p2_ok <= weights_ok | swap;
+      p2_ok <= (weights_ok & ~drop) | swap;
     end
   end
 
diff --git a/rtl/fde_pl.sv b/rtl/fde_pl.sv
index d5730fa..f47ffd4 100644
--- a/rtl/fde_pl.sv
+++ b/rtl/fde_pl.sv
@@ -362,11 +362,18 @@ module fde_pl
     end
   end
 
+  // Drop the frequency at the first block of new weights after blocks of scale 0, which were equalized with no
+  // weights after a reset or a re-acquisition of the estimates.
+  logic restart;
+
+  assign restart = start && head.snr_scale != '0 && block_scale == '0;
+
   // filter the error
   pl_loop_filter u_loop_filter (
     .clk(clk_core),
     .rst(rst_core),
     .loop_open(cfg_pl[6]),
+    .restart(restart),
     .error_0(error[0]),
     .error_1(error[1]),
     .full_0(error_full[0]),
diff --git a/rtl/fde_rx.sv b/rtl/fde_rx.sv
index e556ddc..f88094e 100644
--- a/rtl/fde_rx.sv
+++ b/rtl/fde_rx.sv
@@ -85,6 +85,7 @@ module fde_rx
   logic [63:0]           wgt_data;
   logic                  refresh_done;
   logic [7:0]            refresh_scale;
+  logic                  refresh_reacquire;
   logic [511:0]          profile_table;
   logic [127:0]          snr_thresholds;
   logic [7:0]            snr_hysteresis;
@@ -147,7 +148,8 @@ module fde_rx
     .wgt_addr      (wgt_addr),
     .wgt_data      (wgt_data),
     .refresh_done  (refresh_done),
-    .refresh_scale (refresh_scale)
+    .refresh_scale (refresh_scale),
+    .refresh_reacquire (refresh_reacquire)
   );
 
   fde_wu u_wu (
@@ -169,6 +171,7 @@ module fde_rx
     .wgt_data         (wgt_data),
     .refresh_done     (refresh_done),
     .refresh_scale    (refresh_scale),
+    .refresh_reacquire (refresh_reacquire),
     .frame_snr        (frame_snr),
     .frame_snr_toggle (frame_snr_toggle),
     .cfg_wu           (cfg_wu),
diff --git a/rtl/fde_wu.sv b/rtl/fde_wu.sv
index 08733f0..3dafcc7 100644
--- a/rtl/fde_wu.sv
+++ b/rtl/fde_wu.sv
@@ -22,6 +22,7 @@ module fde_wu
   output logic [63:0]            wgt_data,
   output logic                   refresh_done,
   output logic [7:0]             refresh_scale,
+  output logic                   refresh_reacquire,
 
   output logic [SNR_BITS-1:0]    frame_snr,
   output logic                   frame_snr_toggle,
@@ -32,16 +33,32 @@ module fde_wu
   localparam int LAST = 16;
 
   // sample the phase loop
+  // The sample holds from the start of a first refresh of pilot A to the start of the next block, so that the
+  // first refreshes of both pilots take the same loop figures while the loop works through older blocks.
   logic [PHASE_BITS-1:0] loop_freq;
   logic [PHASE_BITS-1:0] loop_ref;
   logic [3:0]            loop_blocks;
+  logic [1:0]            age_a;
+  logic [1:0]            age_b;
+  logic                  first_a_start;
+  logic                  sample_held;
+
+  assign first_a_start = pos_valid & pos_sob & (pos_type == BLOCK_PILOT_A) & (age_a == 2'd0);
+
+  always_ff @(posedge clk_core) begin
+    if (rst_core) begin
+      sample_held <= 1'b0;
+    end else if (pos_valid & pos_sob) begin
+      sample_held <= first_a_start;
+    end
+  end
 
   always_ff @(posedge clk_core) begin
     if (rst_core) begin
       loop_freq <= '0;
       loop_ref <= '0;
       loop_blocks <= '0;
-    end else begin
+    end else if (!(sample_held | first_a_start)) begin
       loop_freq <= pl_freq;
       loop_ref <= pl_ref;
       loop_blocks <= pl_blocks;
@@ -83,27 +100,41 @@ module fde_wu
   assign select = pos_valid & (((pos_type == BLOCK_PILOT_A) & ~pos_beat[0]) | (pilot_b & pos_beat[0]));
   assign pair_last = pos_beat[7:1] == 7'd127;
 
-  logic seen_a;
-  logic seen_b;
+  // count each pilot's refreshes since the reset or the last re-acquisition, up to 2
+  logic reacquire_pending;
+  logic restart;
+
+  assign restart = reacquire_pending & pos_valid & pos_sob & (pos_type == BLOCK_DATA);
 
   always_ff @(posedge clk_core) begin
-    if (rst_core) begin
-      seen_a <= 1'b0;
-      seen_b <= 1'b0;
+    if (rst_core || restart) begin
+      age_a <= '0;
+      age_b <= '0;
     end else begin
-      if (select & pair_last & ~pilot_b) begin
-        seen_a <= 1'b1;
+      if (select & pair_last & ~pilot_b & (age_a != 2'd2)) begin
+        age_a <= age_a + 2'd1;
       end
-      if (select & pair_last & pilot_b) begin
-        seen_b <= 1'b1;
+      if (select & pair_last & pilot_b & (age_b != 2'd2)) begin
+        age_b <= age_b + 2'd1;
       end
     end
   end
 
+  // keep a re-acquisition until the next data block
+  always_ff @(posedge clk_core) begin
+    if (rst_core) begin
+      reacquire_pending <= 1'b0;
+    end else if (refresh_done & refresh_reacquire) begin
+      reacquire_pending <= 1'b1;
+    end else if (restart) begin
+      reacquire_pending <= 1'b0;
+    end
+  end
+
   // queue selected pairs two deep
   // A pilot A that follows pilot B directly selects its beat 0 one cycle after beat 255 of pilot B,
   // so the second entry holds one pair until the gap at the end of the block.
-  localparam int PAIR_BITS = FBIN_WIDTH + 8 + 10 + 2;
+  localparam int PAIR_BITS = FBIN_WIDTH + 8 + 10 + 3;
 
   logic                 pair_valid;
   logic                 spare_valid;
@@ -113,7 +144,10 @@ module fde_wu
   logic [PAIR_BITS-1:0] spare;
 
   assign take = half_phase & pair_valid;
-  assign arrival = {pos_data, pos_beat, phase_round[23:14], pilot_b ? ~seen_b : ~seen_a, pilot_b};
+  logic [1:0] age;
+
+  assign age = pilot_b ? age_b : age_a;
+  assign arrival = {pos_data, pos_beat, phase_round[23:14], age == 2'd1, age == 2'd0, pilot_b};
 
   always_ff @(posedge clk_core) begin
     if (rst_core) begin
@@ -151,6 +185,7 @@ module fde_wu
   logic [FBIN_WIDTH-1:0] hold_data;
   logic [7:0]            hold_beat;
   logic [9:0]            hold_phase;
+  logic                  hold_check;
   logic                  hold_first;
   logic                  hold_pilot;
 
@@ -164,13 +199,13 @@ module fde_wu
 
   always_ff @(posedge clk_core) begin
     if (half_phase) begin
-      {hold_data, hold_beat, hold_phase, hold_first, hold_pilot} <= pair;
+      {hold_data, hold_beat, hold_phase, hold_check, hold_first, hold_pilot} <= pair;
     end
   end
 
   // The holding register feeds clk_half with a multicycle of two core cycles.
   hold_still : assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0)
-    !half_phase |=> $stable({hold_valid, hold_data, hold_beat, hold_phase, hold_first, hold_pilot}));
+    !half_phase |=> $stable({hold_valid, hold_data, hold_beat, hold_phase, hold_check, hold_first, hold_pilot}));
 
   // index the rotation by minus the pilot and block phases
   logic [9:0] bin_even;
@@ -256,6 +291,7 @@ module fde_wu
   logic [LAST:1] stage_valid;
   logic [7:0]    stage_beat [1:LAST];
   logic          stage_pilot [1:LAST];
+  logic          stage_check [1:6];
 
   always_ff @(posedge clk_half) begin
     if (rst_half) begin
@@ -268,10 +304,14 @@ module fde_wu
   always_ff @(posedge clk_half) begin
     stage_beat[1] <= hold_beat;
     stage_pilot[1] <= hold_pilot;
+    stage_check[1] <= hold_check;
     for (int i = 2; i <= LAST; i++) begin
       stage_beat[i] <= stage_beat[i-1];
       stage_pilot[i] <= stage_pilot[i-1];
     end
+    for (int i = 2; i <= 6; i++) begin
+      stage_check[i] <= stage_check[i-1];
+    end
   end
 
   // read estimates for stage 1 and write them from stage 4
@@ -419,6 +459,12 @@ module fde_wu
   logic [7:0]  mean_odd;
   logic [31:0] weight_even;
   logic [31:0] weight_odd;
+  logic [1:0]  turn_even;
+  logic [1:0]  turn_odd;
+  logic        outlier_half_even;
+  logic        outlier_half_odd;
+  logic        outlier_quarter_even;
+  logic        outlier_quarter_odd;
 
   wu_bin u_bin_even (
     .clk         (clk_half),
@@ -437,7 +483,10 @@ module fde_wu
     .hist_reject (hist_reject_even),
     .snr_new     (snr_new_even),
     .snr_mean    (mean_even),
-    .weight      (weight_even)
+    .weight      (weight_even),
+    .turn            (turn_even),
+    .outlier_half    (outlier_half_even),
+    .outlier_quarter (outlier_quarter_even)
   );
 
   wu_bin u_bin_odd (
@@ -457,7 +506,10 @@ module fde_wu
     .hist_reject (hist_reject_odd),
     .snr_new     (snr_new_odd),
     .snr_mean    (mean_odd),
-    .weight      (weight_odd)
+    .weight      (weight_odd),
+    .turn            (turn_odd),
+    .outlier_half    (outlier_half_odd),
+    .outlier_quarter (outlier_quarter_odd)
   );
 
   // sum the frame over 512 bins, ending with pilot B's last pair
@@ -522,11 +574,100 @@ module fde_wu
     end
   end
 
+  // count the quarter turns of each check refresh and the outliers of both
+  logic       check_start;
+  logic       check_end;
+  logic [7:0] turns [4];
+  logic [7:0] turns_next [4];
+  logic [3:0] halves;
+  logic [3:0] halves_sum;
+  logic [3:0] halves_next;
+  logic [4:0] quarters;
+  logic [4:0] quarters_sum;
+  logic [4:0] quarters_next;
+  logic       both_start;
+
+  assign check_start = stage_beat[3][7:1] == 7'd0;
+  assign check_end = stage_beat[3][7:1] == 7'd127;
+  assign both_start = check_start & ~stage_pilot[3];
+
+  always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      logic [8:0] sum;
+      sum = (check_start ? 9'd0 : 9'(turns[k])) + 9'(turn_even == 2'(k)) + 9'(turn_odd == 2'(k));
+      turns_next[k] = sum[8] ? 8'd255 : sum[7:0];
+    end
+  end
+
+  assign halves_sum = (both_start ? 4'd0 : halves) + 4'(outlier_half_even) + 4'(outlier_half_odd);
+  assign halves_next = (halves_sum > 4'd12) ? 4'd12 : halves_sum;
+  assign quarters_sum = (both_start ? 5'd0 : quarters) + 5'(outlier_quarter_even) + 5'(outlier_quarter_odd);
+  assign quarters_next = (quarters_sum > 5'd24) ? 5'd24 : quarters_sum;
+
+  always_ff @(posedge clk_half) begin
+    if (stage_valid[3] & stage_check[3]) begin
+      for (int k = 0; k < 4; k++) begin
+        turns[k] <= turns_next[k];
+      end
+      halves <= halves_next;
+      quarters <= quarters_next;
+    end
+  end
+
+  // take the commonest turn, the lowest on a tie, and the spread against 32 and 12 bins
+  // The counts saturate at 255, which only the commonest turn of a pilot that agrees can reach.
+  logic [1:0] common;
+  logic       spread_wide;
+  logic       spread_tight;
+
+  always_comb begin
+    logic [7:0] largest;
+    common = 2'd0;
+    largest = turns_next[0];
+    for (int k = 1; k < 4; k++) begin
+      if (turns_next[k] > largest) begin
+        common = 2'(k);
+        largest = turns_next[k];
+      end
+    end
+    spread_wide = largest <= 8'd224;
+    spread_tight = largest <= 8'd244;
+  end
+
+  logic [1:0] common_a;
+  logic       wide_a;
+  logic       tight_a;
+  logic       turns_differ;
+  logic       turns_wide;
+  logic       turns_tight;
+
+  always_ff @(posedge clk_half) begin
+    if (rst_half) begin
+      common_a <= '0;
+      wide_a <= 1'b0;
+      tight_a <= 1'b0;
+      turns_differ <= 1'b0;
+      turns_wide <= 1'b0;
+      turns_tight <= 1'b0;
+    end else if (stage_valid[3] & stage_check[3] & check_end) begin
+      if (!stage_pilot[3]) begin
+        common_a <= common;
+        wide_a <= spread_wide;
+        tight_a <= spread_tight;
+      end else begin
+        turns_differ <= common != common_a;
+        turns_wide <= spread_wide | wide_a;
+        turns_tight <= spread_tight | tight_a;
+      end
+    end
+  end
+
   // sum the frame's new SNR
   logic        latest_start;
   logic        latest_end;
   logic [16:0] latest_sum;
   logic [16:0] latest_sum_next;
+  logic        reacquire;
 
   assign latest_start = ~stage_pilot[6] & (stage_beat[6] == 8'd0);
   assign latest_end = stage_pilot[6] & (stage_beat[6] == 8'd255);
@@ -544,12 +685,31 @@ module fde_wu
     end
   end
 
+  // decide at the end of pilot B's check refresh
+  // Each count takes part only from the latest SNR at which noise alone keeps it under its limit.
+  logic [7:0] check_snr;
+
+  assign check_snr = latest_sum_next[16:9];
+
+  always_ff @(posedge clk_half) begin
+    if (rst_half) begin
+      reacquire <= 1'b0;
+    end else if (stage_valid[6] & latest_end) begin
+      reacquire <= stage_check[6] & (turns_differ
+                                     | (turns_wide & (check_snr >= 8'd64))
+                                     | (turns_tight & (check_snr >= 8'd96))
+                                     | ((halves == 4'd12) & (check_snr >= 8'd112))
+                                     | ((quarters == 5'd24) & (check_snr >= 8'd116)));
+    end
+  end
+
   // write the shadow bank and report the end of the refresh
   assign wgt_write = stage_valid[LAST];
   assign wgt_addr = stage_beat[LAST];
   assign wgt_data = {weight_odd, weight_even};
   assign refresh_done = stage_valid[LAST] & stage_pilot[LAST] & (stage_beat[LAST] == 8'd255);
   assign refresh_scale = frame_snr;
+  assign refresh_reacquire = reacquire;
   assign sts_wu = {refresh_count, frame_snr};
 
 endmodule
diff --git a/rtl/pl_loop_filter.sv b/rtl/pl_loop_filter.sv
index ed1023f..c6d6be9 100644
--- a/rtl/pl_loop_filter.sv
+++ b/rtl/pl_loop_filter.sv
@@ -3,6 +3,7 @@ module pl_loop_filter (
   input  logic               clk,
   input  logic               rst,
   input  logic               loop_open,
+  input  logic               restart,
   input  logic signed [18:0] error_0,
   input  logic signed [18:0] error_1,
   input  logic signed [18:0] full_0,
@@ -41,7 +42,7 @@ module pl_loop_filter (
 
   // integrate the frequency
   always_ff @(posedge clk) begin
-    if (rst) begin
+    if (rst || restart) begin
       integrator <= '0;
     end else if (!loop_open) begin
       integrator <= integrator + 32'(integral);
diff --git a/rtl/wu_bin.sv b/rtl/wu_bin.sv
index 64305c4..b3a20d8 100644
--- a/rtl/wu_bin.sv
+++ b/rtl/wu_bin.sv
@@ -16,7 +16,10 @@ module wu_bin (
   output logic        hist_reject,
   output logic [7:0]  snr_new,
   output logic [7:0]  snr_mean,
-  output logic [31:0] weight
+  output logic [31:0] weight,
+  output logic [1:0]  turn,
+  output logic        outlier_half,
+  output logic        outlier_quarter
 );
 
   // give |a - b| and |a + b|
@@ -152,6 +155,13 @@ module wu_bin (
   assign limit = (test2_half ? (size >> 1) : (size >> 2)) + 14'd2;
   assign reject = test2 && !first2 && nearest > limit;
 
+  // flag an observation beyond the half and the quarter threshold for the check refresh
+  logic beyond_half;
+  logic beyond_quarter;
+
+  assign beyond_half = !first2 && nearest > (size >> 1) + 14'd2;
+  assign beyond_quarter = !first2 && nearest > (size >> 2) + 14'd2;
+
   // turn the observation by minus the quadrant and take its deviation
   always_comb begin
     case (quadrant)
@@ -195,6 +205,9 @@ module wu_bin (
     dev3_im <= dev_im;
     first3 <= first2;
     reject3 <= reject;
+    turn <= quadrant;
+    outlier_half <= beyond_half;
+    outlier_quarter <= beyond_quarter;
   end
 
   // smooth the estimate and square the deviation
