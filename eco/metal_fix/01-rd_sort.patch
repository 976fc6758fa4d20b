--- a/rtl/tce_rd_sort.sv
+++ b/rtl/tce_rd_sort.sv
@@ -366,7 +366,6 @@
 
   always_ff @(posedge clk) begin
     if (b_go) begin
-      pushed_total <= (new_command ? '0 : pushed_total) + (COUNT_BITS + 1)'(pushed);
       index_line <= seen_index_line + 27'd1;
       if (index_good) begin
         known_beat <= last_beat_of(high_entry);
@@ -482,6 +481,16 @@
     end
   end
 
+  // PUSHED TOTAL
+  // Flagged lengths count as pushed too, or the stream lead would take them
+  // for stream already read and hold back the reads of the blocks before them.
+  // While the generator runs, stage B drops every beat, so only its count adds.
+  always_ff @(posedge clk) begin
+    if (b_go || generator_busy) begin
+      pushed_total <= (b_go && new_command ? '0 : pushed_total) + (COUNT_BITS + 1)'(generator_busy ? generate_count : pushed);
+    end
+  end
+
   // LENGTH WRITES
   // The FIFO counts a write at the edge that ends the cycle it is offered,
   // the same edge at which the reservation it used is returned.
