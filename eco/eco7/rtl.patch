diff -ruN a/rtl/wu_bin.sv b/rtl/wu_bin.sv
--- a/rtl/wu_bin.sv
+++ b/rtl/wu_bin.sv
@@ -162,13 +162,16 @@
   assign reject = !first2 && (keep2 || (test2 && nearest > limit));
 
   // flag an observation beyond the half and the quarter threshold for the check refresh
-  // Noise alone sets the turn and the distance of a faded bin, so an estimate smaller than 24 counts as turn 0 and
-  // as no outlier.
+  // Noise alone sets the turn and the distance of a faded bin, so a bin whose estimate is smaller than 24 and whose
+  // observation is smaller than 40 counts as turn 0 and as no outlier. The channel fades both; a jump a few symbols
+  // into the first refresh's pilot leaves a small estimate beside a whole observation, and that bin counts.
+  logic [13:0] obs_size;
   logic beyond_half;
   logic beyond_quarter;
   logic faded;
 
-  assign faded = size < 14'd24;
+  assign obs_size = 14'(apart(coarse_re, 12'sd0)) + 14'(apart(coarse_im, 12'sd0));
+  assign faded = size < 14'd24 && obs_size < 14'd40;
   assign beyond_half = !first2 && !faded && nearest > (size >> 1) + 14'd2;
   assign beyond_quarter = !first2 && !faded && nearest > (size >> 2) + 14'd2;
 
