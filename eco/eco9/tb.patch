diff -ruN a/tb/fde_rx_tb.sv b/tb/fde_rx_tb.sv
--- a/tb/fde_rx_tb.sv
+++ b/tb/fde_rx_tb.sv
@@ -292,13 +292,13 @@
     end
   end
 
-  // Read a case from the folder of the latest release whose streams differ: tests/cases/eco8, then
-  // tests/cases/eco7, tests/cases/eco6, tests/cases/eco5, tests/cases/eco4, tests/cases/eco3, tests/cases/eco2,
-  // tests/cases/eco1 and tests/cases.
+  // Read a case from the folder of the latest release whose streams differ: tests/cases/eco9, then
+  // tests/cases/eco8, tests/cases/eco7, tests/cases/eco6, tests/cases/eco5, tests/cases/eco4, tests/cases/eco3,
+  // tests/cases/eco2, tests/cases/eco1 and tests/cases.
   localparam string CASE_ROOT = "tests/cases/";
-  localparam string ECO_CASE_ROOTS [8] = '{"tests/cases/eco8/", "tests/cases/eco7/", "tests/cases/eco6/",
-                                           "tests/cases/eco5/", "tests/cases/eco4/", "tests/cases/eco3/",
-                                           "tests/cases/eco2/", "tests/cases/eco1/"};
+  localparam string ECO_CASE_ROOTS [9] = '{"tests/cases/eco9/", "tests/cases/eco8/", "tests/cases/eco7/",
+                                           "tests/cases/eco6/", "tests/cases/eco5/", "tests/cases/eco4/",
+                                           "tests/cases/eco3/", "tests/cases/eco2/", "tests/cases/eco1/"};
 
   function automatic string case_folder(input string name);
     int fd;
