diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -36,13 +36,13 @@
   "clocks": [
     {
       "port": "clk",
-      "period_ns": 0.941,
-      "target_ns": 0.941
+      "period_ns": 0.833,
+      "target_ns": 0.833
     },
     {
       "port": "reg_clk",
-      "period_ns": 1.882,
-      "target_ns": 1.882
+      "period_ns": 1.666,
+      "target_ns": 1.666
     }
   ],
   "reset": {
diff -ruN a/tb/tce_tb.sv b/tb/tce_tb.sv
--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -137,7 +137,7 @@
     clk = 1'b0;
     reg_clk = 1'b0;
     if (!$value$plusargs("period_ns=%f", period_ns)) begin
-      period_ns = 0.941;
+      period_ns = 0.833;
     end
     period_ps = $rtoi(period_ns * 1000.0 + 0.5);
     high_ns = real'(period_ps / 2) / 1000.0;
@@ -203,7 +203,7 @@
 
     power_up();
 
-    // Sign-off takes twelve runs at most, so each overlap case follows the 1.0 test of a run on its subject.
+    // Sign-off takes twelve runs at most, so each case added after 1.0 follows the 1.0 test of a run on its subject.
     case (test_name)
       "workload": test_workload();
       "random":   test_random();
@@ -222,10 +222,12 @@
         test_overlap_hits();
         test_overlap_long();
         test_overlap_lone();
+        test_length_room();
       end
       "errors": begin
         test_errors();
         test_overlap_errors();
+        test_index_faults();
       end
       "resets": begin
         test_resets();
@@ -245,6 +247,8 @@
       "write_stall":       test_write_stall();
       "overlap_lists":     test_overlap_lists();
       "overlap_lone":      test_overlap_lone();
+      "length_room":       test_length_room();
+      "index_faults":      test_index_faults();
       "order":    test_order();
       default:    report_failure($sformatf("unknown test %s", test_name));
     endcase
diff -ruN a/tb/tce_tb_noc.svh b/tb/tce_tb_noc.svh
--- a/tb/tce_tb_noc.svh
+++ b/tb/tce_tb_noc.svh
@@ -5,8 +5,9 @@
   int   ar_stall = 0;
   int   b_gap = 0;               // percent of cycles withheld
   int   r_gap = 0;
-  int   latency_low = 213;       // cycles, 200 ns at 0.941 ns
-  int   latency_high = 213;
+  localparam int NOC_LATENCY = 240;  // cycles, 200 ns at 0.833 ns
+  int   latency_low = NOC_LATENCY;
+  int   latency_high = NOC_LATENCY;
   logic reorder = 1'b0;          // out-of-order returns by ID
   int   ar_hold = 0;             // cycles without axi_arready after each expand is accepted
   int   ar_hold_until = 0;
diff -ruN a/tb/tce_tb_overlap.svh b/tb/tce_tb_overlap.svh
--- a/tb/tce_tb_overlap.svh
+++ b/tb/tce_tb_overlap.svh
@@ -57,8 +57,8 @@
   task automatic overlap_restore();
     read_errors.delete();
     set_backpressure(0);
-    latency_low = 213;
-    latency_high = 213;
+    latency_low = NOC_LATENCY;
+    latency_high = NOC_LATENCY;
     reorder = 1'b0;
     reg_write(REG_CTRL, 32'h0000_0000);
     wait_cycles(16);
@@ -93,7 +93,7 @@
     void'(preload(32'he000_0000, 32'he800_0000, blocks, 1'b0));
 
     for (int pass = 0; pass < 2; pass++) begin
-      overlap_setup(pass ? 50 : 213, pass ? 400 : 213, pass[0]);
+      overlap_setup(pass ? 50 : NOC_LATENCY, pass ? 400 : NOC_LATENCY, pass[0]);
       warm_lines(32'he000_0000, 32'he800_0000, warm);
       most_in_flight = 0;
 
@@ -136,7 +136,7 @@
     void'(preload(32'he200_0000, 32'hea00_0000, blocks, 1'b0));
 
     for (int pass = 0; pass < 2; pass++) begin
-      overlap_setup(pass ? 100 : 213, pass ? 300 : 213, pass[0]);
+      overlap_setup(pass ? 100 : NOC_LATENCY, pass ? 300 : NOC_LATENCY, pass[0]);
       warm_lines(32'he200_0000, 32'hea00_0000, warm);
       most_in_flight = 0;
       long_expand = expand(32'he100_0000, 32'he900_0000, 0, 1024, 1'b0);
@@ -168,7 +168,7 @@
     void'(preload(32'he300_0000, 32'heb00_0000, blocks, 1'b0));
 
     for (int pass = 0; pass < 2; pass++) begin
-      overlap_setup(pass ? 50 : 213, pass ? 400 : 213, pass[0]);
+      overlap_setup(pass ? 50 : NOC_LATENCY, pass ? 400 : NOC_LATENCY, pass[0]);
       warm_lines(32'he300_0000, 32'heb00_0000, warm);
       most_in_flight = 0;
       void'(expand(32'he300_0000, 32'heb00_0000, 0, 20, 1'b0));
@@ -255,7 +255,7 @@
     poke_word(32'hed00_0000 + 32'd4 * 32'd215, image.entry[214] + 32'd5);
 
     for (int pass = 0; pass < 2; pass++) begin
-      overlap_setup(pass ? 50 : 213, pass ? 400 : 213, pass[0]);
+      overlap_setup(pass ? 50 : NOC_LATENCY, pass ? 400 : NOC_LATENCY, pass[0]);
       warm_lines(32'he500_0000, 32'hed00_0000, warm);
 
       address = 32'he500_0000 + (image.entry[120] >> 1);
@@ -332,7 +332,7 @@
     void'(preload(32'he600_0000, 32'hee00_0000, blocks, 1'b0));
 
     // core reset
-    overlap_setup(213, 213, 1'b0);
+    overlap_setup(NOC_LATENCY, NOC_LATENCY, 1'b0);
     warm_lines(32'he600_0000, 32'hee00_0000, warm);
     queue_mixed(32'he600_0000, 32'hee00_0000, 24);
     wait_table_full();
@@ -462,5 +462,206 @@
     end
     overlap_restore();
     check_counters();
+    check_cache_counters();
+  endtask
+
+  // INDEX READS AGAINST A FULL LENGTH FIFO
+
+  int lengths_most = 0;       // lengths raised by index reads and not yet delivered, most seen
+  int full_index_reads = 0;   // index reads raised with that figure within 64 of the length FIFO's depth
+
+  // dma_out is held low for hold cycles in every hold + open until the command completes.
+  task automatic gate_out(ExpandCmd command, int hold, int open);
+    for (int n = 0; !command.completed; n = (n + 1) % (hold + open)) begin
+      out_stall = (n < hold) ? 100 : 0;
+      @(posedge clk);
+    end
+    out_stall = 0;
+  endtask
+
+  // lengths that an index read brings, not counting the command's first entry
+  function automatic int index_read_lengths(ExpandCmd command, logic [31:0] address, int beats);
+    longint low;
+    longint high;
+    low = (longint'(address) - longint'(command.index_addr)) / 4;
+    high = low + 8 * beats;
+    if (low <= longint'(command.first)) begin
+      low = longint'(command.first) + 1;
+    end
+    if (high > longint'(command.first) + command.count + 1) begin
+      high = longint'(command.first) + command.count + 1;
+    end
+    return (high > low) ? int'(high - low) : 0;
+  endfunction
+
+  // The pins show the FIFO's fill from above: lengths raised less blocks delivered, which counts the blocks in
+  // the expander as well.
+  task automatic watch_lengths(ExpandCmd commands [$]);
+    int          counted [$];
+    int          raised;
+    int          delivered;
+    int          outstanding;
+    logic [31:0] address;
+    delivered = blocks_delivered;
+    raised = 0;
+    foreach (commands[n]) begin
+      counted.push_back(0);
+    end
+    while (!commands[$].completed) begin
+      @(posedge clk);
+      foreach (commands[n]) begin
+        for (; counted[n] < commands[n].read_address.size(); counted[n]++) begin
+          address = commands[n].read_address[counted[n]];
+          if (index_read(commands[n], address)) begin
+            outstanding = raised - (blocks_delivered - delivered);
+            if (outstanding >= tce_pkg::LEN_FIFO_DEPTH - 64) begin
+              full_index_reads++;
+            end
+            raised += index_read_lengths(commands[n], address, commands[n].read_beats[counted[n]]);
+          end
+        end
+      end
+      outstanding = raised - (blocks_delivered - delivered);
+      if (outstanding > lengths_most) begin
+        lengths_most = outstanding;
+      end
+    end
+  endtask
+
+  // Runs the commands with dma_out held low for four fifths of the time. They must complete within twice what the
+  // read channel needs for full-width blocks (41 bytes with the entry) at the given bytes a cycle, delivered only
+  // in the open fifth, and two round trips a command. The watchdog holds that bound.
+  task automatic run_gated(ExpandCmd commands [$], int channel);
+    int blocks;
+    int bound;
+    blocks = 0;
+    foreach (commands[n]) begin
+      blocks += commands[n].count;
+    end
+    bound = 2 * 5 * blocks * 41 / channel + 2 * NOC_LATENCY * commands.size();
+    cycle_limit = cycle + bound;
+    fork
+      gate_out(commands[$], 400, 100);
+      watch_lengths(commands);
+    join_none
+    wait_idle();
+    $display("NOTE %0d expands of %0d blocks in all with dma_out mostly low took %0d cycles, bound %0d",
+             commands.size(), blocks, commands[$].done_cycle - commands[0].accept_cycle, bound);
+  endtask
+
+  // With one read ID an index beat waits behind the stream beats issued before it, and those need the lengths
+  // already in the FIFO to drain. Every index read must therefore find room for its lengths before it is issued.
+  // Wide blocks keep the FIFO full while index reads follow each burst of blocks delivered, and a queue of
+  // shorter expands adds the first two index reads of each, issued back to back. The per-tag pass repeats this
+  // where index beats pass the parked stream beats, so that lengths beyond the room reach the FIFO at once. Reads
+  // then take about half the read channel.
+  // The blocks are 58 to 74 nibbles long at random, so that a length written over one not yet read shows in the
+  // data. With one width for all, only the FIFO's own assertion would see it.
+  task automatic test_length_room();
+    logic [255:0] blocks [$];
+    ExpandCmd     commands [$];
+
+    cycle_limit = cycle + 1000;
+    blocks.delete();
+    for (int k = 0; k < 3072; k++) begin
+      blocks.push_back(BlockFormat::block_of_length($urandom_range(74, 58), 1'b0));
+    end
+    void'(preload(32'hc000_0000, 32'hc800_0000, blocks, 1'b0));
+
+    for (int pass = 0; pass < 2; pass++) begin
+      overlap_setup(NOC_LATENCY, NOC_LATENCY, pass[0]);
+      lengths_most = 0;
+      full_index_reads = 0;
+
+      commands.delete();
+      commands.push_back(expand(32'hc000_0000, 32'hc800_0000, 0, 3072, 1'b0));
+      run_gated(commands, pass ? 16 : 32);
+      commands.delete();
+      for (int n = 0; n < 8; n++) begin
+        commands.push_back(expand(32'hc000_0000, 32'hc800_0000, 352 * n, 256, 1'b0));
+      end
+      run_gated(commands, pass ? 16 : 32);
+
+      $display("NOTE length FIFO with %s: at most %0d lengths raised and not delivered, %0d index reads raised within 64 of %0d",
+               pass ? "per-tag IDs" : "one ID", lengths_most, full_index_reads, tce_pkg::LEN_FIFO_DEPTH);
+      if (full_index_reads == 0) begin
+        report_failure($sformatf("no index read was raised with the length FIFO near full with %s",
+                                 pass ? "per-tag IDs" : "one ID"));
+      end
+    end
+    overlap_restore();
+    check_counters();
+    check_cache_counters();
+  endtask
+
+  // INDEX FAULTS IN LONG EXPANDS
+
+  // A fault in the index makes the flagged-length generator push the lengths of the rest of the command. The
+  // stream reads of the good blocks before the fault must still be issued, or the expander waits for their data
+  // with the FIFO full of flagged lengths. Each case runs alone, so that a hang shows at once as no progress.
+  task automatic run_index_fault(logic [31:0] stream_addr, logic [31:0] index_addr, int count, int faulty,
+                                 string fault);
+    ExpandCmd command;
+    int       bound;
+    int       first_faulty;
+
+    // Zero blocks leave at one a cycle, and the blocks before the fault and the round trips fit in the rest.
+    bound = 2 * count + 4 * NOC_LATENCY;
+    cycle_limit = cycle + bound;
+    command = expand(stream_addr, index_addr, 0, count, 1'b0);
+    wait_idle(1000);
+
+    first_faulty = (command.format_from < command.bus_from) ? command.format_from : command.bus_from;
+    $display("NOTE expand of %0d blocks with %s, first faulty block %0d, took %0d cycles, bound %0d", count, fault,
+             first_faulty, command.done_cycle - command.accept_cycle, bound);
+    if (first_faulty != faulty) begin
+      report_failure($sformatf("expand %0d with %s: the fault was meant to reach block %0d first, not %0d",
+                               command.id, fault, faulty, first_faulty));
+    end
+  endtask
+
+  task automatic test_index_faults();
+    logic [255:0] blocks [$];
+    StreamImage   wide;
+    StreamImage   mixed;
+    error_range_t range;
+    int           entries [3] = '{100, 700, 100};
+    int           counts [3] = '{3072, 3072, 800};
+    logic [31:0]  address;
+
+    make_blocks(blocks, 3072, 1, 1'b0);
+    wide = preload(32'hd400_0000, 32'hdc00_0000, blocks, 1'b0);
+    make_blocks(blocks, 3072, 2, 1'b0);
+    mixed = preload(32'hd600_0000, 32'hde00_0000, blocks, 1'b0);
+
+    for (int pass = 0; pass < 2; pass++) begin
+      overlap_setup(NOC_LATENCY, NOC_LATENCY, pass[0]);
+      $display("NOTE index faults with %s", pass ? "per-tag IDs" : "one ID");
+
+      // entry k made 5 nibbles past entry k - 1
+      foreach (entries[n]) begin
+        address = 32'hdc00_0000 + 32'd4 * 32'(entries[n]);
+        poke_word(address, wide.entry[entries[n] - 1] + 32'd5);
+        run_index_fault(32'hd400_0000, 32'hdc00_0000, counts[n], entries[n] - 1,
+                        $sformatf("entry %0d out of range", entries[n]));
+        poke_word(address, wide.entry[entries[n]]);
+      end
+
+      // The beat of entry 100 holds entries 96 to 103, so block 95 is the first it reaches.
+      range.low = (32'hdc00_0000 + 32'd4 * 32'd100) & ~32'h1f;
+      range.high = range.low + 32'h1f;
+      range.response = 2'b10;
+      read_errors.push_back(range);
+      run_index_fault(32'hd400_0000, 32'hdc00_0000, 3072, 95, "an error response on the index beat of entry 100");
+      read_errors.delete();
+
+      // mixed widths
+      address = 32'hde00_0000 + 32'd4 * 32'd60;
+      poke_word(address, mixed.entry[59] + 32'd5);
+      run_index_fault(32'hd600_0000, 32'hde00_0000, 3072, 59, "mixed widths and entry 60 out of range");
+      poke_word(address, mixed.entry[60]);
+    end
+    overlap_restore();
+    check_counters();
     check_cache_counters();
   endtask
diff -ruN a/tb/tce_tb_tests.svh b/tb/tce_tb_tests.svh
--- a/tb/tce_tb_tests.svh
+++ b/tb/tce_tb_tests.svh
@@ -683,8 +683,8 @@
       report_failure($sformatf("CACHE_HITS rose by %0d and CACHE_MISS by %0d, the pseudo-LRU order gives 384 and 512",
                                hits_after - hits_before, miss_after - miss_before));
     end
-    latency_low = 213;
-    latency_high = 213;
+    latency_low = NOC_LATENCY;
+    latency_high = NOC_LATENCY;
   endtask
 
   // one buffer rewritten twice
@@ -775,8 +775,8 @@
 
     // per-tag IDs in order
     reorder = 1'b0;
-    latency_low = 213;
-    latency_high = 213;
+    latency_low = NOC_LATENCY;
+    latency_high = NOC_LATENCY;
     void'(expand(32'h7000_0000, 32'h7800_0000, 500, 300, 1'b1));
     wait_idle();
 
@@ -931,8 +931,8 @@
     reg_write(REG_CTRL, 32'h0000_0000);
     reorder = 1'b0;
     out_stall = 0;
-    latency_low = 213;
-    latency_high = 213;
+    latency_low = NOC_LATENCY;
+    latency_high = NOC_LATENCY;
 
     read_errors.delete();
     void'(expand(32'h8300_0000, 32'h8c00_0000, 230, 60, 1'b0));
@@ -1069,8 +1069,8 @@
 
     reg_write(REG_CTRL, 32'h0000_0000);
     reorder = 1'b0;
-    latency_low = 213;
-    latency_high = 213;
+    latency_low = NOC_LATENCY;
+    latency_high = NOC_LATENCY;
     slow_low = 32'hffff_ffff;
     slow_high = 32'h0000_0000;
     read_errors = kept;
@@ -1331,8 +1331,8 @@
     $display("NOTE %0d reads after the register reset, all with ID 0", reads_after_reset);
     id_reset_cycle = -1;
     reorder = 1'b0;
-    latency_low = 213;
-    latency_high = 213;
+    latency_low = NOC_LATENCY;
+    latency_high = NOC_LATENCY;
     check_counters();
     check_cache_counters();
     check_interrupts(4'b0011);
