diff -ruN a/tb/tce_tb.sv b/tb/tce_tb.sv
--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -203,7 +203,7 @@
 
     power_up();
 
-    // Sign-off takes twelve runs at most, so each overlap case follows the 1.0 test of a run on its subject.
+    // Sign-off takes twelve runs at most, so each case added after 1.0 follows the 1.0 test of a run on its subject.
     case (test_name)
       "workload": test_workload();
       "random":   test_random();
@@ -226,6 +226,7 @@
       "errors": begin
         test_errors();
         test_overlap_errors();
+        test_index_faults();
       end
       "resets": begin
         test_resets();
@@ -245,6 +246,7 @@
       "write_stall":       test_write_stall();
       "overlap_lists":     test_overlap_lists();
       "overlap_lone":      test_overlap_lone();
+      "index_faults":      test_index_faults();
       "order":    test_order();
       default:    report_failure($sformatf("unknown test %s", test_name));
     endcase
diff -ruN a/tb/tce_tb_overlap.svh b/tb/tce_tb_overlap.svh
--- a/tb/tce_tb_overlap.svh
+++ b/tb/tce_tb_overlap.svh
@@ -464,3 +464,75 @@
     check_counters();
     check_cache_counters();
   endtask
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
+    bound = 2 * count + 4 * 213;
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
+      overlap_setup(213, 213, pass[0]);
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
+    check_cache_counters();
+  endtask
