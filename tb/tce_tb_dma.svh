  // DMA SETTINGS

  int ccmd_gap = 0;      // percent of cycles held back
  int in_gap = 0;
  int xcmd_gap = 0;
  int crsp_stall = 0;    // percent of cycles not ready
  int out_stall = 0;
  int xrsp_stall = 0;

  // DMA STATE

  CompressCmd   ccmd_queue [$];
  CompressCmd   ccmd_shown;
  logic [255:0] in_queue [$];
  logic         in_shown = 1'b0;
  ExpandCmd     xcmd_queue [$];
  ExpandCmd     xcmd_shown;
  logic         crsp_seen = 1'b0;
  int           crsp_rise;

  logic [3:0]   compress_id = 4'd0;
  logic [3:0]   expand_id = 4'd0;
  int           blocks_taken = 0;        // since the last core reset
  int           blocks_delivered = 0;
  int           lookups = 0;             // well-formed expands accepted
  int           malformed_expands = 0;
  int           compress_done = 0;       // completions taken
  int           expand_done = 0;
  int           compress_failed = 0;     // nonzero completion status
  int           expand_failed = 0;
  int           last_crsp_cycle = 0;
  int           last_xrsp_cycle = 0;
  logic [3:0]   irq_expected = 4'd0;     // expected IRQ_STATUS

  // COMMANDS FROM THE TESTS

  function automatic CompressCmd compress(logic [31:0] stream_addr, logic [31:0] index_addr,
                                          logic [255:0] blocks [$], logic fp8, logic zmask = 1'b0);
    CompressCmd command;
    command = new();
    command.id = compress_id;
    compress_id++;
    command.fp8 = fp8;
    command.zmask = zmask;
    command.count = blocks.size();
    command.stream_addr = stream_addr;
    command.index_addr = index_addr;
    command.blocks = blocks;
    ccmd_queue.push_back(command);
    foreach (blocks[k]) begin
      in_queue.push_back(blocks[k]);
    end
    return command;
  endfunction

  function automatic ExpandCmd expand(logic [31:0] stream_addr, logic [31:0] index_addr, int first, int count,
                                      logic fp8, logic zmask = 1'b0);
    ExpandCmd command;
    command = new();
    command.id = expand_id;
    expand_id++;
    command.fp8 = fp8;
    command.zmask = zmask;
    command.first = 30'(first);
    command.count = count;
    command.stream_addr = stream_addr;
    command.index_addr = index_addr;
    xcmd_queue.push_back(command);
    return command;
  endfunction

  // EXPECTED RESULTS

  function automatic logic length_passes(logic [31:0] length);
    return length >= 32'd10 && length <= 32'd74;
  endfunction

  // blocks reached by an error beat
  function automatic logic bus_reaches(ExpandCmd command, int k, logic length_known);
    logic [31:0] entry_address;
    logic [31:0] first_byte;
    logic [31:0] last_byte;
    entry_address = command.index_addr + 32'(4 * (command.first + k));
    if (read_response(entry_address) != 2'b00 || read_response(entry_address + 32'd4) != 2'b00) begin
      return 1'b1;
    end
    if (!length_known) begin
      return 1'b0;
    end
    first_byte = command.stream_addr + (command.entry[k] >> 1);
    last_byte = command.stream_addr + ((command.entry[k+1] - 32'd1) >> 1);
    for (longint beat = longint'(first_byte & ~32'h1f); beat <= longint'(last_byte); beat += 32) begin
      if (read_response(32'(beat)) != 2'b00) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void prepare_expand(ExpandCmd command);
    longint index_top;
    logic [255:0] raw;
    logic [255:0] decoded [$];
    logic length_known;
    int failing;

    index_top = longint'(command.index_addr) + 4 * (longint'(command.first) + longint'(command.count) + 1);
    command.malformed = command.zmask || command.count == 0 || command.stream_addr[7:0] != 8'd0
                        || command.index_addr[4:0] != 5'd0 || index_top > 64'h1_0000_0000;
    command.delivered = 0;
    command.format_from = command.count;
    command.bus_from = command.count;
    command.bus_fault = 1'b0;
    command.fault_seen_cycle = 32'h7fff_ffff;
    command.fault_arrived[0] = 1'b0;
    command.fault_arrived[1] = 1'b0;
    command.expected.delete();
    if (command.malformed) begin
      command.zero_from = 0;
      for (int k = 0; k < command.count; k++) begin
        command.expected.push_back('0);
      end
      return;
    end

    command.index_low = longint'(command.index_addr) + 4 * longint'(command.first);
    command.index_high = index_top;
    command.entry = new[command.count + 1];
    for (int k = 0; k <= command.count; k++) begin
      command.entry[k] = memory.word(command.index_addr + 32'(4 * (command.first + k)));
    end
    command.valid_entries = 1;
    while (command.valid_entries <= command.count
           && length_passes(command.entry[command.valid_entries] - command.entry[command.valid_entries - 1])) begin
      command.valid_entries++;
    end

    // Error ranges are looked up in every block. Decoding stops at the first fault of either kind.
    for (int k = 0; k < command.count; k++) begin
      length_known = (k + 1 < command.valid_entries);
      if (bus_reaches(command, k, length_known)) begin
        command.bus_fault = 1'b1;
        if (command.bus_from == command.count) begin
          command.bus_from = k;
        end
      end
      if (command.format_from == command.count && command.bus_from == command.count) begin
        if (!length_known) begin
          command.format_from = k;
        end else if (!memory.read_block(command.stream_addr, command.entry[k], command.entry[k+1] - command.entry[k],
                                        command.fp8, raw)) begin
          command.format_from = k;
        end else begin
          decoded.push_back(raw);
        end
      end
    end
    command.index_beat_read = new[int'(((command.index_high + 31) >> 5) - (command.index_low >> 5))];
    command.stream_low = (longint'(command.stream_addr) + longint'(command.entry[0] >> 1)) & ~64'h1f;
    command.stream_high = (longint'(command.stream_addr)
                           + longint'((command.entry[command.valid_entries - 1] - 32'd1) >> 1)) & ~64'h1f;
    if (command.stream_high < command.stream_low) begin
      command.stream_high = command.stream_low;
    end
    command.stream_beat_read = new[int'((command.stream_high - command.stream_low) >> 5) + 1];
    command.zero_from = decoded.size();
    command.expected = decoded;
    while (command.expected.size() < command.count) begin
      command.expected.push_back('0);
    end

    // beats that reveal the failed check
    failing = command.format_from;
    if (failing < command.count && failing + 1 >= command.valid_entries) begin
      command.fault_beat[0] = (command.index_addr + 32'(4 * (command.first + failing))) & ~32'h1f;
      command.fault_beat[1] = (command.index_addr + 32'(4 * (command.first + failing + 1))) & ~32'h1f;
    end else if (failing < command.count) begin
      command.fault_beat[0] = (command.stream_addr + (command.entry[failing] >> 1)) & ~32'h1f;
      command.fault_beat[1] = command.fault_beat[0];
    end
  endfunction

  // fault seen by the engine
  function automatic void note_fault_beat(ExpandCmd command, logic [31:0] address, logic index, logic [1:0] response);
    logic header_fault;
    if (response != 2'b00) begin
      if (cycle < command.fault_seen_cycle) begin
        command.fault_seen_cycle = cycle;
      end
      return;
    end
    if (command.format_from == command.count) begin
      return;
    end
    header_fault = (command.format_from + 1 < command.valid_entries);
    if (index == header_fault) begin
      return;
    end
    for (int n = 0; n < 2; n++) begin
      if (address[31:5] == command.fault_beat[n][31:5]) begin
        command.fault_arrived[n] = 1'b1;
      end
    end
    if (command.fault_arrived[0] && command.fault_arrived[1] && cycle < command.fault_seen_cycle) begin
      command.fault_seen_cycle = cycle;
    end
  endfunction

  // COMPRESS SIDE

  task automatic accept_compress(CompressCmd command);
    longint stream_top;
    longint index_top;
    int index_bytes;

    command.accept_cycle = cycle;
    if (verbose) begin
      $display("cycle %0d: compress %0d accepted, %0d blocks, stream 0x%08h, index 0x%08h", cycle, command.id,
               command.count, command.stream_addr, command.index_addr);
    end
    stream_top = longint'(command.stream_addr) + 37 * longint'(command.count);
    index_top = longint'(command.index_addr) + 4 * (longint'(command.count) + 1);
    command.malformed = command.zmask || command.count == 0 || command.stream_addr[7:0] != 8'd0
                        || command.index_addr[4:0] != 5'd0 || stream_top > 64'h1_0000_0000
                        || index_top > 64'h1_0000_0000;
    if (!command.malformed) begin
      command.image = BlockFormat::encode_stream(command.blocks, command.fp8);
      command.next_stream = command.stream_addr;
      command.stream_end = longint'(command.stream_addr) + 32 * ((command.image.byte_count() + 31) / 32);
      index_bytes = 4 * (command.count + 1);
      command.index_end = longint'(command.index_addr) + 32 * ((index_bytes + 31) / 32);
      command.line_written = new[(index_bytes + 31) / 32];
      foreach (command.line_written[n]) begin
        command.line_written[n] = 1'b0;
      end
    end
    compress_active.push_back(command);
    if (command.count > 0) begin
      compress_feeding.push_back(command);
    end
  endtask

  task automatic check_compress_written(CompressCmd command);
    if (command.malformed) begin
      return;
    end
    if (longint'(command.next_stream) != command.stream_end && !(command.stream_end == 64'h1_0000_0000
                                                                  && command.next_stream == 32'd0)) begin
      report_failure($sformatf("compress %0d completed with its stream written up to 0x%08h of 0x%09h",
                               command.id, command.next_stream, command.stream_end));
    end
    foreach (command.line_written[n]) begin
      if (!command.line_written[n]) begin
        report_failure($sformatf("compress %0d completed without index line %0d", command.id, n));
        break;
      end
    end
    if (command.answered != command.bursts) begin
      report_failure($sformatf("compress %0d completed with %0d of %0d write responses taken",
                               command.id, command.answered, command.bursts));
    end
  endtask

  task automatic compress_completed();
    CompressCmd command;
    logic [2:0] status;

    if (compress_active.size() == 0) begin
      report_failure($sformatf("compress completion id %0d with no command in flight", dma_crsp_id));
      return;
    end
    command = compress_active.pop_front();
    command.done_cycle = cycle;
    if (verbose) begin
      $display("cycle %0d: compress %0d completed, status %03b, length %0d", cycle, dma_crsp_id, dma_crsp_status,
               dma_crsp_length);
    end
    compress_done++;
    last_crsp_cycle = cycle;
    clear_low = crsp_rise - 8;
    clear_high = cycle;

    status = {1'b0, command.bus_error, command.malformed};
    if (dma_crsp_id !== command.id || dma_crsp_status !== status) begin
      report_failure($sformatf("compress completion id %0d status %03b, expected id %0d status %03b",
                               dma_crsp_id, dma_crsp_status, command.id, status));
    end
    if (status != 3'b000) begin
      compress_failed++;
    end
    if (reg_rst_n) begin
      irq_expected[0] = 1'b1;
      irq_expected[2] = irq_expected[2] | (dma_crsp_status != 3'b000);
    end
    if (command.malformed) begin
      if (dma_crsp_length !== 32'd0) begin
        report_failure($sformatf("malformed compress %0d: length %0d, expected 0", command.id, dma_crsp_length));
      end
    end else if (dma_crsp_length !== 32'(command.image.length())) begin
      report_failure($sformatf("compress %0d: length %0d nibbles, expected %0d",
                               command.id, dma_crsp_length, command.image.length()));
    end
  endtask

  // EXPAND SIDE

  task automatic accept_expand(ExpandCmd command);
    prepare_expand(command);
    command.accept_cycle = cycle;
    command.accept_ar_stalls = ar_stalls;
    ar_hold_until = cycle + ar_hold;
    if (verbose) begin
      $display("cycle %0d: expand %0d accepted, blocks %0d to %0d, stream 0x%08h, index 0x%08h, first entry %0d",
               cycle, command.id, command.first, command.first + command.count - 1, command.stream_addr,
               command.index_addr, command.malformed ? 0 : command.entry[0]);
    end
    if (reads.size() > tce_pkg::READ_TAGS - 3) begin
      report_failure($sformatf("expand %0d accepted with %0d reads outstanding", command.id, reads.size()));
    end
    expand_recent.push_back(command);
    if (expand_recent.size() > 4) begin
      void'(expand_recent.pop_front());
    end
    expand_active.push_back(command);
    if (command.count > 0) begin
      expand_delivering.push_back(command);
    end
    if (command.malformed) begin
      malformed_expands++;
    end else begin
      lookups++;
    end
  endtask

  task automatic block_delivered();
    ExpandCmd command;
    int k;

    if (expand_delivering.size() == 0) begin
      report_failure("raw block on dma_out with no expand command owing one");
      return;
    end
    command = expand_delivering[0];

    k = command.delivered;
    if (!command.racing && dma_out_data !== command.expected[k]
        && !(dma_out_data === '0 && command.fault_seen_cycle < cycle)) begin
      report_failure($sformatf("expand %0d block %0d (stream block %0d, %0d of them before the first fault): got %h, expected %h",
                               command.id, k, command.first + k, command.zero_from, dma_out_data, command.expected[k]));
    end
    if (k == 0) begin
      command.first_out_cycle = cycle;
    end
    command.last_out_cycle = cycle;
    command.delivered++;
    blocks_delivered++;
    if (command.delivered == command.count) begin
      void'(expand_delivering.pop_front());
    end
  endtask

  task automatic expand_completed();
    ExpandCmd command;
    logic status_bus;
    logic status_format;

    if (expand_active.size() == 0) begin
      report_failure($sformatf("expand completion id %0d with no command in flight", dma_xrsp_id));
      return;
    end
    command = expand_active.pop_front();
    command.done_cycle = cycle;
    if (verbose) begin
      $display("cycle %0d: expand %0d completed, status %03b", cycle, dma_xrsp_id, dma_xrsp_status);
    end
    expand_done++;
    last_xrsp_cycle = cycle;
    if (dma_xrsp_status !== 3'b000) begin
      expand_failed++;
    end
    if (reg_rst_n) begin
      irq_expected[1] = 1'b1;
      irq_expected[3] = irq_expected[3] | (dma_xrsp_status != 3'b000);
    end

    if (dma_xrsp_id !== command.id) begin
      report_failure($sformatf("expand completion id %0d, expected %0d", dma_xrsp_id, command.id));
    end
    if (command.delivered != command.count) begin
      report_failure($sformatf("expand %0d completion taken after %0d of %0d blocks", command.id,
                               command.delivered, command.count));
    end
    if (command.malformed) begin
      if (dma_xrsp_status !== 3'b001) begin
        report_failure($sformatf("malformed expand %0d: status %03b, expected 001", command.id, dma_xrsp_status));
      end
      return;
    end
    if (command.racing) begin
      return;
    end

    // With faults of both kinds either one may stop the engine first, so bit 2 is then free.
    status_bus = command.read_bus_error;
    if (command.bus_fault && command.format_from == command.count && !status_bus) begin
      report_failure($sformatf("expand %0d: block %0d needs a beat with an error response, but none was read",
                               command.id, command.bus_from));
    end
    if (dma_xrsp_status[0] !== 1'b0 || dma_xrsp_status[1] !== status_bus) begin
      report_failure($sformatf("expand %0d: status %03b, expected bit 1 at %0b and bit 0 clear",
                               command.id, dma_xrsp_status, status_bus));
    end
    if (command.format_from == command.count) begin
      status_format = 1'b0;
    end else if (!command.bus_fault) begin
      status_format = 1'b1;
    end else begin
      status_format = dma_xrsp_status[2];
    end
    if (dma_xrsp_status[2] !== status_format) begin
      report_failure($sformatf("expand %0d: status %03b, expected bit 2 at %0b (first failing block %0d)",
                               command.id, dma_xrsp_status, status_format, command.format_from));
    end
  endtask

  // DRIVERS AND MONITORS

  task automatic dma_step();
    // ready without a command
    if (dma_in_ready === 1'b1 && compress_feeding.size() == 0) begin
      report_failure("dma_in_ready high with no compress command waiting for blocks");
    end

    // compress command
    if (dma_ccmd_valid && dma_ccmd_ready) begin
      accept_compress(ccmd_shown);
      ccmd_shown = null;
      last_progress = cycle;
    end
    if (ccmd_shown == null && ccmd_queue.size() > 0 && !chance(ccmd_gap)) begin
      ccmd_shown = ccmd_queue.pop_front();
      dma_ccmd_id <= ccmd_shown.id;
      dma_ccmd_type <= ccmd_shown.fp8;
      dma_ccmd_zmask <= ccmd_shown.zmask;
      dma_ccmd_count <= 20'(ccmd_shown.count);
      dma_ccmd_stream_addr <= ccmd_shown.stream_addr;
      dma_ccmd_index_addr <= ccmd_shown.index_addr;
    end
    dma_ccmd_valid <= (ccmd_shown != null);

    // raw blocks in
    if (dma_in_valid && dma_in_ready) begin
      if (compress_feeding.size() == 0) begin
        report_failure("raw block taken with no compress command waiting for it");
      end else begin
        if (compress_feeding[0].blocks_taken == 0) begin
          compress_feeding[0].first_block_cycle = cycle;
        end
        compress_feeding[0].blocks_taken++;
        compress_feeding[0].last_block_cycle = cycle;
        if (compress_feeding[0].blocks_taken == compress_feeding[0].count) begin
          void'(compress_feeding.pop_front());
        end
      end
      blocks_taken++;
      in_shown = 1'b0;
      last_progress = cycle;
    end
    if (!in_shown && in_queue.size() > 0 && !chance(in_gap)) begin
      dma_in_data <= in_queue.pop_front();
      in_shown = 1'b1;
    end
    dma_in_valid <= in_shown;

    // compress completion
    if (dma_crsp_valid && !crsp_seen) begin
      crsp_seen = 1'b1;
      crsp_rise = cycle;
      if (verbose) begin
        $display("cycle %0d: compress completion offered", cycle);
      end
      if (compress_active.size() > 0) begin
        check_compress_written(compress_active[0]);
      end
    end
    if (dma_crsp_valid && dma_crsp_ready) begin
      crsp_seen = 1'b0;
      compress_completed();
      last_progress = cycle;
    end
    dma_crsp_ready <= !chance(crsp_stall);

    // expand command
    if (dma_xcmd_valid && dma_xcmd_ready) begin
      accept_expand(xcmd_shown);
      xcmd_shown = null;
      last_progress = cycle;
    end
    if (xcmd_shown == null && xcmd_queue.size() > 0 && !chance(xcmd_gap)) begin
      xcmd_shown = xcmd_queue.pop_front();
      dma_xcmd_id <= xcmd_shown.id;
      dma_xcmd_type <= xcmd_shown.fp8;
      dma_xcmd_zmask <= xcmd_shown.zmask;
      dma_xcmd_first <= xcmd_shown.first;
      dma_xcmd_count <= 20'(xcmd_shown.count);
      dma_xcmd_stream_addr <= xcmd_shown.stream_addr;
      dma_xcmd_index_addr <= xcmd_shown.index_addr;
    end
    dma_xcmd_valid <= (xcmd_shown != null);

    // raw blocks out
    if (dma_out_valid && dma_out_ready) begin
      block_delivered();
      last_progress = cycle;
    end
    dma_out_ready <= !chance(out_stall);

    // expand completion
    if (dma_xrsp_valid && dma_xrsp_ready) begin
      expand_completed();
      last_progress = cycle;
    end
    dma_xrsp_ready <= !chance(xrsp_stall);
  endtask

  // The DMA drops its queues with the engine's commands.
  task automatic dma_reset();
    ccmd_queue.delete();
    ccmd_shown = null;
    in_queue.delete();
    in_shown = 1'b0;
    xcmd_queue.delete();
    xcmd_shown = null;
    compress_active.delete();
    compress_feeding.delete();
    expand_active.delete();
    expand_delivering.delete();
    expand_recent.delete();
    crsp_seen = 1'b0;
    blocks_taken = 0;
    blocks_delivered = 0;
    lookups = 0;
    malformed_expands = 0;
    hits = 0;
    dma_ccmd_valid <= 1'b0;
    dma_in_valid <= 1'b0;
    dma_crsp_ready <= 1'b0;
    dma_xcmd_valid <= 1'b0;
    dma_out_ready <= 1'b0;
    dma_xrsp_ready <= 1'b0;
  endtask
