--- a/rtl/fde_wu.sv
+++ b/rtl/fde_wu.sv
@@ -708,7 +708,9 @@
   assign wgt_addr = stage_beat[LAST];
   assign wgt_data = {weight_odd, weight_even};
   assign refresh_done = stage_valid[LAST] & stage_pilot[LAST] & (stage_beat[LAST] == 8'd255);
-  assign refresh_scale = frame_snr;
+  // Scale 0 marks a bank equalized with no weights, after a core reset or a re-acquisition, and the phase loop
+  // restarts at the first bank after it. A bank of weights whose frame SNR is 0 is sent with scale 1.
+  assign refresh_scale = {frame_snr[7:1], frame_snr[0] | (frame_snr[7:1] == 7'd0)};
   assign refresh_reacquire = reacquire;
   assign sts_wu = {refresh_count, frame_snr};
 
