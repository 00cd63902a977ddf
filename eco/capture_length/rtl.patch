diff -ruN a/rtl/capture_ctrl.sv b/rtl/capture_ctrl.sv
--- a/rtl/capture_ctrl.sv	2026-12-20 21:27:03.703343586 +0000
+++ b/rtl/capture_ctrl.sv	2026-12-20 21:27:06.108080571 +0000
@@ -1,9 +1,9 @@
 // Capture controller. Valid pairs are numbered from the first one after a
-// capture is armed, written into the eight single-port banks (pair p in bank
-// p[11:9]) and sent out on the pair stream in the same order. Bus reads of the
-// capture memory use any cycle in which their bank is not written, and a
-// reference-word read keeps the observation half of the same SRAM word for the
-// read that normally follows it.
+// capture is armed, written into the first 1 to 8 single-port banks (pair p in
+// bank p[11:9]), as many as the capture length gives, and sent out on the pair
+// stream in the same order. Bus reads of the capture memory use any cycle in
+// which their bank is not written, and a reference-word read keeps the
+// observation half of the same SRAM word for the read that normally follows it.
 
 module capture_ctrl (
     input  logic         clk,
@@ -11,6 +11,7 @@
     input  logic         scan_en,
     input  logic         continuous,
     input  logic         capture_start,
+    input  logic [2:0]   capture_length,
     input  logic         pair_valid,
     input  logic         step_request,
     input  logic [31:0]  d_err,
@@ -39,13 +40,14 @@
     // Capture sequencing
     logic        capturing;
     logic [11:0] pair_index;
+    logic [2:0]  length_copy;
     logic        take;
     logic        take_last;
     logic        start;
 
     // A capture never starts in a cycle in which D steps, so its pairs stay consecutive
     assign take = pair_valid & (capturing | (armed & ~step_request));
-    assign take_last = take & capturing & (pair_index == 12'd4095);
+    assign take_last = take & capturing & (pair_index == {length_copy, 9'd511});
     assign start = capture_start & ~armed & ~capturing;
     assign capture_in_progress = capturing;
 
@@ -63,6 +65,7 @@
             armed <= 1'b0;
             capturing <= 1'b0;
             pair_index <= '0;
+            length_copy <= 3'd7;
             capture_count <= '0;
             captures_done <= '0;
             capture_done <= 1'b0;
@@ -79,9 +82,15 @@
             else if (take_last)
                 capturing <= 1'b0;
 
-            if (take)
+            if (take_last)
+                pair_index <= '0;
+            else if (take)
                 pair_index <= pair_index + 12'd1;
 
+            // The length is sampled with pair 0 and holds for the whole capture
+            if (take & armed)
+                length_copy <= capture_length;
+
             if (take & armed)
                 capture_count <= 13'd1;
             else if (take)
diff -ruN a/rtl/fbrx_align.sv b/rtl/fbrx_align.sv
--- a/rtl/fbrx_align.sv	2026-12-20 21:27:03.703736245 +0000
+++ b/rtl/fbrx_align.sv	2026-12-20 21:27:03.998474497 +0000
@@ -178,6 +178,7 @@
     logic                   capture_done;
     logic [12:0]            capture_count;
     logic [15:0]            captures_done;
+    logic [2:0]             capture_length;
 
     // Memory buses
     logic [1:0]             ring_wr_en;
@@ -329,6 +330,7 @@
         .eq_adapt            (eq_adapt),
         .continuous          (continuous),
         .capture_start       (capture_start),
+        .capture_length      (capture_length),
         .kp                  (kp),
         .ki                  (ki),
         .gain_step           (gain_step),
@@ -488,6 +490,7 @@
         .scan_en             (scan_en),
         .continuous          (continuous),
         .capture_start       (capture_start),
+        .capture_length      (capture_length),
         .pair_valid          (pair_valid),
         .step_request        (step_request),
         .d_err               (d_err),
diff -ruN a/rtl/lite_slave.sv b/rtl/lite_slave.sv
--- a/rtl/lite_slave.sv	2026-12-20 21:27:03.703835414 +0000
+++ b/rtl/lite_slave.sv	2026-12-20 21:27:03.998198119 +0000
@@ -37,6 +37,7 @@
     output logic                 eq_adapt,
     output logic                 continuous,
     output logic                 capture_start,
+    output logic [2:0]           capture_length,
     output logic [3:0]           kp,
     output logic [3:0]           ki,
     output logic [3:0]           gain_step,
@@ -555,6 +556,7 @@
             6'd7: register_value = {{12{ted[19]}}, ted};
             6'd12: register_value = {captures_done, 3'd0, capture_count};
             6'd13: register_value = {21'd0, holdoff};
+            6'd14: register_value = {29'd0, capture_length};
             default: begin
                 for (int tap = 0; tap < TAPS; tap++) begin
                     if (word == 6'(8 + tap))
@@ -587,4 +589,16 @@
         end
     end
 
+    // Capture length in banks, on the response clock, which runs in every cycle that performs a write
+    logic length_write;
+
+    assign length_write = register_write & (word == 6'd14) & cmd_wstrb[0];
+
+    always_ff @(posedge response_core_clk or negedge rst_n) begin
+        if (!rst_n)
+            capture_length <= 3'd7;
+        else if (length_write)
+            capture_length <= cmd_wdata[2:0];
+    end
+
 endmodule
