--- a/rtl/tce_exp_ctrl.sv
+++ b/rtl/tce_exp_ctrl.sv
@@ -156,8 +156,8 @@
 
   assign index_end = {1'b0, entry_address} + {12'd0, active_count, 2'b00} + 34'd4;
   assign index_overflow = index_end > 34'h1_0000_0000;
-  assign malformed_now = active_zmask || active_count == 20'd0 || stream_misaligned
-                         || index_misaligned || index_overflow;
+  assign malformed_now = active_count == 20'd0 || stream_misaligned || index_misaligned
+                         || index_overflow;
 
   // Toggles alternate between consecutive well-formed commands, which lets
   // the beat pipeline tell where one command's beats end.
--- a/rtl/tce_rd_sort.sv
+++ b/rtl/tce_rd_sort.sv
@@ -87,6 +87,8 @@
 
   localparam logic [6:0]  SHORTEST = 7'(MIN_BLOCK_NIBBLES);
   localparam logic [6:0]  LONGEST = 7'(MAX_BLOCK_NIBBLES);
+  localparam logic [6:0]  MASKED_SHORTEST = 7'd18;   // zero-mask blocks, with their mask word
+  localparam logic [6:0]  MASKED_LONGEST = 7'd82;
   localparam logic [COUNT_BITS:0] FIFO_DEPTH = (COUNT_BITS + 1)'(LEN_FIFO_DEPTH);
   localparam logic [1:0]  CODE_FORMAT = 2'd1;     // flagged length entries
   localparam logic [1:0]  CODE_BUS = 2'd2;
@@ -126,9 +128,16 @@
 
   // The length is the low seven bits of the difference. The upper bits must
   // agree exactly, or differ by the borrow, which avoids a 32-bit subtract.
+  // An index beat that reaches this stage belongs to the active command, or
+  // is dropped later, so the active command's format sets the range.
   logic [31:0] previous [8];
   logic [7:0]  low_difference [8];
   logic [24:0] next_upper [8];
+  logic [6:0]  shortest;
+  logic [6:0]  longest;
+
+  assign shortest = active_zmask ? MASKED_SHORTEST : SHORTEST;
+  assign longest = active_zmask ? MASKED_LONGEST : LONGEST;
 
   always_comb begin
     previous[0] = carry;
@@ -140,7 +149,7 @@
       next_upper[i] = previous[i][31:7] + 25'd1;
       length_ok[i] = (low_difference[i][7] ? beat_data[32*i+7 +: 25] == next_upper[i]
                                             : beat_data[32*i+7 +: 25] == previous[i][31:7])
-                     && low_difference[i][6:0] >= SHORTEST && low_difference[i][6:0] <= LONGEST;
+                     && low_difference[i][6:0] >= shortest && low_difference[i][6:0] <= longest;
     end
   end
 
