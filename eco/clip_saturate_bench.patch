Saturating clip counters and metal revision 1, tb: the change from release 1.4 to the ECO, written by make eco-patches from an edited copy.
diff -u a/tb/tb.sv b/tb/tb.sv
--- a/tb/tb.sv
+++ b/tb/tb.sv
@@ -1,5 +1,10 @@
 // Self-checking testbench of lockhart_nlc, replaying the reference model's cases.
 `timescale 1ns / 1ps
+
+// Cases are read relative to the working folder.
+`ifndef CASE_FOLDER
+`define CASE_FOLDER "tests/cases/"
+`endif
 
 module tb;
 
@@ -77,9 +82,11 @@
   end
 
   // WATCHDOG
+  // Each half period is rounded to the 1 ps precision, so a cycle can run up
+  // to 2 ps longer than period_ns. The limit allows for that on long runs.
   initial begin
     wait (loaded);
-    #((cycles + 100) * period_ns);
+    #((cycles + 100) * (period_ns + 0.002));
     $error("BENCH FAIL: watchdog after %0d cycles", cycles + 100);
     $finish;
   end
@@ -172,7 +179,7 @@
       $error("BENCH FAIL: no run named, give +test=NAME");
       $finish;
     end else begin
-      case_file = {"tests/cases/", test_name, ".hex"};
+      case_file = {`CASE_FOLDER, test_name, ".hex"};
       for (int index = 0; index <= MAX_LINES; index++) cases[index] = '0;
       $readmemh(case_file, cases);
       if (cases[0][63:32] !== MAGIC || cases[0][31:0] == 0 || cases[0][31:0] > MAX_LINES) begin
