  // WAITING

  function automatic logic bench_idle();
    return ccmd_queue.size() == 0 && ccmd_shown == null && in_queue.size() == 0 && compress_active.size() == 0
           && xcmd_queue.size() == 0 && xcmd_shown == null && expand_active.size() == 0
           && expand_delivering.size() == 0;
  endfunction

  function automatic string pending_work();
    string text;
    text = $sformatf("%0d compress commands queued, %0d in flight, %0d raw blocks unsent, %0d expands queued, ",
                     ccmd_queue.size() + (ccmd_shown != null), compress_active.size(), in_queue.size(),
                     xcmd_queue.size() + (xcmd_shown != null));
    text = {text, $sformatf("%0d in flight, %0d reads outstanding, %0d write bursts waiting for data, ",
                            expand_active.size(), reads.size(), write_addresses.size())};
    text = {text, $sformatf("%0d write beats waiting for an address, %0d write responses due",
                            write_beats.size(), write_answers.size() + (answer_shown != null))};
    if (compress_active.size() > 0) begin
      text = {text, $sformatf(", compress %0d has taken %0d of %0d blocks", compress_active[0].id,
                              compress_active[0].blocks_taken, compress_active[0].count)};
    end
    if (expand_delivering.size() > 0) begin
      text = {text, $sformatf(", expand %0d has delivered %0d of %0d blocks", expand_delivering[0].id,
                              expand_delivering[0].delivered, expand_delivering[0].count)};
    end
    return text;
  endfunction

  task automatic wait_idle(int patience = 3000);
    last_progress = cycle;
    while (!bench_idle()) begin
      @(posedge clk);
      if (cycle - last_progress > patience) begin
        report_failure({"no progress: ", pending_work()});
        finish_run();
      end
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic real ratio(longint amount, longint cycles);
    return (cycles > 0) ? real'(amount) / real'(cycles) : 0.0;
  endfunction

  function automatic real compress_rate(CompressCmd command);
    return ratio(command.count - 1, command.last_block_cycle - command.first_block_cycle);
  endfunction

  function automatic real expand_rate(ExpandCmd command);
    return ratio(command.count - 1, command.last_out_cycle - command.first_out_cycle);
  endfunction

  function automatic real fetch_rate(ExpandCmd command);
    return ratio(32 * (command.beats - 1), command.last_beat_cycle - command.first_beat_cycle);
  endfunction

  // DATA

  task automatic make_blocks(ref logic [255:0] blocks [$], input int count, int kind, logic fp8);
    blocks.delete();
    for (int k = 0; k < count; k++) begin
      blocks.push_back(BlockFormat::generate_block(kind, fp8));
    end
  endtask

  function automatic StreamImage preload(logic [31:0] stream_addr, logic [31:0] index_addr,
                                         logic [255:0] blocks [$], logic fp8);
    StreamImage image;
    image = BlockFormat::encode_stream(blocks, fp8);
    memory.load(stream_addr, index_addr, image);
    return image;
  endfunction

  task automatic set_backpressure(int percent);
    ccmd_gap = percent;
    in_gap = percent;
    xcmd_gap = percent;
    crsp_stall = percent;
    out_stall = percent;
    xrsp_stall = percent;
    aw_stall = percent;
    w_stall = percent;
    ar_stall = percent;
    b_gap = percent;
    r_gap = percent;
    axil_stall = percent;
  endtask

  task automatic print_figure(string name, real value);
    $display("FIGURE %s %0.4f", name, value);
  endtask

  // WORKLOAD

  task automatic test_workload();
    logic [255:0] blocks [$];
    CompressCmd long_compress;
    ExpandCmd long_expand;
    ExpandCmd wide_expand;
    StreamImage image;
    real expand_bytes;

    cycle_limit = cycle + 80000;
    reg_write(REG_IRQ_ENABLE, 32'h0000_0003);

    // long compress
    make_blocks(blocks, 4096, 0, 1'b0);
    long_compress = compress(32'h1000_0000, 32'h1800_0000, blocks, 1'b0);
    wait_cycles(1000);
    reg_expect(REG_STATUS, 32'h3, 32'h1);
    wait_idle();

    // its expand at 200 ns
    long_expand = expand(32'h1000_0000, 32'h1800_0000, 0, 4096, 1'b0);
    wait_cycles(1000);
    reg_expect(REG_STATUS, 32'h3, 32'h2);
    wait_idle();
    reg_expect(REG_STATUS, 32'h3, 32'h0);
    expand_bytes = ratio(long_expand.bytes_read, long_expand.count);

    // incompressible stream at 200 ns, long enough that the first index round trip, in which
    // only index beats flow, is a small part of the measured span
    make_blocks(blocks, 4096, 1, 1'b0);
    image = preload(32'h2000_0000, 32'h2800_0000, blocks, 1'b0);
    wide_expand = expand(32'h2000_0000, 32'h2800_0000, 0, 4096, 1'b0);
    wait_idle();

    // short expands on cached lines
    for (int n = 0; n < 8; n++) begin
      void'(expand(32'h1000_0000, 32'h1800_0000, 1000 + 40 * n, 40, 1'b0));
    end
    for (int n = 0; n < 8; n++) begin
      void'(expand(32'h2000_0000, 32'h2800_0000, $urandom_range(1000), $urandom_range(16, 1), 1'b0));
    end
    wait_idle();

    // both directions at once
    make_blocks(blocks, 1024, 0, 1'b0);
    void'(compress(32'h3000_0000, 32'h3800_0000, blocks, 1'b0));
    void'(expand(32'h1000_0000, 32'h1800_0000, 2048, 1024, 1'b0));
    wait_idle();

    check_counters();
    check_cache_counters();
    check_interrupts(4'b0011);
    if (hits == 0) begin
      report_failure("no header hit in the workload");
    end

    print_figure("compress_blocks_per_cycle", compress_rate(long_compress));
    print_figure("expand_blocks_per_cycle", expand_rate(long_expand));
    print_figure("expand_bytes_per_block", expand_bytes);
    print_figure("fetch_bytes_per_cycle", fetch_rate(wide_expand));
    $display("FIGURE read_tags %0d", tce_pkg::READ_TAGS);
    $display("FIGURE hit_address_cycles %0d", hit_cycles_most);
  endtask

  // RANDOM TRAFFIC

  task automatic test_random();
    logic [255:0] blocks [$];
    int          slot_blocks [8];
    logic        slot_fp8 [8];
    int          first;
    int          count;
    int          slot;
    logic [31:0] attr;
    ExpandCmd    racer;

    cycle_limit = cycle + 60000;
    set_backpressure(25);
    latency_low = 20;
    latency_high = 300;
    reg_write(REG_IRQ_ENABLE, 32'h0000_000f);
    for (int s = 0; s < 8; s++) begin
      slot_blocks[s] = 0;
    end

    // Each round compresses into four slots while the other four, filled earlier, are expanded.
    for (int round = 0; round < 6; round++) begin
      for (int s = 0; s < 4; s++) begin
        slot = (round % 2) * 4 + s;
        slot_fp8[slot] = chance(50);
        make_blocks(blocks, $urandom_range(120, 1), 2, slot_fp8[slot]);
        slot_blocks[slot] = blocks.size();
        void'(compress(32'h4000_0000 + 32'(slot) * 32'h0010_0000, 32'h4800_0000 + 32'(slot) * 32'h0001_0000,
                       blocks, slot_fp8[slot]));
      end

      // an expand of a stream still being compressed owes its blocks and a completion only
      racer = expand(32'h4000_0000 + 32'(slot) * 32'h0010_0000, 32'h4800_0000 + 32'(slot) * 32'h0001_0000, 0,
                     slot_blocks[slot], slot_fp8[slot]);
      racer.racing = 1'b1;
      for (int n = 0; n < 10; n++) begin
        slot = ((round + 1) % 2) * 4 + $urandom_range(3);
        if (slot_blocks[slot] > 0) begin
          first = $urandom_range(slot_blocks[slot] - 1);
          count = $urandom_range(slot_blocks[slot] - first, 1);
          void'(expand(32'h4000_0000 + 32'(slot) * 32'h0010_0000, 32'h4800_0000 + 32'(slot) * 32'h0001_0000,
                       first, count, slot_fp8[slot]));
        end
      end

      // register traffic alongside
      case (round)
        1: begin
          attr = $urandom & 32'h0000_7f7f;
          reg_write(REG_AXI_ATTR, attr);
          reg_expect(REG_AXI_ATTR, 32'h0000_7f7f, attr);
        end
        2: begin
          reg_write(REG_AXI_ATTR, 32'h0000_5a00, 4'b0010);
          reg_expect(REG_AXI_ATTR, 32'h0000_7f7f, {16'd0, 8'h5a & 8'h7f, attr[7:0]});
        end
        3: begin
          reg_write(REG_CTRL, 32'h0000_0002);
        end
        4: begin
          reorder = 1'b1;
          reg_write(REG_CTRL, 32'h0000_0001);
        end
        5: begin
          reg_write(REG_CTRL, 32'h0000_0000);
        end
        default: begin
        end
      endcase
      wait_idle();
    end
    reorder = 1'b0;
    set_backpressure(0);

    check_registers();
    check_counters();
    check_cache_counters();
    check_interrupts(4'b1111);
  endtask

  task automatic check_registers();
    reg_expect(REG_ID, 32'hffff_ffff, 32'h5443_4501);
    reg_expect(REG_STATUS, 32'h7, {29'd0, id_mode, 2'b00});
    reg_expect(12'h018, 32'hffff_ffff, 32'h0);
    reg_expect(12'h030, 32'hffff_ffff, 32'h0);
    reg_expect(12'hffc, 32'hffff_ffff, 32'h0);
    reg_write(12'h01c, 32'hffff_ffff);
    reg_expect(12'h01c, 32'hffff_ffff, 32'h0);

    // strobes apply by byte
    reg_write(REG_AXI_ATTR, 32'h0000_2b3c);
    reg_write(REG_AXI_ATTR, 32'hffff_ff11, 4'b0001);
    reg_expect(REG_AXI_ATTR, 32'h0000_7f7f, 32'h0000_2b11);
    reg_write(REG_AXI_ATTR, 32'h0000_0303);
    reg_write(REG_IRQ_ENABLE, 32'h0000_0005);
    reg_write(REG_IRQ_ENABLE, 32'hffff_ffff, 4'b0000);
    reg_expect(REG_IRQ_ENABLE, 32'h0000_000f, 32'h0000_0005);

    // CACHE_CLEAR reads 0
    reg_write(REG_CTRL, 32'h0000_0002);
    reg_expect(REG_CTRL, 32'h0000_0003, 32'h0000_0000);

    // write and read together
    fork
      reg_write(REG_AXI_ATTR, 32'h0000_1234);
      reg_expect(REG_AXI_ATTR, 32'h0000_7f7f, 32'h0000_1234);
    join
    reg_write(REG_AXI_ATTR, 32'h0000_0303);
  endtask

  // FUNNEL AND WRITE PATH

  task automatic add_lengths(ref logic [255:0] blocks [$], input int lengths [$], logic fp8);
    foreach (lengths[n]) begin
      blocks.push_back(BlockFormat::block_of_length(lengths[n], fp8));
    end
  endtask

  task automatic test_funnel();
    logic [255:0] blocks [$];
    CompressCmd   commands [$];
    CompressCmd   mixed_fp8;
    int           lengths [$];
    int           total;
    int           rest;

    cycle_limit = cycle + 40000;

    // residues 54 and 63 before 74
    blocks.delete();
    lengths = {54, 74, 63, 74, 74, 54, 74, 10, 63, 74, 74, 74};
    add_lengths(blocks, lengths, 1'b0);
    for (int k = 0; k < 40; k++) begin
      blocks.push_back(BlockFormat::generate_block(1, 1'b0));
    end
    lengths = {54, 74, 63, 74};
    add_lengths(blocks, lengths, 1'b0);
    commands.push_back(compress(32'h5000_0000, 32'h5800_0000, blocks, 1'b0));

    // odd beat counts
    lengths = '{10};
    blocks.delete();
    add_lengths(blocks, lengths, 1'b0);
    commands.push_back(compress(32'h5010_0000, 32'h5801_0000, blocks, 1'b0));
    for (int beats = 3; beats <= 9; beats += 2) begin
      blocks.delete();
      total = 64 * beats - $urandom_range(20);
      for (int k = 0; k < (total - 10) / 74; k++) begin
        blocks.push_back(BlockFormat::block_of_length(74, 1'b1));
      end
      rest = total - 74 * ((total - 10) / 74);
      if (rest > 74) begin
        blocks.push_back(BlockFormat::block_of_length(rest / 2, 1'b1));
        rest -= rest / 2;
      end
      blocks.push_back(BlockFormat::block_of_length(rest, 1'b1));
      commands.push_back(compress(32'h5010_0000 + 32'(beats) * 32'h0001_0000,
                                  32'h5801_0000 + 32'(beats) * 32'h0000_1000, blocks, 1'b1));
    end

    // random lengths
    for (int round = 0; round < 4; round++) begin
      make_blocks(blocks, 200, 2, round[0]);
      commands.push_back(compress(32'h5100_0000 + 32'(round) * 32'h0001_0000,
                                  32'h5900_0000 + 32'(round) * 32'h0000_1000, blocks, round[0]));
    end
    wait_idle();

    // FP8 of both signs
    make_blocks(blocks, 600, 3, 1'b1);
    mixed_fp8 = compress(32'h5200_0000, 32'h5a00_0000, blocks, 1'b1);
    wait_idle();
    print_figure("fp8_mixed_blocks_per_cycle", compress_rate(mixed_fp8));

    // expand them back
    set_backpressure(20);
    commands.push_back(mixed_fp8);
    foreach (commands[n]) begin
      void'(expand(commands[n].stream_addr, commands[n].index_addr, 0, commands[n].count, commands[n].fp8));
    end
    wait_idle();

    // funnel cases with stalls
    blocks.delete();
    lengths = {54, 74, 63, 74, 10, 10, 74, 74, 74};
    add_lengths(blocks, lengths, 1'b1);
    void'(compress(32'h5300_0000, 32'h5b00_0000, blocks, 1'b1));
    make_blocks(blocks, 64, 1, 1'b0);
    void'(compress(32'h5310_0000, 32'h5b01_0000, blocks, 1'b0));
    wait_idle();
    set_backpressure(0);
    check_counters();
  endtask

  // REFERENCE VECTORS

  // Case names in the order of cases.hex, which holds no names.
  string case_names [18] = '{"int8_random", "fp8_mixed_signs", "width8_run", "funnel_base", "single_block",
                             "odd_beats", "zmask_random", "zmask_random_fp8", "zmask_special", "funnel_zmask",
                             "zmask_full_blocks", "base_wide_fields", "check_index_short", "check_index_long",
                             "check_width", "check_length", "check_mask", "check_before_first"};

  logic [31:0]  case_table [8 * 32];
  logic [255:0] vector_raw [512];
  logic [255:0] vector_stream [512];
  logic [31:0]  vector_index [512];
  logic [255:0] vector_out [512];

  // model against one case
  task automatic check_case_vectors(string name, int kind, logic fp8, int blocks, int length, int first, int count,
                                    logic [2:0] status, logic [31:0] stream_addr, logic [31:0] index_addr);
    logic [255:0] raw [$];
    StreamImage   image;
    ExpandCmd     command;
    logic [7:0]   vector_byte;
    logic [2:0]   model_status;
    int           mismatches;

    mismatches = 0;
    if (kind == 0) begin
      for (int k = 0; k < blocks; k++) begin
        raw.push_back(vector_raw[k]);
      end
      image = BlockFormat::encode_stream(raw, fp8);
      if (image.length() != length) begin
        report_failure($sformatf("case %s: model stream of %0d nibbles, vectors %0d", name, image.length(), length));
        mismatches++;
      end
      for (int k = 0; k < image.byte_count() && mismatches == 0; k++) begin
        vector_byte = vector_stream[k / 32][8 * (k % 32) +: 8];
        if (image.stream_byte(k) !== vector_byte) begin
          report_failure($sformatf("case %s: model stream byte %0d is 0x%02h, vectors 0x%02h", name, k,
                                   image.stream_byte(k), vector_byte));
          mismatches++;
        end
      end
      for (int k = 0; k <= blocks && mismatches == 0; k++) begin
        if (image.entry[k] !== vector_index[k]) begin
          report_failure($sformatf("case %s: model index entry %0d is %0d, vectors %0d", name, k,
                                   image.entry[k], vector_index[k]));
          mismatches++;
        end
      end
    end

    // model expand of the case
    for (int beat = 0; beat < (length + 63) / 64; beat++) begin
      memory.write(stream_addr + 32'(32 * beat), vector_stream[beat], 32'hffff_ffff);
    end
    for (int k = 0; k <= blocks; k++) begin
      memory.write(index_addr + 32'(4 * k) & ~32'h1f, 256'(vector_index[k]) << (32 * (k % 8)),
                   32'hf << (4 * (k % 8)));
    end
    command = new();
    command.fp8 = fp8;
    command.first = 30'(first);
    command.count = count;
    command.stream_addr = stream_addr;
    command.index_addr = index_addr;
    prepare_expand(command);
    model_status = {command.format_from < command.count, 1'b0, command.malformed};
    if (model_status !== status) begin
      report_failure($sformatf("case %s: model expand status %03b, vectors %03b", name, model_status, status));
    end
    for (int k = 0; k < count; k++) begin
      if (command.expected[k] !== vector_out[k]) begin
        report_failure($sformatf("case %s: model expands block %0d to %h, vectors %h", name, first + k,
                                 command.expected[k], vector_out[k]));
        break;
      end
    end
  endtask

  task automatic test_cases();
    logic [255:0] blocks [$];
    logic [31:0]  stream_addr;
    logic [31:0]  index_addr;
    int           cases;
    int           checked;
    string        path;

    cycle_limit = cycle + 30000;
    foreach (case_table[n]) begin
      case_table[n] = 32'hffff_ffff;
    end
    $readmemh("tests/cases/cases.hex", case_table);
    cases = 0;
    while (cases < 32 && case_table[8 * cases] !== 32'hffff_ffff) begin
      cases++;
    end
    if (cases != $size(case_names)) begin
      report_failure($sformatf("cases.hex holds %0d cases, the bench names %0d", cases, $size(case_names)));
    end

    checked = 0;
    for (int n = 0; n < cases && n < $size(case_names); n++) begin
      stream_addr = 32'ha000_0000 + 32'(n) * 32'h0010_0000;
      index_addr = 32'ha800_0000 + 32'(n) * 32'h0001_0000;
      if (case_table[8 * n + 2] != 32'd0) begin
        continue;
      end
      checked++;
      path = {"tests/cases/", case_names[n]};
      if (case_table[8 * n] == 32'd0) begin
        $readmemh({path, "_raw.hex"}, vector_raw);
      end
      $readmemh({path, "_stream.hex"}, vector_stream);
      $readmemh({path, "_index.hex"}, vector_index);
      $readmemh({path, "_out.hex"}, vector_out);
      check_case_vectors(case_names[n], int'(case_table[8 * n]), case_table[8 * n + 1][0], int'(case_table[8 * n + 3]),
                         int'(case_table[8 * n + 4]), int'(case_table[8 * n + 5]), int'(case_table[8 * n + 6]),
                         case_table[8 * n + 7][2:0], stream_addr, index_addr);

      // engine on the same case
      if (case_table[8 * n] == 32'd0) begin
        blocks.delete();
        for (int k = 0; k < int'(case_table[8 * n + 3]); k++) begin
          blocks.push_back(vector_raw[k]);
        end
        void'(compress(stream_addr, index_addr, blocks, case_table[8 * n + 1][0]));
        wait_idle();
      end
      void'(expand(stream_addr, index_addr, int'(case_table[8 * n + 5]), int'(case_table[8 * n + 6]),
                   case_table[8 * n + 1][0]));
      wait_idle();
    end
    $display("NOTE %0d of %0d cases of the reference vectors checked, the others are zero-mask cases", checked, cases);
    check_counters();
  endtask

  // ZERO-MASK COMMANDS

  // In the base revision every zero-mask command is malformed.
  task automatic test_zmask();
    logic [255:0] blocks [$];
    logic [31:0]  stream_addr;
    logic [31:0]  index_addr;

    cycle_limit = cycle + 30000;
    reg_write(REG_IRQ_ENABLE, 32'h0000_000f);
    make_blocks(blocks, 300, 2, 1'b0);
    void'(preload(32'hb000_0000, 32'hb800_0000, blocks, 1'b0));
    set_backpressure(15);
    for (int n = 0; n < 24; n++) begin
      stream_addr = 32'hb100_0000 + 32'(n) * 32'h0001_0000;
      index_addr = 32'hb900_0000 + 32'(n) * 32'h0000_1000;
      make_blocks(blocks, $urandom_range(40, 1), 2, n[0]);
      void'(compress(stream_addr, index_addr, blocks, n[0], n % 3 != 0));
      void'(expand(32'hb000_0000, 32'hb800_0000, $urandom_range(250), $urandom_range(40, 1), 1'b0, n % 2 == 0));
    end
    wait_idle();
    set_backpressure(0);
    check_counters();
    check_cache_counters();
    check_interrupts(4'b1111);
  endtask

  // HEADER CACHE AND RANDOM ACCESS

  task automatic test_access();
    logic [255:0] blocks [$];
    ExpandCmd     command;
    ExpandCmd     shorts [$];
    int           starts [$];
    int           first;
    int           total;
    longint       span;

    cycle_limit = cycle + 40000;
    make_blocks(blocks, 2048, 2, 1'b0);
    void'(preload(32'h6000_0000, 32'h6800_0000, blocks, 1'b0));

    // block 1001, cold then cached
    reg_write(REG_CTRL, 32'h0000_0002);
    wait_cycles(8);
    command = expand(32'h6000_0000, 32'h6800_0000, 1001, 1, 1'b0);
    wait_idle();
    if (command.hit) begin
      report_failure("cold expand of block 1001 hit the cache");
    end
    command = expand(32'h6000_0000, 32'h6800_0000, 1001, 1, 1'b0);
    wait_idle();

    // first block at a line's last entry
    void'(expand(32'h6000_0000, 32'h6800_0000, 7, 9, 1'b0));
    void'(expand(32'h6000_0000, 32'h6800_0000, 15, 1, 1'b0));
    void'(expand(32'h6000_0000, 32'h6800_0000, 1023, 2, 1'b0));
    void'(expand(32'h6000_0000, 32'h6800_0000, 2047, 1, 1'b0));
    void'(expand(32'h6000_0000, 32'h6800_0000, 2039, 9, 1'b0));
    wait_idle();

    // random access
    for (int n = 0; n < 40; n++) begin
      first = (starts.size() > 0 && chance(40)) ? starts[$urandom_range(starts.size() - 1)] : $urandom_range(2040);
      starts.push_back(first);
      void'(expand(32'h6000_0000, 32'h6800_0000, first, $urandom_range(2048 - first > 24 ? 24 : 2048 - first, 1),
                   1'b0));
      if (n % 8 == 7) begin
        out_stall = 30 * (n % 2);
        wait_idle();
      end
    end
    wait_idle();
    out_stall = 0;

    // back-to-back short expands
    shorts.delete();
    for (int n = 0; n < 32; n++) begin
      shorts.push_back(expand(32'h6000_0000, 32'h6800_0000, 1200 + 16 * n, 16, 1'b0));
    end
    wait_idle();
    total = 0;
    foreach (shorts[n]) begin
      total += shorts[n].count;
    end
    span = shorts[31].last_out_cycle - shorts[0].first_out_cycle;
    print_figure("short_expand_blocks_per_cycle", ratio(total - 1, span));
    check_cache_counters();

    test_cache_set(6);
    test_cache_set(37);
    test_cache_order();
    test_rewrite();
    test_stale_line();
    check_cache_counters();
    check_counters();
  endtask

  // Index lines 2 KiB apart share a set of the header cache. Only these four lines are read after the clear, so a
  // 4-way cache holds all of them whatever its set mapping and replacement order, and each must hit again.
  task automatic test_cache_set(int set);
    ExpandCmd    command;
    logic [31:0] hits_before;
    logic [31:0] hits_after;
    int          first;

    reg_write(REG_CTRL, 32'h0000_0002);
    wait_cycles(8);
    reg_read(REG_CACHE_HITS, hits_before);

    // fill the set
    for (int line = 0; line < 4; line++) begin
      void'(expand(32'h6000_0000, 32'h6800_0000, 8 * set + 512 * line + line, 1, 1'b0));
      wait_idle();
    end

    // every line again, newest first
    for (int line = 3; line >= 0; line--) begin
      first = 8 * set + 512 * line + line;
      command = expand(32'h6000_0000, 32'h6800_0000, first, 1, 1'b0);
      wait_idle();
      if (!command.hit) begin
        report_failure($sformatf("expand of block %0d missed, with its index line one of four read since the clear",
                                 first));
      end
    end
    reg_read(REG_CACHE_HITS, hits_after);
    if (hits_after - hits_before !== 32'd4) begin
      report_failure($sformatf("CACHE_HITS rose by %0d over four expands of cached lines", hits_after - hits_before));
    end
  endtask

  // The interface note leaves the replacement order free, so this checks the plan's order: tree pseudo-LRU, three bits
  // a set, moved by every hit and every install in that set. Another policy gives other hits here.
  task automatic test_cache_order();
    logic [255:0] blocks [$];
    int           lines [14] = '{0, 1, 2, 3, 2, 0, 4, 5, 4, 5, 2, 0, 1, 3};
    int           line;
    int           set;
    ExpandCmd     commands [64];
    string        seen [64];
    string        expected;
    logic [31:0]  hits_before;
    logic [31:0]  miss_before;
    logic [31:0]  hits_after;
    logic [31:0]  miss_after;

    cycle_limit = cycle + 60000;
    make_blocks(blocks, 1024, 2, 1'b0);
    void'(preload(32'h6300_0000, 32'h6b00_0000, blocks, 1'b0));
    latency_low = 24;
    latency_high = 24;
    reg_write(REG_CTRL, 32'h0000_0002);
    wait_cycles(8);
    reg_read(REG_CACHE_HITS, hits_before);
    reg_read(REG_CACHE_MISS, miss_before);

    // Lines A to D of each set come from one stream and E and F from another. Ways 0 to 3 are filled, ways 2 and 0
    // hit, then E replaces way 3 and F way 1. Every set takes each step before the next one starts, in the
    // opposite order of sets on every other step, so an install touching another set's bits changes its hits.
    foreach (seen[n]) begin
      seen[n] = "";
    end
    foreach (lines[step]) begin
      line = lines[step];
      for (int n = 0; n < 64; n++) begin
        set = step[0] ? 63 - n : n;
        commands[set] = expand((line == 4 || line == 5) ? 32'h6300_0000 : 32'h6000_0000,
                               (line == 4 || line == 5) ? 32'h6b00_0000 : 32'h6800_0000,
                               8 * set + 512 * (line % 4) + 1, 1, 1'b0);
      end
      wait_idle();
      foreach (commands[n]) begin
        seen[n] = {seen[n], commands[n].hit ? "h" : "m"};
      end
    end

    expected = "mmmmhhmmhhhhmm";
    foreach (seen[n]) begin
      if (seen[n] != expected) begin
        report_failure($sformatf("header cache set %0d: lines ABCDCAEFEFCABD gave %s, the pseudo-LRU order gives %s", n,
                                 seen[n], expected));
      end
    end
    reg_read(REG_CACHE_HITS, hits_after);
    reg_read(REG_CACHE_MISS, miss_after);
    if (hits_after - hits_before !== 32'd384 || miss_after - miss_before !== 32'd512) begin
      report_failure($sformatf("CACHE_HITS rose by %0d and CACHE_MISS by %0d, the pseudo-LRU order gives 384 and 512",
                               hits_after - hits_before, miss_after - miss_before));
    end
    latency_low = 213;
    latency_high = 213;
  endtask

  // one buffer rewritten twice
  task automatic test_rewrite();
    logic [255:0] blocks [$];
    for (int pass = 0; pass < 3; pass++) begin
      make_blocks(blocks, 96, 2, pass[0]);
      void'(compress(32'h6100_0000, 32'h6900_0000, blocks, pass[0]));
      wait_idle();
      wait_cycles(8);
      void'(expand(32'h6100_0000, 32'h6900_0000, 9, 80, pass[0]));
      wait_idle();
      void'(expand(32'h6100_0000, 32'h6900_0000, 9, 80, pass[0]));
      wait_idle();
    end
  endtask

  // The other engine rewrites stream and index, with no completion here.
  task automatic test_stale_line();
    logic [255:0] blocks [$];
    ExpandCmd     command;
    make_blocks(blocks, 128, 0, 1'b0);
    void'(preload(32'h6200_0000, 32'h6a00_0000, blocks, 1'b0));
    void'(expand(32'h6200_0000, 32'h6a00_0000, 0, 128, 1'b0));
    wait_idle();
    make_blocks(blocks, 128, 1, 1'b0);
    void'(preload(32'h6200_0000, 32'h6a00_0000, blocks, 1'b0));
    command = expand(32'h6200_0000, 32'h6a00_0000, 9, 40, 1'b0);
    wait_idle();
    if (!command.hit) begin
      $display("NOTE the expand after the rewrite missed, so no stale line was exercised");
    end
    void'(expand(32'h6200_0000, 32'h6a00_0000, 100, 28, 1'b0));
    void'(expand(32'h6200_0000, 32'h6a00_0000, 9, 40, 1'b0));
    wait_idle();
  endtask

  // LATENCY AND READ IDS

  task automatic test_latency();
    logic [255:0] blocks [$];
    ExpandCmd     command;

    cycle_limit = cycle + 40000;
    make_blocks(blocks, 1024, 2, 1'b1);
    void'(preload(32'h7000_0000, 32'h7800_0000, blocks, 1'b1));

    // one ID, latency spread
    latency_low = 100;
    latency_high = 400;
    command = expand(32'h7000_0000, 32'h7800_0000, 0, 1024, 1'b1);
    while (xcmd_queue.size() > 0 || xcmd_shown != null) begin
      @(posedge clk);
    end

    // Until the first index data returns only the fetch unit is busy.
    wait_cycles(10);
    reg_expect(REG_STATUS, 32'h0000_0003, 32'h0000_0002);
    wait_idle();
    print_figure("spread_fetch_bytes_per_cycle", fetch_rate(command));

    // per-tag IDs out of order
    reg_write(REG_CTRL, 32'h0000_0001);
    wait_cycles(16);
    reg_expect(REG_STATUS, 32'h4, 32'h4);
    reorder = 1'b1;
    command = expand(32'h7000_0000, 32'h7800_0000, 0, 1024, 1'b1);
    wait_idle();
    print_figure("reorder_fetch_bytes_per_cycle", fetch_rate(command));

    // short commands with stalls
    set_backpressure(30);
    latency_low = 10;
    latency_high = 200;
    for (int n = 0; n < 24; n++) begin
      void'(expand(32'h7000_0000, 32'h7800_0000, $urandom_range(1000), $urandom_range(24, 1), 1'b1));
    end
    wait_idle();
    set_backpressure(0);

    // a hit while the read-address channel is held for 8 cycles
    void'(expand(32'h7000_0000, 32'h7800_0000, 600, 40, 1'b1));
    wait_idle();
    ar_hold = 8;
    void'(expand(32'h7000_0000, 32'h7800_0000, 640, 40, 1'b1));
    wait_idle();
    ar_hold = 0;

    // per-tag IDs in order
    reorder = 1'b0;
    latency_low = 213;
    latency_high = 213;
    void'(expand(32'h7000_0000, 32'h7800_0000, 500, 300, 1'b1));
    wait_idle();

    // per-tag IDs in order with dma_out held low
    // The first beats of a read pass the reorder buffer and the rest go through it once the expander is full.
    // Commands of 24 full-width blocks move that point to another tag each time, and 40 of them reach all 32 tags.
    make_blocks(blocks, 24, 1, 1'b0);
    void'(preload(32'h7100_0000, 32'h7900_0000, blocks, 1'b0));
    latency_low = 20;
    latency_high = 20;
    for (int n = 0; n < 40; n++) begin
      out_stall = 100;
      void'(expand(32'h7100_0000, 32'h7900_0000, 0, 24, 1'b0));
      wait_cycles(80);
      out_stall = 0;
      wait_idle();
    end

    // back to one ID
    reg_write(REG_CTRL, 32'h0000_0000);
    wait_cycles(16);
    reg_expect(REG_STATUS, 32'h4, 32'h0);
    latency_low = 20;
    latency_high = 300;
    void'(expand(32'h7000_0000, 32'h7800_0000, 0, 256, 1'b1));
    wait_idle();
    check_cache_counters();
    check_counters();
  endtask

  // ERRORS

  task automatic expect_malformed_compress(logic [31:0] stream_addr, logic [31:0] index_addr, int count,
                                           logic zmask);
    logic [255:0] blocks [$];
    make_blocks(blocks, count, 2, 1'b0);
    void'(compress(stream_addr, index_addr, blocks, 1'b0, zmask));
  endtask

  function automatic void poke_nibble(logic [31:0] stream_addr, logic [31:0] nibble, logic [3:0] value);
    logic [31:0] address;
    logic [7:0] data;
    address = stream_addr + (nibble >> 1);
    data = memory.byte_at(address);
    data = nibble[0] ? {value, data[3:0]} : {data[7:4], value};
    memory.write(address, 256'(data) << (8 * address[4:0]), 32'd1 << address[4:0]);
  endfunction

  function automatic void poke_word(logic [31:0] address, logic [31:0] value);
    memory.write(address, 256'(value) << (8 * address[4:0]), 32'hf << address[4:0]);
  endfunction

  task automatic test_errors();
    logic [255:0] blocks [$];
    error_range_t range;
    CompressCmd   command;
    ExpandCmd     reading;
    StreamImage   image;
    logic [31:0]  address;

    cycle_limit = cycle + 40000;
    reg_write(REG_IRQ_ENABLE, 32'h0000_000c);

    // malformed compress commands
    expect_malformed_compress(32'h8000_0000, 32'h8800_0000, 5, 1'b1);
    expect_malformed_compress(32'h8000_0000, 32'h8800_0000, 0, 1'b0);
    expect_malformed_compress(32'h8000_0080, 32'h8800_0000, 3, 1'b0);
    expect_malformed_compress(32'h8000_0000, 32'h8800_0004, 3, 1'b0);
    expect_malformed_compress(32'h8000_0000, 32'hffff_ffe0, 8, 1'b0);
    expect_malformed_compress(32'hffff_ff00, 32'h8800_0000, 7, 1'b0);
    expect_malformed_compress(32'hffff_db00, 32'h8800_0000, 257, 1'b0);
    wait_idle();

    // stream and index ending at 2^32
    make_blocks(blocks, 256, 1, 1'b0);
    void'(compress(32'hffff_db00, 32'h8800_0000, blocks, 1'b0));
    wait_idle();
    void'(expand(32'hffff_db00, 32'h8800_0000, 0, 256, 1'b0));
    wait_idle();
    make_blocks(blocks, 7, 2, 1'b0);
    void'(compress(32'h8010_0000, 32'hffff_ffe0, blocks, 1'b0));
    wait_idle();
    void'(expand(32'h8010_0000, 32'hffff_ffe0, 0, 7, 1'b0));
    void'(expand(32'h8010_0000, 32'hffff_ffe0, 6, 1, 1'b0));
    wait_idle();

    // malformed expand commands
    void'(expand(32'h8010_0000, 32'h8800_0000, 0, 4, 1'b0, 1'b1));
    void'(expand(32'h8010_0000, 32'h8800_0000, 0, 0, 1'b0));
    void'(expand(32'h8010_0040, 32'h8800_0000, 0, 4, 1'b0));
    void'(expand(32'h8010_0000, 32'h8800_0010, 0, 4, 1'b0));
    void'(expand(32'h8010_0000, 32'hffff_ffe0, 6, 2, 1'b0));
    void'(expand(32'h8010_0000, 32'h8800_0000, 32'h3fff_fff0, 3, 1'b0));
    wait_idle();
    check_cache_counters();
    check_completion_phases();

    // write errors
    make_blocks(blocks, 100, 2, 1'b0);
    range.low = 32'h8200_0100;
    range.high = 32'h8200_01ff;
    range.response = 2'b10;
    write_errors.push_back(range);
    range.low = 32'h8a00_0000;
    range.high = 32'h8a00_001f;
    range.response = 2'b11;
    write_errors.push_back(range);
    void'(compress(32'h8200_0000, 32'h8900_0000, blocks, 1'b0));
    void'(compress(32'h8210_0000, 32'h8a00_0000, blocks, 1'b0));
    void'(compress(32'h8220_0000, 32'h8b00_0000, blocks, 1'b0));
    wait_idle();
    write_errors.delete();

    // read errors
    make_blocks(blocks, 600, 2, 1'b0);
    image = preload(32'h8300_0000, 32'h8c00_0000, blocks, 1'b0);
    address = 32'h8300_0000 + (image.entry[150] >> 1);
    range.low = address & ~32'hff;
    range.high = range.low + 32'hff;
    range.response = 2'b10;
    read_errors.push_back(range);
    range.low = 32'h8c00_0000 + 32'd1024;
    range.high = range.low + 32'hff;
    range.response = 2'b11;
    read_errors.push_back(range);
    address = 32'h8300_0000 + (image.entry[330] >> 1) + 32'd32;
    range.low = address & ~32'h1f;
    range.high = range.low + 32'h1f;
    range.response = 2'b10;
    read_errors.push_back(range);
    void'(expand(32'h8300_0000, 32'h8c00_0000, 100, 100, 1'b0));
    void'(expand(32'h8300_0000, 32'h8c00_0000, 230, 60, 1'b0));
    void'(expand(32'h8300_0000, 32'h8c00_0000, 256, 10, 1'b0));
    void'(expand(32'h8300_0000, 32'h8c00_0000, 300, 60, 1'b0));
    void'(expand(32'h8300_0000, 32'h8c00_0000, 400, 100, 1'b0));
    wait_idle();

    // read errors with per-tag IDs, out of order, while dma_out stalls
    reg_write(REG_CTRL, 32'h0000_0001);
    reorder = 1'b1;
    out_stall = 70;
    latency_low = 20;
    latency_high = 300;
    void'(expand(32'h8300_0000, 32'h8c00_0000, 100, 100, 1'b0));
    void'(expand(32'h8300_0000, 32'h8c00_0000, 230, 60, 1'b0));
    void'(expand(32'h8300_0000, 32'h8c00_0000, 256, 10, 1'b0));
    void'(expand(32'h8300_0000, 32'h8c00_0000, 300, 60, 1'b0));
    for (int n = 0; n < 6; n++) begin
      void'(expand(32'h8310_0040, 32'h8c00_0000, 0, 3, 1'b0));
    end
    wait_idle();
    reg_write(REG_CTRL, 32'h0000_0000);
    reorder = 1'b0;
    out_stall = 0;
    latency_low = 213;
    latency_high = 213;

    read_errors.delete();
    void'(expand(32'h8300_0000, 32'h8c00_0000, 230, 60, 1'b0));
    void'(expand(32'h8300_0000, 32'h8c00_0000, 100, 100, 1'b0));
    wait_idle();

    test_late_errors();

    // index range past the stream
    void'(expand(32'h8300_0000, 32'h8c00_0000, 590, 30, 1'b0));

    // bad header and width over 8
    poke_nibble(32'h8300_0000, image.entry[450] + 32'd2, image.nibble[image.entry[450] + 2] ^ 4'h1);
    poke_nibble(32'h8300_0000, image.entry[520] + 32'd5, 4'hf);
    void'(expand(32'h8300_0000, 32'h8c00_0000, 440, 20, 1'b0));
    void'(expand(32'h8300_0000, 32'h8c00_0000, 515, 10, 1'b0));

    // decreasing entries
    poke_word(32'h8c00_0000 + 32'd4 * 32'd560, image.entry[550]);
    void'(expand(32'h8300_0000, 32'h8c00_0000, 555, 10, 1'b0));
    wait_idle();

    check_counters();
    check_cache_counters();
    check_interrupts(4'b1111);
  endtask

  // REORDER BUFFER ERROR FLAGS

  // blocks of chunks 0 to k
  function automatic int late_case_blocks(StreamImage image, int k);
    int count;
    count = 0;
    while (image.entry[count + 1] <= 32'(512 * (k + 1))) begin
      count++;
    end
    return count;
  endfunction

  // Command N reads chunks 0 to k of a stream of full-width blocks on consecutive tags. The read of chunk 1, on tag T,
  // returns late with an error in beat 4 and leaves the reorder buffer by its bypass as the oldest tag. The first
  // index read of command N + 1, on tag T + k, returns early with an error in beat 0 and waits in the buffer. Its
  // beats must still leave with the error flag, which they would not if the late error were noted under their tag.
  task automatic late_error_case(StreamImage image, int tag, int k);
    error_range_t range;
    int           count;
    int           index_reads;
    int           distance;
    int           burners;

    count = late_case_blocks(image, k);
    index_reads = (4 * (count + 1) + 255) / 256;

    // short expands of two or three reads move the next tag to T - 1 - index_reads
    read_errors.delete();
    burners = 0;
    distance = (tag - 1 - index_reads - (int'(last_arid) + 1)) & 31;
    while (distance != 0 && burners < 20) begin
      void'(expand(32'h8600_0000, 32'h8f00_0000, distance[0] ? 63 : 100, 1, 1'b0));
      wait_idle();
      burners++;
      distance = (tag - 1 - index_reads - (int'(last_arid) + 1)) & 31;
    end

    range.low = 32'h8500_0180;
    range.high = 32'h8500_019f;
    range.response = 2'b10;
    read_errors.push_back(range);
    range.low = 32'h8f00_0000;
    range.high = 32'h8f00_001f;
    range.response = 2'b11;
    read_errors.push_back(range);
    slow_latency = 60 + 8 * k;
    watch_rise = -1;
    void'(expand(32'h8500_0000, 32'h8e00_0000, 0, count, 1'b0));
    void'(expand(32'h8600_0000, 32'h8f00_0000, 0, 48, 1'b0));
    wait_idle();
    if (slow_arid != 5'(tag) || watch_rise < 0 || watch_rise >= slow_return) begin
      report_failure($sformatf("late read on tag %0d, meant for tag %0d at distance %0d, returned at cycle %0d, %s %0d",
                               slow_arid, tag, k, slow_return, "next command's index read at cycle", watch_rise));
    end
  endtask

  task automatic test_late_errors();
    logic [255:0] blocks [$];
    StreamImage   image;
    error_range_t kept [$];
    logic         covered [32];
    int           cases;
    int           natural;
    int           tag;

    make_blocks(blocks, 160, 1, 1'b0);
    image = preload(32'h8500_0000, 32'h8e00_0000, blocks, 1'b0);
    make_blocks(blocks, 256, 0, 1'b0);
    void'(preload(32'h8600_0000, 32'h8f00_0000, blocks, 1'b0));
    kept = read_errors;
    cycle_limit = cycle_limit + 100000;
    reg_write(REG_CTRL, 32'h0000_0001);
    reorder = 1'b1;
    latency_low = 20;
    latency_high = 20;
    slow_low = 32'h8500_0100;
    slow_high = 32'h8500_01ff;
    watch_address = 32'h8f00_0000;

    // one read to learn the next tag
    void'(expand(32'h8600_0000, 32'h8f00_0000, 100, 1, 1'b0));
    wait_idle();

    // Every tag is taken at distances 1, 2, 4, 8 and 16, each case on the free tag nearest to the next one. A
    // distance of one read cannot be made up by the short expands, so that tag waits for a later case.
    cases = 0;
    for (int k = 1; k <= 16; k *= 2) begin
      foreach (covered[n]) begin
        covered[n] = 1'b0;
      end
      for (int n = 0; n < 32; n++) begin
        natural = int'(last_arid) + 2 + (4 * (late_case_blocks(image, k) + 1) + 255) / 256;
        tag = natural;
        while (covered[tag & 31] || tag == natural + 1) begin
          tag++;
        end
        covered[tag & 31] = 1'b1;
        late_error_case(image, tag & 31, k);
        cases++;
      end
    end
    $display("NOTE %0d cases of a late error bypassing the reorder buffer while a newer error waits", cases);

    reg_write(REG_CTRL, 32'h0000_0000);
    reorder = 1'b0;
    latency_low = 213;
    latency_high = 213;
    slow_low = 32'hffff_ffff;
    slow_high = 32'h0000_0000;
    read_errors = kept;
  endtask

  // A completion event lasts one core cycle and is stretched for the register domain. Three malformed commands a side
  // are held at the completion pins, which take two, so the third completes inside only when the pins are released.
  // Releasing them in each phase of reg_clk shows that the third completion sets its IRQ_STATUS bits alone.
  task automatic check_completion_phases();
    for (int phase = 0; phase < 2; phase++) begin
      crsp_stall = 100;
      xrsp_stall = 100;
      for (int n = 0; n < 3; n++) begin
        expect_malformed_compress(32'h8000_0000, 32'h8800_0000, 0, 1'b0);
        void'(expand(32'h8010_0040, 32'h8800_0000, 0, 1, 1'b0));
      end
      wait_cycles(100);

      // clear what the first two set, then release the pins
      reg_write(REG_IRQ_STATUS, 32'h0000_000f);
      irq_expected = 4'd0;
      @(posedge clk);
      while (reg_phase != 1'(phase)) begin
        @(posedge clk);
      end
      crsp_stall = 0;
      xrsp_stall = 0;
      wait_idle();
      reg_expect(REG_IRQ_STATUS, 32'h0000_000f, {28'd0, irq_expected});
    end
    reg_write(REG_IRQ_STATUS, 32'h0000_000f);
    irq_expected = 4'd0;
  endtask

  // MALFORMED EXPANDS BEHIND A WELL-FORMED ONE

  // Three malformed expands are taken while the expand ahead of them still waits for its stream data.
  task automatic test_queue();
    logic [255:0] blocks [$];

    cycle_limit = cycle + 20000;
    make_blocks(blocks, 64, 2, 1'b0);
    void'(preload(32'h7000_0000, 32'h7800_0000, blocks, 1'b0));
    void'(expand(32'h7000_0000, 32'h7800_0000, 10, 20, 1'b0));
    for (int n = 0; n < 3; n++) begin
      void'(expand(32'h7000_0000, 32'h7800_0000, 0, 0, 1'b0));
    end
    wait_idle();
  endtask

  // RESETS

  task automatic test_resets();
    logic [255:0] blocks [$];
    logic [31:0]  value;
    CompressCmd   command;

    cycle_limit = cycle + 40000;
    make_blocks(blocks, 800, 2, 1'b0);
    void'(preload(32'h9000_0000, 32'h9800_0000, blocks, 1'b0));
    reg_write(REG_AXI_ATTR, 32'h0000_2a51);
    reg_write(REG_IRQ_ENABLE, 32'h0000_0003);

    // core reset while idle
    void'(expand(32'h9000_0000, 32'h9800_0000, 0, 64, 1'b0));
    wait_idle();
    core_reset_assert();
    wait_cycles(3);
    core_reset_release();
    void'(expand(32'h9000_0000, 32'h9800_0000, 8, 16, 1'b0));
    make_blocks(blocks, 20, 2, 1'b0);
    void'(compress(32'h9100_0000, 32'h9900_0000, blocks, 1'b0));
    wait_idle();
    check_counters();
    reg_expect(REG_AXI_ATTR, 32'h0000_7f7f, 32'h0000_2a51);

    // core reset in traffic
    make_blocks(blocks, 600, 2, 1'b0);
    void'(compress(32'h9200_0000, 32'h9a00_0000, blocks, 1'b0));
    void'(expand(32'h9000_0000, 32'h9800_0000, 0, 800, 1'b0));
    wait_cycles(400);
    core_reset_assert();
    wait_cycles(4);
    core_reset_release();
    make_blocks(blocks, 30, 2, 1'b0);
    void'(compress(32'h9300_0000, 32'h9b00_0000, blocks, 1'b0));
    void'(expand(32'h9000_0000, 32'h9800_0000, 0, 64, 1'b0));
    wait_idle();
    check_counters();
    check_cache_counters();

    // register reset while idle
    reg_write(REG_CTRL, 32'h0000_0001);
    wait_cycles(8);
    register_reset_assert();
    repeat (3) @(posedge reg_clk);
    fork
      register_reset_release();
      reg_expect(REG_AXI_ATTR, 32'hffff_ffff, 32'h0000_0303);
    join
    reg_expect(REG_CTRL, 32'hffff_ffff, 32'h0);
    reg_expect(REG_IRQ_ENABLE, 32'hffff_ffff, 32'h0);
    reg_expect(REG_IRQ_STATUS, 32'hffff_ffff, 32'h0);
    reg_expect(REG_ID, 32'hffff_ffff, 32'h5443_4501);
    check_counters();

    // register reset in traffic
    reg_write(REG_IRQ_ENABLE, 32'h0000_000f);
    make_blocks(blocks, 300, 2, 1'b0);
    command = compress(32'h9400_0000, 32'h9c00_0000, blocks, 1'b0);
    void'(expand(32'h9000_0000, 32'h9800_0000, 100, 300, 1'b0));
    wait_cycles(100);
    register_reset_assert();
    wait_idle();
    wait_cycles(8);
    register_reset_release();
    wait_cycles(8);
    reg_expect(REG_IRQ_STATUS, 32'hffff_ffff, 32'h0);
    if (irq !== 1'b0) begin
      report_failure("irq high after a register reset");
    end
    check_counters();

    // ID mode changes in per-tag traffic
    reorder = 1'b1;
    latency_low = 50;
    latency_high = 400;
    reg_write(REG_CTRL, 32'h0000_0001);
    void'(expand(32'h9000_0000, 32'h9800_0000, 0, 800, 1'b0));
    wait_cycles(300);
    register_reset_assert();
    wait_cycles(2);
    register_reset_release();
    wait_cycles(200);
    reg_write(REG_CTRL, 32'h0000_0001);
    wait_cycles(100);
    reg_write(REG_CTRL, 32'h0000_0000);
    wait_idle();
    void'(expand(32'h9000_0000, 32'h9800_0000, 200, 100, 1'b0));
    wait_idle();

    // core reset in per-tag traffic
    reg_write(REG_CTRL, 32'h0000_0001);
    void'(expand(32'h9000_0000, 32'h9800_0000, 0, 500, 1'b0));
    wait_cycles(350);
    core_reset_assert();
    wait_cycles(2);
    core_reset_release();
    void'(expand(32'h9000_0000, 32'h9800_0000, 300, 50, 1'b0));
    wait_idle();
    reorder = 1'b0;
    reg_write(REG_CTRL, 32'h0000_0000);
    check_counters();
    check_cache_counters();
    reg_read(REG_STATUS, value);
    if (value[1:0] !== 2'b00) begin
      report_failure($sformatf("STATUS 0x%08h while idle", value));
    end
  endtask

  // READ ID MODE ACROSS A REGISTER RESET

  function automatic int per_tag_reads(logic index);
    int count;
    count = 0;
    foreach (reads[n]) begin
      if (reads[n].id != 5'd0 && reads[n].index == index) begin
        count++;
      end
    end
    return count;
  endfunction

  // STATUS bit 2 must still show the per-tag mode while any read from before the reset is out.
  task automatic check_mode_in_effect(output logic per_tag);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    per_tag = value[2];
    if (value[2] !== 1'b1 && reads_before_reset() > 0) begin
      report_failure($sformatf("STATUS 0x%08h shows one read ID with %0d reads from before the register reset outstanding",
                               value, reads_before_reset()));
    end
  endtask

  task automatic test_order();
    logic [255:0] blocks [$];
    ExpandCmd     long_expand;
    logic         per_tag;
    int           give_up;
    int           polls;

    cycle_limit = cycle + 40000;
    make_blocks(blocks, 1600, 2, 1'b0);
    void'(preload(32'hd000_0000, 32'hd800_0000, blocks, 1'b0));
    reg_write(REG_AXI_ATTR, 32'h0000_2a51);
    reg_write(REG_IRQ_ENABLE, 32'h0000_000f);
    reg_write(REG_CTRL, 32'h0000_0001);
    wait_cycles(16);
    reg_expect(REG_STATUS, 32'h4, 32'h4);

    // long expand, per-tag reads returned out of order
    reorder = 1'b1;
    latency_low = 200;
    latency_high = 600;
    long_expand = expand(32'hd000_0000, 32'hd800_0000, 0, 1600, 1'b0);

    // reset once blocks flow and several tags are out
    give_up = cycle + 8000;
    while (long_expand.delivered < 100 || per_tag_reads(1'b0) < 4 || reads.size() < 8) begin
      @(posedge clk);
      if (cycle > give_up) begin
        report_failure($sformatf("expand %0d never had 8 reads out after 100 blocks: %s", long_expand.id, pending_work()));
        finish_run();
      end
    end
    register_reset_assert();
    id_reset_cycle = cycle;
    reads_after_reset = 0;
    $display("NOTE register reset at block %0d of %0d with %0d index and %0d stream reads out on tags other than 0",
             long_expand.delivered, long_expand.count, per_tag_reads(1'b1), per_tag_reads(1'b0));
    repeat (3) @(posedge reg_clk);
    register_reset_release();

    // the old mode holds while its reads are out
    check_mode_in_effect(per_tag);
    if (!per_tag) begin
      report_failure("STATUS showed one read ID at the first read after the register reset");
    end
    reg_expect(REG_CTRL, 32'hffff_ffff, 32'h0);
    reg_expect(REG_AXI_ATTR, 32'hffff_ffff, 32'h0000_0303);
    reg_expect(REG_IRQ_ENABLE, 32'hffff_ffff, 32'h0);
    reg_expect(REG_IRQ_STATUS, 32'hffff_ffff, 32'h0);
    reg_expect(REG_ID, 32'hffff_ffff, 32'h5443_4501);

    // then one ID
    polls = 0;
    while (per_tag && polls < 300) begin
      check_mode_in_effect(per_tag);
      polls++;
    end
    if (per_tag) begin
      report_failure($sformatf("STATUS still shows the per-tag mode %0d cycles after the register reset", cycle - id_reset_cycle));
    end
    wait_idle();
    if (long_expand.delivered != long_expand.count || reads_after_reset == 0) begin
      report_failure($sformatf("expand %0d delivered %0d of %0d blocks with %0d reads after the register reset",
                               long_expand.id, long_expand.delivered, long_expand.count, reads_after_reset));
    end
    if (irq !== 1'b0) begin
      report_failure("irq high with IRQ_ENABLE back at 0 after the register reset");
    end

    // later expands with one ID
    for (int n = 0; n < 8; n++) begin
      void'(expand(32'hd000_0000, 32'hd800_0000, $urandom_range(1500), $urandom_range(100, 1), 1'b0));
    end
    wait_idle();
    $display("NOTE %0d reads after the register reset, all with ID 0", reads_after_reset);
    id_reset_cycle = -1;
    reorder = 1'b0;
    latency_low = 213;
    latency_high = 213;
    check_counters();
    check_cache_counters();
    check_interrupts(4'b0011);
  endtask
