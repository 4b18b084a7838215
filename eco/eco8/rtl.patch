diff -ruN a/rtl/fde_pl.sv b/rtl/fde_pl.sv
--- a/rtl/fde_pl.sv
+++ b/rtl/fde_pl.sv
@@ -240,7 +240,6 @@
   end
 
   assign pl_ref = coast ? coast_phase : block_phase;
-  assign pl_freq = coast ? 24'd0 : loop_frequency;
 
   // count the blocks started
   always_ff @(posedge clk_core) begin
@@ -414,7 +413,10 @@
 
   // Flag a pull of a slip. While the loop pulls a slip back on known symbols, they lie outside the sector of 45
   // degrees around the I axis. A test of four known beats that finds 7 or 8 of their 8 symbols there raises the
-  // flag for the next 255 beats, about the time that the loop takes to pull a half turn in and settle.
+  // flag for the next 255 beats, about the time that the loop takes to pull a half turn in and settle at the gains
+  // of 0x0030. At the reset gains the integrator's kick outlasts those beats, so the flag then waits at its last
+  // beat until the frequency is back within 64 LSB of its value before the pull, though for no more than 1023 beats
+  // in case the carrier itself moved.
   logic [1:0] pull_outside;
   logic       pull_valid;
   logic       pull_known;
@@ -422,6 +424,7 @@
   logic [2:0] pull_count;
   logic [3:0] pull_sum;
   logic [7:0] pull_hold;
+  logic [9:0] pull_wait;
   logic       pulled;
 
   always_ff @(posedge clk_core) begin
@@ -443,11 +446,29 @@
   assign pull_sum = 4'(pull_count) + 4'(pull_outside[0]) + 4'(pull_outside[1]);
   assign pulled = pull_known && pull_beats == 2'd3 && pull_sum >= 4'd7;
 
+  // Take the frequency at the end of every test that finds all 8 symbols inside the sector while the flag is down,
+  // and compare the loop's frequency with it.
+  logic [23:0]        pull_freq;
+  logic signed [24:0] pull_kick;
+  logic               kicked;
+
+  always_ff @(posedge clk_core) begin
+    if (rst_core) begin
+      pull_freq <= '0;
+    end else if (pull_known && pull_beats == 2'd3 && pull_sum == '0 && pull_hold == '0) begin
+      pull_freq <= loop_frequency;
+    end
+  end
+
+  assign pull_kick = $signed({loop_frequency[23], loop_frequency}) - $signed({pull_freq[23], pull_freq});
+  assign kicked = pull_kick >= 25'sd64 || pull_kick <= -25'sd64;
+
   always_ff @(posedge clk_core) begin
     if (rst_core) begin
       pull_beats <= '0;
       pull_count <= '0;
       pull_hold <= '0;
+      pull_wait <= '0;
     end else if (pull_valid) begin
       if (pull_known) begin
         pull_beats <= pull_beats + 2'd1;
@@ -455,14 +476,21 @@
       end
       if (pulled) begin
         pull_hold <= 8'd255;
-      end else if (pull_hold != '0) begin
+        pull_wait <= '0;
+      end else if (pull_hold > 8'd1 || (pull_hold == 8'd1 && (!kicked || pull_wait == 10'd1023))) begin
         pull_hold <= pull_hold - 8'd1;
+      end else if (pull_hold == 8'd1) begin
+        pull_wait <= pull_wait + 10'd1;
       end
     end
   end
 
   assign pl_pull = pull_hold != '0;
 
+  // Hand the weight unit the frequency from before the pull while the flag is up. It extrapolates the loop's phase
+  // over the blocks in flight, and the kick is no part of the carrier's frequency.
+  assign pl_freq = coast ? 24'd0 : (pl_pull ? pull_freq : loop_frequency);
+
   // choose the detector shift
   always_comb begin
     if (beat_sliced.known) begin
diff -ruN a/rtl/fde_wu.sv b/rtl/fde_wu.sv
--- a/rtl/fde_wu.sv
+++ b/rtl/fde_wu.sv
@@ -655,6 +655,20 @@
   assign quarters_sum = (both_start ? 5'd0 : quarters) + 5'(outlier_quarter_even) + 5'(outlier_quarter_odd);
   assign quarters_next = (quarters_sum > 5'd24) ? 5'd24 : quarters_sum;
 
+  // count each pilot's own outliers, the quarters only up to 8
+  logic [3:0] own_halves;
+  logic [3:0] own_halves_sum;
+  logic [3:0] own_halves_next;
+  logic [3:0] own_quarters;
+  logic [3:0] own_quarters_sum;
+  logic [3:0] own_quarters_next;
+
+  assign own_halves_sum = (check_start ? 4'd0 : own_halves) + 4'(outlier_half_even) + 4'(outlier_half_odd);
+  assign own_halves_next = (own_halves_sum > 4'd12) ? 4'd12 : own_halves_sum;
+  assign own_quarters_sum = (check_start ? 4'd0 : own_quarters) + 4'(outlier_quarter_even)
+                            + 4'(outlier_quarter_odd);
+  assign own_quarters_next = (own_quarters_sum > 4'd8) ? 4'd8 : own_quarters_sum;
+
   always_ff @(posedge clk_half) begin
     if (stage_valid[3] & stage_check[3]) begin
       for (int k = 0; k < 4; k++) begin
@@ -662,6 +676,8 @@
       end
       halves <= halves_next;
       quarters <= quarters_next;
+      own_halves <= own_halves_next;
+      own_quarters <= own_quarters_next;
     end
   end
 
@@ -688,6 +704,8 @@
   logic [1:0] common_a;
   logic       wide_a;
   logic       tight_a;
+  logic       full_a;
+  logic       clean_a;
   logic       turns_differ;
   logic       turns_wide;
   logic       turns_tight;
@@ -697,6 +715,8 @@
       common_a <= '0;
       wide_a <= 1'b0;
       tight_a <= 1'b0;
+      full_a <= 1'b0;
+      clean_a <= 1'b0;
       turns_differ <= 1'b0;
       turns_wide <= 1'b0;
       turns_tight <= 1'b0;
@@ -705,6 +725,8 @@
         common_a <= common;
         wide_a <= spread_wide;
         tight_a <= spread_tight;
+        full_a <= own_halves_next == 4'd12;
+        clean_a <= own_quarters_next != 4'd8;
       end else begin
         turns_differ <= common != common_a;
         turns_wide <= spread_wide | wide_a;
@@ -742,6 +764,14 @@
 
   assign full_counts = turns_tight & (halves == 4'd12) & (quarters == 5'd24) & (latest_sum_next[16:9] >= 8'd64);
 
+  // A jump a few symbols into pilot A's first refresh mixes a few of its bins, which fill the half count from that
+  // pilot alone while the other stays clean. Noise that fills it in one pilot puts dozens of the other's
+  // observations beyond the quarter threshold.
+  logic one_pilot;
+
+  assign one_pilot = ((full_a & (own_quarters != 4'd8)) | ((own_halves == 4'd12) & clean_a))
+                     & (latest_sum_next[16:9] >= 8'd64);
+
   // decide at the end of pilot B's check refresh
   // Each count takes part only from the latest SNR at which noise alone keeps it under its limit.
   logic [7:0] check_snr;
@@ -767,6 +797,7 @@
     end else if (stage_valid[6] & latest_end) begin
       reacquire <= stage_check[6] & (turns_differ
                                      | full_counts
+                                     | one_pilot
                                      | (turns_wide & (check_snr >= 8'd64))
                                      | (turns_tight & (check_snr >= 8'd96))
                                      | ((halves == 4'd12) & (check_snr >= 8'd112))
