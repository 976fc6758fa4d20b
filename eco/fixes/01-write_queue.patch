--- a/rtl/tce_wr_axi.sv
+++ b/rtl/tce_wr_axi.sv
@@ -1,6 +1,7 @@
 // AXI4 write master: port registers, burst descriptors, write responses and command retirement.
 module tce_wr_axi #(
-  parameter int DESC_DEPTH = 8,
+  parameter int DESC_DEPTH = 16,
+  parameter int ADDR_DEPTH = 8,
   parameter int MARK_DEPTH = 4,
   parameter int SLOT_BITS = 2
 ) (
@@ -45,11 +46,13 @@
 );
 
   localparam int DESC_BITS = $clog2(DESC_DEPTH);
+  localparam int ADDR_BITS = $clog2(ADDR_DEPTH);
   localparam int MARK_BITS = $clog2(MARK_DEPTH);
 
   // DESCRIPTORS
-  // One queue with separate read pointers for the address and the data channel.
-  logic [26:0]        store_addr [DESC_DEPTH];
+  // One queue with separate read pointers for the address and the data channel. Addresses get fewer places,
+  // because they pile up only while axi_awready is low, and the data channel needs more to run at full rate.
+  logic [26:0]        store_addr [ADDR_DEPTH];
   logic [2:0]         store_len [DESC_DEPTH];
   logic [4:0]         store_bytes [DESC_DEPTH];
   logic [DESC_BITS:0] put_ptr;
@@ -63,19 +66,21 @@
 
   always_ff @(posedge clk) begin
     if (desc_valid) begin
-      store_addr[put_ptr[DESC_BITS-1:0]] <= desc_addr;
+      store_addr[put_ptr[ADDR_BITS-1:0]] <= desc_addr;
       store_len[put_ptr[DESC_BITS-1:0]] <= desc_len;
       store_bytes[put_ptr[DESC_BITS-1:0]] <= desc_bytes;
     end
   end
 
+  // Room needs five free places on each side, because the room, advance and funnel beat registers and the open
+  // burst let a descriptor arrive in each of the five cycles from the one whose counts are sampled.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       put_ptr <= '0;
       desc_room <= 1'b0;
     end else begin
       put_ptr <= put_ptr + (DESC_BITS+1)'(desc_valid);
-      desc_room <= aw_used <= (DESC_BITS+1)'(DESC_DEPTH - 4) && w_used <= (DESC_BITS+1)'(DESC_DEPTH - 4);
+      desc_room <= aw_used <= (DESC_BITS+1)'(ADDR_DEPTH - 5) && w_used <= (DESC_BITS+1)'(DESC_DEPTH - 5);
     end
   end
 
@@ -111,7 +116,7 @@
 
   always_ff @(posedge clk) begin
     if (aw_issue) begin
-      axi_awaddr <= {store_addr[aw_head], 5'b0};
+      axi_awaddr <= {store_addr[aw_head[ADDR_BITS-1:0]], 5'b0};
       axi_awcache <= awcache;
       axi_awprot <= awprot;
     end
@@ -132,15 +137,34 @@
   logic [2:0]           w_beat;
   logic                 w_end;
   logic [31:0]          last_strobe;
+  logic                 w_moved;     // w_ptr moved on at the last edge
+  logic [2:0]           head_len;
+  logic [4:0]           head_bytes;
+  logic [2:0]           next_len;
+  logic [4:0]           next_bytes;
+  logic [2:0]           w_len;
+  logic [4:0]           w_bytes;
 
   assign w_head = w_ptr[DESC_BITS-1:0];
   assign w_load = !axi_wvalid || axi_wready;
   assign w_take = w_load && beat_valid;
-  assign w_end = w_beat == store_len[w_head];
   assign beat_ready = w_load;
   assign w_busy = axi_wvalid;
 
-  assign last_strobe = 32'hffff_ffff >> (5'd31 - store_bytes[w_head]);
+  // The head's length and bytes are read a cycle early, for the head and the one after it, to keep the
+  // queue's read mux off the strobe path. A descriptor's first beat comes two cycles after its push at the
+  // earliest, by when both copies hold it.
+  always_ff @(posedge clk) begin
+    head_len <= store_len[w_head];
+    head_bytes <= store_bytes[w_head];
+    next_len <= store_len[w_head + 1'b1];
+    next_bytes <= store_bytes[w_head + 1'b1];
+  end
+
+  assign w_len = w_moved ? next_len : head_len;
+  assign w_bytes = w_moved ? next_bytes : head_bytes;
+  assign w_end = w_beat == w_len;
+  assign last_strobe = 32'hffff_ffff >> (5'd31 - w_bytes);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -158,6 +182,14 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      w_moved <= 1'b0;
+    end else begin
+      w_moved <= w_take && w_end;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       w_ptr <= '0;
