--- a/rtl/tce_cmp_ctrl.sv
+++ b/rtl/tce_cmp_ctrl.sv
@@ -17,10 +17,13 @@
   input  logic                 in_valid,
   output logic                 in_ready,
   output logic [7:0]           block_fp8,          // block type, a copy for each lane
+  output logic [7:0]           block_zmask,        // block format, a copy for each lane
 
-  output logic                 c5_valid,
-  output logic                 c5_last,
-  output logic [SLOT_BITS-1:0] c5_slot,
+  output logic                 c4_zmask,
+  output logic                 c5_zmask,
+  output logic                 c6_valid,
+  output logic                 c6_last,
+  output logic [SLOT_BITS-1:0] c6_slot,
   input  logic                 go_next,
   input  logic                 room,
   output logic                 advance,
@@ -56,6 +59,7 @@
   logic        slot_valid [SLOTS];
   logic [3:0]  slot_id [SLOTS];
   logic        slot_fp8 [SLOTS];
+  logic        slot_zmask [SLOTS];
   logic        slot_malformed [SLOTS];
   logic [19:0] slot_left [SLOTS];        // blocks still to take
   logic [23:0] slot_stream_addr [SLOTS];
@@ -110,9 +114,9 @@
     end
   end
 
-  // The largest stream is 37 bytes a block, so 32 + 4 + 1 times the count.
+  // The largest stream is 37 bytes a block, 32 + 4 + 1 times the count, and in the zero-mask format 41 bytes, 32 + 8 + 1 times.
   assign index_end = {1'b0, check_index_addr} + {11'b0, check_count, 2'b00} + 33'd4;
-  assign stream_end = {1'b0, check_stream_addr} + {8'b0, check_count, 5'b0} + {11'b0, check_count, 2'b0} + {13'b0, check_count};
+  assign stream_end = {1'b0, check_stream_addr} + {8'b0, check_count, 5'b0} + (check_zmask ? {10'b0, check_count, 3'b0} : {11'b0, check_count, 2'b0}) + {13'b0, check_count};
 
   always_ff @(posedge clk) begin
     if (check_valid) begin
@@ -120,7 +124,7 @@
     end
   end
 
-  assign malformed = check_zmask || check_count == 20'd0 || check_stream_addr[7:0] != 8'd0 || check_index_addr[4:0] != 5'd0 || judge_past_top;
+  assign malformed = check_count == 20'd0 || check_stream_addr[7:0] != 8'd0 || check_index_addr[4:0] != 5'd0 || judge_past_top;
 
   // BLOCK INTAKE
   logic take_block;
@@ -134,15 +138,20 @@
   assign last_block = slot_left[in_ptr] == 20'd1;
   assign pass = current && (slot_blocks_done[in_ptr] || (take_block && last_block));
 
-  // The block type is registered, a copy for each lane, because it steers every code bit.
+  // The block type and format are registered, a copy for each lane, because they steer every code and field bit.
   logic [PTR_BITS-1:0] in_ptr_next;
+  logic                allocating;
   logic                fp8_next;
+  logic                zmask_next;
 
   assign in_ptr_next = pass ? in_ptr + 1'b1 : in_ptr;
-  assign fp8_next = (judge_valid && alloc_ptr == in_ptr_next) ? check_fp8 : slot_fp8[in_ptr_next];
+  assign allocating = judge_valid && alloc_ptr == in_ptr_next;
+  assign fp8_next = allocating ? check_fp8 : slot_fp8[in_ptr_next];
+  assign zmask_next = allocating ? check_zmask : slot_zmask[in_ptr_next];
 
   always_ff @(posedge clk) begin
     block_fp8 <= {8{fp8_next}};
+    block_zmask <= {8{zmask_next}};
   end
 
   // COMPLETIONS
@@ -188,6 +197,7 @@
       if (judge_valid && alloc_ptr == PTR_BITS'(s)) begin
         slot_id[s] <= check_id;
         slot_fp8[s] <= check_fp8;
+        slot_zmask[s] <= check_zmask;
         slot_malformed[s] <= malformed;
         slot_left[s] <= check_count;
         slot_stream_addr[s] <= check_stream_addr[31:8];
@@ -214,19 +224,20 @@
   assign lookup_stream_addr = slot_stream_addr[lookup_slot];
   assign lookup_index_addr = slot_index_addr[lookup_slot];
 
-  // BLOCK TAGS C1 TO C5
-  logic                 tag_valid [1:5];
-  logic                 tag_last [1:5];
-  logic [SLOT_BITS-1:0] tag_slot [1:5];
+  // BLOCK TAGS C1 TO C6
+  logic                 tag_valid [1:6];
+  logic                 tag_last [1:6];
+  logic [SLOT_BITS-1:0] tag_slot [1:6];
+  logic                 tag_zmask [1:5];
 
   always_ff @(posedge gated_clk) begin
     if (!rst_n) begin
-      for (int c = 1; c <= 5; c++) begin
+      for (int c = 1; c <= 6; c++) begin
         tag_valid[c] <= 1'b0;
       end
     end else begin
       tag_valid[1] <= take_block && !slot_malformed[in_ptr];
-      for (int c = 2; c <= 5; c++) begin
+      for (int c = 2; c <= 6; c++) begin
         tag_valid[c] <= tag_valid[c-1];
       end
     end
@@ -235,21 +246,27 @@
   always_ff @(posedge gated_clk) begin
     tag_last[1] <= last_block;
     tag_slot[1] <= in_ptr;
-    for (int c = 2; c <= 5; c++) begin
+    tag_zmask[1] <= slot_zmask[in_ptr];
+    for (int c = 2; c <= 6; c++) begin
       tag_last[c] <= tag_last[c-1];
       tag_slot[c] <= tag_slot[c-1];
     end
+    for (int c = 2; c <= 5; c++) begin
+      tag_zmask[c] <= tag_zmask[c-1];
+    end
   end
 
-  assign c5_valid = tag_valid[5];
-  assign c5_last = tag_last[5];
-  assign c5_slot = tag_slot[5];
+  assign c4_zmask = tag_zmask[4];
+  assign c5_zmask = tag_zmask[5];
+  assign c6_valid = tag_valid[6];
+  assign c6_last = tag_last[6];
+  assign c6_slot = tag_slot[6];
 
   // DATAPATH ENABLE
   // The enable is a flop because it drives the clock gate. It looks one cycle ahead through the funnel's next state.
   logic pipe_busy;
 
-  assign pipe_busy = tag_valid[1] || tag_valid[2] || tag_valid[3] || tag_valid[4] || tag_valid[5];
+  assign pipe_busy = tag_valid[1] || tag_valid[2] || tag_valid[3] || tag_valid[4] || tag_valid[5] || tag_valid[6];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/tce_cmp_lane.sv
+++ b/rtl/tce_cmp_lane.sv
@@ -1,13 +1,16 @@
-// Compressor lane: codes, lane minimum, deltas, width and packed field of four bytes.
+// Compressor lane: codes, lane minimum, deltas, width, mask and packed field of four bytes.
 module tce_cmp_lane (
-  input  logic        clk,         // gated datapath clock
-  input  logic        fp8,         // C1 block type
-  input  logic [31:0] raw,         // C1 bytes 4i to 4i+3
-  input  logic [7:0]  base,        // C2 block minimum
-  output logic [7:0]  lane_min,    // C1
-  output logic [3:0]  width,       // C3
-  output logic [3:0]  width_early, // width ahead of the C3 register
-  output logic [31:0] field        // C3, low 4 x width bits used
+  input  logic        clk,           // gated datapath clock
+  input  logic        fp8,           // C1 block type
+  input  logic        zmask,         // C1 zero-mask format
+  input  logic [31:0] raw,           // C1 bytes 4i to 4i+3
+  input  logic [7:0]  base,          // C2 block minimum
+  output logic [7:0]  lane_min,      // C1
+  output logic [3:0]  width,         // C3
+  output logic [3:0]  mask,          // C3, nonzero deltas
+  output logic [5:0]  length,        // C3, field bits
+  output logic [5:0]  length_early,  // field bits ahead of the C3 register
+  output logic [31:0] field          // C4, low length bits used
 );
 
   // C1 CODES AND LANE MINIMUM
@@ -15,6 +18,7 @@
   logic [3:0]  pick;
   logic [7:0]  lane_min_next;
   logic [31:0] code_c1;
+  logic        zmask_c1;
 
   for (genvar j = 0; j < 4; j++) begin : g_code
     logic [7:0] byte_in;
@@ -48,27 +52,34 @@
   always_ff @(posedge clk) begin
     code_c1 <= code;
     lane_min <= lane_min_next;
+    zmask_c1 <= zmask;
   end
 
   // C2 WAIT FOR THE BLOCK MINIMUM
   logic [31:0] code_c2;
+  logic        zmask_c2;
 
   always_ff @(posedge clk) begin
     code_c2 <= code_c1;
+    zmask_c2 <= zmask_c1;
   end
 
-  // C3 DELTAS, WIDTH AND PACKING
-  // No delta exceeds its width, so the fields are cut from the low bits without masks.
+  // C3 DELTAS, WIDTH, MASK AND LENGTH
   logic [31:0] delta;
   logic [7:0]  delta_or;
   logic [3:0]  width_next;
-  logic [31:0] field_next;
+  logic [3:0]  mask_next;
+  logic [2:0]  ones;
+  logic [31:0] delta_c3;
+  logic        zmask_c3;
 
   for (genvar j = 0; j < 4; j++) begin : g_delta
     assign delta[8*j +: 8] = code_c2[8*j +: 8] - base;
+    assign mask_next[j] = delta[8*j +: 8] != 8'd0;
   end
 
   assign delta_or = delta[7:0] | delta[15:8] | delta[23:16] | delta[31:24];
+  assign ones = {2'b0, mask_next[0]} + {2'b0, mask_next[1]} + {2'b0, mask_next[2]} + {2'b0, mask_next[3]};
 
   always_comb begin
     width_next = 4'd0;
@@ -79,24 +90,42 @@
     end
   end
 
+  // A zero-mask field holds only the nonzero deltas, so it is the number of ones times the width.
+  assign length_early = zmask_c2 ? {3'b0, ones} * {2'b0, width_next} : {width_next, 2'b00};
+
+  always_ff @(posedge clk) begin
+    delta_c3 <= delta;
+    width <= width_next;
+    mask <= mask_next;
+    length <= length_early;
+    zmask_c3 <= zmask_c2;
+  end
+
+  // C4 PACKING
+  // Delta j goes to slot j, or in the zero-mask format to the slot after the nonzero deltas before it.
+  // A zero delta adds no bits wherever it lands, and no delta exceeds the width, so no masks are needed.
+  logic [1:0] slot [4];
+
   always_comb begin
-    field_next = '0;
+    slot[0] = 2'd0;
+    for (int j = 1; j < 4; j++) begin
+      slot[j] = zmask_c3 ? slot[j-1] + {1'b0, mask[j-1]} : 2'(j);
+    end
+  end
+
+  always_comb begin
+    field = '0;
     for (int w = 1; w <= 8; w++) begin
       for (int j = 0; j < 4; j++) begin
-        for (int b = 0; b < w; b++) begin
-          if (width_next == 4'(w)) begin
-            field_next[j*w + b] = delta[8*j + b];
+        for (int s = 0; s <= j; s++) begin
+          for (int b = 0; b < w; b++) begin
+            if (width == 4'(w) && slot[j] == 2'(s)) begin
+              field[s*w + b] = field[s*w + b] | delta_c3[8*j + b];
+            end
           end
         end
       end
     end
   end
 
-  always_ff @(posedge clk) begin
-    width <= width_next;
-    field <= field_next;
-  end
-
-  assign width_early = width_next;
-
 endmodule
--- a/rtl/tce_cmp_place.sv
+++ b/rtl/tce_cmp_place.sv
@@ -1,57 +1,68 @@
-// Placement of the eight lane fields behind the header by a tree of merges.
-module tce_cmp_place (
-  input  logic         clk,         // gated datapath clock
-  input  logic [255:0] field,       // C3, lane i in bits 32i+31:32i
-  input  logic [15:0]  even_width,  // ahead of C3, lanes 0, 2, 4 and 6
-  input  logic [7:0]   lead_width,  // ahead of C3, lanes 1 and 5
-  input  logic [39:0]  header,      // C4
-  input  logic [5:0]   sum_low,     // C4, nibbles of lanes 0 to 3
-  input  logic [5:0]   sum_high,    // C4, nibbles of lanes 4 to 7
-  output logic [295:0] block,       // C5, zero above the block length
-  output logic [6:0]   block_length // C5
+// Placement of the eight lane fields behind the header by a tree of merges at bit granularity.
+module tce_cmp_place #(
+  parameter int BLOCK_BITS = 320
+) (
+  input  logic                  clk,           // gated datapath clock
+  input  logic [255:0]          field,         // C4, lane i in bits 32i+31:32i
+  input  logic [23:0]           even_length,   // ahead of C3, field bits of lanes 0, 2, 4 and 6
+  input  logic [6:0]            sum_01,        // C4, field bits of lanes 0 and 1
+  input  logic [6:0]            sum_45,        // C4, field bits of lanes 4 and 5
+  input  logic [7:0]            sum_low,       // C5, field bits of lanes 0 to 3
+  input  logic [71:0]           header,        // C5
+  input  logic                  zmask,         // C5 format
+  input  logic [6:0]            total,         // C5
+  output logic [BLOCK_BITS-1:0] block,         // C6, zero above the block length
+  output logic [6:0]            block_length   // C6
 );
 
   // C3 SHIFT SELECTS
-  // The placement keeps its own registers for the shift selects, so that their fanout stays off the lanes' widths.
-  logic [3:0] pair_shift [4];
-  logic [4:0] quad_shift [2];
+  // The placement keeps its own registers for the shift selects, so that their fanout stays off the lanes' lengths.
+  logic [5:0] pair_shift [4];
 
   always_ff @(posedge clk) begin
     for (int k = 0; k < 4; k++) begin
-      pair_shift[k] <= even_width[4*k +: 4];
-    end
-    for (int k = 0; k < 2; k++) begin
-      quad_shift[k] <= {1'b0, even_width[8*k +: 4]} + {1'b0, lead_width[4*k +: 4]};
+      pair_shift[k] <= even_length[6*k +: 6];
     end
   end
 
-  // C4 PAIRS AND QUADS
-  // Each odd lane goes behind its even neighbour, and each odd pair behind its even pair.
-  logic [63:0]  pair [4];
-  logic [127:0] quad [2];
+  // C4 PAIRS
+  // Each odd lane goes behind its even neighbour.
+  logic [63:0] pair [4];
 
   for (genvar k = 0; k < 4; k++) begin : g_pair
     logic [63:0] high;
-    assign high = {32'b0, field[64*k+32 +: 32]} << {pair_shift[k], 2'b00};
-    assign pair[k] = {32'b0, field[64*k +: 32]} | high;
+    assign high = {32'b0, field[64*k+32 +: 32]} << pair_shift[k];
+    always_ff @(posedge clk) begin
+      pair[k] <= {32'b0, field[64*k +: 32]} | high;
+    end
   end
 
+  // C5 QUADS
+  // Each odd pair goes behind its even pair.
+  logic [127:0] quad [2];
+
   for (genvar k = 0; k < 2; k++) begin : g_quad
     logic [127:0] high;
-    assign high = {64'b0, pair[2*k+1]} << {quad_shift[k], 2'b00};
+    assign high = {64'b0, pair[2*k+1]} << (k == 0 ? sum_01 : sum_45);
     always_ff @(posedge clk) begin
       quad[k] <= {64'b0, pair[2*k]} | high;
     end
   end
 
-  // C5 OCTET, HEADER AND LENGTH
+  // C6 OCTET, HEADER AND LENGTH
+  // A zero-mask header ends at bit 72 with the masks, a base header at bit 40. No field passes bit 248 in the
+  // zero-mask format, because the lane that holds the base has a zero delta.
   logic [255:0] octet;
 
-  assign octet = {128'b0, quad[0]} | ({128'b0, quad[1]} << {sum_low, 2'b00});
+  assign octet = {128'b0, quad[0]} | ({128'b0, quad[1]} << sum_low);
 
   always_ff @(posedge clk) begin
-    block <= {octet, header};
-    block_length <= 7'd10 + {1'b0, sum_low} + {1'b0, sum_high};
+    if (zmask) begin
+      block <= BLOCK_BITS'({octet, header});
+    end else begin
+      block <= BLOCK_BITS'({octet, header[39:0]});
+    end
+    block_length <= total;
   end
 
 endmodule
--- a/rtl/tce_cmp_prefix.sv
+++ b/rtl/tce_cmp_prefix.sv
@@ -1,28 +1,47 @@
-// Field lengths of a block: sums of four lanes for placement and the block length.
+// Field lengths of a block: sums for placement and the block length, carried over two stages.
 module tce_cmp_prefix (
-  input  logic        clk,     // gated datapath clock
-  input  logic [31:0] width,   // C3, lane i in bits 4i+3:4i
-  input  logic [7:0]  base,    // C3
-  output logic [39:0] header,  // C4, base and widths
-  output logic [5:0]  sum_low, // C4, nibbles of lanes 0 to 3
-  output logic [5:0]  sum_high // C4, nibbles of lanes 4 to 7
+  input  logic        clk,       // gated datapath clock
+  input  logic [47:0] length,    // C3, field bits of lane i in bits 6i+5:6i
+  input  logic [31:0] width,     // C3, lane i in bits 4i+3:4i
+  input  logic [31:0] mask,      // C3, lane i in bits 4i+3:4i
+  input  logic [7:0]  base,      // C3
+  input  logic        zmask,     // C4 format
+  output logic [6:0]  sum_01,    // C4, field bits of lanes 0 and 1
+  output logic [6:0]  sum_45,    // C4, field bits of lanes 4 and 5
+  output logic [7:0]  sum_low,   // C5, field bits of lanes 0 to 3
+  output logic [71:0] header,    // C5, base, widths and masks
+  output logic [6:0]  total      // C5, block length in nibbles
 );
 
-  // C4 SUMS
-  logic [5:0] quad [2];
+  // C4 PAIR AND QUAD SUMS
+  // The eight lengths are summed in two steps, four at a time here and the two quads in the next stage.
+  logic [7:0]  quad [2];
+  logic [7:0]  quad_c4 [2];
+  logic [71:0] header_c4;
 
   for (genvar k = 0; k < 2; k++) begin : g_quad
-    logic [4:0] left;
-    logic [4:0] right;
-    assign left = {1'b0, width[16*k +: 4]} + {1'b0, width[16*k+4 +: 4]};
-    assign right = {1'b0, width[16*k+8 +: 4]} + {1'b0, width[16*k+12 +: 4]};
-    assign quad[k] = {1'b0, left} + {1'b0, right};
+    assign quad[k] = {2'b0, length[24*k +: 6]} + {2'b0, length[24*k+6 +: 6]} + {2'b0, length[24*k+12 +: 6]} + {2'b0, length[24*k+18 +: 6]};
   end
 
   always_ff @(posedge clk) begin
-    header <= {width, base};
-    sum_low <= quad[0];
-    sum_high <= quad[1];
+    sum_01 <= {1'b0, length[5:0]} + {1'b0, length[11:6]};
+    sum_45 <= {1'b0, length[29:24]} + {1'b0, length[35:30]};
+    quad_c4 <= quad;
+    header_c4 <= {mask, width, base};
+  end
+
+  // C5 BLOCK LENGTH
+  // The zero-mask block is padded to a whole nibble, and its header holds 18 nibbles instead of 10.
+  logic [8:0] bits;
+  logic [6:0] nibbles;
+
+  assign bits = {1'b0, quad_c4[0]} + {1'b0, quad_c4[1]};
+  assign nibbles = 7'(bits[8:2]) + {6'b0, bits[1] || bits[0]};
+
+  always_ff @(posedge clk) begin
+    sum_low <= quad_c4[0];
+    header <= header_c4;
+    total <= (zmask ? 7'd18 : 7'd10) + nibbles;
   end
 
 endmodule
--- a/rtl/tce_compress.sv
+++ b/rtl/tce_compress.sv
@@ -50,7 +50,7 @@
   output logic         busy
 );
 
-  localparam int BLOCK_NIBBLES = 74;
+  localparam int BLOCK_NIBBLES = 80;
   localparam int SLOT_BITS = 2;
 
   // CONTROL
@@ -62,9 +62,12 @@
   logic                 stage_room;
   logic                 desc_room;
   logic [7:0]           block_fp8;
-  logic                 c5_valid;
-  logic                 c5_last;
-  logic [SLOT_BITS-1:0] c5_slot;
+  logic [7:0]           block_zmask;
+  logic                 c4_zmask;
+  logic                 c5_zmask;
+  logic                 c6_valid;
+  logic                 c6_last;
+  logic [SLOT_BITS-1:0] c6_slot;
   logic                 length_write;
   logic [SLOT_BITS-1:0] length_slot;
   logic [26:0]          length_value;
@@ -94,9 +97,12 @@
     .in_valid           (in_valid),
     .in_ready           (in_ready),
     .block_fp8          (block_fp8),
-    .c5_valid           (c5_valid),
-    .c5_last            (c5_last),
-    .c5_slot            (c5_slot),
+    .block_zmask        (block_zmask),
+    .c4_zmask           (c4_zmask),
+    .c5_zmask           (c5_zmask),
+    .c6_valid           (c6_valid),
+    .c6_last            (c6_last),
+    .c6_slot            (c6_slot),
     .go_next            (go_next),
     .room               (room),
     .advance            (advance),
@@ -132,34 +138,42 @@
   // LANES
   logic [63:0]  lane_min;
   logic [31:0]  width;
-  logic [23:0]  width_early; // lanes 0, 1, 2, 4, 5 and 6
+  logic [31:0]  mask;
+  logic [47:0]  length;
+  logic [23:0]  even_length;
   logic [255:0] field;
   logic [7:0]   base;
   logic [7:0]   base_c3;
 
-  // Lanes 3 and 7 steer no placement shift, so their early widths are left open.
+  // Only the even lanes steer a pair shift, so the odd lanes' early lengths are left open.
   for (genvar i = 0; i < 8; i++) begin : g_lane
-    if (i % 4 != 3) begin : g_shifting
+    if (i % 2 == 0) begin : g_even
       tce_cmp_lane u_lane (
-        .clk         (gated_clk),
-        .fp8         (block_fp8[i]),
-        .raw         (in_data[32*i +: 32]),
-        .base        (base),
-        .lane_min    (lane_min[8*i +: 8]),
-        .width       (width[4*i +: 4]),
-        .width_early (width_early[4*(i-i/4) +: 4]),
-        .field       (field[32*i +: 32])
+        .clk          (gated_clk),
+        .fp8          (block_fp8[i]),
+        .zmask        (block_zmask[i]),
+        .raw          (in_data[32*i +: 32]),
+        .base         (base),
+        .lane_min     (lane_min[8*i +: 8]),
+        .width        (width[4*i +: 4]),
+        .mask         (mask[4*i +: 4]),
+        .length       (length[6*i +: 6]),
+        .length_early (even_length[3*i +: 6]),
+        .field        (field[32*i +: 32])
       );
-    end else begin : g_last
+    end else begin : g_odd
       tce_cmp_lane u_lane (
-        .clk         (gated_clk),
-        .fp8         (block_fp8[i]),
-        .raw         (in_data[32*i +: 32]),
-        .base        (base),
-        .lane_min    (lane_min[8*i +: 8]),
-        .width       (width[4*i +: 4]),
-        .width_early (),
-        .field       (field[32*i +: 32])
+        .clk          (gated_clk),
+        .fp8          (block_fp8[i]),
+        .zmask        (block_zmask[i]),
+        .raw          (in_data[32*i +: 32]),
+        .base         (base),
+        .lane_min     (lane_min[8*i +: 8]),
+        .width        (width[4*i +: 4]),
+        .mask         (mask[4*i +: 4]),
+        .length       (length[6*i +: 6]),
+        .length_early (),
+        .field        (field[32*i +: 32])
       );
     end
   end
@@ -172,29 +186,40 @@
   );
 
   // LENGTHS AND PLACEMENT
-  logic [39:0]                header;
-  logic [5:0]                 sum_low;
-  logic [5:0]                 sum_high;
+  logic [6:0]                 sum_01;
+  logic [6:0]                 sum_45;
+  logic [7:0]                 sum_low;
+  logic [71:0]                header;
+  logic [6:0]                 total;
   logic [4*BLOCK_NIBBLES-1:0] block;
   logic [6:0]                 block_length;
 
   tce_cmp_prefix u_prefix (
-    .clk      (gated_clk),
-    .width    (width),
-    .base     (base_c3),
-    .header   (header),
-    .sum_low  (sum_low),
-    .sum_high (sum_high)
+    .clk     (gated_clk),
+    .length  (length),
+    .width   (width),
+    .mask    (mask),
+    .base    (base_c3),
+    .zmask   (c4_zmask),
+    .sum_01  (sum_01),
+    .sum_45  (sum_45),
+    .sum_low (sum_low),
+    .header  (header),
+    .total   (total)
   );
 
-  tce_cmp_place u_place (
+  tce_cmp_place #(
+    .BLOCK_BITS (4 * BLOCK_NIBBLES)
+  ) u_place (
     .clk          (gated_clk),
     .field        (field),
-    .even_width   ({width_early[23:20], width_early[15:12], width_early[11:8], width_early[3:0]}),
-    .lead_width   ({width_early[19:16], width_early[7:4]}),
-    .header       (header),
+    .even_length  (even_length),
+    .sum_01       (sum_01),
+    .sum_45       (sum_45),
     .sum_low      (sum_low),
-    .sum_high     (sum_high),
+    .header       (header),
+    .zmask        (c5_zmask),
+    .total        (total),
     .block        (block),
     .block_length (block_length)
   );
@@ -217,9 +242,9 @@
     .rst_n        (rst_n),
     .advance      (advance),
     .room         (room),
-    .block_valid  (c5_valid),
-    .block_last   (c5_last),
-    .block_slot   (c5_slot),
+    .block_valid  (c6_valid),
+    .block_last   (c6_last),
+    .block_slot   (c6_slot),
     .block        (block),
     .block_length (block_length),
     .go_next      (go_next),
