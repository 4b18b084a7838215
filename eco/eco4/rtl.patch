diff -ruN a/rtl/fde_dm.sv b/rtl/fde_dm.sv
--- a/rtl/fde_dm.sv
+++ b/rtl/fde_dm.sv
@@ -72,6 +72,7 @@
   logic signed [9:0] exponent_sum;
   logic signed [9:0] exponent;
   logic signed [9:0] octave;
+  logic              no_weights;
 
   // pipeline stages 1 to 6
   logic              valid1;
@@ -154,9 +155,12 @@
     end
   end
 
+  // A block of scale 0 was equalized with no weights. It takes the exponent's floor, at which every LLR rounds to 0.
+  assign no_weights = dm_scale == 8'd0;
+
   // clamp the gain exponent where the result no longer changes
   assign exponent_sum = signed'({2'b00, dm_scale}) + 10'(beat_offset);
-  assign exponent = (exponent_sum < -10'sd112) ? -10'sd112 : ((exponent_sum > 10'sd175) ? 10'sd175 : exponent_sum);
+  assign exponent = (no_weights || exponent_sum < -10'sd112) ? -10'sd112 : ((exponent_sum > 10'sd175) ? 10'sd175 : exponent_sum);
   assign octave = exponent >>> 4;
 
   // carry valid with reset, the rest without
diff -ruN a/rtl/fde_pl.sv b/rtl/fde_pl.sv
--- a/rtl/fde_pl.sv
+++ b/rtl/fde_pl.sv
@@ -279,6 +279,33 @@
     .data_shift(data_shift)
   );
 
+  // Hold the loop on data payload from a block of scale 0 to the next good header, whose slicer levels are those
+  // of an older profile. Hold it on every beat of the first bank's data blocks after a reset, up to the next pilot
+  // or header, because no check refresh has tested that bank and the check refresh refers to the loop's phase.
+  logic data_held;
+  logic first_bank;
+  logic data_beat_held;
+
+  always_ff @(posedge clk_core) begin
+    if (rst_core) begin
+      data_held <= 1'b1;
+    end else if (start && head.snr_scale == '0) begin
+      data_held <= 1'b1;
+    end else if (prof_load) begin
+      data_held <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge clk_core) begin
+    if (rst_core) begin
+      first_bank <= 1'b1;
+    end else if ((start && head.snr_scale != '0 && head.block_type != BLOCK_DATA) || prof_load) begin
+      first_bank <= 1'b0;
+    end
+  end
+
+  assign data_beat_held = beat_sliced.block_type == BLOCK_DATA && (first_bank || (data_held && !beat_sliced.known));
+
   // slice multilevel only on data payload
   assign slicer_enable = (beat_rotated.block_type == BLOCK_DATA && !beat_rotated.known) ? enable : 7'd0;
 
@@ -316,7 +343,7 @@
     pl_detector u_detector (
       .clk(clk_core),
       .rst(rst_core),
-      .valid(beat_sliced.valid),
+      .valid(beat_sliced.valid && !data_beat_held),
       .known(beat_sliced.known),
       .level_i(level_i[lane]),
       .level_q(level_q[lane]),
diff -ruN a/rtl/fde_wu.sv b/rtl/fde_wu.sv
--- a/rtl/fde_wu.sv
+++ b/rtl/fde_wu.sv
@@ -685,21 +685,42 @@
     end
   end
 
+  // A late jump in pilot B's first refresh leaves a spread under 32 bins and a latest SNR under 96, but fills both
+  // outlier counts, which re-acquires from a latest SNR of 64.
+  logic full_counts;
+
+  assign full_counts = turns_tight & (halves == 4'd12) & (quarters == 5'd24) & (latest_sum_next[16:9] >= 8'd64);
+
   // decide at the end of pilot B's check refresh
   // Each count takes part only from the latest SNR at which noise alone keeps it under its limit.
   logic [7:0] check_snr;
 
   assign check_snr = latest_sum_next[16:9];
 
+  // keep the latest SNR of the last re-acquisition
+  // A check refresh after a re-acquisition whose latest SNR falls below half of it finds the new estimates turned
+  // against the loop's phase, so it re-acquires again.
+  logic [7:0] reacquire_snr;
+
+  always_ff @(posedge clk_half) begin
+    if (rst_half) begin
+      reacquire_snr <= '0;
+    end else if (reacquire) begin
+      reacquire_snr <= latest_snr;
+    end
+  end
+
   always_ff @(posedge clk_half) begin
     if (rst_half) begin
       reacquire <= 1'b0;
     end else if (stage_valid[6] & latest_end) begin
       reacquire <= stage_check[6] & (turns_differ
+                                     | full_counts
                                      | (turns_wide & (check_snr >= 8'd64))
                                      | (turns_tight & (check_snr >= 8'd96))
                                      | ((halves == 4'd12) & (check_snr >= 8'd112))
-                                     | ((quarters == 5'd24) & (check_snr >= 8'd116)));
+                                     | ((quarters == 5'd24) & (check_snr >= 8'd116))
+                                     | (check_snr < {1'b0, reacquire_snr[7:1]}));
     end
   end
 
diff -ruN a/rtl/wu_bin.sv b/rtl/wu_bin.sv
--- a/rtl/wu_bin.sv
+++ b/rtl/wu_bin.sv
@@ -156,11 +156,15 @@
   assign reject = test2 && !first2 && nearest > limit;
 
   // flag an observation beyond the half and the quarter threshold for the check refresh
+  // Noise alone sets the turn and the distance of a faded bin, so an estimate smaller than 24 counts as turn 0 and
+  // as no outlier.
   logic beyond_half;
   logic beyond_quarter;
+  logic faded;
 
-  assign beyond_half = !first2 && nearest > (size >> 1) + 14'd2;
-  assign beyond_quarter = !first2 && nearest > (size >> 2) + 14'd2;
+  assign faded = size < 14'd24;
+  assign beyond_half = !first2 && !faded && nearest > (size >> 1) + 14'd2;
+  assign beyond_quarter = !first2 && !faded && nearest > (size >> 2) + 14'd2;
 
   // turn the observation by minus the quadrant and take its deviation
   always_comb begin
@@ -205,7 +209,7 @@
     dev3_im <= dev_im;
     first3 <= first2;
     reject3 <= reject;
-    turn <= quadrant;
+    turn <= faded ? 2'd0 : quadrant;
     outlier_half <= beyond_half;
     outlier_quarter <= beyond_quarter;
   end
