--- a/tb/tce_tb_dma.svh
+++ b/tb/tce_tb_dma.svh
@@ -317,10 +317,8 @@
     if (reads.size() > tce_pkg::READ_TAGS - 3) begin
       report_failure($sformatf("expand %0d accepted with %0d reads outstanding", command.id, reads.size()));
     end
+    racing_ranges(command);
     expand_recent.push_back(command);
-    if (expand_recent.size() > 4) begin
-      void'(expand_recent.pop_front());
-    end
     expand_active.push_back(command);
     if (command.count > 0) begin
       expand_delivering.push_back(command);
@@ -370,6 +368,8 @@
     end
     command = expand_active.pop_front();
     command.done_cycle = cycle;
+    command.completed = 1'b1;
+    forget_completed();
     if (verbose) begin
       $display("cycle %0d: expand %0d completed, status %03b", cycle, dma_xrsp_id, dma_xrsp_status);
     end
@@ -399,6 +399,7 @@
     if (command.racing) begin
       return;
     end
+    check_reads_complete(command);
 
     // With faults of both kinds either one may stop the engine first, so bit 2 is then free.
     status_bus = command.read_bus_error;
--- a/tb/tce_tb_noc.svh
+++ b/tb/tce_tb_noc.svh
@@ -252,83 +252,87 @@
 
   // READ CHANNELS
 
-  task automatic check_stream_read(ExpandCmd owner, logic [31:0] address, int beats);
+  // READ OWNERSHIP
+
+  function automatic logic index_read(ExpandCmd command, logic [31:0] address);
+    return longint'(address) >= (command.index_low & ~64'h1f) && longint'(address) < command.index_high;
+  endfunction
+
+  // A stream read ahead of every index beat of its command marks a hit.
+  function automatic logic hit_read(ExpandCmd command, logic [31:0] address);
+    return !index_read(command, address) && !command.stream_read_seen && !command.index_data_seen;
+  endfunction
+
+  // Cycles in which the NoC held back an earlier read address do not count.
+  function automatic int hit_delay(ExpandCmd command);
+    return cycle - command.accept_cycle - (ar_stalls - command.accept_ar_stalls);
+  endfunction
+
+  function automatic string hit_fault(ExpandCmd owner, logic [31:0] address, int beats);
     longint nibble;
-    longint first_nibble;
-    longint last_nibble;
     logic [31:0] cached;
     logic covered;
     logic [31:0] line;
-    int hit_cycles;
 
-    // A stream read ahead of every index beat of its command marks a hit.
-    if (!owner.stream_read_seen && !owner.index_data_seen) begin
-      // Cycles in which the NoC held back an earlier read address do not count.
-      owner.hit = 1'b1;
-      hits++;
-      hit_cycles = cycle - owner.accept_cycle - (ar_stalls - owner.accept_ar_stalls);
-      if (hit_cycles > hit_cycles_most) begin
-        hit_cycles_most = hit_cycles;
-      end
-      if (hit_cycles > 8) begin
-        report_failure($sformatf("expand %0d: header hit took %0d cycles from acceptance to axi_arvalid, %0d without read-address stalls",
-                                 owner.id, cycle - owner.accept_cycle, hit_cycles));
-      end
+    if (hit_delay(owner) > 8) begin
+      return $sformatf("expand %0d: header hit took %0d cycles from acceptance to axi_arvalid, %0d without read-address stalls",
+                       owner.id, cycle - owner.accept_cycle, hit_delay(owner));
+    end
+    if (owner.racing) begin
+      return "";
+    end
 
-      line = (owner.index_addr + 32'(4 * owner.first)) & ~32'h1f;
-      if (owner.racing) begin
-        owner.stream_read_seen = 1'b1;
-        return;
-      end
-      if ((!line_arrival.exists(line) || line_arrival[line] < clear_low) && owner.accept_cycle > clear_high + 8) begin
-        report_failure($sformatf("expand %0d hit index line 0x%08h, which no read has brought since the cache was cleared",
-                                 owner.id, line));
-      end
+    line = (owner.index_addr + 32'(4 * owner.first)) & ~32'h1f;
+    if ((!line_arrival.exists(line) || line_arrival[line] < clear_low) && owner.accept_cycle > clear_high + 8) begin
+      return $sformatf("expand %0d hit index line 0x%08h, which no read has brought since the cache was cleared",
+                       owner.id, line);
+    end
 
-      covered = 1'b0;
-      cached = owner.index_addr + 32'(4 * owner.first);
-      for (int n = 0; n < beats; n++) begin
-        nibble = 2 * (longint'(address) + 32 * n - longint'(owner.stream_addr));
-        if (longint'(owner.entry[0]) >= nibble && longint'(owner.entry[0]) < nibble + 64) begin
+    covered = 1'b0;
+    cached = owner.index_addr + 32'(4 * owner.first);
+    for (int n = 0; n < beats; n++) begin
+      nibble = 2 * (longint'(address) + 32 * n - longint'(owner.stream_addr));
+      if (longint'(owner.entry[0]) >= nibble && longint'(owner.entry[0]) < nibble + 64) begin
+        covered = 1'b1;
+      end
+      if (memory.previous_entry.exists(cached)) begin
+        if (longint'(memory.previous_entry[cached]) >= nibble
+            && longint'(memory.previous_entry[cached]) < nibble + 64) begin
           covered = 1'b1;
         end
-        if (memory.previous_entry.exists(cached)) begin
-          if (longint'(memory.previous_entry[cached]) >= nibble
-              && longint'(memory.previous_entry[cached]) < nibble + 64) begin
-            covered = 1'b1;
-          end
-        end
       end
-      if (!covered) begin
-        report_failure($sformatf("expand %0d: first read after a hit, 0x%08h, does not hold block %0d",
-                                 owner.id, address, owner.first));
-      end
-      owner.stream_read_seen = 1'b1;
-      return;
     end
-    owner.stream_read_seen = 1'b1;
-    if (owner.racing) begin
-      return;
+    if (!covered) begin
+      return $sformatf("expand %0d: first read after a hit, 0x%08h, does not hold block %0d",
+                       owner.id, address, owner.first);
     end
+    return "";
+  endfunction
+
+  function automatic string stream_fault(ExpandCmd owner, logic [31:0] address, int beats);
+    longint nibble;
+    longint first_nibble;
+    longint last_nibble;
 
-    // other stream reads
+    if (owner.racing) begin
+      return "";
+    end
     first_nibble = longint'(owner.entry[0]);
     last_nibble = longint'(owner.entry[owner.valid_entries - 1]);
     for (int n = 0; n < beats; n++) begin
       nibble = 2 * (longint'(address) + 32 * n - longint'(owner.stream_addr));
       if (!overlaps(nibble, nibble + 64, first_nibble, last_nibble)) begin
-        report_failure($sformatf("expand %0d: stream read beat 0x%08h outside its blocks (nibbles %0d to %0d)",
-                                 owner.id, address + 32'(32 * n), first_nibble, last_nibble));
-        return;
+        return $sformatf("expand %0d: stream read beat 0x%08h outside its blocks (nibbles %0d to %0d)",
+                         owner.id, address + 32'(32 * n), first_nibble, last_nibble);
       end
       if (!owner.received_any
           || !overlaps(nibble, nibble + 64, longint'(owner.received_low), longint'(owner.received_high))) begin
-        report_failure($sformatf("expand %0d: stream read beat 0x%08h before index data placed it",
-                                 owner.id, address + 32'(32 * n)));
-        return;
+        return $sformatf("expand %0d: stream read beat 0x%08h before index data placed it",
+                         owner.id, address + 32'(32 * n));
       end
     end
-  endtask
+    return "";
+  endfunction
 
   // Marks a read's beats in the command's index or stream range. Returns 0 when a beat lies outside both.
   function automatic logic mark_read(ExpandCmd command, logic [31:0] address, int beats, logic mark,
@@ -357,21 +361,180 @@
     return 1'b1;
   endfunction
 
-  // A read belongs to the oldest recent command that it fits and that has not read those beats yet, else to the
-  // newest one. Reads of a command can reach the pins a few cycles after the next command is accepted.
-  function automatic ExpandCmd read_owner(logic [31:0] address, int beats);
+  // The rules of one command that a read breaks, empty when it keeps them all.
+  function automatic string read_fault(ExpandCmd command, logic [31:0] address, int beats);
     logic fresh;
-    ExpandCmd newest;
-    newest = null;
+    if (command.malformed) begin
+      return $sformatf("read of 0x%08h for malformed expand %0d", address, command.id);
+    end
+    if (command.racing && !mark_read(command, address, beats, 1'b0, fresh)) begin
+      return $sformatf("read of 0x%08h outside the index and stream of expand %0d", address, command.id);
+    end
+    if (index_read(command, address)) begin
+      for (int n = 0; n < beats && !command.racing; n++) begin
+        if (!overlaps(longint'(address) + 32 * n, longint'(address) + 32 * n + 32,
+                      longint'(command.index_low), longint'(command.index_high))) begin
+          return $sformatf("expand %0d: index read beat 0x%08h outside entries %0d to %0d",
+                           command.id, address + 32'(32 * n), command.first, command.first + command.count);
+        end
+      end
+      return "";
+    end
+    if (hit_read(command, address)) begin
+      return hit_fault(command, address, beats);
+    end
+    return stream_fault(command, address, beats);
+  endfunction
+
+  // Reads of several commands are out at once, and contiguous commands share index lines and stream beats at
+  // their seams. A read goes to the oldest command for which it is a legal header-hit read, else to the oldest for
+  // which it is legal and new, else legal. One that is legal for none is charged to the oldest whose ranges hold it.
+  function automatic ExpandCmd read_owner(logic [31:0] address, int beats);
+    ExpandCmd candidates [$];
+    logic legal [$];
+    logic fits [$];
+    logic fresh [$];
+    logic new_beats;
+
     foreach (expand_recent[n]) begin
-      if (expand_recent[n].accept_cycle < cycle) begin
-        newest = expand_recent[n];
-        if (mark_read(expand_recent[n], address, beats, 1'b0, fresh) && fresh) begin
-          return expand_recent[n];
+      if (!expand_recent[n].completed && expand_recent[n].accept_cycle < cycle) begin
+        candidates.push_back(expand_recent[n]);
+      end
+    end
+    for (int n = expand_recent.size() - 1; n >= 0; n--) begin
+      if (expand_recent[n].completed) begin
+        candidates.push_back(expand_recent[n]);
+      end
+    end
+    foreach (candidates[n]) begin
+      legal.push_back(read_fault(candidates[n], address, beats) == "");
+      fits.push_back(mark_read(candidates[n], address, beats, 1'b0, new_beats));
+      fresh.push_back(new_beats);
+    end
+
+    foreach (candidates[n]) begin
+      if (legal[n] && hit_read(candidates[n], address)) begin
+        return candidates[n];
+      end
+    end
+    foreach (candidates[n]) begin
+      if (legal[n] && fresh[n]) begin
+        return candidates[n];
+      end
+    end
+    foreach (candidates[n]) begin
+      if (legal[n]) begin
+        return candidates[n];
+      end
+    end
+    foreach (candidates[n]) begin
+      if (fits[n] && fresh[n]) begin
+        return candidates[n];
+      end
+    end
+    foreach (candidates[n]) begin
+      if (fits[n]) begin
+        return candidates[n];
+      end
+    end
+    return null;
+  endfunction
+
+  // Index reads leave in command order, because a command is taken only once every older one has issued its last
+  // index read. A command that has met a fault stops reading and is left out.
+  task automatic check_index_order(ExpandCmd owner, logic [31:0] address);
+    int unread;
+    foreach (expand_recent[n]) begin
+      if (expand_recent[n] == owner) begin
+        break;
+      end
+      if (!expand_recent[n].completed && !expand_recent[n].malformed && !expand_recent[n].racing
+          && expand_recent[n].fault_seen_cycle > cycle) begin
+        unread = 0;
+        foreach (expand_recent[n].index_beat_read[b]) begin
+          unread += !expand_recent[n].index_beat_read[b];
+        end
+        if (unread > 0) begin
+          report_failure($sformatf("expand %0d: first read 0x%08h raised while the older expand %0d had %0d index beats unread",
+                                   owner.id, address, expand_recent[n].id, unread));
         end
       end
     end
-    return newest;
+  endtask
+
+  task automatic claim_read(ExpandCmd owner, logic [31:0] address, int beats);
+    string fault;
+    logic fresh;
+
+    fault = read_fault(owner, address, beats);
+    if (owner.malformed) begin
+      report_failure(fault);
+      return;
+    end
+    if (!owner.read_any) begin
+      check_index_order(owner, address);
+    end
+    if (index_read(owner, address)) begin
+      ar_index = 1'b1;
+    end else if (hit_read(owner, address)) begin
+      owner.hit = 1'b1;
+      hits++;
+      if (hit_delay(owner) > hit_cycles_most) begin
+        hit_cycles_most = hit_delay(owner);
+      end
+    end
+    if (!ar_index) begin
+      owner.stream_read_seen = 1'b1;
+    end
+    void'(mark_read(owner, address, beats, 1'b1, fresh));
+    owner.read_any = 1'b1;
+    if (fault != "") begin
+      report_failure(fault);
+    end
+  endtask
+
+  // A command that met no fault has read every index and stream beat that it covers.
+  task automatic check_reads_complete(ExpandCmd command);
+    int missing;
+    if (command.malformed || command.racing || command.format_from < command.count || command.bus_fault
+        || command.read_bus_error) begin
+      return;
+    end
+    missing = 0;
+    foreach (command.index_beat_read[b]) begin
+      missing += !command.index_beat_read[b];
+    end
+    foreach (command.stream_beat_read[b]) begin
+      missing += !command.stream_beat_read[b];
+    end
+    if (missing > 0) begin
+      report_failure($sformatf("expand %0d completed with %0d of its index and stream beats never read by it",
+                               command.id, missing));
+    end
+  endtask
+
+  // Racing commands take their entries from a stream still being written, so only the address ranges that any
+  // compress of that many blocks could use hold their reads.
+  function automatic void racing_ranges(ExpandCmd command);
+    if (!command.racing || command.malformed) begin
+      return;
+    end
+    command.stream_low = longint'(command.stream_addr);
+    command.stream_high = (longint'(command.stream_addr) + 41 * (longint'(command.first) + command.count)) & ~64'h1f;
+    command.stream_beat_read = new[int'((command.stream_high - command.stream_low) >> 5) + 1];
+  endfunction
+
+  // Completed commands stay candidates for a few reads that reach the pins late.
+  function automatic void forget_completed();
+    int completed;
+    completed = 0;
+    foreach (expand_recent[n]) begin
+      completed += expand_recent[n].completed;
+    end
+    while (completed > 4 && expand_recent[0].completed) begin
+      void'(expand_recent.pop_front());
+      completed--;
+    end
   endfunction
 
   // reads raised up to 16 cycles after the register reset count as raised before it
@@ -410,7 +573,6 @@
 
   task automatic read_request_seen();
     ExpandCmd owner;
-    logic fresh;
     check_read_after_reset();
     if (axi_araddr == watch_address) begin
       watch_rise = cycle;
@@ -435,28 +597,14 @@
       report_failure($sformatf("arcache %0h arprot %0h, AXI_ATTR 0x%04h", axi_arcache, axi_arprot, attr_now));
     end
     if (owner == null) begin
-      report_failure($sformatf("read of 0x%08h before any expand command", axi_araddr));
-      return;
-    end
-    if (owner.malformed) begin
-      report_failure($sformatf("read of 0x%08h for malformed expand %0d", axi_araddr, owner.id));
-      return;
-    end
-
-    void'(mark_read(owner, axi_araddr, int'(axi_arlen[2:0]) + 1, 1'b1, fresh));
-    if (longint'(axi_araddr) >= (owner.index_low & ~64'h1f) && longint'(axi_araddr) < owner.index_high) begin
-      ar_index = 1'b1;
-      for (int n = 0; n <= int'(axi_arlen[2:0]) && !owner.racing; n++) begin
-        if (!overlaps(longint'(axi_araddr) + 32 * n, longint'(axi_araddr) + 32 * n + 32,
-                      longint'(owner.index_low), longint'(owner.index_high))) begin
-          report_failure($sformatf("expand %0d: index read beat 0x%08h outside entries %0d to %0d",
-                                   owner.id, axi_araddr + 32'(32 * n), owner.first, owner.first + owner.count));
-          break;
-        end
+      if (expand_recent.size() == 0) begin
+        report_failure($sformatf("read of 0x%08h before any expand command", axi_araddr));
+      end else begin
+        report_failure($sformatf("read of 0x%08h outside every expand command in flight", axi_araddr));
       end
-    end else begin
-      check_stream_read(owner, axi_araddr, int'(axi_arlen[2:0]) + 1);
+      return;
     end
+    claim_read(owner, axi_araddr, int'(axi_arlen[2:0]) + 1);
   endtask
 
   task automatic read_request_taken();
--- a/tb/tce_tb_records.svh
+++ b/tb/tce_tb_records.svh
@@ -52,6 +52,8 @@
     longint       stream_high;
     bit           index_beat_read [];
     bit           stream_beat_read [];
+    bit           read_any;        // some read was attributed to it
+    bit           completed;
 
     int           accept_cycle;
     int           accept_ar_stalls; // read-address stall cycles seen before acceptance
@@ -108,5 +110,5 @@
   CompressCmd compress_feeding [$];  // accepted and still owed raw blocks
   ExpandCmd   expand_active [$];     // accepted and not yet completed
   ExpandCmd   expand_delivering [$]; // accepted and still owing blocks
-  ExpandCmd   expand_recent [$];     // the last few expands accepted, newest last
+  ExpandCmd   expand_recent [$];     // in flight and the last few completed, in acceptance order
   int         last_progress = 0;     // cycle of the last transfer on any channel
