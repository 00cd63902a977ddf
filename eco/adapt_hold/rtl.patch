diff -ruN a/rtl/delay_loop.sv b/rtl/delay_loop.sv
--- a/rtl/delay_loop.sv	2026-12-21 21:42:03.021208770 +0000
+++ b/rtl/delay_loop.sv	2026-12-21 21:42:03.225049038 +0000
@@ -17,6 +17,7 @@
     input  logic [19:0] ted,
     input  logic        ref_gap,
     input  logic        obs_gap,
+    input  logic        arm_hold,
     input  logic        capture_in_progress,
     input  logic        delay_wr,
     input  logic [23:0] delay_wr_data,
@@ -257,7 +258,8 @@
         end
     end
 
-    assign load_any = ref_gap || obs_gap || run_rise || step_event;
+    // A held capture's arm waits out the loop updates in flight, as an observation gap does
+    assign load_any = ref_gap || obs_gap || run_rise || step_event || arm_hold;
     assign load_value = load_any ? 11'(delay_longest) + 11'(HOLDOFF_MARGIN) : '0;
     assign holdoff_count = holdoff_active ? holdoff - 1'b1 : '0;
     assign holdoff_next = (load_value > holdoff_count) ? load_value : holdoff_count;
diff -ruN a/rtl/fbrx_align.sv b/rtl/fbrx_align.sv
--- a/rtl/fbrx_align.sv	2026-12-21 21:42:03.021024292 +0000
+++ b/rtl/fbrx_align.sv	2026-12-21 21:42:12.224796207 +0000
@@ -131,6 +131,7 @@
     logic                   eq_adapt;
     logic                   continuous;
     logic                   capture_start;
+    logic                   arm_hold;
     logic [3:0]             kp;
     logic [3:0]             ki;
     logic [3:0]             gain_step;
@@ -330,6 +331,7 @@
         .eq_adapt            (eq_adapt),
         .continuous          (continuous),
         .capture_start       (capture_start),
+        .arm_hold            (arm_hold),
         .capture_length      (capture_length),
         .kp                  (kp),
         .ki                  (ki),
@@ -445,6 +447,7 @@
         .ted                 (ted),
         .ref_gap             (ref_gap),
         .obs_gap             (obs_gap),
+        .arm_hold            (arm_hold),
         .capture_in_progress (capture_in_progress),
         .delay_wr            (delay_wr),
         .delay_wr_data       (delay_wr_data),
diff -ruN a/rtl/lite_slave.sv b/rtl/lite_slave.sv
--- a/rtl/lite_slave.sv	2026-12-21 21:42:03.021347876 +0000
+++ b/rtl/lite_slave.sv	2026-12-21 21:42:03.224491390 +0000
@@ -37,6 +37,7 @@
     output logic                 eq_adapt,
     output logic                 continuous,
     output logic                 capture_start,
+    output logic                 arm_hold,
     output logic [2:0]           capture_length,
     output logic [3:0]           kp,
     output logic [3:0]           ki,
@@ -424,6 +425,7 @@
     // Control register
     logic       ctrl_write;
     logic [4:0] ctrl;
+    logic       adapt_hold;
     logic       ctrl_clk;
 
     assign ctrl_write = register_write & (word == 6'd1);
@@ -437,16 +439,16 @@
     );
 
     always_ff @(posedge ctrl_clk or negedge rst_n) begin
-        if (!rst_n)
+        if (!rst_n) begin
             ctrl <= '0;
-        else
+            adapt_hold <= 1'b0;
+        end else begin
             ctrl <= cmd_wdata[4:0];
+            adapt_hold <= cmd_wdata[5];
+        end
     end
 
     assign run = ctrl[0];
-    assign delay_adapt = ctrl[1];
-    assign gain_adapt = ctrl[2];
-    assign eq_adapt = ctrl[3];
     assign continuous = ctrl[4];
 
     // Sticky status flags, write 1 clears and a set in the same cycle wins
@@ -474,6 +476,19 @@
             sticky <= (sticky & ~status_clear) | status_set;
     end
 
+    // Adaptation hold. It gates the adapt enables only on their way to the loops, so that a CTRL
+    // read during a hold still returns the written bits.
+    logic adapt_hold_next;
+    logic hold;
+
+    assign adapt_hold_next = (ctrl_write & cmd_wstrb[0]) ? cmd_wdata[5] : adapt_hold;
+    assign arm_hold = capture_start & ~armed & ~capture_in_progress & adapt_hold_next;
+    assign hold = arm_hold | (adapt_hold & (armed | capture_in_progress | capture_done | sticky[3]));
+
+    assign delay_adapt = ctrl[1] & ~hold;
+    assign gain_adapt = ctrl[2] & ~hold;
+    assign eq_adapt = ctrl[3] & ~hold;
+
     // Loop gains, one gate per byte
     logic gains_write;
     logic gains_low_clk;
@@ -547,7 +562,7 @@
         register_value = 32'd0;
         case (word)
             6'd0: register_value = ID_VALUE;
-            6'd1: register_value = {27'd0, ctrl};
+            6'd1: register_value = {26'd0, adapt_hold, ctrl};
             6'd2: register_value = {21'd0, capture_in_progress, armed, holdoff_active, 4'd0, sticky};
             6'd3: register_value = {8'd0, delay_word};
             6'd4: register_value = {2'd0, mu_now, 2'd0, s_now, 6'd0, d_apply};
