--- a/rtl/tce.sv
+++ b/rtl/tce.sv
@@ -264,7 +264,11 @@
     .xrsp_valid           (xrsp_valid),
     .xrsp_ready           (xrsp_ready),
     .xrsp_id              (xrsp_id),
-    .xrsp_status          (xrsp_status)
+    .xrsp_status          (xrsp_status),
+    .cmp_ev_done          (cmp_ev_done),
+    .cmp_ev_error         (cmp_ev_error),
+    .exp_ev_done          (exp_ev_done),
+    .exp_ev_error         (exp_ev_error)
   );
 
   // COMPRESSOR
@@ -310,8 +314,6 @@
     .awprot           (awprot),
     .cache_clear      (cache_clear_cmp),
     .ev_block         (cmp_ev_block),
-    .ev_done          (cmp_ev_done),
-    .ev_error         (cmp_ev_error),
     .busy             (cmp_busy)
   );
 
@@ -405,8 +407,6 @@
     .xrsp_id       (xrsp_id),
     .xrsp_status   (xrsp_status),
     .ev_block      (exp_ev_block),
-    .ev_done       (exp_ev_done),
-    .ev_error      (exp_ev_error),
     .busy          (exp_busy)
   );
 
--- a/rtl/tce_cmp_ctrl.sv
+++ b/rtl/tce_cmp_ctrl.sv
@@ -44,8 +44,6 @@
 
   output logic                 cache_clear,
   output logic                 ev_block,
-  output logic                 ev_done,
-  output logic                 ev_error,
   output logic                 busy
 );
 
@@ -289,14 +287,10 @@
     if (!rst_n) begin
       cache_clear <= 1'b0;
       ev_block <= 1'b0;
-      ev_done <= 1'b0;
-      ev_error <= 1'b0;
       busy <= 1'b0;
     end else begin
       cache_clear <= sent;
       ev_block <= take_block;
-      ev_done <= sent;
-      ev_error <= sent && crsp_status != 3'd0;
       busy <= slot_count != '0 || check_valid || judge_valid || crsp_valid;
     end
   end
--- a/rtl/tce_compress.sv
+++ b/rtl/tce_compress.sv
@@ -45,8 +45,6 @@
 
   output logic         cache_clear,
   output logic         ev_block,
-  output logic         ev_done,
-  output logic         ev_error,
   output logic         busy
 );
 
@@ -117,8 +115,6 @@
     .crsp_length        (crsp_length),
     .cache_clear        (cache_clear),
     .ev_block           (ev_block),
-    .ev_done            (ev_done),
-    .ev_error           (ev_error),
     .busy               (busy)
   );
 
--- a/rtl/tce_dma_port.sv
+++ b/rtl/tce_dma_port.sv
@@ -74,7 +74,13 @@
   input  logic         xrsp_valid,
   output logic         xrsp_ready,
   input  logic [3:0]   xrsp_id,
-  input  logic [2:0]   xrsp_status
+  input  logic [2:0]   xrsp_status,
+
+  // COMPLETION EVENTS
+  output logic         cmp_ev_done,
+  output logic         cmp_ev_error,
+  output logic         exp_ev_done,
+  output logic         exp_ev_error
 );
 
   localparam int CCMD_BITS = 90;
@@ -332,6 +338,30 @@
     end
   end
 
+  // COMPLETION EVENTS
+  // IRQ_STATUS is set by the transfer of a completion at the pins, so the
+  // events are taken from the output registers and the ready pins.
+  // These flops have no reset, so that a core reset right after a transfer
+  // keeps its event. Only the transfer flag sees the valid register, which a
+  // core reset clears at any moment, so a done and an error event cannot split.
+  logic crsp_sent;
+  logic xrsp_sent;
+  logic crsp_failed;
+  logic xrsp_failed;
+
+  assign crsp_sent = dma_crsp_valid && dma_crsp_ready;
+  assign xrsp_sent = dma_xrsp_valid && dma_xrsp_ready;
+
+  always_ff @(posedge clk) begin
+    cmp_ev_done <= crsp_sent;
+    crsp_failed <= dma_crsp_status != 3'd0;
+    exp_ev_done <= xrsp_sent;
+    xrsp_failed <= dma_xrsp_status != 3'd0;
+  end
+
+  assign cmp_ev_error = cmp_ev_done && crsp_failed;
+  assign exp_ev_error = exp_ev_done && xrsp_failed;
+
   // CHECKS
   ccmd_skid_never_overruns : assert property (@(posedge clk) disable iff (!rst_n)
     ccmd_captured |-> ccmd_skid_in_ready);
--- a/rtl/tce_expand.sv
+++ b/rtl/tce_expand.sv
@@ -37,8 +37,6 @@
   output logic [2:0]           xrsp_status,
 
   output logic                 ev_block,
-  output logic                 ev_done,
-  output logic                 ev_error,
   output logic                 busy
 );
 
@@ -510,13 +508,9 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ev_block <= 1'b0;
-      ev_done <= 1'b0;
-      ev_error <= 1'b0;
       busy <= 1'b0;
     end else begin
       ev_block <= out_valid && out_ready;
-      ev_done <= xrsp_valid && xrsp_ready;
-      ev_error <= xrsp_valid && xrsp_ready && xrsp_status != 3'd0;
       busy <= pending_valid || command_valid || length_valid[0] || beat_valid[0]
               || stage1_valid || stage2_valid || stage3_valid || out_valid || xrsp_valid;
     end
