--- a/tb/tce_tb.sv
+++ b/tb/tce_tb.sv
@@ -158,6 +158,7 @@ module tce_tb;
   `include "tce_tb_regs.svh"
   `include "tce_tb_rules.svh"
   `include "tce_tb_tests.svh"
+  `include "tce_tb_overlap.svh"
 
   // CORE CLOCK DOMAIN
 
@@ -168,6 +169,7 @@ module tce_tb;
       core_edges++;
     end
     check_core_reset_outputs();
+    note_overlap_cycle();
 
     if (!rst_n) begin
       dma_reset();
@@ -200,17 +202,41 @@ module tce_tb;
     void'($urandom(seed));
 
     power_up();
+
+    // Sign-off takes twelve runs at most, so each overlap case follows the 1.0 test of a run on its subject.
     case (test_name)
       "workload": test_workload();
       "random":   test_random();
       "funnel":   test_funnel();
       "cases":    test_cases();
       "zmask":    test_zmask();
-      "access":   test_access();
-      "latency":  test_latency();
-      "errors":   test_errors();
-      "resets":   test_resets();
-      "queue":    test_queue();
+      "access": begin
+        test_access();
+        test_overlap_installs();
+      end
+      "latency": begin
+        test_latency();
+        test_overlap_hits();
+        test_overlap_long();
+      end
+      "errors": begin
+        test_errors();
+        test_overlap_errors();
+      end
+      "resets": begin
+        test_resets();
+        test_overlap_resets();
+      end
+      "queue": begin
+        test_queue();
+        test_overlap_malformed();
+      end
+      "overlap_hits":      test_overlap_hits();
+      "overlap_long":      test_overlap_long();
+      "overlap_malformed": test_overlap_malformed();
+      "overlap_installs":  test_overlap_installs();
+      "overlap_errors":    test_overlap_errors();
+      "overlap_resets":    test_overlap_resets();
       "order":    test_order();
       default:    report_failure($sformatf("unknown test %s", test_name));
     endcase
--- a/tb/tce_tb_dma.svh
+++ b/tb/tce_tb_dma.svh
@@ -317,10 +317,8 @@
     if (reads.size() > tce_pkg::READ_TAGS - 3) begin
       report_failure($sformatf("expand %0d accepted with %0d reads outstanding", command.id, reads.size()));
     end
+    note_accepted(command);
     expand_recent.push_back(command);
-    if (expand_recent.size() > 4) begin
-      void'(expand_recent.pop_front());
-    end
     expand_active.push_back(command);
     if (command.count > 0) begin
       expand_delivering.push_back(command);
@@ -370,6 +368,12 @@
     end
     command = expand_active.pop_front();
     command.done_cycle = cycle;
+    command.completed = 1'b1;
+    if (!command.malformed && !command.racing) begin
+      settle_reads(command);
+    end
+    forget_completed();
+    note_hit_certainty(command);
     if (verbose) begin
       $display("cycle %0d: expand %0d completed, status %03b", cycle, dma_xrsp_id, dma_xrsp_status);
     end
@@ -399,6 +403,7 @@
     if (command.racing) begin
       return;
     end
+    check_reads_complete(command);
 
     // With faults of both kinds either one may stop the engine first, so bit 2 is then free.
     status_bus = command.read_bus_error;
@@ -542,6 +547,9 @@
     lookups = 0;
     malformed_expands = 0;
     hits = 0;
+    read_choices.delete();
+    uncertain_hits = 0;
+    uncertain_misses = 0;
     dma_ccmd_valid <= 1'b0;
     dma_in_valid <= 1'b0;
     dma_crsp_ready <= 1'b0;
--- a/tb/tce_tb_noc.svh
+++ b/tb/tce_tb_noc.svh
@@ -45,10 +45,18 @@
   int          watch_rise = 0;
 
   int          line_arrival [logic [31:0]];  // last clean return of each line
+  int          line_first [logic [31:0]];    // first clean return of each line since the last cache clear
   int          clear_low = 0;                // last cache clear, earliest
   int          clear_high = 0;               // last cache clear, latest
   int          hits = 0;
+  int          uncertain_hits = 0;           // hits counted that could have been misses
+  int          uncertain_misses = 0;         // misses counted that could have been hits
+  logic        mode_seen = 1'b0;             // read ID mode last seen by note_mode_hold
+  logic        mode_pending = 1'b0;          // a mode change waits for the outstanding reads
+  int          mode_held = 0;                // cycles with a mode change pending
   int          hit_cycles_most = 0;
+  ReadChoice   read_choices [$];             // reads that another command could have made, oldest first
+  ReadChoice   last_choice;                  // the one of the read just attributed, or null
   int          read_bytes = 0;
   int          read_first_cycle = 0;
   int          read_last_cycle = 0;
@@ -252,83 +260,94 @@
 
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
+  // Cycles in which the NoC held back an earlier read address do not count, nor cycles in which a change of the
+  // read ID mode held back new reads.
+  function automatic int hit_delay(ExpandCmd command);
+    return cycle - command.accept_cycle - (ar_stalls - command.accept_ar_stalls) - (mode_held - command.accept_held);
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
+
+    // The lookup reads the tags after the command register, and an install takes longer than that.
+    if (owner.accept_cycle > clear_high + 8 && line_first[line] > owner.accept_cycle + 2) begin
+      return $sformatf("expand %0d taken at cycle %0d hit index line 0x%08h, which first came back at cycle %0d",
+                       owner.id, owner.accept_cycle, line, line_first[line]);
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
-      end
-      if (!covered) begin
-        report_failure($sformatf("expand %0d: first read after a hit, 0x%08h, does not hold block %0d",
-                                 owner.id, address, owner.first));
       end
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
 
-    // other stream reads
+  function automatic string stream_fault(ExpandCmd owner, logic [31:0] address, int beats);
+    longint nibble;
+    longint first_nibble;
+    longint last_nibble;
+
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
@@ -357,21 +376,324 @@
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
+  // Reads of several commands are out at once, and contiguous or overlapping commands share index lines and
+  // stream beats. A read that only one command can have made is that command's. Otherwise it goes to the oldest
+  // command for which it is legal and new, else legal, and one legal for none is charged to the oldest whose
+  // ranges hold it. A read that is both an older command's stream read and a younger command's header-hit read
+  // can be either, so the younger command's hit or miss is marked uncertain for CACHE_HITS.
+  function automatic ExpandCmd read_owner(logic [31:0] address, int beats);
+    ExpandCmd candidates [$];
+    logic legal [$];
+    logic fits [$];
+    logic fresh [$];
+    logic new_beats;
+    int makers;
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
+
+    // Commands in flight that could have made this read. A command that already read its beats would only read
+    // them again after a stale cache line, so it does not count.
+    makers = 0;
+    foreach (candidates[n]) begin
+      legal.push_back(read_fault(candidates[n], address, beats) == "");
+      fits.push_back(mark_read(candidates[n], address, beats, 1'b0, new_beats));
+      fresh.push_back(new_beats);
+      makers += legal[n] && fresh[n] && !candidates[n].completed;
+    end
+
+    last_choice = null;
+    foreach (candidates[n]) begin
+      if (legal[n] && fresh[n] && !candidates[n].completed && makers == 1) begin
+        return candidates[n];
+      end
+      if (legal[n] && hit_read(candidates[n], address) && makers > 1) begin
+        candidates[n].hit_uncertain = 1'b1;
+      end
+    end
+    foreach (candidates[n]) begin
+      if (legal[n] && fresh[n]) begin
+        if (makers > 1) begin
+          last_choice = new();
+          last_choice.owner = candidates[n];
+          last_choice.address = address;
+          last_choice.beats = beats;
+          foreach (candidates[m]) begin
+            if (m != n && legal[m] && fresh[m] && !candidates[m].completed) begin
+              last_choice.others.push_back(candidates[m]);
+              last_choice.other_hit.push_back(hit_read(candidates[m], address));
+              last_choice.other_delay.push_back(hit_delay(candidates[m]));
+            end
+          end
+        end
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
+        end
+      end
+    end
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
+    owner.read_address.push_back(address);
+    owner.read_beats.push_back(beats);
+    if (last_choice != null) begin
+      read_choices.push_back(last_choice);
+    end
+    if (fault != "") begin
+      report_failure(fault);
+    end
+  endtask
+
+  // The engine holds new reads from a change of the read ID mode until no read is outstanding. A hit taken
+  // just before may then show no early read at all, so its hit is uncertain.
+  function automatic void note_mode_hold();
+    if (id_mode !== mode_seen) begin
+      mode_seen = id_mode;
+      mode_pending = 1'b1;
+    end
+    if (!mode_pending) begin
+      return;
+    end
+    mode_held++;
+    foreach (expand_active[n]) begin
+      if (!expand_active[n].malformed && cycle <= expand_active[n].accept_cycle + 8) begin
+        expand_active[n].hit_uncertain = 1'b1;
+      end
+    end
+    if (reads.size() == 0 && !ar_seen) begin
+      mode_pending = 1'b0;
+    end
+  endfunction
+
+  function automatic void note_hit_certainty(ExpandCmd command);
+    if (command.hit_uncertain && command.hit) begin
+      uncertain_hits++;
+    end else if (command.hit_uncertain) begin
+      uncertain_misses++;
+    end
+  endfunction
+
+  // True when the command's reads other than the one at index skip cover every beat of its own that a read of
+  // address and beats holds.
+  function automatic logic covered_without(ExpandCmd command, logic [31:0] address, int beats, int skip);
+    longint beat;
+    logic held;
+    logic fresh;
+    for (int n = 0; n < beats; n++) begin
+      beat = (longint'(address) >> 5) + n;
+      if (mark_read(command, 32'(beat << 5), 1, 1'b0, fresh)) begin
+        held = 1'b0;
+        foreach (command.read_address[r]) begin
+          if (r != skip && beat >= (longint'(command.read_address[r]) >> 5)
+              && beat < (longint'(command.read_address[r]) >> 5) + command.read_beats[r]) begin
+            held = 1'b1;
+          end
+        end
+        if (!held) begin
+          return 1'b0;
         end
       end
     end
-    return newest;
+    return 1'b1;
+  endfunction
+
+  // beats of a read that lie in the command's ranges and that it has not read, marked when mark is set
+  function automatic int unread_beats(ExpandCmd command, logic [31:0] address, int beats, logic mark);
+    logic fresh;
+    int count;
+    count = 0;
+    for (int n = 0; n < beats; n++) begin
+      if (mark_read(command, address + 32'(32 * n), 1, 1'b0, fresh) && fresh) begin
+        count++;
+        if (mark) begin
+          void'(mark_read(command, address + 32'(32 * n), 1, 1'b1, fresh));
+        end
+      end
+    end
+    return count;
+  endfunction
+
+  // A command that completes with beats unread may have made a read that went to another command by age. That
+  // read is its own when the other command read the same beats again.
+  task automatic settle_reads(ExpandCmd command);
+    ReadChoice choice;
+    int place;
+    for (int c = 0; c < read_choices.size(); c++) begin
+      choice = read_choices[c];
+      foreach (choice.others[m]) begin
+        if (choice.others[m] == command && unread_beats(command, choice.address, choice.beats, 1'b0) > 0) begin
+          place = -1;
+          foreach (choice.owner.read_address[r]) begin
+            if (choice.owner.read_address[r] == choice.address && choice.owner.read_beats[r] == choice.beats) begin
+              place = r;
+            end
+          end
+          if (place >= 0 && covered_without(choice.owner, choice.address, choice.beats, place)) begin
+            choice.owner.read_address.delete(place);
+            choice.owner.read_beats.delete(place);
+            void'(unread_beats(command, choice.address, choice.beats, 1'b1));
+            command.read_address.push_back(choice.address);
+            command.read_beats.push_back(choice.beats);
+            if (choice.other_hit[m] && !command.hit) begin
+              command.hit = 1'b1;
+              hits++;
+              if (choice.other_delay[m] > hit_cycles_most) begin
+                hit_cycles_most = choice.other_delay[m];
+              end
+            end
+            if (verbose) begin
+              $display("cycle %0d: read 0x%08h len %0d given to expand %0d, as expand %0d read those beats again",
+                       cycle, choice.address, choice.beats - 1, command.id, choice.owner.id);
+            end
+            read_choices.delete(c);
+            c--;
+            break;
+          end
+        end
+      end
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
+  // compress of that many blocks could use hold their reads, up to the end of the last chunk for a hit's read.
+  function automatic void note_accepted(ExpandCmd command);
+    command.accept_held = mode_held;
+    if (!command.racing || command.malformed) begin
+      return;
+    end
+    command.stream_low = longint'(command.stream_addr);
+    command.stream_high = (longint'(command.stream_addr) + 41 * (longint'(command.first) + command.count)) | 64'he0;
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
+    while (read_choices.size() > 0 && read_choices[0].owner.completed && read_choices[0].others[$].completed) begin
+      void'(read_choices.pop_front());
+    end
   endfunction
 
   // reads raised up to 16 cycles after the register reset count as raised before it
@@ -410,7 +732,6 @@
 
   task automatic read_request_seen();
     ExpandCmd owner;
-    logic fresh;
     check_read_after_reset();
     if (axi_araddr == watch_address) begin
       watch_rise = cycle;
@@ -435,28 +756,14 @@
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
@@ -586,6 +893,9 @@
     end
     if (burst.index && axi_rresp == 2'b00) begin
       line_arrival[address] = cycle;
+      if (!line_first.exists(address) || line_first[address] < clear_low) begin
+        line_first[address] = cycle;
+      end
     end
     if (verbose && burst.index) begin
       $display("cycle %0d: index beat 0x%08h returned, response %0d", cycle, address, axi_rresp);
new file mode 100644
--- /dev/null
+++ b/tb/tce_tb_overlap.svh
@@ -0,0 +1,379 @@
+  // OVERLAPPED EXPANDS
+
+  int most_in_flight = 0;      // expands accepted and not completed, most since the test cleared it
+  int xcmd_ready_first = -1;   // first cycle with dma_xcmd_ready high since the last core reset
+
+  // once a cycle, from the core clock domain
+  function automatic void note_overlap_cycle();
+    note_mode_hold();
+    if (expand_active.size() > most_in_flight) begin
+      most_in_flight = expand_active.size();
+    end
+    if (!rst_n) begin
+      xcmd_ready_first = -1;
+    end else if (xcmd_ready_first < 0 && dma_xcmd_ready === 1'b1) begin
+      xcmd_ready_first = cycle;
+    end
+  endfunction
+
+  // WAITS BETWEEN COMMANDS
+
+  task automatic wait_accepted(ExpandCmd command);
+    while (command.accept_cycle == 0 && !bench_idle()) begin
+      @(posedge clk);
+    end
+  endtask
+
+  // Until the command has raised every read it needs, which 1.0 required before taking the next command.
+  task automatic wait_reads_raised(ExpandCmd command);
+    int give_up;
+    int unread;
+    give_up = cycle + 2000;
+    wait_accepted(command);
+    do begin
+      @(posedge clk);
+      unread = 0;
+      foreach (command.index_beat_read[b]) begin
+        unread += !command.index_beat_read[b];
+      end
+      foreach (command.stream_beat_read[b]) begin
+        unread += !command.stream_beat_read[b];
+      end
+    end while (unread > 0 && !command.completed && command.fault_seen_cycle > cycle && cycle < give_up);
+  endtask
+
+  task automatic overlap_setup(int low, int high, logic per_tag);
+    read_errors.delete();
+    write_errors.delete();
+    set_backpressure(0);
+    latency_low = low;
+    latency_high = high;
+    reorder = per_tag;
+    reg_write(REG_CTRL, {30'd0, 1'b1, per_tag});
+    wait_cycles(16);
+    reg_expect(REG_STATUS, 32'h4, {29'd0, per_tag, 2'b00});
+  endtask
+
+  task automatic overlap_restore();
+    read_errors.delete();
+    set_backpressure(0);
+    latency_low = 213;
+    latency_high = 213;
+    reorder = 1'b0;
+    reg_write(REG_CTRL, 32'h0000_0000);
+    wait_cycles(16);
+  endtask
+
+  // one expand at a time, so that each line is read and installed before the next
+  task automatic warm_lines(logic [31:0] stream_addr, logic [31:0] index_addr, int firsts [$]);
+    foreach (firsts[n]) begin
+      void'(expand(stream_addr, index_addr, firsts[n], 1, 1'b0));
+      wait_idle();
+    end
+  endtask
+
+  task automatic expect_hit(ExpandCmd command, logic hit, string why);
+    if (command.hit !== hit) begin
+      report_failure($sformatf("expand %0d of blocks %0d to %0d %s, but it %s", command.id, command.first,
+                               command.first + command.count - 1, why, command.hit ? "hit" : "missed"));
+    end
+  endtask
+
+  // MISS FOLLOWED BY HITS
+
+  // With one read ID the hits' beats come back before the miss's stream beats, and must wait for it.
+  task automatic test_overlap_hits();
+    logic [255:0] blocks [$];
+    ExpandCmd     miss;
+    ExpandCmd     hits [$];
+    int           warm [$] = '{64, 72, 80, 88, 96, 104, 112, 120, 272};
+
+    cycle_limit = cycle + 30000;
+    make_blocks(blocks, 512, 2, 1'b0);
+    void'(preload(32'he000_0000, 32'he800_0000, blocks, 1'b0));
+
+    for (int pass = 0; pass < 2; pass++) begin
+      overlap_setup(pass ? 50 : 213, pass ? 400 : 213, pass[0]);
+      warm_lines(32'he000_0000, 32'he800_0000, warm);
+      most_in_flight = 0;
+
+      // the last hit starts where the miss ends, so they share a stream beat
+      miss = expand(32'he000_0000, 32'he800_0000, 256, 16, 1'b0);
+      hits.delete();
+      hits.push_back(expand(32'he000_0000, 32'he800_0000, 64, 16, 1'b0));
+      hits.push_back(expand(32'he000_0000, 32'he800_0000, 100, 5, 1'b0));
+      hits.push_back(expand(32'he000_0000, 32'he800_0000, 71, 1, 1'b0));
+      hits.push_back(expand(32'he000_0000, 32'he800_0000, 120, 8, 1'b0));
+      hits.push_back(expand(32'he000_0000, 32'he800_0000, 272, 3, 1'b0));
+      wait_idle();
+
+      expect_hit(miss, 1'b0, "starts in a line not read since the clear");
+      foreach (hits[n]) begin
+        expect_hit(hits[n], 1'b1, "starts in a line read since the clear");
+      end
+      $display("NOTE miss and five hits with %s: at most %0d expands in flight", pass ? "per-tag IDs" : "one ID",
+               most_in_flight);
+    end
+    overlap_restore();
+    check_counters();
+    check_cache_counters();
+  endtask
+
+  // HITS BEHIND A LONG EXPAND
+
+  // A long expand of the workload's kind issues its index reads as its length FIFO drains. Hits queued behind it
+  // start in lines of another stream, and its 129 lines leave at most three in each set, so they stay cached.
+  task automatic test_overlap_long();
+    logic [255:0] blocks [$];
+    ExpandCmd     long_expand;
+    ExpandCmd     hits [$];
+    int           warm [$] = '{0, 16, 40};
+
+    cycle_limit = cycle + 20000;
+    make_blocks(blocks, 1024, 0, 1'b0);
+    void'(preload(32'he100_0000, 32'he900_0000, blocks, 1'b0));
+    make_blocks(blocks, 64, 2, 1'b0);
+    void'(preload(32'he200_0000, 32'hea00_0000, blocks, 1'b0));
+
+    for (int pass = 0; pass < 2; pass++) begin
+      overlap_setup(pass ? 100 : 213, pass ? 300 : 213, pass[0]);
+      warm_lines(32'he200_0000, 32'hea00_0000, warm);
+      most_in_flight = 0;
+      long_expand = expand(32'he100_0000, 32'he900_0000, 0, 1024, 1'b0);
+      hits.delete();
+      hits.push_back(expand(32'he200_0000, 32'hea00_0000, 0, 1, 1'b0));
+      hits.push_back(expand(32'he200_0000, 32'hea00_0000, 16, 4, 1'b0));
+      hits.push_back(expand(32'he200_0000, 32'hea00_0000, 40, 2, 1'b0));
+      wait_idle();
+
+      foreach (hits[n]) begin
+        expect_hit(hits[n], 1'b1, "starts in a line read since the clear");
+      end
+      $display("NOTE long expand with %s: hits taken %0d cycles after it, at most %0d expands in flight",
+               pass ? "per-tag IDs" : "one ID", hits[0].accept_cycle - long_expand.accept_cycle, most_in_flight);
+    end
+    overlap_restore();
+    check_counters();
+    check_cache_counters();
+  endtask
+
+  // MALFORMED EXPANDS BETWEEN GOOD ONES
+
+  task automatic test_overlap_malformed();
+    logic [255:0] blocks [$];
+    int           warm [$] = '{64, 96};
+
+    cycle_limit = cycle + 20000;
+    make_blocks(blocks, 128, 2, 1'b0);
+    void'(preload(32'he300_0000, 32'heb00_0000, blocks, 1'b0));
+
+    for (int pass = 0; pass < 2; pass++) begin
+      overlap_setup(pass ? 50 : 213, pass ? 400 : 213, pass[0]);
+      warm_lines(32'he300_0000, 32'heb00_0000, warm);
+      most_in_flight = 0;
+      void'(expand(32'he300_0000, 32'heb00_0000, 0, 20, 1'b0));
+      void'(expand(32'he300_0000, 32'heb00_0000, 0, 0, 1'b0));
+      void'(expand(32'he300_0000, 32'heb00_0000, 64, 8, 1'b0));
+      void'(expand(32'he300_0040, 32'heb00_0000, 0, 4, 1'b0));
+      void'(expand(32'he300_0000, 32'heb00_0000, 30, 10, 1'b0));
+      void'(expand(32'he300_0000, 32'heb00_0010, 0, 4, 1'b0));
+      void'(expand(32'he300_0000, 32'heb00_0000, 96, 5, 1'b0));
+      void'(expand(32'he300_0000, 32'hffff_ffe0, 6, 2, 1'b0));
+      void'(expand(32'he300_0000, 32'heb00_0000, 0, 0, 1'b0));
+      void'(expand(32'he300_0000, 32'heb00_0000, 110, 10, 1'b0));
+      wait_idle();
+      $display("NOTE five malformed expands between misses and hits with %s: at most %0d expands in flight",
+               pass ? "per-tag IDs" : "one ID", most_in_flight);
+    end
+    overlap_restore();
+    check_cache_counters();
+  endtask
+
+  // INSTALLS BEHIND OVERLAPPED LOOKUPS
+
+  // Two lines in every set, each read by a one-block expand, all queued at once. Every line must then hit.
+  task automatic test_overlap_installs();
+    logic [255:0] blocks [$];
+    ExpandCmd     commands [$];
+    logic [31:0]  hits_before;
+    logic [31:0]  miss_before;
+    logic [31:0]  hits_after;
+    logic [31:0]  miss_after;
+    int           installed;
+
+    cycle_limit = cycle + 40000;
+    make_blocks(blocks, 1024, 2, 1'b0);
+    void'(preload(32'he400_0000, 32'hec00_0000, blocks, 1'b0));
+    overlap_setup(60, 60, 1'b0);
+    reg_read(REG_CACHE_HITS, hits_before);
+    reg_read(REG_CACHE_MISS, miss_before);
+
+    for (int pass = 0; pass < 2; pass++) begin
+      most_in_flight = 0;
+      commands.delete();
+      for (int line = 0; line < 128; line++) begin
+        commands.push_back(expand(32'he400_0000, 32'hec00_0000, 8 * line + 1 + (line % 6), 1, 1'b0));
+      end
+      wait_idle();
+      installed = 0;
+      foreach (commands[n]) begin
+        if (pass == 0) begin
+          expect_hit(commands[n], 1'b0, "starts in a line not read since the clear");
+        end else begin
+          expect_hit(commands[n], 1'b1, "starts in one of two lines of its set read since the clear");
+          installed += commands[n].hit;
+        end
+      end
+      $display("NOTE %0d one-block expands on two lines a set: at most %0d in flight", commands.size(),
+               most_in_flight);
+    end
+    $display("NOTE %0d of 128 lines installed behind overlapped lookups", installed);
+
+    reg_read(REG_CACHE_HITS, hits_after);
+    reg_read(REG_CACHE_MISS, miss_after);
+    if (hits_after - hits_before !== 32'd128 || miss_after - miss_before !== 32'd128) begin
+      report_failure($sformatf("CACHE_HITS rose by %0d and CACHE_MISS by %0d over 128 cold and 128 cached lookups",
+                               hits_after - hits_before, miss_after - miss_before));
+    end
+    overlap_restore();
+  endtask
+
+  // ERRORS IN ONE COMMAND OF SEVERAL
+
+  // The faulty beats and entries lie in the blocks of one command each, so every other status must stay 0.
+  task automatic test_overlap_errors();
+    logic [255:0] blocks [$];
+    StreamImage   image;
+    error_range_t range;
+    ExpandCmd     commands [$];
+    logic [31:0]  address;
+    int           warm [$] = '{400, 480};
+
+    cycle_limit = cycle + 20000;
+    make_blocks(blocks, 600, 2, 1'b0);
+    image = preload(32'he500_0000, 32'hed00_0000, blocks, 1'b0);
+    poke_word(32'hed00_0000 + 32'd4 * 32'd215, image.entry[214] + 32'd5);
+
+    for (int pass = 0; pass < 2; pass++) begin
+      overlap_setup(pass ? 50 : 213, pass ? 400 : 213, pass[0]);
+      warm_lines(32'he500_0000, 32'hed00_0000, warm);
+
+      address = 32'he500_0000 + (image.entry[120] >> 1);
+      range.low = address & ~32'h1f;
+      range.high = range.low + 32'h1f;
+      range.response = 2'b10;
+      read_errors.push_back(range);
+      range.low = 32'hed00_0000 + 32'd4 * 32'd304;
+      range.high = range.low + 32'h1f;
+      range.response = 2'b11;
+      read_errors.push_back(range);
+
+      most_in_flight = 0;
+      commands.delete();
+      commands.push_back(expand(32'he500_0000, 32'hed00_0000, 0, 30, 1'b0));
+      commands.push_back(expand(32'he500_0000, 32'hed00_0000, 100, 40, 1'b0));
+      commands.push_back(expand(32'he500_0000, 32'hed00_0000, 400, 8, 1'b0));
+      commands.push_back(expand(32'he500_0000, 32'hed00_0000, 200, 30, 1'b0));
+      commands.push_back(expand(32'he500_0000, 32'hed00_0000, 300, 20, 1'b0));
+      commands.push_back(expand(32'he500_0000, 32'hed00_0000, 480, 6, 1'b0));
+      commands.push_back(expand(32'he500_0000, 32'hed00_0000, 500, 30, 1'b0));
+      wait_idle();
+
+      foreach (commands[n]) begin
+        if ((n == 1 || n == 3 || n == 4) == (commands[n].bus_fault || commands[n].format_from < commands[n].count)) begin
+          continue;
+        end
+        report_failure($sformatf("expand %0d of blocks %0d to %0d: the faults were meant for expands 1, 3 and 4 of the group",
+                                 commands[n].id, commands[n].first, commands[n].first + commands[n].count - 1));
+      end
+      $display("NOTE read errors and a failed check in three of seven expands with %s: at most %0d in flight",
+               pass ? "per-tag IDs" : "one ID", most_in_flight);
+    end
+    overlap_restore();
+    check_counters();
+    check_cache_counters();
+  endtask
+
+  // RESETS WITH A FULL TABLE
+
+  // Waits until the engine stops taking the queued expands, because its table or its tags are full.
+  task automatic wait_table_full();
+    int taken;
+    int still;
+    int give_up;
+    taken = lookups + malformed_expands;
+    still = 0;
+    give_up = cycle + 4000;
+    while (still < 40 && cycle < give_up && (xcmd_queue.size() > 0 || xcmd_shown != null)) begin
+      @(posedge clk);
+      if (lookups + malformed_expands != taken) begin
+        taken = lookups + malformed_expands;
+        still = 0;
+      end else begin
+        still++;
+      end
+    end
+  endtask
+
+  task automatic queue_mixed(logic [31:0] stream_addr, logic [31:0] index_addr, int count);
+    for (int n = 0; n < count; n++) begin
+      void'(expand(stream_addr, index_addr, (n % 3 == 0) ? 100 + 24 * (n % 4) : 300 + 16 * n, 16, 1'b0));
+    end
+  endtask
+
+  task automatic test_overlap_resets();
+    logic [255:0] blocks [$];
+    ExpandCmd     command;
+    int           warm [$] = '{100, 124, 148, 172};
+    int           released;
+
+    cycle_limit = cycle + 30000;
+    make_blocks(blocks, 800, 2, 1'b0);
+    void'(preload(32'he600_0000, 32'hee00_0000, blocks, 1'b0));
+
+    // core reset
+    overlap_setup(213, 213, 1'b0);
+    warm_lines(32'he600_0000, 32'hee00_0000, warm);
+    queue_mixed(32'he600_0000, 32'hee00_0000, 24);
+    wait_table_full();
+    $display("NOTE core reset with %0d expands in flight, %0d reads outstanding", expand_active.size(), reads.size());
+    core_reset_assert();
+    wait_cycles(3);
+    core_reset_release();
+    released = cycle;
+    command = expand(32'he600_0000, 32'hee00_0000, 100, 16, 1'b0);
+    wait_idle();
+    if (command.accept_cycle != xcmd_ready_first) begin
+      report_failure($sformatf("expand %0d presented from the core reset on was taken at cycle %0d, dma_xcmd_ready first high at %0d",
+                               command.id, command.accept_cycle, xcmd_ready_first));
+    end
+    $display("NOTE expand taken %0d cycles after rst_n rose", command.accept_cycle - released);
+    check_counters();
+    check_cache_counters();
+
+    // register reset in the per-tag mode
+    overlap_setup(50, 400, 1'b1);
+    warm_lines(32'he600_0000, 32'hee00_0000, warm);
+    queue_mixed(32'he600_0000, 32'hee00_0000, 24);
+    wait_table_full();
+    $display("NOTE register reset with %0d expands in flight, %0d reads outstanding", expand_active.size(),
+             reads.size());
+    register_reset_assert();
+    id_reset_cycle = cycle;
+    reads_after_reset = 0;
+    repeat (3) @(posedge reg_clk);
+    command = expand(32'he600_0000, 32'hee00_0000, 124, 16, 1'b0);
+    fork
+      register_reset_release();
+      reg_expect(REG_CTRL, 32'hffff_ffff, 32'h0);
+    join
+    wait_idle();
+    if (reads_after_reset == 0) begin
+      report_failure("no read after the register reset");
+    end
+    $display("NOTE %0d reads after the register reset, all with ID 0", reads_after_reset);
+    id_reset_cycle = -1;
+    overlap_restore();
+    check_counters();
+    check_cache_counters();
+  endtask
--- a/tb/tce_tb_records.svh
+++ b/tb/tce_tb_records.svh
@@ -52,9 +52,15 @@
     longint       stream_high;
     bit           index_beat_read [];
     bit           stream_beat_read [];
+    bit           read_any;        // some read was attributed to it
+    bit           hit_uncertain;   // a read could have been its hit read or another command's
+    logic [31:0]  read_address [$]; // reads attributed to it
+    int           read_beats [$];
+    bit           completed;
 
     int           accept_cycle;
     int           accept_ar_stalls; // read-address stall cycles seen before acceptance
+    int           accept_held;      // cycles of read ID mode changes seen before acceptance
     int           delivered;
     bit           read_bus_error;
     bit           stream_read_seen;
@@ -91,6 +97,16 @@
     int         ready_cycle;
   endclass
 
+  // a read that more than one command in flight could have made
+  class ReadChoice;
+    ExpandCmd    owner;
+    ExpandCmd    others [$];
+    bit          other_hit [$];   // as that command's header-hit read
+    int          other_delay [$];
+    logic [31:0] address;
+    int          beats;
+  endclass
+
   class ReadBurst;
     ExpandCmd    owner;
     logic [4:0]  id;
@@ -108,5 +124,5 @@
   CompressCmd compress_feeding [$];  // accepted and still owed raw blocks
   ExpandCmd   expand_active [$];     // accepted and not yet completed
   ExpandCmd   expand_delivering [$]; // accepted and still owing blocks
-  ExpandCmd   expand_recent [$];     // the last few expands accepted, newest last
+  ExpandCmd   expand_recent [$];     // in flight and the last few completed, in acceptance order
   int         last_progress = 0;     // cycle of the last transfer on any channel
--- a/tb/tce_tb_regs.svh
+++ b/tb/tce_tb_regs.svh
@@ -200,8 +200,12 @@
     logic [31:0] miss_count;
     reg_read(REG_CACHE_HITS, hit_count);
     reg_read(REG_CACHE_MISS, miss_count);
-    if (hit_count !== 32'(hits)) begin
-      report_failure($sformatf("CACHE_HITS %0d, but %0d hits were seen at the pins", hit_count, hits));
+    if (hit_count + 32'(uncertain_hits) < 32'(hits) || hit_count > 32'(hits + uncertain_misses)) begin
+      report_failure($sformatf("CACHE_HITS %0d, but %0d hits were seen at the pins (%0d of them and %0d misses uncertain)",
+                               hit_count, hits, uncertain_hits, uncertain_misses));
+    end else if (uncertain_hits + uncertain_misses > 0) begin
+      $display("NOTE CACHE_HITS %0d against %0d hits seen at the pins, %0d of them and %0d misses uncertain", hit_count,
+               hits, uncertain_hits, uncertain_misses);
     end
     if (hit_count + miss_count !== 32'(lookups)) begin
       report_failure($sformatf("CACHE_HITS %0d and CACHE_MISS %0d for %0d well-formed expands (%0d malformed)",
--- a/tb/tce_tb_tests.svh
+++ b/tb/tce_tb_tests.svh
@@ -101,6 +101,7 @@
     CompressCmd long_compress;
     ExpandCmd long_expand;
     ExpandCmd wide_expand;
+    ExpandCmd short_expand;
     StreamImage image;
     real expand_bytes;
 
@@ -129,9 +130,11 @@
     wide_expand = expand(32'h2000_0000, 32'h2800_0000, 0, 4096, 1'b0);
     wait_idle();
 
-    // short expands on cached lines
+    // Short expands on cached lines. Each starts where the one before ends, so it waits until that one has raised
+    // its reads and installed its lines.
     for (int n = 0; n < 8; n++) begin
-      void'(expand(32'h1000_0000, 32'h1800_0000, 1000 + 40 * n, 40, 1'b0));
+      short_expand = expand(32'h1000_0000, 32'h1800_0000, 1000 + 40 * n, 40, 1'b0);
+      wait_reads_raised(short_expand);
     end
     for (int n = 0; n < 8; n++) begin
       void'(expand(32'h2000_0000, 32'h2800_0000, $urandom_range(1000), $urandom_range(16, 1), 1'b0));
@@ -975,6 +978,7 @@
   // beats must still leave with the error flag, which they would not if the late error were noted under their tag.
   task automatic late_error_case(StreamImage image, int tag, int k);
     error_range_t range;
+    ExpandCmd     first_command;
     int           count;
     int           index_reads;
     int           distance;
@@ -1004,7 +1008,10 @@
     read_errors.push_back(range);
     slow_latency = 60 + 8 * k;
     watch_rise = -1;
-    void'(expand(32'h8500_0000, 32'h8e00_0000, 0, count, 1'b0));
+    // Command N + 1 is offered once N has raised its reads, as 1.0 took it, so that its index read takes the
+    // tag after N's last stream read.
+    first_command = expand(32'h8500_0000, 32'h8e00_0000, 0, count, 1'b0);
+    wait_reads_raised(first_command);
     void'(expand(32'h8600_0000, 32'h8f00_0000, 0, 48, 1'b0));
     wait_idle();
     if (slow_arid != 5'(tag) || watch_rise < 0 || watch_rise >= slow_return) begin
