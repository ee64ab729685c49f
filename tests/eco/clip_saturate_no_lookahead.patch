Planted fault for make test-clip-saturate: the ECO's RTL patch without the look-ahead on the clip flag, so a count at 0xFFFE whose flag is set takes one more clamped pair and wraps.
diff -u a/rtl/common/nlc_pkg.sv b/rtl/common/nlc_pkg.sv
--- a/rtl/common/nlc_pkg.sv
+++ b/rtl/common/nlc_pkg.sv
@@ -26,7 +26,7 @@
   localparam logic [3:0] STATUS_READ_ONLY = 4'd5;
 
   localparam logic [27:0] ID_VALUE = 28'h4C4E00 + 28'(TAPS);   // [27:24] read from the revision cells
-  localparam logic [3:0]  METAL_REVISION = 4'd0;
+  localparam logic [3:0]  METAL_REVISION = 4'd1;
 
   // ADAPTATION STATES AS READ IN ADAPT_STATUS
   localparam logic [2:0] STATE_IDLE = 3'd0;
diff -u a/rtl/top/lockhart_nlc.sv b/rtl/top/lockhart_nlc.sv
--- a/rtl/top/lockhart_nlc.sv
+++ b/rtl/top/lockhart_nlc.sv
@@ -310,8 +310,9 @@
 
   // CLIP COUNTERS
   // clip_flag[b] is high in the cycle in which band b's pair in corr_out is
-  // valid and had either sample clamped; the count takes it one cycle later
-  // and wraps.
+  // valid, had either sample clamped and still finds room in the count,
+  // which takes it one cycle later. The count holds at 0xFFFF: a pair is not
+  // flagged once the count will be 0xFFFF in the next cycle.
   logic [BANDS-1:0]       clip_flag;
   logic [BANDS-1:0][15:0] clip_count;
 
@@ -320,7 +321,8 @@
       clip_flag <= '0;
     end else begin
       for (int band = 0; band < BANDS; band++) begin
-        clip_flag[band] <= difference_valid[band] && (clamped[band] != 2'b00);
+        clip_flag[band] <= difference_valid[band] && (clamped[band] != 2'b00)
+                           && !(&clip_count[band][15:1] && clip_count[band][0]);
       end
     end
   end
