--- a/rtl/wu_bin.sv
+++ b/rtl/wu_bin.sv
@@ -6,10 +6,15 @@
   input  logic        first,
   input  logic [1:0]  smooth,
   input  logic [7:0]  snr_init,
+  input  logic        test_on,
+  input  logic        test_half,
   input  logic [33:0] est_old,
   input  logic [63:0] hist_old,
   output logic [33:0] est_new,
+  output logic        est_reject,
   output logic [63:0] hist_new,
+  output logic        hist_reject,
+  output logic [7:0]  snr_new,
   output logic [7:0]  snr_mean,
   output logic [31:0] weight
 );
@@ -33,11 +38,15 @@
   logic signed [11:0] rot_cos;
   logic signed [11:0] rot_sin;
   logic               first1;
+  logic               test1;
+  logic               test1_half;
 
   always_ff @(posedge clk) begin
     yi <= bin[11:0];
     yq <= bin[23:12];
     first1 <= first;
+    test1 <= test_on;
+    test1_half <= test_half;
   end
 
   sincos_rom u_rom (
@@ -55,6 +64,8 @@
   logic signed [24:0] rot_re;
   logic signed [24:0] rot_im;
   logic               first2;
+  logic               test2;
+  logic               test2_half;
 
   assign prod_ic = yi * rot_cos;
   assign prod_qs = yq * rot_sin;
@@ -68,6 +79,8 @@
     rot_re <= prod_ic - prod_qs;
     rot_im <= prod_is + prod_qc;
     first2 <= first1;
+    test2 <= test1;
+    test2_half <= test1_half;
     est2 <= est_old;
   end
 
@@ -127,6 +140,18 @@
     end
   end
 
+  // reject an observation far from the estimate
+  logic [13:0] nearest;
+  logic [13:0] size;
+  logic [13:0] limit;
+  logic        reject;
+
+  assign nearest = distance[quadrant];
+  assign size = 14'(apart(coarse_old_re, 12'sd0)) + 14'(apart(coarse_old_im, 12'sd0));
+  // Widen the limit by 2, the largest rounding error of the coarse distance.
+  assign limit = (test2_half ? (size >> 1) : (size >> 2)) + 14'd2;
+  assign reject = test2 && !first2 && nearest > limit;
+
   // turn the observation by minus the quadrant and take its deviation
   always_comb begin
     case (quadrant)
@@ -159,6 +184,7 @@
   logic signed [17:0] dev3_re;
   logic signed [17:0] dev3_im;
   logic               first3;
+  logic               reject3;
 
   always_ff @(posedge clk) begin
     obs3_re <= obs_re;
@@ -168,6 +194,7 @@
     dev3_re <= dev_re;
     dev3_im <= dev_im;
     first3 <= first2;
+    reject3 <= reject;
   end
 
   // smooth the estimate and square the deviation
@@ -217,8 +244,9 @@
   logic               first4;
 
   always_ff @(posedge clk) begin
-    est4_re <= first3 ? obs3_re : smooth_re[16:0];
-    est4_im <= first3 ? obs3_im : smooth_im[16:0];
+    est4_re <= first3 ? obs3_re : reject3 ? old3_re : smooth_re[16:0];
+    est4_im <= first3 ? obs3_im : reject3 ? old3_im : smooth_im[16:0];
+    est_reject <= reject3;
     dev4_power <= dev_power;
     first4 <= first3;
   end
@@ -245,6 +273,7 @@
   logic [9:0]  dev5_log;
   logic [63:0] hist5;
   logic        first5;
+  logic        reject5;
 
   always_ff @(posedge clk) begin
     est5 <= est_new;
@@ -252,6 +281,7 @@
     dev5_log <= dev_log;
     hist5 <= hist_old;
     first5 <= first4;
+    reject5 <= est_reject;
   end
 
   // shift the bin's SNR into its history
@@ -265,7 +295,7 @@
   );
 
   assign snr_diff = $signed({1'b0, power_log}) - $signed({1'b0, dev5_log});
-  assign snr = (snr_diff < 11'sd0) ? 8'd0 : (snr_diff > 11'sd255) ? 8'd255 : snr_diff[7:0];
+  assign snr = (first5 || snr_diff < 11'sd0) ? 8'd0 : (snr_diff > 11'sd255) ? 8'd255 : snr_diff[7:0];
 
   logic [33:0] est6;
   logic [33:0] power6;
@@ -273,7 +303,9 @@
   always_ff @(posedge clk) begin
     est6 <= est5;
     power6 <= power5;
-    hist_new <= first5 ? {8{snr_init}} : {hist5[55:0], snr};
+    hist_new <= first5 ? {8{snr_init}} : reject5 ? hist5 : {hist5[55:0], snr};
+    hist_reject <= reject5;
+    snr_new <= snr;
   end
 
   // average the history over eight frames
--- a/rtl/fde_wu.sv
+++ b/rtl/fde_wu.sv
@@ -201,6 +201,57 @@
     end
   end
 
+  // Take the latest SNR and the counts at the last beat of every block. A refresh uses those of the block
+  // before its own, whose refresh may still be in the pipeline.
+  logic [7:0] latest_snr;
+  logic [1:0] streak_a;
+  logic [1:0] streak_b;
+  logic       lagged_on;
+  logic       lagged_half;
+  logic       lagged_full_a;
+  logic       lagged_full_b;
+
+  always_ff @(posedge clk_core) begin
+    if (rst_core) begin
+      lagged_on <= 1'b0;
+      lagged_half <= 1'b0;
+      lagged_full_a <= 1'b0;
+      lagged_full_b <= 1'b0;
+    end else if (pos_valid && pos_beat == 8'd255) begin
+      lagged_on <= latest_snr >= 8'd96;
+      lagged_half <= !latest_snr[7];
+      lagged_full_a <= streak_a == 2'd2;
+      lagged_full_b <= streak_b == 2'd2;
+    end
+  end
+
+  // choose the outlier test of each refresh
+  logic       refresh_start;
+  logic       test_now;
+  logic       test_now_half;
+  logic       test_held;
+  logic       test_held_half;
+  logic       test_on;
+  logic       test_half;
+
+  assign refresh_start = hold_beat[7:1] == 7'd0;
+  assign test_now = lagged_on && !(hold_pilot ? lagged_full_b : lagged_full_a);
+  assign test_now_half = lagged_half;
+  assign test_on = refresh_start ? test_now : test_held;
+  assign test_half = refresh_start ? test_now_half : test_held_half;
+
+  // Hold the test from the first pair of each refresh, because the last beat of the block can pass before its
+  // last pairs enter.
+  always_ff @(posedge clk_half) begin
+    if (rst_half) begin
+      test_held <= 1'b0;
+      test_held_half <= 1'b0;
+    end else if (hold_valid && refresh_start) begin
+      test_held <= test_now;
+      test_held_half <= test_now_half;
+    end
+  end
+
   // track each stage's pair
   logic [LAST:1] stage_valid;
   logic [7:0]    stage_beat [1:LAST];
@@ -225,7 +276,12 @@
 
   // read estimates for stage 1 and write them from stage 4
   logic        est_write;
-  logic        est_ce;
+  logic        est_write_even;
+  logic        est_write_odd;
+  logic        est_reject_even;
+  logic        est_reject_odd;
+  logic        est_read;
+  logic [1:0]  est_ce;
   logic [7:0]  est_addr;
   logic [33:0] est_rd_even;
   logic [33:0] est_rd_odd;
@@ -235,18 +291,24 @@
   always_ff @(posedge clk_core) begin
     if (rst_core) begin
       est_write <= 1'b0;
+      est_write_even <= 1'b0;
+      est_write_odd <= 1'b0;
     end else begin
       est_write <= stage_valid[4] & ~half_phase;
+      est_write_even <= stage_valid[4] & ~half_phase & ~est_reject_even;
+      est_write_odd <= stage_valid[4] & ~half_phase & ~est_reject_odd;
     end
   end
 
-  assign est_ce = (stage_valid[1] & ~half_phase) | est_write;
+  assign est_read = stage_valid[1] & ~half_phase;
+  assign est_ce[0] = est_read | est_write_even;
+  assign est_ce[1] = est_read | est_write_odd;
   assign est_addr = est_write ? stage_beat[4] : stage_beat[1];
 
   sram_256x34 u_est_even (
     .clk   (clk_core),
-    .ce    (est_ce),
-    .we    (est_write),
+    .ce    (est_ce[0]),
+    .we    (est_write_even),
     .addr  (est_addr),
     .wdata (est_wd_even),
     .rdata (est_rd_even)
@@ -254,16 +316,61 @@
 
   sram_256x34 u_est_odd (
     .clk   (clk_core),
-    .ce    (est_ce),
-    .we    (est_write),
+    .ce    (est_ce[1]),
+    .we    (est_write_odd),
     .addr  (est_addr),
     .wdata (est_wd_odd),
     .rdata (est_rd_odd)
   );
 
+  // check estimate writes per frame
+  // The maps of written words are read only by the assertion, so synthesis removes them.
+  logic         frame_start;
+  logic [255:0] est_written_even;
+  logic [255:0] est_written_odd;
+
+  assign frame_start = est_write && !stage_pilot[4] && stage_beat[4] == 8'd0;
+
+  always_ff @(posedge clk_core) begin
+    if (rst_core) begin
+      est_written_even <= '0;
+      est_written_odd <= '0;
+    end else if (frame_start) begin
+      est_written_even <= 256'(est_write_even);
+      est_written_odd <= 256'(est_write_odd);
+    end else begin
+      if (est_write_even) begin
+        est_written_even[est_addr] <= 1'b1;
+      end
+      if (est_write_odd) begin
+        est_written_odd[est_addr] <= 1'b1;
+      end
+    end
+  end
+
+  // A random start can leave the enables and maps out of step before the first reset, so the check waits for
+  // one. The pattern keeps a random start from looking like a reset that was seen.
+  logic [7:0] reset_seen;
+
+  always_ff @(posedge clk_core) begin
+    if (rst_core) begin
+      reset_seen <= 8'hA5;
+    end
+  end
+
+  estimate_once : assert property (@(posedge clk_core) disable iff (rst_core !== 1'b0 || reset_seen !== 8'hA5)
+    est_write_even == (est_write && !est_reject_even) && est_write_odd == (est_write && !est_reject_odd)
+    && !(est_write_even && !frame_start && est_written_even[est_addr])
+    && !(est_write_odd && !frame_start && est_written_odd[est_addr]));
+
   // read SNR histories for stage 4 and write them from stage 6
   logic        snr_write;
-  logic        snr_ce;
+  logic        snr_write_even;
+  logic        snr_write_odd;
+  logic        hist_reject_even;
+  logic        hist_reject_odd;
+  logic        snr_read;
+  logic [1:0]  snr_ce;
   logic [7:0]  snr_addr;
   logic [63:0] snr_rd_even;
   logic [63:0] snr_rd_odd;
@@ -273,18 +380,24 @@
   always_ff @(posedge clk_core) begin
     if (rst_core) begin
       snr_write <= 1'b0;
+      snr_write_even <= 1'b0;
+      snr_write_odd <= 1'b0;
     end else begin
       snr_write <= stage_valid[6] & ~half_phase;
+      snr_write_even <= stage_valid[6] & ~half_phase & ~hist_reject_even;
+      snr_write_odd <= stage_valid[6] & ~half_phase & ~hist_reject_odd;
     end
   end
 
-  assign snr_ce = (stage_valid[4] & ~half_phase) | snr_write;
+  assign snr_read = stage_valid[4] & ~half_phase;
+  assign snr_ce[0] = snr_read | snr_write_even;
+  assign snr_ce[1] = snr_read | snr_write_odd;
   assign snr_addr = snr_write ? stage_beat[6] : stage_beat[4];
 
   sram_256x64 u_snr_even (
     .clk   (clk_core),
-    .ce    (snr_ce),
-    .we    (snr_write),
+    .ce    (snr_ce[0]),
+    .we    (snr_write_even),
     .addr  (snr_addr),
     .wdata (snr_wd_even),
     .rdata (snr_rd_even)
@@ -292,47 +405,59 @@
 
   sram_256x64 u_snr_odd (
     .clk   (clk_core),
-    .ce    (snr_ce),
-    .we    (snr_write),
+    .ce    (snr_ce[1]),
+    .we    (snr_write_odd),
     .addr  (snr_addr),
     .wdata (snr_wd_odd),
     .rdata (snr_rd_odd)
   );
 
   // compute each bin of the pair
+  logic [7:0]  snr_new_even;
+  logic [7:0]  snr_new_odd;
   logic [7:0]  mean_even;
   logic [7:0]  mean_odd;
   logic [31:0] weight_even;
   logic [31:0] weight_odd;
 
   wu_bin u_bin_even (
-    .clk      (clk_half),
-    .bin      (hold_data[23:0]),
-    .rotation (rotation_even),
-    .first    (hold_first),
-    .smooth   (smooth),
-    .snr_init (snr_init),
-    .est_old  (est_rd_even),
-    .hist_old (snr_rd_even),
-    .est_new  (est_wd_even),
-    .hist_new (snr_wd_even),
-    .snr_mean (mean_even),
-    .weight   (weight_even)
+    .clk         (clk_half),
+    .bin         (hold_data[23:0]),
+    .rotation    (rotation_even),
+    .first       (hold_first),
+    .smooth      (smooth),
+    .snr_init    (snr_init),
+    .test_on     (test_on),
+    .test_half   (test_half),
+    .est_old     (est_rd_even),
+    .hist_old    (snr_rd_even),
+    .est_new     (est_wd_even),
+    .est_reject  (est_reject_even),
+    .hist_new    (snr_wd_even),
+    .hist_reject (hist_reject_even),
+    .snr_new     (snr_new_even),
+    .snr_mean    (mean_even),
+    .weight      (weight_even)
   );
 
   wu_bin u_bin_odd (
-    .clk      (clk_half),
-    .bin      (hold_data[47:24]),
-    .rotation (rotation_odd),
-    .first    (hold_first),
-    .smooth   (smooth),
-    .snr_init (snr_init),
-    .est_old  (est_rd_odd),
-    .hist_old (snr_rd_odd),
-    .est_new  (est_wd_odd),
-    .hist_new (snr_wd_odd),
-    .snr_mean (mean_odd),
-    .weight   (weight_odd)
+    .clk         (clk_half),
+    .bin         (hold_data[47:24]),
+    .rotation    (rotation_odd),
+    .first       (hold_first),
+    .smooth      (smooth),
+    .snr_init    (snr_init),
+    .test_on     (test_on),
+    .test_half   (test_half),
+    .est_old     (est_rd_odd),
+    .hist_old    (snr_rd_odd),
+    .est_new     (est_wd_odd),
+    .est_reject  (est_reject_odd),
+    .hist_new    (snr_wd_odd),
+    .hist_reject (hist_reject_odd),
+    .snr_new     (snr_new_odd),
+    .snr_mean    (mean_odd),
+    .weight      (weight_odd)
   );
 
   // sum the frame over 512 bins, ending with pilot B's last pair
@@ -361,6 +486,63 @@
       end
     end
   end
+
+  // count refreshes with 12 rejections or more
+  logic       refresh_first;
+  logic       refresh_last;
+  logic [3:0] rejections;
+  logic [3:0] rejections_sum;
+  logic [3:0] rejections_next;
+  logic [1:0] streak;
+  logic [1:0] streak_next;
+
+  assign refresh_first = stage_beat[4][7:1] == 7'd0;
+  assign refresh_last = stage_beat[4][7:1] == 7'd127;
+  assign rejections_sum = (refresh_first ? 4'd0 : rejections) + 4'(est_reject_even) + 4'(est_reject_odd);
+  assign rejections_next = (rejections_sum > 4'd12) ? 4'd12 : rejections_sum;
+  assign streak = stage_pilot[4] ? streak_b : streak_a;
+  assign streak_next = (rejections_next != 4'd12) ? 2'd0 : (streak == 2'd2) ? 2'd2 : streak + 2'd1;
+
+  always_ff @(posedge clk_half) begin
+    if (stage_valid[4]) begin
+      rejections <= rejections_next;
+    end
+  end
+
+  always_ff @(posedge clk_half) begin
+    if (rst_half) begin
+      streak_a <= '0;
+      streak_b <= '0;
+    end else if (stage_valid[4] && refresh_last) begin
+      if (stage_pilot[4]) begin
+        streak_b <= streak_next;
+      end else begin
+        streak_a <= streak_next;
+      end
+    end
+  end
+
+  // sum the frame's new SNR
+  logic        latest_start;
+  logic        latest_end;
+  logic [16:0] latest_sum;
+  logic [16:0] latest_sum_next;
+
+  assign latest_start = ~stage_pilot[6] & (stage_beat[6] == 8'd0);
+  assign latest_end = stage_pilot[6] & (stage_beat[6] == 8'd255);
+  assign latest_sum_next = (latest_start ? 17'd0 : latest_sum) + 17'(snr_new_even) + 17'(snr_new_odd);
+
+  always_ff @(posedge clk_half) begin
+    if (rst_half) begin
+      latest_sum <= '0;
+      latest_snr <= '0;
+    end else if (stage_valid[6]) begin
+      latest_sum <= latest_sum_next;
+      if (latest_end) begin
+        latest_snr <= latest_sum_next[16:9];
+      end
+    end
+  end
 
   // write the shadow bank and report the end of the refresh
   assign wgt_write = stage_valid[LAST];
--- a/rtl/pl_detector.sv
+++ b/rtl/pl_detector.sv
@@ -8,7 +8,8 @@
   input  logic [2:0]         level_q,
   input  logic signed [13:0] coarse_i,
   input  logic signed [13:0] coarse_q,
-  output logic signed [18:0] error
+  output logic signed [18:0] error,
+  output logic signed [18:0] error_full
 );
 
   logic signed [4:0]  decision_i;
@@ -18,6 +19,14 @@
   logic [12:0]        magnitude_q;
   logic [13:0]        magnitude_sum;
   logic signed [14:0] error_known;
+  logic [6:0]         low_sum;
+  logic               sum_over_31;
+  logic               sum_over_32;
+  logic               q_over_31;
+  logic               q_over_32;
+  logic               clip_high;
+  logic               clip_low;
+  logic signed [14:0] error_limited;
 
   // form the decided point
   assign decision_i = coarse_i[13] ? -signed'({1'b0, level_i, 1'b1}) : signed'({1'b0, level_i, 1'b1});
@@ -31,13 +40,29 @@
   assign magnitude_sum = magnitude_i + magnitude_q;
   assign error_known = !coarse_i[13] ? 15'(coarse_q) : (!coarse_q[13] ? signed'({1'b0, magnitude_sum}) : ~signed'({1'b0, magnitude_sum}));
 
+  // Clip a known symbol's error to 32 for the integrator. The proportional path takes the full error from a
+  // register of its own. The tests read the magnitudes beside the sum, so that the sum's carry does not reach the
+  // limit: the sum is over 31 where either magnitude reaches 64 or the sum of their low six bits is over 31. A
+  // positive error is over 32, and ~sum is under -32 where the sum is over 31.
+  assign low_sum = {1'b0, magnitude_i[5:0]} + {1'b0, magnitude_q[5:0]};
+  assign sum_over_31 = |magnitude_i[12:6] || |magnitude_q[12:6] || |low_sum[6:5];
+  assign sum_over_32 = |magnitude_i[12:6] || |magnitude_q[12:6] || low_sum[6] || (low_sum[5] && |low_sum[4:0]);
+  assign q_over_31 = |magnitude_q[12:5];
+  assign q_over_32 = |magnitude_q[12:6] || (magnitude_q[5] && |magnitude_q[4:0]);
+  assign clip_high = !coarse_q[13] && (coarse_i[13] ? sum_over_32 : q_over_32);
+  assign clip_low = coarse_q[13] && (coarse_i[13] ? sum_over_31 : q_over_31);
+  assign error_limited = clip_high ? 15'sd32 : clip_low ? -15'sd32 : error_known;
+
   always_ff @(posedge clk) begin
     if (rst || !valid) begin
       error <= '0;
+      error_full <= '0;
     end else if (known) begin
-      error <= 19'(error_known);
+      error <= 19'(error_limited);
+      error_full <= 19'(error_known);
     end else begin
       error <= error_decided;
+      error_full <= error_decided;
     end
   end
 
--- a/rtl/pl_loop_filter.sv
+++ b/rtl/pl_loop_filter.sv
@@ -5,6 +5,8 @@
   input  logic               loop_open,
   input  logic signed [18:0] error_0,
   input  logic signed [18:0] error_1,
+  input  logic signed [18:0] full_0,
+  input  logic signed [18:0] full_1,
   input  logic [4:0]         proportional_shift,
   input  logic [4:0]         integral_shift,
   output logic [23:0]        correction,
@@ -12,15 +14,20 @@
 );
 
   logic signed [19:0] error;
+  logic signed [19:0] full;
   logic signed [27:0] scaled;
+  logic signed [27:0] scaled_full;
   logic signed [27:0] proportional;
   logic signed [27:0] integral;
   logic signed [31:0] integrator;
 
   // add the lanes and scale
+  // The integrator takes the errors that the detectors clip on known symbols, the phase correction the full ones.
   assign error = 20'(error_0) + 20'(error_1);
+  assign full = 20'(full_0) + 20'(full_1);
   assign scaled = {error, 8'b0};
-  assign proportional = scaled >>> proportional_shift;
+  assign scaled_full = {full, 8'b0};
+  assign proportional = scaled_full >>> proportional_shift;
   assign integral = scaled >>> integral_shift;
 
   // correct the phase
--- a/rtl/fde_pl.sv
+++ b/rtl/fde_pl.sv
@@ -111,6 +111,7 @@
   logic [3:0]            detector_shift;
   logic [4:0]            proportional_shift;
   logic [4:0]            integral_shift;
+  logic signed [18:0]    error_full [LANES];
   logic [23:0]           correction;
 
   // Register the ports. Drop beats for ROUND_TRIP_MAX cycles after reset,
@@ -321,7 +322,8 @@
       .level_q(level_q[lane]),
       .coarse_i(coarse_i[lane]),
       .coarse_q(coarse_q[lane]),
-      .error(error[lane])
+      .error(error[lane]),
+      .error_full(error_full[lane])
     );
 
     pl_gain u_gain (
@@ -367,6 +369,8 @@
     .loop_open(cfg_pl[6]),
     .error_0(error[0]),
     .error_1(error[1]),
+    .full_0(error_full[0]),
+    .full_1(error_full[1]),
     .proportional_shift(proportional_shift),
     .integral_shift(integral_shift),
     .correction(correction),
