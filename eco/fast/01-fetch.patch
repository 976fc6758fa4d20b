--- a/rtl/tce_exp_ctrl.sv
+++ b/rtl/tce_exp_ctrl.sv
@@ -118,11 +118,12 @@
   localparam int SLOTS = 2 ** SLOT_BITS;  // slot numbers, of which DEPTH are used
   localparam logic [COUNT_BITS:0] FIFO_DEPTH = (COUNT_BITS + 1)'(LEN_FIFO_DEPTH);
   localparam logic [COUNT_BITS:0] START_ROOM = (COUNT_BITS + 1)'(127);  // lengths of the first two index reads
-  localparam int INDEX_TAGS = 6;       // tags that stream reads leave to the index
+  localparam int INDEX_TAGS = 3;       // tags that stream reads leave to the index
   localparam int HEAD_TAGS = 4;        // tags that stream reads of younger commands leave to the head
-  localparam int STREAM_AHEAD = 240;   // blocks of stream read ahead of the expander
+  localparam int STREAM_AHEAD = 336;   // blocks of stream read ahead of the expander
   localparam int LEAD_START = 32;      // the same for a command's first stream reads
-  localparam int INDEX_AHEAD = 256;    // lengths reserved for index reads in flight
+  localparam int INDEX_AHEAD = 288;    // lengths reserved for index reads in flight
+  localparam int CUT_LIMIT = 128;      // lengths ahead of the stream reads, below which index reads are cut
 
   function automatic logic not_before(input logic [25:0] later, input logic [25:0] earlier);
     logic [25:0] difference;
@@ -398,6 +399,7 @@
   logic                index_last_read;
   logic [COUNT_BITS:0] fifo_used;
   logic                room_ok;
+  logic                index_behind;
   logic                start_room_ok;
   logic                first_two;
   logic                index_issuing;
@@ -419,9 +421,12 @@
   assign whole_fits = (COUNT_BITS + 1)'(whole_entries - {6'd0, index_first}) <= room;
   assign fit_beats = room + (COUNT_BITS + 1)'(index_position) + (COUNT_BITS + 1)'(index_first);
 
-  // A read that does not fit the length FIFO whole is cut to the beats that
-  // fit, four at least. Small reads keep the index flowing as lengths drain.
-  assign room_ok = whole_fits || fit_beats[COUNT_BITS:5] != '0;
+  // A read that does not fit the length FIFO up to the chunk's end is cut to
+  // the beats that fit, four at least, but only while the index is close
+  // behind the stream reads. Small reads keep the index flowing as lengths
+  // drain, and when the index is well ahead, whole reads spare the tags that
+  // the stream needs.
+  assign room_ok = whole_fits || (fit_beats[COUNT_BITS:5] != '0 && index_behind);
   assign index_last_read = whole_fits && whole_last_read;
   assign index_entries = whole_fits ? whole_entries : {1'b0, fit_beats[5:3], 3'b000} - {4'd0, index_position};
   assign index_lengths = index_entries - {6'd0, index_first};
@@ -514,6 +519,10 @@
   assign uncovered = pushed_total - covered_total;
   assign lead = uncovered >= (COUNT_BITS + 1)'(fifo_count) ? '0 : (COUNT_BITS + 1)'(fifo_count) - uncovered;
 
+  // The marks count only while the index side works on the head, and any
+  // other command's index is taken to be behind.
+  assign index_behind = !index_on_head || uncovered < (COUNT_BITS + 1)'(CUT_LIMIT);
+
   always_ff @(posedge clk) begin
     if (!rst_n || index_new) begin
       mark_older <= 1'b0;
--- a/rtl/tce_hdr_cache.sv
+++ b/rtl/tce_hdr_cache.sv
@@ -48,9 +48,12 @@
   logic       stage_tag;
   logic       stage_line;
   logic       stage_select;
-  logic [1:0] queue_count;
-  logic       queue_write;        // place the next line goes to
-  logic       queue_read;         // place of the line being installed
+  localparam int PLACES = 6;      // index lines waiting for install
+  localparam int PLACE_BITS = $clog2(PLACES);
+
+  logic [PLACE_BITS:0]   queue_count;
+  logic [PLACE_BITS-1:0] queue_write;  // place the next line goes to
+  logic [PLACE_BITS-1:0] queue_read;   // place of the line being installed
   logic       buffer_valid;
   logic [1:0] install_state;
   logic       lookup_busy;
@@ -77,26 +80,31 @@
     end
   end
 
-  // Index lines wait in a queue of two, the oldest of which is installed.
-  // The index side holds while both places are taken, so no line is dropped
-  // but by a clear.
+  // Index lines wait in a queue, the oldest of which is installed. An
+  // install takes three cycles, so six places hold the lines of a whole
+  // 8-beat index read. The index side holds while every place is taken, so
+  // no line is dropped but by a clear.
   assign lookup_busy = lookup_valid || stage_tag || stage_line || stage_select;
-  assign buffer_valid = queue_count != 2'd0;
-  assign install_ready = queue_count != 2'd2;
+  assign buffer_valid = queue_count != '0;
+  assign install_ready = queue_count != (PLACE_BITS + 1)'(PLACES);
   assign take_candidate = install_valid && !clear_pending;
   assign install_read = install_state == IDLE && buffer_valid && !lookup_busy;
   assign install_write = install_state == WRITE && !lookup_busy && !clear_pending;
 
   always_ff @(posedge clk) begin
     if (!rst_n || clear_pending) begin
-      queue_count <= 2'd0;
-      queue_write <= 1'b0;
-      queue_read <= 1'b0;
+      queue_count <= '0;
+      queue_write <= '0;
+      queue_read <= '0;
       install_state <= IDLE;
     end else begin
-      queue_count <= queue_count + 2'(take_candidate) - 2'(install_write);
-      queue_write <= queue_write ^ take_candidate;
-      queue_read <= queue_read ^ install_write;
+      queue_count <= queue_count + (PLACE_BITS + 1)'(take_candidate) - (PLACE_BITS + 1)'(install_write);
+      if (take_candidate) begin
+        queue_write <= queue_write == PLACE_BITS'(PLACES - 1) ? '0 : queue_write + 1'b1;
+      end
+      if (install_write) begin
+        queue_read <= queue_read == PLACE_BITS'(PLACES - 1) ? '0 : queue_read + 1'b1;
+      end
       case (install_state)
         IDLE: begin
           if (install_read) begin
@@ -183,8 +191,8 @@
 
   // INSTALL QUEUE
   // Each place has a clock gate of its own, so its flops need no load multiplexer.
-  logic [26:0]  queue_line [2];
-  logic [255:0] queue_data [2];
+  logic [26:0]  queue_line [2 ** PLACE_BITS];
+  logic [255:0] queue_data [2 ** PLACE_BITS];
   logic [26:0]  buffer_line;
   logic [255:0] buffer_data;
   logic [3:0]   present;
@@ -197,14 +205,14 @@
   assign buffer_set = buffer_line[5:0];
   assign buffer_tag = buffer_line[26:6];
 
-  for (genvar k = 0; k < 2; k++) begin : g_place
+  for (genvar k = 0; k < PLACES; k++) begin : g_place
     logic         place_clk;
     logic [26:0]  line;
     logic [255:0] data;
 
     tce_clock_gate u_place_gate (
       .clk         (clk),
-      .enable      ((take_candidate && queue_write == 1'(k)) || !rst_n),
+      .enable      ((take_candidate && queue_write == PLACE_BITS'(k)) || !rst_n),
       .test_enable (scan_en),
       .gated_clk   (place_clk)
     );
@@ -218,6 +226,12 @@
     assign queue_data[k] = data;
   end
 
+  // Place numbers past PLACES never occur, and reads there give zeros.
+  for (genvar k = PLACES; k < 2 ** PLACE_BITS; k++) begin : g_unused
+    assign queue_line[k] = '0;
+    assign queue_data[k] = '0;
+  end
+
   assign buffer_line = queue_line[queue_read];
   assign buffer_data = queue_data[queue_read];
 
--- a/rtl/tce_len_fifo.sv
+++ b/rtl/tce_len_fifo.sv
@@ -24,7 +24,12 @@
 
   localparam int ROWS = LEN_FIFO_DEPTH / 8;
   localparam int ROW_BITS = $clog2(ROWS);
-  localparam int POINTER_BITS = $clog2(LEN_FIFO_DEPTH);
+  localparam int POINTER_BITS = ROW_BITS + 3;
+
+  // The depth need not be a power of two, so the row wraps at ROWS.
+  function automatic logic [ROW_BITS-1:0] row_after(input logic [ROW_BITS-1:0] row);
+    return row == ROW_BITS'(ROWS - 1) ? '0 : row + 1'b1;
+  endfunction
 
   // Eight banks, so that a write of eight consecutive lengths touches each
   // bank once. Lengths below the shortest block are error codes.
@@ -53,7 +58,8 @@
   always_ff @(posedge clk) begin
     for (int b = 0; b < 8; b++) begin
       staged_length[b] <= push_lengths[7*(3'(push_low + bank_offset[b])) +: 7];
-      staged_row[b] <= write_pointer[POINTER_BITS-1:3] + ROW_BITS'(3'(b) < write_pointer[2:0]);
+      staged_row[b] <= 3'(b) < write_pointer[2:0] ? row_after(write_pointer[POINTER_BITS-1:3])
+                                                  : write_pointer[POINTER_BITS-1:3];
     end
   end
 
@@ -92,6 +98,10 @@
     end
   end
 
+  logic [3:0] write_bank_sum;
+
+  assign write_bank_sum = {1'b0, write_pointer[2:0]} + push_count;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       write_pointer <= '0;
@@ -99,8 +109,16 @@
       count <= '0;
       readable <= '0;
     end else begin
-      write_pointer <= write_pointer + POINTER_BITS'(push_count);
-      read_pointer <= read_pointer + POINTER_BITS'(read_go);
+      write_pointer[2:0] <= write_bank_sum[2:0];
+      if (write_bank_sum[3]) begin
+        write_pointer[POINTER_BITS-1:3] <= row_after(write_pointer[POINTER_BITS-1:3]);
+      end
+      if (read_go) begin
+        read_pointer[2:0] <= read_pointer[2:0] + 3'd1;
+        if (read_pointer[2:0] == 3'd7) begin
+          read_pointer[POINTER_BITS-1:3] <= row_after(read_pointer[POINTER_BITS-1:3]);
+        end
+      end
       count <= count + COUNT_BITS'(push_count) - COUNT_BITS'(read_go);
       readable <= readable + COUNT_BITS'(staged_count) - COUNT_BITS'(read_go);
     end
@@ -143,4 +161,11 @@
   assign el_err_format = flagged && out_word[0];
   assign el_err_bus = flagged && out_word[1];
 
+  // CHECKS
+  // The reservations of the fetch control keep the lengths within the depth.
+  // A length written beyond it would overwrite one not yet read. The count is
+  // unknown from power-up until the first reset, so the check waits for it.
+  lengths_never_overflow : assert property (@(posedge clk) disable iff (!rst_n)
+    !$isunknown({count, push_count, read_go}) |-> {1'b0, count} + (COUNT_BITS + 1)'(push_count) <= (COUNT_BITS + 1)'(LEN_FIFO_DEPTH) + (COUNT_BITS + 1)'(read_go));
+
 endmodule
--- a/rtl/tce_pkg.sv
+++ b/rtl/tce_pkg.sv
@@ -5,7 +5,7 @@
   localparam int READ_TAGS = 32;       // outstanding 256-byte reads, 16 to 32
   localparam int TAG_BITS = $clog2(READ_TAGS);
   localparam int AXI_ID_BITS = 5;
-  localparam int LEN_FIFO_DEPTH = 512; // block lengths held ahead of the expander
+  localparam int LEN_FIFO_DEPTH = 640; // block lengths held ahead of the expander
 
   // EXPAND COMMANDS
   localparam int CMD_TABLE_DEPTH = 12; // commands in flight, 8 to 16
--- a/rtl/tce_rd_sort.sv
+++ b/rtl/tce_rd_sort.sv
@@ -364,9 +364,13 @@
     end
   end
 
+  // Flagged lengths count as pushed too, or the stream lead would take them
+  // for stream already read and hold back the reads of the blocks before them.
   always_ff @(posedge clk) begin
+    if (b_go || generator_busy) begin
+      pushed_total <= (b_go && new_command ? '0 : pushed_total) + (COUNT_BITS + 1)'(push_count);
+    end
     if (b_go) begin
-      pushed_total <= (new_command ? '0 : pushed_total) + (COUNT_BITS + 1)'(pushed);
       index_line <= seen_index_line + 27'd1;
       if (index_good) begin
         known_beat <= last_beat_of(high_entry);
