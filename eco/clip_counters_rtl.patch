Clip counters, rtl: the change from the frozen design to the ECO, written by make eco-patches from an edited copy.
diff -u a/rtl/top/lockhart_nlc.sv b/rtl/top/lockhart_nlc.sv
--- a/rtl/top/lockhart_nlc.sv
+++ b/rtl/top/lockhart_nlc.sv
@@ -253,6 +253,7 @@
   logic [BANDS-1:0][1:0][16:0] difference;
   logic [BANDS-2:0][31:0]      fold_below;
   logic [BANDS-1:0][31:0]      corrected;
+  logic [BANDS-1:0][1:0]       clamped;
 
   function automatic logic [15:0] saturate(input logic signed [17:0] value);
     if (value > 18'sd32767) begin
@@ -281,6 +282,7 @@
       end
 
       assign corrected[band][16*sample +: 16] = difference_valid[band] ? saturate(remainder) : 16'h0000;
+      assign clamped[band][sample] = remainder > 18'sd32767 || remainder < -18'sd32768;
     end
   end
 
@@ -303,6 +305,35 @@
     end else begin
       corr_out_valid <= difference_valid;
       corr_out_data <= corrected;
+    end
+  end
+
+  // CLIP COUNTERS
+  // clip_flag[b] is high in the cycle in which band b's pair in corr_out is
+  // valid and had either sample clamped; the count takes it one cycle later
+  // and wraps.
+  logic [BANDS-1:0]       clip_flag;
+  logic [BANDS-1:0][15:0] clip_count;
+
+  always_ff @(posedge clk) begin
+    if (!local_reset_n) begin
+      clip_flag <= '0;
+    end else begin
+      for (int band = 0; band < BANDS; band++) begin
+        clip_flag[band] <= difference_valid[band] && (clamped[band] != 2'b00);
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!local_reset_n) begin
+      clip_count <= '0;
+    end else begin
+      for (int band = 0; band < BANDS; band++) begin
+        if (clip_flag[band]) begin
+          clip_count[band] <= clip_count[band] + 16'd1;
+        end
+      end
     end
   end
 
@@ -338,9 +369,10 @@
   logic        packet_selects_id;
   logic        packet_selects_deskew;
   logic        packet_selects_enable;
+  logic        packet_selects_clip;
   logic        packet_selects_adaptation;
   logic [1:0]  packet_band;
-  logic [5:0]  packet_data;    // the widest top register field
+  logic [5:0]  packet_data;    // the widest writable top register field
 
   always_ff @(posedge clk) begin
     if (!local_reset_n) begin
@@ -350,6 +382,7 @@
       packet_selects_id <= 1'b0;
       packet_selects_deskew <= 1'b0;
       packet_selects_enable <= 1'b0;
+      packet_selects_clip <= 1'b0;
       packet_selects_adaptation <= 1'b0;
       packet_band <= '0;
       packet_data <= '0;
@@ -360,6 +393,7 @@
       packet_selects_id <= link_address == 12'h000;
       packet_selects_deskew <= link_address[11:2] == 10'h004;
       packet_selects_enable <= link_address[11:2] == 10'h008;
+      packet_selects_clip <= link_address[11:2] == 10'h00c;
       packet_selects_adaptation <= link_selects_adaptation;
       packet_band <= link_address[1:0];
       packet_data <= link_data[5:0];
@@ -466,7 +500,7 @@
   // OWN ANSWERS
   logic [2:0] own_status;     // status codes fit in three bits
   logic       own_identity;   // a read of ID, whose value is added at the end
-  logic [5:0] own_value;
+  logic [15:0] own_value;    // the widest top register, CLIP_COUNT
 
   always_comb begin
     own_status = STATUS_OK[2:0];
@@ -484,11 +518,17 @@
       if (packet_write && deskew_value_bad) begin
         own_status = STATUS_BAD_VALUE[2:0];
       end else if (!packet_write) begin
-        own_value = {deskew_half[packet_band], deskew_cycles[packet_band]};
+        own_value = {10'd0, deskew_half[packet_band], deskew_cycles[packet_band]};
       end
     end else if (packet_selects_enable) begin
       if (!packet_write) begin
-        own_value = {4'd0, fold_enable[packet_band], inband_enable[packet_band]};
+        own_value = {14'd0, fold_enable[packet_band], inband_enable[packet_band]};
+      end
+    end else if (packet_selects_clip) begin
+      if (packet_write) begin
+        own_status = STATUS_READ_ONLY[2:0];
+      end else begin
+        own_value = clip_count[packet_band];
       end
     end else if (!packet_selects_adaptation) begin
       own_status = STATUS_UNKNOWN_ADDRESS[2:0];
@@ -497,12 +537,16 @@
 
   // ANSWER DELAY
   // Each packet holds one entry from cycle p+3 to p+6, so the top's own
-  // answers and the adaptation's leave in request order.
+  // answers and the adaptation's leave in request order. The upper ten bits
+  // of a CLIP_COUNT answer travel in answer_count, beside the six bits of
+  // release 1.0.1's answer_value, whose registers keep their names for the
+  // layout ECO.
   logic [ANSWER_STAGES-1:0]       answer_valid;
   logic [ANSWER_STAGES-1:0]       answer_forwarded;
   logic [ANSWER_STAGES-1:0][2:0]  answer_status;
   logic [ANSWER_STAGES-1:0]       answer_identity;
   logic [ANSWER_STAGES-1:0][5:0]  answer_value;
+  logic [ANSWER_STAGES-1:0][9:0]  answer_count;   // CLIP_COUNT[15:6]
 
   always_ff @(posedge clk) begin
     if (!local_reset_n) begin
@@ -511,12 +555,14 @@
       answer_status <= '0;
       answer_identity <= '0;
       answer_value <= '0;
+      answer_count <= '0;
     end else begin
       answer_valid <= {answer_valid[ANSWER_STAGES-2:0], packet_valid};
       answer_forwarded <= {answer_forwarded[ANSWER_STAGES-2:0], packet_known_opcode && packet_selects_adaptation};
       answer_status <= {answer_status[ANSWER_STAGES-2:0], own_status};
       answer_identity <= {answer_identity[ANSWER_STAGES-2:0], own_identity};
-      answer_value <= {answer_value[ANSWER_STAGES-2:0], own_value};
+      answer_value <= {answer_value[ANSWER_STAGES-2:0], own_value[5:0]};
+      answer_count <= {answer_count[ANSWER_STAGES-2:0], own_value[15:6]};
     end
   end
 
@@ -537,7 +583,7 @@
       end else if (answer_identity[LAST]) begin
         response_next = {1'b0, answer_status[LAST], ID_VALUE};
       end else begin
-        response_next = {1'b0, answer_status[LAST], 22'd0, answer_value[LAST]};
+        response_next = {1'b0, answer_status[LAST], 12'd0, answer_count[LAST], answer_value[LAST]};
       end
     end
   end
