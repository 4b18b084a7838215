diff -ruN a/tb/fde_rx_tb.sv b/tb/fde_rx_tb.sv
--- a/tb/fde_rx_tb.sv
+++ b/tb/fde_rx_tb.sv
@@ -292,11 +292,11 @@
     end
   end
 
-  // Read a case from the folder of the latest release whose streams differ: tests/cases/eco5, then
-  // tests/cases/eco4, tests/cases/eco3, tests/cases/eco2, tests/cases/eco1 and tests/cases.
+  // Read a case from the folder of the latest release whose streams differ: tests/cases/eco6, then
+  // tests/cases/eco5, tests/cases/eco4, tests/cases/eco3, tests/cases/eco2, tests/cases/eco1 and tests/cases.
   localparam string CASE_ROOT = "tests/cases/";
-  localparam string ECO_CASE_ROOTS [5] = '{"tests/cases/eco5/", "tests/cases/eco4/", "tests/cases/eco3/",
-                                           "tests/cases/eco2/", "tests/cases/eco1/"};
+  localparam string ECO_CASE_ROOTS [6] = '{"tests/cases/eco6/", "tests/cases/eco5/", "tests/cases/eco4/",
+                                           "tests/cases/eco3/", "tests/cases/eco2/", "tests/cases/eco1/"};
 
   function automatic string case_folder(input string name);
     int fd;
@@ -342,8 +342,8 @@
       $display("BENCH FAIL");
       $finish;
     end
-    if (params[1] + BEATS > ROUND_TRIP_MAX || params[1] == 0)
-      note_error($sformatf("case %s: round trip %0d breaks the 1024-cycle bound", name, params[1]));
+    if (params[1] < BEATS || params[1] > ROUND_TRIP_MAX)
+      note_error($sformatf("case %s: round trip %0d outside the interface's 256 to 1024 cycles", name, params[1]));
     if (params[8] > 3)
       note_error($sformatf("case %s: divider phase %0d outside 0 to 3", name, params[8]));
     foreach (fbin_lines[i]) fbin_lines[i] = '0;
