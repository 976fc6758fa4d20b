--- a/tb/tce_tb_dma.svh
+++ b/tb/tce_tb_dma.svh
@@ -71,7 +71,10 @@
 
   // EXPECTED RESULTS
 
-  function automatic logic length_passes(logic [31:0] length);
+  function automatic logic length_passes(logic [31:0] length, logic zmask);
+    if (zmask) begin
+      return length >= 32'd18 && length <= 32'd82;
+    end
     return length >= 32'd10 && length <= 32'd74;
   endfunction
 
@@ -105,7 +108,7 @@
     int failing;
 
     index_top = longint'(command.index_addr) + 4 * (longint'(command.first) + longint'(command.count) + 1);
-    command.malformed = command.zmask || command.count == 0 || command.stream_addr[7:0] != 8'd0
+    command.malformed = command.count == 0 || command.stream_addr[7:0] != 8'd0
                         || command.index_addr[4:0] != 5'd0 || index_top > 64'h1_0000_0000;
     command.delivered = 0;
     command.format_from = command.count;
@@ -131,7 +134,8 @@
     end
     command.valid_entries = 1;
     while (command.valid_entries <= command.count
-           && length_passes(command.entry[command.valid_entries] - command.entry[command.valid_entries - 1])) begin
+           && length_passes(command.entry[command.valid_entries] - command.entry[command.valid_entries - 1],
+                            command.zmask)) begin
       command.valid_entries++;
     end
 
@@ -148,7 +152,7 @@
         if (!length_known) begin
           command.format_from = k;
         end else if (!memory.read_block(command.stream_addr, command.entry[k], command.entry[k+1] - command.entry[k],
-                                        command.fp8, raw)) begin
+                                        command.fp8, command.zmask, raw)) begin
           command.format_from = k;
         end else begin
           decoded.push_back(raw);
@@ -218,13 +222,13 @@
       $display("cycle %0d: compress %0d accepted, %0d blocks, stream 0x%08h, index 0x%08h", cycle, command.id,
                command.count, command.stream_addr, command.index_addr);
     end
-    stream_top = longint'(command.stream_addr) + 37 * longint'(command.count);
+    stream_top = longint'(command.stream_addr) + (command.zmask ? 41 : 37) * longint'(command.count);
     index_top = longint'(command.index_addr) + 4 * (longint'(command.count) + 1);
-    command.malformed = command.zmask || command.count == 0 || command.stream_addr[7:0] != 8'd0
+    command.malformed = command.count == 0 || command.stream_addr[7:0] != 8'd0
                         || command.index_addr[4:0] != 5'd0 || stream_top > 64'h1_0000_0000
                         || index_top > 64'h1_0000_0000;
     if (!command.malformed) begin
-      command.image = BlockFormat::encode_stream(command.blocks, command.fp8);
+      command.image = BlockFormat::encode_stream(command.blocks, command.fp8, command.zmask);
       command.next_stream = command.stream_addr;
       command.stream_end = longint'(command.stream_addr) + 32 * ((command.image.byte_count() + 31) / 32);
       index_bytes = 4 * (command.count + 1);
--- a/tb/tce_tb_format.svh
+++ b/tb/tce_tb_format.svh
@@ -3,7 +3,7 @@
 
   typedef struct packed {
     logic [6:0]   nibbles;
-    logic [295:0] bits;    // bit 0 first
+    logic [327:0] bits;    // bit 0 first
   } block_code_t;
 
   // STREAM IMAGE
@@ -71,7 +71,7 @@
       return 0;
     endfunction
 
-    static function block_code_t pack_block(logic [255:0] raw, logic fp8);
+    static function block_code_t pack_block(logic [255:0] raw, logic fp8, logic zmask);
       logic [7:0] code [32];
       logic [7:0] base;
       logic [7:0] delta;
@@ -102,6 +102,25 @@
         result.bits[8+4*i +: 4] = 4'(width[i]);
       end
 
+      // zero-mask mode
+      if (zmask) begin
+        position = 72;
+        for (int i = 0; i < 8; i++) begin
+          for (int j = 0; j < 4; j++) begin
+            delta = code[4*i+j] - base;
+            result.bits[40 + 4*i + j] = (delta != 8'd0);
+            if (delta != 8'd0) begin
+              for (int k = 0; k < width[i]; k++) begin
+                result.bits[position + k] = delta[k];
+              end
+              position += width[i];
+            end
+          end
+        end
+        result.nibbles = 7'(18 + (position - 72 + 3) / 4);
+        return result;
+      end
+
       position = 40;
       for (int i = 0; i < 8; i++) begin
         for (int j = 0; j < 4; j++) begin
@@ -116,18 +135,18 @@
       return result;
     endfunction
 
-    static function StreamImage encode_stream(logic [255:0] blocks [$], logic fp8);
+    static function StreamImage encode_stream(logic [255:0] blocks [$], logic fp8, logic zmask);
       StreamImage image;
       image = new();
       foreach (blocks[k]) begin
-        image.append(pack_block(blocks[k], fp8));
+        image.append(pack_block(blocks[k], fp8, zmask));
       end
       image.close();
       return image;
     endfunction
 
     // decode one block, 0 on a failed check
-    static function logic unpack_block(logic [319:0] window, logic [31:0] length, logic fp8,
+    static function logic unpack_block(logic [351:0] window, logic [31:0] length, logic fp8, logic zmask,
                                        output logic [255:0] raw);
       logic [7:0] base;
       logic [7:0] delta;
@@ -145,6 +164,32 @@
         end
         total += width[i];
       end
+
+      // zero-mask mode
+      if (zmask) begin
+        total = 0;
+        for (int i = 0; i < 8; i++) begin
+          total += width[i] * $countones(window[40 + 4*i +: 4]);
+        end
+        if (32'(18 + (total + 3) / 4) != length) begin
+          return 1'b0;
+        end
+        position = 72;
+        for (int i = 0; i < 8; i++) begin
+          for (int j = 0; j < 4; j++) begin
+            delta = 8'd0;
+            if (window[40 + 4*i + j]) begin
+              for (int k = 0; k < width[i]; k++) begin
+                delta[k] = window[position + k];
+              end
+              position += width[i];
+            end
+            raw[8*(4*i+j) +: 8] = decode_code(base + delta, fp8);
+          end
+        end
+        return 1'b1;
+      end
+
       if (32'(total) != length) begin
         return 1'b0;
       end
@@ -165,8 +210,8 @@
 
     // GENERATORS
 
-    // raw block of given lane widths
-    static function logic [255:0] make_block(int width [8], logic fp8);
+    // raw block of given lane widths, sparse at zero_percent
+    static function logic [255:0] make_block(int width [8], logic fp8, int zero_percent = 0);
       logic [7:0] code [32];
       logic [7:0] delta;
       logic [255:0] raw;
@@ -187,6 +232,8 @@
             delta = 8'd0;
           end else if (j == 0) begin
             delta = 8'((1 << (width[i] - 1)) | ($urandom & ((1 << (width[i] - 1)) - 1)));
+          end else if ($urandom_range(99) < zero_percent) begin
+            delta = 8'd0;
           end else begin
             delta = 8'($urandom & ((1 << width[i]) - 1));
           end
@@ -220,11 +267,63 @@
       return make_block(width, fp8);
     endfunction
 
+    // Block of an exact zero-mask length, 18 to 78 or 80. An odd length takes a lone 4-bit delta in a lane of
+    // its own, so 79 cannot be made.
+    static function logic [255:0] zmask_block_of_length(int nibbles, logic fp8);
+      logic [7:0] code [32];
+      logic [255:0] raw;
+      int bits;
+      int slot;
+      bits = 4 * (nibbles - 18);
+      for (int b = 0; b < 32; b++) begin
+        code[b] = 8'd0;
+      end
+      slot = 1;
+      for (int n = 0; n < bits / 8; n++) begin
+        code[slot] = 8'(128 + $urandom_range(127));
+        slot++;
+      end
+      if (bits % 8 != 0) begin
+        code[4 * ((slot + 3) / 4)] = 8'(8 + $urandom_range(7));
+      end
+      for (int b = 0; b < 32; b++) begin
+        raw[8*b +: 8] = decode_code(code[b], fp8);
+      end
+      return raw;
+    endfunction
+
+    // Zero-mask block that no compressor writes, with every present delta 8 bits wide and nonzero, up to 82
+    // nibbles. With empty_lane set, lane 0 has width 0 and a full mask.
+    static function block_code_t handmade_zmask_block(int nibbles, logic empty_lane);
+      block_code_t result;
+      int present;
+      int position;
+      result = '0;
+      result.bits[7:0] = 8'($urandom);
+      for (int i = 0; i < 8; i++) begin
+        result.bits[8+4*i +: 4] = (empty_lane && i == 0) ? 4'd0 : 4'd8;
+      end
+      if (empty_lane) begin
+        result.bits[43:40] = 4'hf;
+      end
+      present = (nibbles - 18) / 2;
+      position = 72;
+      for (int slot = empty_lane ? 4 : 0; slot < 32 && present > 0; slot++) begin
+        result.bits[40 + slot] = 1'b1;
+        result.bits[position +: 8] = 8'(1 + $urandom_range(254));
+        position += 8;
+        present--;
+      end
+      result.nibbles = 7'(nibbles);
+      return result;
+    endfunction
+
     // Kinds of block:
     //   0 slowly varying INT8 activations, lanes of 2 to 4 bits, at most 40 nibbles
     //   1 every width 8
     //   2 widths over the whole range
     //   3 uniform random bytes
+    //   4 as 2, with about half of the deltas zero
     static function logic [255:0] generate_block(int kind, logic fp8);
       int width [8];
       int total;
@@ -261,7 +360,7 @@
           total--;
         end
       end
-      return make_block(width, fp8);
+      return make_block(width, fp8, (kind == 4) ? 50 : 0);
     endfunction
   endclass
 
@@ -350,17 +449,17 @@
     endfunction
 
     function logic read_block(logic [31:0] stream_addr, logic [31:0] offset, logic [31:0] length, logic fp8,
-                              output logic [255:0] raw);
-      logic [319:0] window;
+                              logic zmask, output logic [255:0] raw);
+      logic [351:0] window;
       logic [31:0] address;
       address = stream_addr + (offset >> 1);
-      for (int b = 0; b < 40; b++) begin
+      for (int b = 0; b < 44; b++) begin
         window[8*b +: 8] = byte_at(address + 32'(b));
       end
       if (offset[0]) begin
         window = window >> 4;
       end
-      return BlockFormat::unpack_block(window, length, fp8, raw);
+      return BlockFormat::unpack_block(window, length, fp8, zmask, raw);
     endfunction
   endclass
 
--- a/tb/tce_tb_tests.svh
+++ b/tb/tce_tb_tests.svh
@@ -68,9 +68,9 @@
   endtask
 
   function automatic StreamImage preload(logic [31:0] stream_addr, logic [31:0] index_addr,
-                                         logic [255:0] blocks [$], logic fp8);
+                                         logic [255:0] blocks [$], logic fp8, logic zmask = 1'b0);
     StreamImage image;
-    image = BlockFormat::encode_stream(blocks, fp8);
+    image = BlockFormat::encode_stream(blocks, fp8, zmask);
     memory.load(stream_addr, index_addr, image);
     return image;
   endfunction
@@ -369,8 +369,8 @@
   logic [255:0] vector_out [512];
 
   // model against one case
-  task automatic check_case_vectors(string name, int kind, logic fp8, int blocks, int length, int first, int count,
-                                    logic [2:0] status, logic [31:0] stream_addr, logic [31:0] index_addr);
+  task automatic check_case_vectors(string name, int kind, logic fp8, logic zmask, int blocks, int length, int first,
+                                    int count, logic [2:0] status, logic [31:0] stream_addr, logic [31:0] index_addr);
     logic [255:0] raw [$];
     StreamImage   image;
     ExpandCmd     command;
@@ -383,7 +383,7 @@
       for (int k = 0; k < blocks; k++) begin
         raw.push_back(vector_raw[k]);
       end
-      image = BlockFormat::encode_stream(raw, fp8);
+      image = BlockFormat::encode_stream(raw, fp8, zmask);
       if (image.length() != length) begin
         report_failure($sformatf("case %s: model stream of %0d nibbles, vectors %0d", name, image.length(), length));
         mismatches++;
@@ -415,6 +415,7 @@
     end
     command = new();
     command.fp8 = fp8;
+    command.zmask = zmask;
     command.first = 30'(first);
     command.count = count;
     command.stream_addr = stream_addr;
@@ -438,8 +439,9 @@
     logic [31:0]  stream_addr;
     logic [31:0]  index_addr;
     int           cases;
-    int           checked;
     string        path;
+    logic         fp8;
+    logic         zmask;
 
     cycle_limit = cycle + 30000;
     foreach (case_table[n]) begin
@@ -454,14 +456,11 @@
       report_failure($sformatf("cases.hex holds %0d cases, the bench names %0d", cases, $size(case_names)));
     end
 
-    checked = 0;
     for (int n = 0; n < cases && n < $size(case_names); n++) begin
       stream_addr = 32'ha000_0000 + 32'(n) * 32'h0010_0000;
       index_addr = 32'ha800_0000 + 32'(n) * 32'h0001_0000;
-      if (case_table[8 * n + 2] != 32'd0) begin
-        continue;
-      end
-      checked++;
+      fp8 = case_table[8 * n + 1][0];
+      zmask = case_table[8 * n + 2][0];
       path = {"tests/cases/", case_names[n]};
       if (case_table[8 * n] == 32'd0) begin
         $readmemh({path, "_raw.hex"}, vector_raw);
@@ -469,7 +468,7 @@
       $readmemh({path, "_stream.hex"}, vector_stream);
       $readmemh({path, "_index.hex"}, vector_index);
       $readmemh({path, "_out.hex"}, vector_out);
-      check_case_vectors(case_names[n], int'(case_table[8 * n]), case_table[8 * n + 1][0], int'(case_table[8 * n + 3]),
+      check_case_vectors(case_names[n], int'(case_table[8 * n]), fp8, zmask, int'(case_table[8 * n + 3]),
                          int'(case_table[8 * n + 4]), int'(case_table[8 * n + 5]), int'(case_table[8 * n + 6]),
                          case_table[8 * n + 7][2:0], stream_addr, index_addr);
 
@@ -479,39 +478,106 @@
         for (int k = 0; k < int'(case_table[8 * n + 3]); k++) begin
           blocks.push_back(vector_raw[k]);
         end
-        void'(compress(stream_addr, index_addr, blocks, case_table[8 * n + 1][0]));
+        void'(compress(stream_addr, index_addr, blocks, fp8, zmask));
         wait_idle();
       end
-      void'(expand(stream_addr, index_addr, int'(case_table[8 * n + 5]), int'(case_table[8 * n + 6]),
-                   case_table[8 * n + 1][0]));
+      void'(expand(stream_addr, index_addr, int'(case_table[8 * n + 5]), int'(case_table[8 * n + 6]), fp8, zmask));
       wait_idle();
     end
-    $display("NOTE %0d of %0d cases of the reference vectors checked, the others are zero-mask cases", checked, cases);
+    $display("NOTE %0d cases of the reference vectors checked", cases);
     check_counters();
   endtask
 
-  // ZERO-MASK COMMANDS
+  // ZERO-MASK MODE
+
+  task automatic add_zmask_lengths(ref logic [255:0] blocks [$], input int lengths [$], logic fp8);
+    foreach (lengths[n]) begin
+      blocks.push_back(BlockFormat::zmask_block_of_length(lengths[n], fp8));
+    end
+  endtask
 
-  // In the base revision every zero-mask command is malformed.
   task automatic test_zmask();
     logic [255:0] blocks [$];
+    CompressCmd   commands [$];
+    StreamImage   image;
+    int           lengths [$];
+    logic         zmask;
     logic [31:0]  stream_addr;
     logic [31:0]  index_addr;
 
-    cycle_limit = cycle + 30000;
+    cycle_limit = cycle + 40000;
     reg_write(REG_IRQ_ENABLE, 32'h0000_000f);
-    make_blocks(blocks, 300, 2, 1'b0);
-    void'(preload(32'hb000_0000, 32'hb800_0000, blocks, 1'b0));
-    set_backpressure(15);
-    for (int n = 0; n < 24; n++) begin
-      stream_addr = 32'hb100_0000 + 32'(n) * 32'h0001_0000;
-      index_addr = 32'hb900_0000 + 32'(n) * 32'h0000_1000;
-      make_blocks(blocks, $urandom_range(40, 1), 2, n[0]);
-      void'(compress(stream_addr, index_addr, blocks, n[0], n % 3 != 0));
-      void'(expand(32'hb000_0000, 32'hb800_0000, $urandom_range(250), $urandom_range(40, 1), 1'b0, n % 2 == 0));
+
+    // residues 48 and 63 before 80
+    blocks.delete();
+    lengths = {48, 80, 63, 80, 80, 18, 80, 48, 80, 63, 80, 19, 77};
+    add_zmask_lengths(blocks, lengths, 1'b0);
+    for (int k = 0; k < 34; k++) begin
+      blocks.push_back(BlockFormat::zmask_block_of_length(80, 1'b0));
+    end
+    commands.push_back(compress(32'hc000_0000, 32'hc800_0000, blocks, 1'b0, 1'b1));
+    lengths = {18};
+    blocks.delete();
+    add_zmask_lengths(blocks, lengths, 1'b1);
+    commands.push_back(compress(32'hc010_0000, 32'hc801_0000, blocks, 1'b1, 1'b1));
+    wait_idle();
+    foreach (commands[n]) begin
+      void'(expand(commands[n].stream_addr, commands[n].index_addr, 0, commands[n].count, commands[n].fp8, 1'b1));
+    end
+    wait_idle();
+
+    // both modes with stalls
+    set_backpressure(20);
+    latency_low = 20;
+    latency_high = 300;
+    commands.delete();
+    for (int n = 0; n < 12; n++) begin
+      zmask = (n % 3 != 2);
+      make_blocks(blocks, $urandom_range(90, 1), (n % 4 == 3) ? 3 : 4, n[0]);
+      commands.push_back(compress(32'hc100_0000 + 32'(n) * 32'h0001_0000, 32'hc900_0000 + 32'(n) * 32'h0000_1000,
+                                  blocks, n[0], zmask));
+    end
+    wait_idle();
+    foreach (commands[n]) begin
+      void'(expand(commands[n].stream_addr, commands[n].index_addr, $urandom_range(commands[n].count - 1), 1,
+                   commands[n].fp8, commands[n].zmask));
+      void'(expand(commands[n].stream_addr, commands[n].index_addr, 0, commands[n].count, commands[n].fp8,
+                   commands[n].zmask));
     end
     wait_idle();
     set_backpressure(0);
+    latency_low = 213;
+    latency_high = 213;
+
+    // hand-made blocks up to 82 nibbles
+    image = new();
+    image.append(BlockFormat::handmade_zmask_block(46, 1'b0));
+    image.append(BlockFormat::handmade_zmask_block(82, 1'b0));
+    image.append(BlockFormat::pack_block(BlockFormat::zmask_block_of_length(63, 1'b0), 1'b0, 1'b1));
+    image.append(BlockFormat::handmade_zmask_block(82, 1'b0));
+    image.append(BlockFormat::handmade_zmask_block(74, 1'b1));
+    for (int k = 0; k < 40; k++) begin
+      image.append(BlockFormat::handmade_zmask_block(82, k[0]));
+    end
+    image.append(BlockFormat::handmade_zmask_block(18, 1'b1));
+    image.close();
+    memory.load(32'hc200_0000, 32'hca00_0000, image);
+    void'(expand(32'hc200_0000, 32'hca00_0000, 0, 46, 1'b0, 1'b1));
+    void'(expand(32'hc200_0000, 32'hca00_0000, 3, 5, 1'b1, 1'b1));
+    wait_idle();
+
+    // lengths 17 and 83, bad mask
+    make_blocks(blocks, 60, 4, 1'b0);
+    image = preload(32'hc300_0000, 32'hcb00_0000, blocks, 1'b0, 1'b1);
+    poke_word(32'hcb00_0000 + 32'd4 * 32'd11, image.entry[10] + 32'd17);
+    poke_word(32'hcb00_0000 + 32'd4 * 32'd31, image.entry[30] + 32'd83);
+    poke_nibble(32'hc300_0000, image.entry[45] + 32'd10, image.nibble[image.entry[45] + 10] ^ 4'h1);
+    void'(expand(32'hc300_0000, 32'hcb00_0000, 5, 10, 1'b0, 1'b1));
+    void'(expand(32'hc300_0000, 32'hcb00_0000, 25, 10, 1'b0, 1'b1));
+    void'(expand(32'hc300_0000, 32'hcb00_0000, 40, 10, 1'b0, 1'b1));
+    void'(expand(32'hc300_0000, 32'hcb00_0000, 0, 8, 1'b0, 1'b1));
+    wait_idle();
+
     check_counters();
     check_cache_counters();
     check_interrupts(4'b1111);
@@ -838,7 +904,6 @@
     reg_write(REG_IRQ_ENABLE, 32'h0000_000c);
 
     // malformed compress commands
-    expect_malformed_compress(32'h8000_0000, 32'h8800_0000, 5, 1'b1);
     expect_malformed_compress(32'h8000_0000, 32'h8800_0000, 0, 1'b0);
     expect_malformed_compress(32'h8000_0080, 32'h8800_0000, 3, 1'b0);
     expect_malformed_compress(32'h8000_0000, 32'h8800_0004, 3, 1'b0);
@@ -861,7 +926,6 @@
     wait_idle();
 
     // malformed expand commands
-    void'(expand(32'h8010_0000, 32'h8800_0000, 0, 4, 1'b0, 1'b1));
     void'(expand(32'h8010_0000, 32'h8800_0000, 0, 0, 1'b0));
     void'(expand(32'h8010_0040, 32'h8800_0000, 0, 4, 1'b0));
     void'(expand(32'h8010_0000, 32'h8800_0010, 0, 4, 1'b0));
