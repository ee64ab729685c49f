Clip counters, tb: the change from the frozen design to the ECO, written by make eco-patches from an edited copy.
diff -u a/tb/tb.sv b/tb/tb.sv
--- a/tb/tb.sv
+++ b/tb/tb.sv
@@ -1,17 +1,24 @@
 // Self-checking testbench of lockhart_nlc, replaying the reference model's cases.
 `timescale 1ns / 1ps
 
+// The patched copy of the bench runs from the project's root and names its
+// own case folder.
+`ifndef CASE_FOLDER
+`define CASE_FOLDER "tests/cases/"
+`endif
+
 module tb;
 
   // CASE FILE LAYOUT
-  localparam int MAX_CYCLES = 8192;
+  localparam int MAX_LINES = 8192;
   localparam int LINE_BITS = 432;
   localparam logic [31:0] MAGIC = 32'h4E4C4331;
+  localparam logic [31:0] REPEAT = 32'h52455054;   // the line before, N more cycles
   localparam int BANDS = 4;
   localparam int REPORTED = 20;     // mismatches printed in full
   localparam int GIVE_UP = 500;     // mismatches before the run stops
 
-  logic [LINE_BITS-1:0] cases [0:MAX_CYCLES];
+  logic [LINE_BITS-1:0] cases [0:MAX_LINES];
   logic [LINE_BITS-1:0] line;
 
   // DUT PORTS
@@ -51,7 +58,9 @@
   string test_name;
   string case_file;
   real period_ns;
+  int lines;
   int cycles;
+  int current_cycle;
   bit loaded;
 
   // RESULTS
@@ -169,10 +178,10 @@
       $error("BENCH FAIL: no run named, give +test=NAME");
       $finish;
     end else begin
-      case_file = {"tests/cases/", test_name, ".hex"};
-      for (int index = 0; index <= MAX_CYCLES; index++) cases[index] = '0;
+      case_file = {`CASE_FOLDER, test_name, ".hex"};
+      for (int index = 0; index <= MAX_LINES; index++) cases[index] = '0;
       $readmemh(case_file, cases);
-      if (cases[0][63:32] !== MAGIC || cases[0][31:0] == 0 || cases[0][31:0] > MAX_CYCLES) begin
+      if (cases[0][63:32] !== MAGIC || cases[0][31:0] == 0 || cases[0][31:0] > MAX_LINES) begin
         $error("BENCH FAIL: %s is missing or not a case file", case_file);
         $finish;
       end else begin
@@ -181,27 +190,52 @@
     end
   end
 
+  // A repeat line carries no "line present" bit.
+  function automatic bit is_repeat(input logic [LINE_BITS-1:0] entry);
+    return entry[165] !== 1'b1 && entry[63:32] === REPEAT;
+  endfunction
+
+  task automatic play(input logic [LINE_BITS-1:0] entry);
+    if (current_cycle > 0) @(negedge clk);
+    check(current_cycle, entry);
+    note_packet(entry);
+    if (entry[431] && mark_cycle < 0) begin
+      mark_cycle = current_cycle;
+      mark_deskew = deskew;
+    end
+    drive(entry);
+    current_cycle++;
+  endtask
+
   task automatic run();
-    cycles = int'(cases[0][31:0]);
+    lines = int'(cases[0][31:0]);
+    cycles = 0;
+    for (int index = 1; index <= lines; index++) begin
+      cycles += is_repeat(cases[index]) ? int'(cases[index][31:0]) : 1;
+    end
     loaded = 1'b1;
     $display("BENCH run %s, %0d cycles at %0.3f ns", test_name, cycles, period_ns);
 
-    for (int cycle = 0; cycle < cycles; cycle++) begin
-      if (cycle > 0) @(negedge clk);
-      line = cases[cycle + 1];
-      if (line[165] !== 1'b1) begin
-        $error("BENCH FAIL: %s ends at line %0d of %0d", case_file, cycle, cycles);
-        $finish;
-        return;
-      end
-      check(cycle, line);
-      note_packet(line);
-      if (line[431] && mark_cycle < 0) begin
-        mark_cycle = cycle;
-        mark_deskew = deskew;
-      end
-      drive(line);
-      if (errors >= GIVE_UP) break;
+    current_cycle = 0;
+    for (int index = 1; index <= lines && errors < GIVE_UP; index++) begin
+      if (is_repeat(cases[index])) begin
+        if (index == 1) begin
+          $error("BENCH FAIL: %s repeats a line before its first", case_file);
+          $finish;
+          return;
+        end
+        for (int count = 0; count < int'(cases[index][31:0]) && errors < GIVE_UP; count++) begin
+          play(line);
+        end
+      end else begin
+        line = cases[index];
+        if (line[165] !== 1'b1) begin
+          $error("BENCH FAIL: %s ends at line %0d of %0d", case_file, index - 1, lines);
+          $finish;
+          return;
+        end
+        play(line);
+      end
     end
     @(negedge clk);
 
