--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -159,6 +159,7 @@
   `include "tce_tb_rules.svh"
   `include "tce_tb_tests.svh"
   `include "tce_tb_overlap.svh"
+  `include "tce_tb_fixes.svh"
 
   // CORE CLOCK DOMAIN
 
@@ -210,6 +211,7 @@
       "funnel": begin
         test_funnel();
         test_write_stall();
+        test_write_backpressure();
       end
       "cases":    test_cases();
       "zmask":    test_zmask();
@@ -227,6 +229,8 @@
         test_errors();
         test_overlap_errors();
         test_index_faults();
+        test_interrupt_timing();
+        test_long_index_fault();
       end
       "resets": begin
         test_resets();
@@ -237,6 +241,9 @@
         test_overlap_malformed();
         test_overlap_lists();
       end
+      "write_backpressure": test_write_backpressure();
+      "interrupt_timing":   test_interrupt_timing();
+      "long_index_fault":   test_long_index_fault();
       "overlap_hits":      test_overlap_hits();
       "overlap_long":      test_overlap_long();
       "overlap_malformed": test_overlap_malformed();
--- a/tb/tce_tb_dma.svh
+++ b/tb/tce_tb_dma.svh
@@ -6,6 +6,9 @@
   int crsp_stall = 0;    // percent of cycles not ready
   int out_stall = 0;
   int xrsp_stall = 0;
+  int out_hold_at = -1;    // dma_out_ready falls when blocks_delivered reaches this
+  int out_hold_cycles = 0;
+  int out_hold_until = 0;
 
   // DMA STATE
 
@@ -517,8 +520,11 @@
     if (dma_out_valid && dma_out_ready) begin
       block_delivered();
       last_progress = cycle;
+      if (blocks_delivered == out_hold_at) begin
+        out_hold_until = cycle + out_hold_cycles;
+      end
     end
-    dma_out_ready <= !chance(out_stall);
+    dma_out_ready <= !chance(out_stall) && cycle >= out_hold_until;
 
     // expand completion
     if (dma_xrsp_valid && dma_xrsp_ready) begin
--- a/tb/tce_tb_fixes.svh
+++ b/tb/tce_tb_fixes.svh
@@ -0,0 +1,523 @@
+  // WRITE BACK-PRESSURE
+
+  logic gates_on = 1'b0;
+  int   gate_cycles = 0;         // cycles gated, and of them with ready high
+  int   gate_open_cycles = 0;
+  int   beats_waiting_most = 0;  // W beats held for an address, most seen
+  int   bursts_waiting_most = 0; // addresses held for their beats, most seen
+
+  // Ready of one write channel alternates between open and stalled spells of random length, so that the NoC
+  // holds the channel back for long stretches rather than single cycles. In an open spell ready is high in
+  // open_percent of the cycles.
+  task automatic gate_write_channel(logic data, int open_low, int open_high, int open_percent, int stall_low,
+                                    int stall_high);
+    logic stalled;
+    int   spell;
+
+    stalled = 1'b0;
+    while (gates_on) begin
+      spell = stalled ? $urandom_range(stall_high, stall_low) : $urandom_range(open_high, open_low);
+      if (data) begin
+        w_stall = stalled ? 100 : 100 - open_percent;
+      end else begin
+        aw_stall = stalled ? 100 : 100 - open_percent;
+      end
+      for (int n = 0; n < spell && gates_on; n++) begin
+        @(posedge clk);
+        gate_cycles++;
+        gate_open_cycles += data ? axi_wready : axi_awready;
+        if (write_beats.size() > beats_waiting_most) begin
+          beats_waiting_most = write_beats.size();
+        end
+        if (write_addresses.size() > bursts_waiting_most) begin
+          bursts_waiting_most = write_addresses.size();
+        end
+      end
+      stalled = !stalled;
+    end
+    aw_stall = 0;
+    w_stall = 0;
+  endtask
+
+  // The stream starts on the 256-byte boundary after the index of the command before, and the index on the
+  // 32-byte boundary after the largest stream that the command could write.
+  task automatic queue_packed(ref CompressCmd commands [$], ref logic [31:0] stream_addr,
+                              input logic [255:0] blocks [$], logic fp8);
+    logic [31:0] index_addr;
+
+    index_addr = (stream_addr + 32'(37 * blocks.size()) + 32'd31) & ~32'h1f;
+    commands.push_back(compress(stream_addr, index_addr, blocks, fp8));
+    stream_addr = (index_addr + 32'(4 * (blocks.size() + 1)) + 32'd255) & ~32'hff;
+  endtask
+
+  task automatic queue_packed_compresses(ref CompressCmd commands [$], input logic [31:0] base, int number,
+                                         int most_blocks);
+    logic [255:0] blocks [$];
+    logic [31:0]  stream_addr;
+    logic         fp8;
+
+    stream_addr = base;
+    for (int n = 0; n < number; n++) begin
+      fp8 = chance(50);
+      make_blocks(blocks, $urandom_range(most_blocks, 1), $urandom_range(2), fp8);
+      queue_packed(commands, stream_addr, blocks, fp8);
+    end
+  endtask
+
+  // memory against the model's stream and index
+  task automatic check_memory_image(CompressCmd command);
+    logic [7:0]  stored;
+    logic [31:0] entry;
+
+    for (int k = 0; k < command.image.byte_count(); k++) begin
+      stored = memory.byte_at(command.stream_addr + 32'(k));
+      if (stored !== command.image.stream_byte(k)) begin
+        report_failure($sformatf("compress %0d: memory at 0x%08h holds 0x%02h, stream byte %0d is 0x%02h",
+                                 command.id, command.stream_addr + 32'(k), stored, k, command.image.stream_byte(k)));
+        return;
+      end
+    end
+    for (int k = 0; k <= command.count; k++) begin
+      entry = memory.word(command.index_addr + 32'(4 * k));
+      if (entry !== command.image.entry[k]) begin
+        report_failure($sformatf("compress %0d: index entry %0d at 0x%08h holds %0d, expected %0d", command.id, k,
+                                 command.index_addr + 32'(4 * k), entry, command.image.entry[k]));
+        return;
+      end
+    end
+  endtask
+
+  task automatic check_writes_settled(string name);
+    if (write_addresses.size() > 0 || write_beats.size() > 0 || write_answers.size() > 0 || answer_shown != null) begin
+      report_failure($sformatf("%s: %0d write addresses without data, %0d beats without an address and %0d responses left when idle",
+                               name, write_addresses.size(), write_beats.size(),
+                               write_answers.size() + (answer_shown != null)));
+    end
+  endtask
+
+  task automatic run_write_backpressure(string name, logic data, logic [31:0] base, int number, int most_blocks,
+                                        int open_low, int open_high, int open_percent, int stall_low,
+                                        int stall_high);
+    CompressCmd commands [$];
+    ExpandCmd   expands [$];
+    int         start;
+    int         blocks_total;
+    int         wrong;
+
+    gate_cycles = 0;
+    gate_open_cycles = 0;
+    beats_waiting_most = 0;
+    bursts_waiting_most = 0;
+    start = cycle;
+    queue_packed_compresses(commands, base, number, most_blocks);
+    gates_on = 1'b1;
+    fork
+      gate_write_channel(data, open_low, open_high, open_percent, stall_low, stall_high);
+      begin
+        wait_idle();
+        gates_on = 1'b0;
+      end
+    join
+    b_gap = 0;
+    check_writes_settled(name);
+
+    blocks_total = 0;
+    foreach (commands[n]) begin
+      blocks_total += commands[n].count;
+      if (!commands[n].malformed) begin
+        check_memory_image(commands[n]);
+      end
+    end
+    $display("NOTE %s: %0d compresses of %0d blocks in %0d cycles, ready high in %0d of %0d gated cycles, at most %0d beats waiting for an address and %0d addresses for data",
+             name, commands.size(), blocks_total, cycle - start, gate_open_cycles, gate_cycles, beats_waiting_most,
+             bursts_waiting_most);
+
+    // expand what was written
+    overlap_setup(20, 60, 1'b0);
+    foreach (commands[n]) begin
+      expands.push_back(expand(commands[n].stream_addr, commands[n].index_addr, 0, commands[n].count, commands[n].fp8));
+    end
+    wait_idle();
+    foreach (expands[n]) begin
+      wrong = 0;
+      for (int k = 0; k < commands[n].count; k++) begin
+        wrong += (expands[n].expected[k] !== commands[n].blocks[k]);
+      end
+      if (wrong > 0 || expands[n].zero_from != commands[n].count) begin
+        report_failure($sformatf("%s: expand %0d of compress %0d gives %0d of %0d blocks unlike those compressed, zeros from block %0d",
+                                 name, expands[n].id, commands[n].id, wrong, commands[n].count, expands[n].zero_from));
+      end
+    end
+    overlap_restore();
+  endtask
+
+  // Pairs of a compress of 8 x lines blocks of 66 nibbles and a compress of one block. For up to four lines the
+  // long command's stream ends one beat past a 256-byte boundary, so its last two bursts, its last two index
+  // lines and the writes of the one-block command come in consecutive cycles.
+  task automatic queue_write_pairs(ref CompressCmd commands [$], input logic [31:0] base, int lines);
+    logic [255:0] blocks [$];
+    logic [31:0]  stream_addr;
+    logic         fp8;
+
+    stream_addr = base;
+    for (int pair = 0; pair < 2; pair++) begin
+      fp8 = chance(50);
+      blocks.delete();
+      for (int k = 0; k < 8 * lines; k++) begin
+        blocks.push_back(BlockFormat::block_of_length(66, fp8));
+      end
+      queue_packed(commands, stream_addr, blocks, fp8);
+      make_blocks(blocks, 1, 2, fp8);
+      queue_packed(commands, stream_addr, blocks, fp8);
+    end
+  endtask
+
+  // One channel's ready is held low for WRITE_HOLD cycles from a set delay after the pairs are queued. The
+  // delay steps by one cycle across about the time of one pair of 32 and 1 blocks, so that holds start at
+  // every point of the command ends.
+  localparam int WRITE_HOLD = 150;
+  localparam int WRITE_HOLD_STARTS = 49;
+
+  task automatic run_write_holds(string name, logic data, logic [31:0] base, int lines);
+    CompressCmd commands [$];
+    int         start;
+    int         errors_before;
+    int         holds;
+
+    start = cycle;
+    holds = 0;
+    for (int delay = 0; delay < WRITE_HOLD_STARTS; delay++) begin
+      errors_before = errors;
+      commands.delete();
+      queue_write_pairs(commands, base + 32'(delay) * 32'h1_0000, lines);
+      fork
+        begin
+          wait_cycles(delay);
+          if (data) begin
+            w_stall = 100;
+          end else begin
+            aw_stall = 100;
+          end
+          wait_cycles(WRITE_HOLD);
+          aw_stall = 0;
+          w_stall = 0;
+        end
+        wait_idle();
+      join
+      check_writes_settled(name);
+      foreach (commands[n]) begin
+        check_memory_image(commands[n]);
+      end
+      holds++;
+
+      // The first failure ends the series, because the writes it lost leave the NoC model out of step.
+      if (errors > errors_before) begin
+        report_failure($sformatf("%s: hold from %0d cycles after compresses %0d, %0d, %0d and %0d were queued, of %0d, 1, %0d and 1 blocks",
+                                 name, delay, commands[0].id, commands[1].id, commands[2].id, commands[3].id,
+                                 8 * lines, 8 * lines));
+        break;
+      end
+    end
+    $display("NOTE %s: %0d of %0d holds of %0d cycles on pairs of %0d and 1 blocks in %0d cycles", name, holds,
+             WRITE_HOLD_STARTS, WRITE_HOLD, 8 * lines, cycle - start);
+  endtask
+
+  task automatic test_write_backpressure();
+    cycle_limit = cycle + 60000;
+    set_backpressure(0);
+
+    // address channel held while the command ends come
+    run_write_holds("address holds", 1'b0, 32'h1b00_0000, 4);
+
+    // data channel held while the command ends come
+    run_write_holds("data holds", 1'b1, 32'h1c00_0000, 3);
+
+    // address channel open in about 40% of the cycles, data always ready, responses a few cycles after the data
+    run_write_backpressure("address stalls", 1'b0, 32'h1980_0000, 120, 23, 10, 77, 100, 10, 120);
+
+    // data channel open half the time, addresses always taken, slow responses
+    b_gap = 85;
+    run_write_backpressure("data stalls", 1'b1, 32'h1a00_0000, 24, 120, 5, 200, 100, 5, 200);
+    check_counters();
+  endtask
+
+  // INTERRUPT TIMING
+
+  // A done or error bit and irq must not be set at or before the edge that transfers the completion at the DMA
+  // pins, and must be set by the third rising edge of reg_clk after it. Cycles count rising edges of clk.
+  logic       irq_watch = 1'b0;
+  logic       irq_after [int];     // irq as each edge left it
+  int         register_edges [$];
+  int         read_edge [$];       // edge that registered the data of each IRQ_STATUS read
+  logic [3:0] read_value [$];
+  logic       rdata_shown = 1'b0;   // axil_rvalid seen for the read not yet transferred
+  int         rdata_edge;
+
+  // An edge samples what the edge before it left, so the sample at edge n is the state after edge n - 1.
+  // Read data first seen at a reg_clk edge was registered at the reg_clk edge before.
+  always @(posedge clk) begin
+    if (irq_watch) begin
+      irq_after[cycle - 1] = irq;
+    end
+  end
+
+  always @(posedge reg_clk) begin
+    if (irq_watch) begin
+      if (axil_rvalid === 1'b1 && !rdata_shown) begin
+        rdata_shown = 1'b1;
+        rdata_edge = register_edges.size() > 0 ? register_edges[$] : cycle - 2;
+      end
+      if (axil_rvalid === 1'b1 && axil_rready === 1'b1) begin
+        read_edge.push_back(rdata_edge);
+        read_value.push_back(axil_rdata[3:0]);
+        rdata_shown = 1'b0;
+      end
+      register_edges.push_back(cycle);
+    end else begin
+      rdata_shown = 1'b0;
+    end
+  end
+
+  task automatic watch_interrupts();
+    logic [31:0] value;
+
+    irq_after.delete();
+    register_edges.delete();
+    read_edge.delete();
+    read_value.delete();
+    while (irq_watch) begin
+      reg_read(REG_IRQ_STATUS, value);
+    end
+  endtask
+
+  task automatic clear_interrupts();
+    reg_write(REG_IRQ_ENABLE, 32'h0000_000f);
+    reg_write(REG_IRQ_STATUS, 32'h0000_000f);
+    irq_expected = 4'd0;
+    reg_expect(REG_IRQ_STATUS, 32'h0000_000f, 32'h0);
+    repeat (2) @(posedge reg_clk);
+    if (irq !== 1'b0) begin
+      report_failure("irq high with IRQ_STATUS cleared");
+    end
+  endtask
+
+  task automatic judge_interrupts(string name, int transfer, logic [3:0] bits);
+    int bound;
+    int edges_after;
+    int irq_from;
+    int shown_from;
+    int reads_before;
+    int reads_after;
+    logic early;
+    logic late;
+
+    // third reg_clk edge after the transfer
+    bound = -1;
+    edges_after = 0;
+    foreach (register_edges[n]) begin
+      if (register_edges[n] > transfer && bound < 0) begin
+        edges_after++;
+        if (edges_after == 3) begin
+          bound = register_edges[n];
+        end
+      end
+    end
+    if (bound < 0 || !irq_after.exists(bound)) begin
+      report_failure($sformatf("%s: the watch ended before the third reg_clk edge after the transfer at cycle %0d",
+                               name, transfer));
+      return;
+    end
+
+    // irq
+    irq_from = -1;
+    foreach (irq_after[edge_number]) begin
+      if (irq_after[edge_number] === 1'b1 && irq_from < 0) begin
+        irq_from = edge_number;
+      end
+    end
+    if (irq_from >= 0 && irq_from <= transfer) begin
+      report_failure($sformatf("%s: irq high after cycle %0d, %0d cycles before the completion's transfer at cycle %0d",
+                               name, irq_from, transfer - irq_from, transfer));
+    end
+    if (irq_after[bound] !== 1'b1) begin
+      report_failure($sformatf("%s: irq low after cycle %0d, the third reg_clk edge after the transfer at cycle %0d",
+                               name, bound, transfer));
+    end
+
+    // IRQ_STATUS reads
+    early = 1'b0;
+    late = 1'b0;
+    reads_before = 0;
+    reads_after = 0;
+    shown_from = -1;
+    foreach (read_value[n]) begin
+      if (read_edge[n] <= transfer) begin
+        reads_before++;
+        if ((read_value[n] & bits) != 4'd0 && !early) begin
+          early = 1'b1;
+          report_failure($sformatf("%s: IRQ_STATUS read %04b in data registered at cycle %0d, %0d cycles before the completion's transfer at cycle %0d",
+                                   name, read_value[n], read_edge[n], transfer - read_edge[n], transfer));
+        end
+      end
+      if (read_edge[n] > bound) begin
+        reads_after++;
+        if ((read_value[n] & bits) != bits && !late) begin
+          late = 1'b1;
+          report_failure($sformatf("%s: IRQ_STATUS read %04b in data registered at cycle %0d, after the third reg_clk edge after the transfer at cycle %0d, expected bits %04b",
+                                   name, read_value[n], read_edge[n], transfer, bits));
+        end
+      end
+      if ((read_value[n] & ~bits) != 4'd0) begin
+        report_failure($sformatf("%s: IRQ_STATUS read %04b, only %04b may be set", name, read_value[n], bits));
+      end
+      if (shown_from < 0 && (read_value[n] & bits) == bits) begin
+        shown_from = read_edge[n];
+      end
+    end
+    if (reads_before < 4 || reads_after < 1) begin
+      report_failure($sformatf("%s: %0d IRQ_STATUS reads registered by the transfer and %0d after the bound, at least 4 and 1 needed",
+                               name, reads_before, reads_after));
+    end
+    $display("NOTE %s: transfer at cycle %0d, third reg_clk edge at %0d, irq high after cycle %0d, bits %04b first read in data registered at cycle %0d, %0d IRQ_STATUS reads",
+             name, transfer, bound, irq_from, bits, shown_from, read_value.size());
+  endtask
+
+  // dma_crsp_ready is low from before the completion is offered until hold cycles after.
+  task automatic interrupt_compress(logic faulty, int hold);
+    logic [255:0] blocks [$];
+    CompressCmd   command;
+    error_range_t range;
+    string        name;
+    int           offered;
+
+    name = $sformatf("compress%s, %0d-cycle hold", faulty ? " with an error response" : "", hold);
+    clear_interrupts();
+    crsp_stall = 100;
+    make_blocks(blocks, 5, 2, 1'b0);
+    if (faulty) begin
+      range.low = 32'ha100_0000;
+      range.high = 32'ha100_001f;
+      range.response = 2'b10;
+      write_errors.push_back(range);
+    end
+    command = compress(32'ha100_0000, 32'ha900_0000, blocks, 1'b0);
+    irq_watch = 1'b1;
+    fork
+      watch_interrupts();
+      begin
+        while (!crsp_seen) begin
+          @(posedge clk);
+        end
+        offered = crsp_rise;
+        wait_cycles(hold);
+        crsp_stall = 0;
+        wait_idle();
+        wait_cycles(24);
+        irq_watch = 1'b0;
+      end
+    join
+    write_errors.delete();
+    if (command.done_cycle < offered + hold) begin
+      report_failure($sformatf("%s: completion offered at cycle %0d taken at cycle %0d, before the %0d cycles of the stall",
+                               name, offered, command.done_cycle, hold));
+    end
+    judge_interrupts(name, command.done_cycle, faulty ? 4'b0101 : 4'b0001);
+  endtask
+
+  // dma_out_ready is low from the ninth block for hold cycles, dma_xrsp_ready high.
+  task automatic interrupt_expand(logic faulty, int hold);
+    logic [255:0] blocks [$];
+    StreamImage   image;
+    ExpandCmd     command;
+    error_range_t range;
+    string        name;
+
+    name = $sformatf("expand%s, %0d-cycle hold", faulty ? " with an error response" : "", hold);
+    clear_interrupts();
+    make_blocks(blocks, 10, 2, 1'b0);
+    image = preload(32'ha200_0000, 32'haa00_0000, blocks, 1'b0);
+    if (faulty) begin
+      range.low = (32'ha200_0000 + (image.entry[4] >> 1)) & ~32'h1f;
+      range.high = range.low + 32'h1f;
+      range.response = 2'b11;
+      read_errors.push_back(range);
+    end
+    out_hold_at = blocks_delivered + 8;
+    out_hold_cycles = hold;
+    command = expand(32'ha200_0000, 32'haa00_0000, 0, 10, 1'b0);
+    irq_watch = 1'b1;
+    fork
+      watch_interrupts();
+      begin
+        wait_idle();
+        wait_cycles(24);
+        irq_watch = 1'b0;
+      end
+    join
+    read_errors.delete();
+    out_hold_at = -1;
+    if (command.last_out_cycle < out_hold_until) begin
+      report_failure($sformatf("%s: last block taken at cycle %0d, before dma_out_ready rose at cycle %0d", name,
+                               command.last_out_cycle, out_hold_until));
+    end
+    judge_interrupts(name, command.done_cycle, faulty ? 4'b1010 : 4'b0010);
+  endtask
+
+  // The holds step by one cycle, so that the transfer falls on both phases of reg_clk and at several points
+  // between IRQ_STATUS reads.
+  task automatic test_interrupt_timing();
+    cycle_limit = cycle + 40000;
+    set_backpressure(0);
+    for (int step = 0; step < 4; step++) begin
+      interrupt_compress(1'b0, 200 + step);
+      interrupt_compress(1'b1, 200 + step);
+      interrupt_expand(1'b0, 200 + step);
+      interrupt_expand(1'b1, 200 + step);
+    end
+    reg_write(REG_IRQ_STATUS, 32'h0000_000f);
+    irq_expected = 4'd0;
+  endtask
+
+  // LONG EXPAND PAST A LONG BLOCK
+
+  // A compressed stream of 3,200 blocks of mixed widths whose entry 1501 is raised, so that block 1500 is 200
+  // nibbles long, expanded from block 0 to 3,071 with one read ID at 213 cycles. The zero-mask stream runs only
+  // where the revision takes the mode, which the model's malformed flag shows.
+  task automatic test_long_index_fault();
+    logic [255:0] blocks [$];
+    CompressCmd   command;
+    ExpandCmd     long_expand;
+    logic [31:0]  stream_addr;
+    logic [31:0]  index_addr;
+    int           bound;
+
+    for (int zmask = 0; zmask < 2; zmask++) begin
+      cycle_limit = cycle + 12000;
+      set_backpressure(0);
+      stream_addr = 32'hf000_0000 + 32'(zmask) * 32'h0100_0000;
+      index_addr = 32'hf800_0000 + 32'(zmask) * 32'h0100_0000;
+      make_blocks(blocks, 3200, 2, 1'b0);
+      command = compress(stream_addr, index_addr, blocks, 1'b0, 1'(zmask));
+      wait_idle();
+      if (command.malformed) begin
+        $display("NOTE long expand past a long block: the zero-mask mode is malformed in this revision");
+        continue;
+      end
+
+      poke_word(index_addr + 32'd4 * 32'd1501, command.image.entry[1500] + 32'd200);
+      overlap_setup(213, 213, 1'b0);
+      bound = 2 * 3072 + 4 * 213;
+      cycle_limit = cycle + bound;
+      long_expand = expand(stream_addr, index_addr, 0, 3072, 1'b0, 1'(zmask));
+      wait_idle(1000);
+      $display("NOTE expand of 3072 blocks%s with block 1500 200 nibbles long took %0d cycles, bound %0d",
+               zmask ? " in the zero-mask mode" : "", long_expand.done_cycle - long_expand.accept_cycle, bound);
+      if (long_expand.format_from != 1500 || long_expand.zero_from != 1500) begin
+        report_failure($sformatf("expand %0d: the raised entry was meant to fail block 1500 first, not %0d",
+                                 long_expand.id, long_expand.format_from));
+      end
+      poke_word(index_addr + 32'd4 * 32'd1501, command.image.entry[1501]);
+      overlap_restore();
+    end
+    check_counters();
+  endtask
