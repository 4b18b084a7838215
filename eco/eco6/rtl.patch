diff -ruN a/rtl/fde_pl.sv b/rtl/fde_pl.sv
--- a/rtl/fde_pl.sv
+++ b/rtl/fde_pl.sv
@@ -202,6 +202,46 @@
     end
   end
 
+  // Coast while a descriptor of scale 0 waits in the FIFO and while a block of scale 0 is the last one started: from
+  // the write of the first block that a re-acquisition or a reset leaves without weights to the start of the first
+  // block of the new weights. While the loop coasts, the weight unit takes a coasting phase, the NCO's phase when the
+  // coast began, and no frequency, so the first refreshes of the new weights are referred to it. The first block of
+  // the new weights starts at it, and the loop tracks the blocks of the failed bank in flight as before.
+  logic [3:0]  zero_count;
+  logic        zero_written;
+  logic        zero_started;
+  logic        coast;
+  logic        restart;
+  logic [23:0] nco_phase;
+  logic [23:0] coast_phase;
+  logic [23:0] block_phase;
+  logic [23:0] loop_frequency;
+
+  assign zero_written = desc_write && !fifo_overflow && desc_data.snr_scale == '0;
+  assign zero_started = start && head.snr_scale == '0;
+
+  always_ff @(posedge clk_core) begin
+    if (rst_core) begin
+      zero_count <= '0;
+    end else if (zero_written != zero_started) begin
+      zero_count <= zero_written ? zero_count + 4'd1 : zero_count - 4'd1;
+    end
+  end
+
+  assign coast = zero_count != '0 || block_scale == '0;
+  assign restart = start && head.snr_scale != '0 && block_scale == '0;
+
+  always_ff @(posedge clk_core) begin
+    if (rst_core) begin
+      coast_phase <= '0;
+    end else if (!coast) begin
+      coast_phase <= nco_phase;
+    end
+  end
+
+  assign pl_ref = coast ? coast_phase : block_phase;
+  assign pl_freq = coast ? 24'd0 : loop_frequency;
+
   // count the blocks started
   always_ff @(posedge clk_core) begin
     if (rst_core) begin
@@ -222,7 +262,7 @@
     end
   end
 
-  assign sts_pl = {pl_freq[23:16], 1'b0, hold_count != 0, missing_seen, overflow_seen, fifo_count};
+  assign sts_pl = {loop_frequency[23:16], 1'b0, hold_count != 0, missing_seen, overflow_seen, fifo_count};
 
   // step the NCO
   pl_nco u_nco (
@@ -231,12 +271,15 @@
     .advance(accept),
     .start(start),
     .correction(correction),
-    .frequency(pl_freq),
+    .frequency(loop_frequency),
+    .load(restart),
+    .load_phase(coast_phase),
     .offset_0(chu_0),
     .offset_1(chu_1),
     .index_0(index[0]),
     .index_1(index[1]),
-    .start_phase(pl_ref)
+    .phase_now(nco_phase),
+    .start_phase(block_phase)
   );
 
   // pass the beat control on
@@ -441,11 +484,31 @@
     end
   end
 
-  // Drop the frequency at the first block of new weights after blocks of scale 0, which were equalized with no
-  // weights after a reset or a re-acquisition of the estimates.
-  logic restart;
+  // Drop the frequency at the first block of new weights after blocks of scale 0 (restart), which were equalized with
+  // no weights after a reset or a re-acquisition of the estimates.
+  // Drop the errors of the beats still in the pipeline when the first block of new weights starts at the coasting
+  // phase. They were derotated at the NCO's phase before the load, so they would pull the loaded phase away.
+  logic [2:0]         settle;
+  logic               stale;
+  logic signed [18:0] loop_error [LANES];
+  logic signed [18:0] loop_full [LANES];
 
-  assign restart = start && head.snr_scale != '0 && block_scale == '0;
+  always_ff @(posedge clk_core) begin
+    if (rst_core) begin
+      settle <= '0;
+    end else if (restart) begin
+      settle <= 3'd5;
+    end else if (settle != '0) begin
+      settle <= settle - 3'd1;
+    end
+  end
+
+  assign stale = restart || settle != '0;
+
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_loop_error
+    assign loop_error[lane] = stale ? '0 : error[lane];
+    assign loop_full[lane] = stale ? '0 : error_full[lane];
+  end
 
   // filter the error
   pl_loop_filter u_loop_filter (
@@ -453,14 +516,14 @@
     .rst(rst_core),
     .loop_open(cfg_pl[6]),
     .restart(restart),
-    .error_0(error[0]),
-    .error_1(error[1]),
-    .full_0(error_full[0]),
-    .full_1(error_full[1]),
+    .error_0(loop_error[0]),
+    .error_1(loop_error[1]),
+    .full_0(loop_full[0]),
+    .full_1(loop_full[1]),
     .proportional_shift(proportional_shift),
     .integral_shift(integral_shift),
     .correction(correction),
-    .frequency(pl_freq)
+    .frequency(loop_frequency)
   );
 
   // mark the header beats
diff -ruN a/rtl/pl_nco.sv b/rtl/pl_nco.sv
--- a/rtl/pl_nco.sv
+++ b/rtl/pl_nco.sv
@@ -6,10 +6,13 @@
   input  logic               start,
   input  logic [23:0]        correction,
   input  logic signed [23:0] frequency,
+  input  logic               load,
+  input  logic [23:0]        load_phase,
   input  logic [9:0]         offset_0,
   input  logic [9:0]         offset_1,
   output logic [9:0]         index_0,
   output logic [9:0]         index_1,
+  output logic [23:0]        phase_now,
   output logic [23:0]        start_phase
 );
 
@@ -22,8 +25,9 @@
   // advance two symbols per beat
   assign step = advance ? {frequency[22:0], 1'b0} : 24'd0;
 
-  // Add the known symbol's phase, so that the derotator removes it too.
-  assign base = phase + correction;
+  // A load replaces the phase and its correction. Add the known symbol's phase, so that the derotator removes it too.
+  assign base = load ? load_phase : phase + correction;
+  assign phase_now = base;
   assign sum_0 = base + {offset_0, 14'd0};
   assign sum_1 = base + frequency + {offset_1, 14'd0};
 
@@ -33,7 +37,7 @@
       index_0 <= '0;
       index_1 <= '0;
     end else begin
-      phase <= phase + correction + step;
+      phase <= base + step;
       index_0 <= sum_0[23:14];
       index_1 <= sum_1[23:14];
     end
