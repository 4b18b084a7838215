diff -ruN a/rtl/fde_pl.sv b/rtl/fde_pl.sv
--- a/rtl/fde_pl.sv
+++ b/rtl/fde_pl.sv
@@ -487,9 +487,27 @@
 
   assign pl_pull = pull_hold != '0;
 
-  // Hand the weight unit the frequency from before the pull while the flag is up. It extrapolates the loop's phase
-  // over the blocks in flight, and the kick is no part of the carrier's frequency.
-  assign pl_freq = coast ? 24'd0 : (pl_pull ? pull_freq : loop_frequency);
+  // Average the loop's frequency for the weight unit, which extrapolates the loop's phase by it over up to four
+  // blocks. The integrator kicks where the loop pulls in the phase step of a new bank or the start of a pilot, most
+  // at the reset gains, and a kick is no part of the carrier's frequency. In each cycle in which the loop filter takes
+  // a beat's error, the average moves by 1/256 of its distance to the loop's frequency, so a kick of a few dozen beats
+  // barely moves it. It stands still while the pull flag is up or the loop coasts, and clears with the integrator at
+  // the first block of new weights.
+  logic signed [31:0] freq_average;
+  logic signed [32:0] average_error;
+
+  assign average_error = $signed({loop_frequency[23], loop_frequency, 8'b0}) - $signed({freq_average[31], freq_average});
+
+  always_ff @(posedge clk_core) begin
+    if (rst_core || restart) begin
+      freq_average <= '0;
+    end else if (pull_valid && !pl_pull && !coast) begin
+      freq_average <= freq_average + 32'(average_error >>> 8);
+    end
+  end
+
+  // Hand the weight unit the frequency from before the pull while the flag is up, and the average otherwise.
+  assign pl_freq = coast ? 24'd0 : (pl_pull ? pull_freq : freq_average[31:8]);
 
   // choose the detector shift
   always_comb begin
diff -ruN a/rtl/fde_wu.sv b/rtl/fde_wu.sv
--- a/rtl/fde_wu.sv
+++ b/rtl/fde_wu.sv
@@ -801,7 +801,7 @@
                                      | (turns_wide & (check_snr >= 8'd64))
                                      | (turns_tight & (check_snr >= 8'd96))
                                      | ((halves == 4'd12) & (check_snr >= 8'd112))
-                                     | ((quarters == 5'd24) & (check_snr >= 8'd116))
+                                     | ((quarters == 5'd24) & (check_snr >= 8'd120))
                                      | (check_snr < {1'b0, reacquire_snr[7:1]}));
     end
   end
