--- a/rtl/tce_regs.sv
+++ b/rtl/tce_regs.sv
@@ -50,9 +50,33 @@
 
   localparam logic [31:0] ENGINE_ID = 32'h5443_4501;
 
+  // REGISTER FLOPS
+  logic       ctrl_id_per_tag;
+  logic       cache_clear_request;
+  logic [3:0] attr_arcache;
+  logic [2:0] attr_arprot;
+  logic [3:0] attr_awcache;
+  logic [2:0] attr_awprot;
+
+  // CORE CAPTURE
+  // Every register flop that the core reads is taken by one core flop of its
+  // own, with no reset and no logic in front, before it fans out. The register
+  // reset asserts at any moment, so a register flop can resolve late, and this
+  // gives it a whole core cycle to settle.
+  logic clear_captured;
+
+  always_ff @(posedge clk) begin
+    id_per_tag_req <= ctrl_id_per_tag;
+    clear_captured <= cache_clear_request;
+    arcache <= attr_arcache;
+    arprot <= attr_arprot;
+    awcache <= attr_awcache;
+    awprot <= attr_awprot;
+  end
+
   // CORE DOMAIN (clk)
-  // Completions are stretched to two core cycles so that exactly one or two
-  // register clock edges see each of them.
+  // Completions are stretched to two core cycles, which exactly one register
+  // clock edge sees.
   logic [3:0]  events;
   logic [3:0]  events_delayed;
   logic [3:0]  events_stretched;
@@ -62,14 +86,18 @@
   logic [31:0] cache_hits;
   logic [31:0] cache_miss;
   logic        clear_sampled;
-  logic        cache_clear_request;
 
   assign events = {exp_ev_error, cmp_ev_error, exp_ev_done, cmp_ev_done};
 
+  // No reset, as for the events themselves: a completion already transferred
+  // still sets its bits across a core reset.
+  always_ff @(posedge clk) begin
+    events_delayed <= events;
+    events_stretched <= events | events_delayed;
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      events_delayed <= 4'd0;
-      events_stretched <= 4'd0;
       status <= 3'd0;
       cmp_blocks <= 32'd0;
       exp_blocks <= 32'd0;
@@ -78,19 +106,25 @@
       clear_sampled <= 1'b0;
       cache_clear <= 1'b0;
     end else begin
-      events_delayed <= events;
-      events_stretched <= events | events_delayed;
       status <= {fetch_id_per_tag_active, exp_busy || fetch_busy, cmp_busy};
       cmp_blocks <= cmp_blocks + 32'(cmp_ev_block);
       exp_blocks <= exp_blocks + 32'(exp_ev_block);
       cache_hits <= cache_hits + 32'(fetch_ev_hit);
       cache_miss <= cache_miss + 32'(fetch_ev_miss);
-      clear_sampled <= cache_clear_request;
-      cache_clear <= cache_clear_request && !clear_sampled;
+      clear_sampled <= clear_captured;
+      cache_clear <= clear_captured && !clear_sampled;
     end
   end
 
   // REGISTER DOMAIN (reg_clk)
+  // The core reset asserts at any moment too, so the events pass one register
+  // flop each, with no reset, before they reach irq_status and irq.
+  logic [3:0] events_captured;
+
+  always_ff @(posedge reg_clk) begin
+    events_captured <= events_stretched;
+  end
+
   logic       write_byte0;
   logic       write_byte1;
   logic [3:0] irq_status;
@@ -104,34 +138,34 @@
 
   // A completion in the same cycle as the clearing write keeps its bit set.
   assign irq_clear = (write_byte0 && write_address == ADDR_IRQ_STATUS) ? write_data[3:0] : 4'd0;
-  assign irq_status_next = events_stretched | (irq_status & ~irq_clear);
+  assign irq_status_next = events_captured | (irq_status & ~irq_clear);
   assign irq_enable_next = (write_byte0 && write_address == ADDR_IRQ_ENABLE) ? write_data[3:0]
                                                                               : irq_enable;
 
   always_ff @(posedge reg_clk) begin
     if (!reg_rst_n) begin
-      id_per_tag_req <= 1'b0;
+      ctrl_id_per_tag <= 1'b0;
       cache_clear_request <= 1'b0;
       irq_status <= 4'd0;
       irq_enable <= 4'd0;
-      arcache <= 4'd3;
-      arprot <= 3'd0;
-      awcache <= 4'd3;
-      awprot <= 3'd0;
+      attr_arcache <= 4'd3;
+      attr_arprot <= 3'd0;
+      attr_awcache <= 4'd3;
+      attr_awprot <= 3'd0;
     end else begin
       cache_clear_request <= write_byte0 && write_address == ADDR_CTRL && write_data[1];
       irq_status <= irq_status_next;
       irq_enable <= irq_enable_next;
       if (write_byte0 && write_address == ADDR_CTRL) begin
-        id_per_tag_req <= write_data[0];
+        ctrl_id_per_tag <= write_data[0];
       end
       if (write_byte0 && write_address == ADDR_AXI_ATTR) begin
-        arcache <= write_data[3:0];
-        arprot <= write_data[6:4];
+        attr_arcache <= write_data[3:0];
+        attr_arprot <= write_data[6:4];
       end
       if (write_byte1 && write_address == ADDR_AXI_ATTR) begin
-        awcache <= write_data[11:8];
-        awprot <= write_data[14:12];
+        attr_awcache <= write_data[11:8];
+        attr_awprot <= write_data[14:12];
       end
     end
   end
@@ -150,11 +184,11 @@
   always_comb begin
     case (read_address)
       ADDR_ID:         read_data = ENGINE_ID;
-      ADDR_CTRL:       read_data = {31'd0, id_per_tag_req};
+      ADDR_CTRL:       read_data = {31'd0, ctrl_id_per_tag};
       ADDR_STATUS:     read_data = {29'd0, status};
       ADDR_IRQ_STATUS: read_data = {28'd0, irq_status};
       ADDR_IRQ_ENABLE: read_data = {28'd0, irq_enable};
-      ADDR_AXI_ATTR:   read_data = {17'd0, awprot, awcache, 1'b0, arprot, arcache};
+      ADDR_AXI_ATTR:   read_data = {17'd0, attr_awprot, attr_awcache, 1'b0, attr_arprot, attr_arcache};
       ADDR_CMP_BLOCKS: read_data = cmp_blocks;
       ADDR_EXP_BLOCKS: read_data = exp_blocks;
       ADDR_CACHE_HITS: read_data = cache_hits;
