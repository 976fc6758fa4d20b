--- a/rtl/tce_exp_window.sv
+++ b/rtl/tce_exp_window.sv
@@ -22,6 +22,7 @@
   output logic [2:0]            beat_valid,
   output logic [2:0]            beat_err_bus,
   output logic [1:0]            beat_last,
+  output logic [63:0]           next_sizes,    // widths and masks of the block being cut
   output logic [BLOCK_BITS-1:0] block
 );
 
@@ -35,6 +36,7 @@
   logic [SLOTS-1:0]                kept_valid;
   logic [SLOTS-1:0]                write_slot;
   logic [3*BEAT_BITS-1:0]          window_bits;
+  logic [BLOCK_BITS-1:0]           next_block;
   logic                            accept;
 
   // ACCEPT
@@ -71,10 +73,12 @@
 
   // BLOCK EXTRACTION
   assign window_bits = slot_data[2:0];
+  assign next_block = window_bits[{2'b00, position, 2'b00} +: BLOCK_BITS];
+  assign next_sizes = next_block[71:8];
 
   always_ff @(posedge gated_clk) begin
     if (capture) begin
-      block <= window_bits[{2'b00, position, 2'b00} +: BLOCK_BITS];
+      block <= next_block;
     end
   end
 
--- a/rtl/tce_exp_lane.sv
+++ b/rtl/tce_exp_lane.sv
@@ -5,9 +5,10 @@
   input  logic                 clk,
   input  logic                 advance,
 
-  input  logic [32*LANE+31:0]  body,      // up to the lane's last possible nibble
-  input  logic [5:0]           offset,    // nibbles from the body start
+  input  logic [32*LANE+63:0]  body,      // up to the lane's last possible bit
+  input  logic [8:0]           offset,    // bits from the body start
   input  logic [3:0]           width,
+  input  logic [3:0]           mask,      // all ones in the base mode
 
   input  logic [7:0]           base,      // one stage later than body
   input  logic                 fp8,
@@ -18,7 +19,10 @@
 
   logic [31:0] field;
   logic [3:0]  field_width;
+  logic [3:0]  field_mask;
   logic [7:0]  delta_mask;
+  logic [1:0]  rank [4];
+  logic [4:0]  shift [4];
   logic [7:0]  delta [4];
   logic [7:0]  code [4];
   logic [7:0]  restored [4];
@@ -26,16 +30,28 @@
   // FIELD EXTRACTION
   always_ff @(posedge clk) begin
     if (advance) begin
-      field <= 32'(body >> {offset, 2'b00});
+      field <= 32'(body >> offset);
       field_width <= width;
+      field_mask <= mask;
     end
   end
 
+  // DELTA PLACES
+  // A zero delta takes no bits, so delta j sits after the nonzero deltas below it.
+  assign rank[0] = 2'd0;
+  assign rank[1] = {1'b0, field_mask[0]};
+  assign rank[2] = {1'b0, field_mask[0]} + {1'b0, field_mask[1]};
+  assign rank[3] = {1'b0, field_mask[0]} + {1'b0, field_mask[1]} + {1'b0, field_mask[2]};
+
+  for (genvar j = 0; j < 4; j++) begin : g_shift
+    assign shift[j] = (rank[j][0] ? {1'b0, field_width} : 5'd0) + (rank[j][1] ? {field_width, 1'b0} : 5'd0);
+  end
+
   // DELTAS, BASE AND CODE MAP
   assign delta_mask = 8'hff >> (4'd8 - field_width);
 
   for (genvar j = 0; j < 4; j++) begin : g_byte
-    assign delta[j] = 8'(field >> (5'(field_width) * 5'(j))) & delta_mask;
+    assign delta[j] = field_mask[j] ? 8'(field >> shift[j]) & delta_mask : 8'd0;
     assign code[j] = delta[j] + base;
     assign restored[j] = (code[j][7] || !fp8) ? code[j] ^ 8'h80 : ~code[j];
   end
--- a/rtl/tce_expand.sv
+++ b/rtl/tce_expand.sv
@@ -42,7 +42,7 @@
   output logic                 busy
 );
 
-  localparam int BLOCK_BITS = 4 * MAX_BLOCK_NIBBLES;
+  localparam int BLOCK_BITS = 4 * 82;   // zero-mask blocks reach 82 nibbles
   localparam int LANES = 8;
 
   // PIPELINE ADVANCE
@@ -82,6 +82,7 @@
   // COMMAND QUEUE
   logic [3:0]  pending_id;
   logic        pending_type;
+  logic        pending_zmask;
   logic        pending_malformed;
   logic [19:0] pending_count;
   logic [5:0]  pending_start;
@@ -101,12 +102,12 @@
     end
   end
 
-  // The base revision has no zero-mask mode, so such a command is delivered as malformed.
   always_ff @(posedge clk) begin
     if (ec_valid && ec_ready) begin
       pending_id <= ec_id;
       pending_type <= ec_type;
-      pending_malformed <= ec_malformed || ec_zmask;
+      pending_zmask <= ec_zmask;
+      pending_malformed <= ec_malformed;
       pending_count <= ec_count;
       pending_start <= ec_start;
     end
@@ -155,6 +156,7 @@
   // CURRENT COMMAND
   logic [3:0]  command_id;
   logic        command_type;
+  logic        command_zmask;
   logic        command_malformed;
   logic        command_fault;
   logic [2:0]  command_status;
@@ -168,6 +170,7 @@
   logic [2:0]            beat_valid;
   logic [2:0]            beat_err_bus;
   logic [1:0]            beat_last;
+  logic [63:0]           next_sizes;
   logic [BLOCK_BITS-1:0] stage1_block;
 
   tce_exp_window #(
@@ -188,6 +191,7 @@
     .beat_valid   (beat_valid),
     .beat_err_bus (beat_err_bus),
     .beat_last    (beat_last),
+    .next_sizes   (next_sizes),
     .block        (stage1_block)
   );
 
@@ -321,10 +325,27 @@
     if (command_load) begin
       command_id <= pending_id;
       command_type <= pending_type;
+      command_zmask <= pending_zmask;
       command_malformed <= pending_malformed;
     end
   end
 
+  // FIELD SIZES
+  // The field sizes are taken from the header while the block is cut, so that the next
+  // stage holds only the prefix sum and the length check.
+  logic [3:0] next_width [LANES];
+  logic [3:0] next_mask [LANES];
+  logic [2:0] next_count [LANES];
+  logic [5:0] next_field_bits [LANES];
+
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_size
+    assign next_width[lane] = next_sizes[4 * lane +: 4];
+    assign next_mask[lane] = command_zmask ? next_sizes[32 + 4 * lane +: 4] : 4'hf;
+    assign next_count[lane] = 3'(next_mask[lane][0]) + 3'(next_mask[lane][1])
+                              + 3'(next_mask[lane][2]) + 3'(next_mask[lane][3]);
+    assign next_field_bits[lane] = {3'b000, next_count[lane]} * {2'b00, next_width[lane]};
+  end
+
   // STAGE 1 CONTROL
   logic       stage1_token;
   logic       stage1_zero;
@@ -332,6 +353,8 @@
   logic [2:0] stage1_status;
   logic [6:0] stage1_length;
   logic       stage1_fp8;
+  logic       stage1_zmask;
+  logic [5:0] stage1_field_bits [LANES];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -353,16 +376,22 @@
     if (advance) begin
       stage1_length <= head_length;
       stage1_fp8 <= command_type;
+      stage1_zmask <= command_zmask;
+      stage1_field_bits <= next_field_bits;
     end
   end
 
   // HEADER DECODE
   logic [3:0] width [LANES];
+  logic [3:0] mask [LANES];
   logic [7:0] width_over;
-  logic [4:0] pair_sum [4];
-  logic [5:0] quad_sum [2];
-  logic [6:0] width_total;
-  logic [5:0] lane_offset [LANES];
+  logic [6:0] pair_sum [4];
+  logic [7:0] quad_sum [2];
+  logic [8:0] field_total;
+  logic [6:0] field_nibbles;
+  logic [4:0] header_nibbles;
+  logic [7:0] lane_start [LANES];
+  logic [8:0] lane_offset [LANES];
   logic       length_match;
   logic       header_fail;
   logic       header_checked;
@@ -371,28 +400,39 @@
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_width
     assign width[lane] = stage1_block[8 + 4 * lane +: 4];
+    assign mask[lane] = stage1_zmask ? stage1_block[40 + 4 * lane +: 4] : 4'hf;
     assign width_over[lane] = width[lane] > 4'd8;
   end
 
+  // LANE OFFSETS
   for (genvar pair = 0; pair < 4; pair++) begin : g_pair
-    assign pair_sum[pair] = {1'b0, width[2 * pair]} + {1'b0, width[2 * pair + 1]};
+    assign pair_sum[pair] = {1'b0, stage1_field_bits[2 * pair]}
+                            + {1'b0, stage1_field_bits[2 * pair + 1]};
   end
 
   assign quad_sum[0] = {1'b0, pair_sum[0]} + {1'b0, pair_sum[1]};
   assign quad_sum[1] = {1'b0, pair_sum[2]} + {1'b0, pair_sum[3]};
-  assign width_total = {1'b0, quad_sum[0]} + {1'b0, quad_sum[1]};
-  assign length_match = {1'b0, width_total} + 8'(MIN_BLOCK_NIBBLES) == {1'b0, stage1_length};
-  assign header_fail = |width_over || !length_match;
+  assign field_total = {1'b0, quad_sum[0]} + {1'b0, quad_sum[1]};
 
-  // LANE OFFSETS
-  assign lane_offset[0] = 6'd0;
-  assign lane_offset[1] = {2'b00, width[0]};
-  assign lane_offset[2] = {1'b0, pair_sum[0]};
-  assign lane_offset[3] = {1'b0, pair_sum[0]} + {2'b00, width[2]};
-  assign lane_offset[4] = quad_sum[0];
-  assign lane_offset[5] = quad_sum[0] + {2'b00, width[4]};
-  assign lane_offset[6] = quad_sum[0] + {1'b0, pair_sum[2]};
-  assign lane_offset[7] = lane_offset[6] + {2'b00, width[6]};
+  assign lane_start[0] = 8'd0;
+  assign lane_start[1] = {2'b00, stage1_field_bits[0]};
+  assign lane_start[2] = {1'b0, pair_sum[0]};
+  assign lane_start[3] = {1'b0, pair_sum[0]} + {2'b00, stage1_field_bits[2]};
+  assign lane_start[4] = quad_sum[0];
+  assign lane_start[5] = quad_sum[0] + {2'b00, stage1_field_bits[4]};
+  assign lane_start[6] = quad_sum[0] + {1'b0, pair_sum[2]};
+  assign lane_start[7] = lane_start[6] + {2'b00, stage1_field_bits[6]};
+
+  // The body starts after the base and widths, and the masks take its first 32 bits.
+  for (genvar lane = 0; lane < LANES; lane++) begin : g_offset
+    assign lane_offset[lane] = {1'b0, lane_start[lane]} + (stage1_zmask ? 9'd32 : 9'd0);
+  end
+
+  // LENGTH CHECK
+  assign field_nibbles = 7'((field_total + 9'd3) >> 2);
+  assign header_nibbles = stage1_zmask ? 5'd18 : 5'(MIN_BLOCK_NIBBLES);
+  assign length_match = {1'b0, field_nibbles} + {3'b000, header_nibbles} == {1'b0, stage1_length};
+  assign header_fail = |width_over || !length_match;
 
   // Blocks that the window already faulted carry no header worth checking.
   assign header_checked = stage1_valid && !stage1_token && !stage1_zero;
@@ -411,11 +451,12 @@
   logic       stage2_zero;
   logic [3:0] stage2_id;
   logic [2:0] stage2_status;
-  logic [BEAT_BITS-1:0] stage2_body;
+  logic [BLOCK_BITS-HEADER_BITS-1:0] stage2_body;   // 288 bits, masks included
   logic [7:0] stage2_base;
   logic       stage2_fp8;
   logic [3:0] stage2_width [LANES];
-  logic [5:0] stage2_offset [LANES];
+  logic [3:0] stage2_mask [LANES];
+  logic [8:0] stage2_offset [LANES];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -439,6 +480,7 @@
       stage2_base <= stage1_block[7:0];
       stage2_fp8 <= stage1_fp8;
       stage2_width <= width;
+      stage2_mask <= mask;
       stage2_offset <= lane_offset;
     end
   end
@@ -481,9 +523,10 @@
     ) u_lane (
       .clk       (gated_clk),
       .advance   (advance),
-      .body      (stage2_body[32 * lane + 31:0]),
+      .body      (stage2_body[32 * lane + 63:0]),
       .offset    (stage2_offset[lane]),
       .width     (stage2_width[lane]),
+      .mask      (stage2_mask[lane]),
       .base      (stage3_base),
       .fp8       (stage3_fp8),
       .zero      (stage3_zero),
