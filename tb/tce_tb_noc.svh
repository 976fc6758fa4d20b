  // NOC SETTINGS

  int   aw_stall = 0;            // percent of cycles not ready
  int   w_stall = 0;
  int   ar_stall = 0;
  int   b_gap = 0;               // percent of cycles withheld
  int   r_gap = 0;
  int   latency_low = 213;       // cycles, 200 ns at 0.941 ns
  int   latency_high = 213;
  logic reorder = 1'b0;          // out-of-order returns by ID
  int   ar_hold = 0;             // cycles without axi_arready after each expand is accepted
  int   ar_hold_until = 0;
  int   ar_stalls = 0;           // cycles with axi_arvalid high and axi_arready low
  logic [31:0] slow_low = 32'hffff_ffff;  // reads from this range take slow_latency cycles
  logic [31:0] slow_high = 32'h0000_0000;
  int   slow_latency = 0;

  // NOC STATE

  WriteAddress write_addresses [$];
  WriteBeat    write_beats [$];
  WriteBurst   write_answers [$];
  WriteBurst   answer_shown;
  ReadBurst    reads [$];        // outstanding, in issue order
  ReadBurst    read_shown;
  logic        r_shown = 1'b0;
  logic        aw_seen = 1'b0;
  int          aw_rise;
  logic        ar_seen = 1'b0;
  int          ar_rise;
  ExpandCmd    ar_owner;
  logic        ar_index;

  logic [14:0] attr_now = 15'h0303;     // AXI_ATTR as written
  logic [14:0] attr_before = 15'h0303;
  int          attr_cycle = 0;
  logic        id_mode = 1'b0;          // CTRL.READ_ID_PER_TAG as written
  int          id_mode_cycle = 0;
  int          id_reset_cycle = -1;     // register reset out of the per-tag mode, -1 if none is watched
  int          reads_after_reset = 0;
  logic [4:0]  last_arid = 5'd0;
  logic [4:0]  slow_arid = 5'd0;
  int          slow_return = 0;         // first beat of the last slow read
  logic [31:0] watch_address = 32'd0;   // a read of this address notes its cycle in watch_rise
  int          watch_rise = 0;

  int          line_arrival [logic [31:0]];  // last clean return of each line
  int          clear_low = 0;                // last cache clear, earliest
  int          clear_high = 0;               // last cache clear, latest
  int          hits = 0;
  int          hit_cycles_most = 0;
  int          read_bytes = 0;
  int          read_first_cycle = 0;
  int          read_last_cycle = 0;

  function automatic logic attr_matches(logic [3:0] cache, logic [2:0] prot, logic write, int rise);
    logic [6:0] seen;
    logic [6:0] now;
    logic [6:0] earlier;
    seen = {prot, cache};
    now = write ? attr_now[14:8] : attr_now[6:0];
    earlier = write ? attr_before[14:8] : attr_before[6:0];
    if (seen == now) begin
      return 1'b1;
    end
    return seen == earlier && rise <= attr_cycle + 8;
  endfunction

  function automatic logic overlaps(longint low, longint high, longint other_low, longint other_high);
    return low < other_high && other_low < high;
  endfunction

  // WRITE CHANNELS

  function automatic CompressCmd write_owner(logic [31:0] address, output logic index);
    index = 1'b0;
    foreach (compress_active[n]) begin
      if (!compress_active[n].malformed) begin
        if (address >= compress_active[n].stream_addr && longint'(address) < compress_active[n].stream_end) begin
          return compress_active[n];
        end
        if (address >= compress_active[n].index_addr && longint'(address) < compress_active[n].index_end) begin
          index = 1'b1;
          return compress_active[n];
        end
      end
    end
    return null;
  endfunction

  task automatic check_write_beat(CompressCmd owner, logic index, logic [31:0] address, WriteBeat beat);
    int offset;
    int total;
    int line;
    logic expect_strobe;
    logic [7:0] expect_byte;

    if (index) begin
      offset = int'(address - owner.index_addr);
      total = 4 * (owner.count + 1);
      line = offset / 32;
      if (owner.line_written[line]) begin
        report_failure($sformatf("index line 0x%08h of compress %0d written twice", address, owner.id));
      end
      owner.line_written[line] = 1'b1;
    end else begin
      offset = int'(address - owner.stream_addr);
      total = owner.image.byte_count();
    end

    for (int b = 0; b < 32; b++) begin
      expect_strobe = (offset + b < total);
      if (beat.strobe[b] !== expect_strobe) begin
        report_failure($sformatf("%s beat 0x%08h of compress %0d: wstrb 0x%08h, expected byte %0d %s",
                                 index ? "index" : "stream", address, owner.id, beat.strobe, b,
                                 expect_strobe ? "set" : "clear"));
        return;
      end
      if (expect_strobe) begin
        expect_byte = index ? owner.image.index_byte(offset + b) : owner.image.stream_byte(offset + b);
        if (beat.data[8*b +: 8] !== expect_byte) begin
          report_failure($sformatf("%s byte 0x%08h of compress %0d: 0x%02h, expected 0x%02h",
                                   index ? "index" : "stream", address + 32'(b), owner.id,
                                   beat.data[8*b +: 8], expect_byte));
          return;
        end
      end
    end
  endtask

  task automatic take_write_bursts();
    WriteAddress request;
    WriteBeat    beat;
    WriteBurst   burst;
    CompressCmd  owner;
    logic        index;
    logic [31:0] address;
    logic [1:0]  response;

    while (write_addresses.size() > 0 && write_beats.size() >= write_addresses[0].beats) begin
      request = write_addresses.pop_front();
      owner = write_owner(request.address, index);
      if (owner == null) begin
        report_failure($sformatf("write to 0x%08h outside every compress command in flight", request.address));
      end else if (index && request.beats != 1) begin
        report_failure($sformatf("index write of %0d beats at 0x%08h", request.beats, request.address));
      end else if (!index) begin
        if (request.address != owner.next_stream) begin
          report_failure($sformatf("stream burst at 0x%08h of compress %0d, expected 0x%08h in stream order",
                                   request.address, owner.id, owner.next_stream));
        end
        owner.next_stream = request.address + 32'(32 * request.beats);
      end

      burst = new();
      burst.owner = owner;
      burst.response = 2'b00;
      for (int n = 0; n < request.beats; n++) begin
        beat = write_beats.pop_front();
        address = request.address + 32'(32 * n);
        if (beat.last !== (n == request.beats - 1)) begin
          report_failure($sformatf("wlast %0b on beat %0d of a %0d-beat burst at 0x%08h",
                                   beat.last, n, request.beats, request.address));
        end
        if (owner != null) begin
          check_write_beat(owner, index, address, beat);
        end
        if (index) begin
          memory.note_index_rewrite(address, beat.data, beat.strobe);
        end
        memory.write(address, beat.data, beat.strobe);
        response = write_response(address);
        if (response != 2'b00) begin
          burst.response = response;
        end
      end

      if (owner != null) begin
        owner.bursts++;
        if (burst.response != 2'b00) begin
          owner.bus_error = 1'b1;
        end
      end
      burst.ready_cycle = cycle + 1 + int'($urandom_range(3));
      write_answers.push_back(burst);
    end
  endtask

  task automatic noc_write_step();
    WriteAddress request;
    WriteBeat    beat;

    // address
    if (axi_awvalid && !aw_seen) begin
      aw_seen = 1'b1;
      aw_rise = cycle;
    end
    if (axi_awvalid && axi_awready) begin
      aw_seen = 1'b0;
      if ($isunknown({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awcache, axi_awprot})) begin
        report_failure("write address with unknown bits");
      end
      if (axi_awid !== 5'd0 || axi_awsize !== 3'd5 || axi_awburst !== 2'd1 || axi_awlen > 8'd7
          || axi_awaddr[4:0] !== 5'd0 || 32'(axi_awaddr[7:5]) + 32'(axi_awlen) > 32'd7) begin
        report_failure($sformatf("write address 0x%08h id %0d len %0d size %0d burst %0d breaks the burst rules",
                                 axi_awaddr, axi_awid, axi_awlen, axi_awsize, axi_awburst));
      end
      if (!attr_matches(axi_awcache, axi_awprot, 1'b1, aw_rise)) begin
        report_failure($sformatf("awcache %0h awprot %0h, AXI_ATTR 0x%04h", axi_awcache, axi_awprot, attr_now));
      end
      if (verbose) begin
        $display("cycle %0d: AW 0x%08h len %0d", cycle, axi_awaddr, axi_awlen);
      end
      request = new();
      request.address = axi_awaddr;
      request.beats = int'(axi_awlen[2:0]) + 1;
      write_addresses.push_back(request);
    end

    // data
    if (axi_wvalid && axi_wready) begin
      last_progress = cycle;
      if ($isunknown({axi_wstrb, axi_wlast})) begin
        report_failure("write strobes or wlast unknown");
      end
      beat = new();
      beat.data = axi_wdata;
      beat.strobe = axi_wstrb;
      beat.last = axi_wlast;
      write_beats.push_back(beat);
    end
    take_write_bursts();

    // response
    if (axi_bvalid && axi_bready) begin
      if (answer_shown.owner != null) begin
        answer_shown.owner.answered++;
      end
      answer_shown = null;
    end
    if (answer_shown == null && write_answers.size() > 0 && write_answers[0].ready_cycle <= cycle
        && !chance(b_gap)) begin
      answer_shown = write_answers.pop_front();
    end
    axi_bvalid <= (answer_shown != null);
    axi_bid <= 5'd0;
    axi_bresp <= (answer_shown != null) ? answer_shown.response : 2'b00;

    axi_awready <= !chance(aw_stall);
    axi_wready <= !chance(w_stall);
  endtask

  // READ CHANNELS

  task automatic check_stream_read(ExpandCmd owner, logic [31:0] address, int beats);
    longint nibble;
    longint first_nibble;
    longint last_nibble;
    logic [31:0] cached;
    logic covered;
    logic [31:0] line;
    int hit_cycles;

    // A stream read ahead of every index beat of its command marks a hit.
    if (!owner.stream_read_seen && !owner.index_data_seen) begin
      // Cycles in which the NoC held back an earlier read address do not count.
      owner.hit = 1'b1;
      hits++;
      hit_cycles = cycle - owner.accept_cycle - (ar_stalls - owner.accept_ar_stalls);
      if (hit_cycles > hit_cycles_most) begin
        hit_cycles_most = hit_cycles;
      end
      if (hit_cycles > 8) begin
        report_failure($sformatf("expand %0d: header hit took %0d cycles from acceptance to axi_arvalid, %0d without read-address stalls",
                                 owner.id, cycle - owner.accept_cycle, hit_cycles));
      end

      line = (owner.index_addr + 32'(4 * owner.first)) & ~32'h1f;
      if (owner.racing) begin
        owner.stream_read_seen = 1'b1;
        return;
      end
      if ((!line_arrival.exists(line) || line_arrival[line] < clear_low) && owner.accept_cycle > clear_high + 8) begin
        report_failure($sformatf("expand %0d hit index line 0x%08h, which no read has brought since the cache was cleared",
                                 owner.id, line));
      end

      covered = 1'b0;
      cached = owner.index_addr + 32'(4 * owner.first);
      for (int n = 0; n < beats; n++) begin
        nibble = 2 * (longint'(address) + 32 * n - longint'(owner.stream_addr));
        if (longint'(owner.entry[0]) >= nibble && longint'(owner.entry[0]) < nibble + 64) begin
          covered = 1'b1;
        end
        if (memory.previous_entry.exists(cached)) begin
          if (longint'(memory.previous_entry[cached]) >= nibble
              && longint'(memory.previous_entry[cached]) < nibble + 64) begin
            covered = 1'b1;
          end
        end
      end
      if (!covered) begin
        report_failure($sformatf("expand %0d: first read after a hit, 0x%08h, does not hold block %0d",
                                 owner.id, address, owner.first));
      end
      owner.stream_read_seen = 1'b1;
      return;
    end
    owner.stream_read_seen = 1'b1;
    if (owner.racing) begin
      return;
    end

    // other stream reads
    first_nibble = longint'(owner.entry[0]);
    last_nibble = longint'(owner.entry[owner.valid_entries - 1]);
    for (int n = 0; n < beats; n++) begin
      nibble = 2 * (longint'(address) + 32 * n - longint'(owner.stream_addr));
      if (!overlaps(nibble, nibble + 64, first_nibble, last_nibble)) begin
        report_failure($sformatf("expand %0d: stream read beat 0x%08h outside its blocks (nibbles %0d to %0d)",
                                 owner.id, address + 32'(32 * n), first_nibble, last_nibble));
        return;
      end
      if (!owner.received_any
          || !overlaps(nibble, nibble + 64, longint'(owner.received_low), longint'(owner.received_high))) begin
        report_failure($sformatf("expand %0d: stream read beat 0x%08h before index data placed it",
                                 owner.id, address + 32'(32 * n)));
        return;
      end
    end
  endtask

  // Marks a read's beats in the command's index or stream range. Returns 0 when a beat lies outside both.
  function automatic logic mark_read(ExpandCmd command, logic [31:0] address, int beats, logic mark,
                                     output logic fresh);
    longint beat;
    fresh = 1'b0;
    if (command.malformed) begin
      return 1'b0;
    end
    for (int n = 0; n < beats; n++) begin
      beat = (longint'(address) >> 5) + n;
      if (beat >= (command.index_low >> 5) && beat < ((command.index_high + 31) >> 5)) begin
        fresh |= !command.index_beat_read[beat - (command.index_low >> 5)];
        if (mark) begin
          command.index_beat_read[beat - (command.index_low >> 5)] = 1'b1;
        end
      end else if (beat >= (command.stream_low >> 5) && beat <= (command.stream_high >> 5)) begin
        fresh |= !command.stream_beat_read[beat - (command.stream_low >> 5)];
        if (mark) begin
          command.stream_beat_read[beat - (command.stream_low >> 5)] = 1'b1;
        end
      end else begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A read belongs to the oldest recent command that it fits and that has not read those beats yet, else to the
  // newest one. Reads of a command can reach the pins a few cycles after the next command is accepted.
  function automatic ExpandCmd read_owner(logic [31:0] address, int beats);
    logic fresh;
    ExpandCmd newest;
    newest = null;
    foreach (expand_recent[n]) begin
      if (expand_recent[n].accept_cycle < cycle) begin
        newest = expand_recent[n];
        if (mark_read(expand_recent[n], address, beats, 1'b0, fresh) && fresh) begin
          return expand_recent[n];
        end
      end
    end
    return newest;
  endfunction

  // reads raised up to 16 cycles after the register reset count as raised before it
  function automatic int reads_before_reset();
    int count;
    count = 0;
    foreach (reads[n]) begin
      if (reads[n].rise_cycle <= id_reset_cycle + 16) begin
        count++;
      end
    end
    if (ar_seen && ar_rise <= id_reset_cycle + 16) begin
      count++;
    end
    return count;
  endfunction

  // After a register reset in the per-tag mode the engine holds every new read until the reads from before the
  // reset are back, and then issues it with ID 0.
  task automatic check_read_after_reset();
    int earlier;
    if (id_reset_cycle < 0 || cycle <= id_reset_cycle + 16) begin
      return;
    end
    reads_after_reset++;
    earlier = reads_before_reset();
    if (earlier > 0) begin
      report_failure($sformatf("read 0x%08h id %0d raised %0d cycles after the register reset with %0d reads from before it outstanding",
                               axi_araddr, axi_arid, cycle - id_reset_cycle, earlier));
    end
    if (axi_arid !== 5'd0) begin
      report_failure($sformatf("read 0x%08h id %0d raised %0d cycles after the register reset returned the mode to one ID",
                               axi_araddr, axi_arid, cycle - id_reset_cycle));
    end
  endtask

  task automatic read_request_seen();
    ExpandCmd owner;
    logic fresh;
    check_read_after_reset();
    if (axi_araddr == watch_address) begin
      watch_rise = cycle;
    end
    owner = read_owner(axi_araddr, int'(axi_arlen[2:0]) + 1);
    ar_owner = owner;
    ar_index = 1'b0;
    if ($isunknown({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arcache, axi_arprot})) begin
      report_failure("read address with unknown bits");
    end
    if (verbose) begin
      $display("cycle %0d: AR 0x%08h len %0d id %0d for expand %0d", cycle, axi_araddr, axi_arlen, axi_arid,
               (owner != null) ? int'(owner.id) : -1);
    end

    if (axi_arsize !== 3'd5 || axi_arburst !== 2'd1 || axi_arlen > 8'd7 || axi_araddr[4:0] !== 5'd0
        || 32'(axi_araddr[7:5]) + 32'(axi_arlen) > 32'd7) begin
      report_failure($sformatf("read address 0x%08h len %0d size %0d burst %0d breaks the burst rules",
                               axi_araddr, axi_arlen, axi_arsize, axi_arburst));
    end
    if (!attr_matches(axi_arcache, axi_arprot, 1'b0, cycle)) begin
      report_failure($sformatf("arcache %0h arprot %0h, AXI_ATTR 0x%04h", axi_arcache, axi_arprot, attr_now));
    end
    if (owner == null) begin
      report_failure($sformatf("read of 0x%08h before any expand command", axi_araddr));
      return;
    end
    if (owner.malformed) begin
      report_failure($sformatf("read of 0x%08h for malformed expand %0d", axi_araddr, owner.id));
      return;
    end

    void'(mark_read(owner, axi_araddr, int'(axi_arlen[2:0]) + 1, 1'b1, fresh));
    if (longint'(axi_araddr) >= (owner.index_low & ~64'h1f) && longint'(axi_araddr) < owner.index_high) begin
      ar_index = 1'b1;
      for (int n = 0; n <= int'(axi_arlen[2:0]) && !owner.racing; n++) begin
        if (!overlaps(longint'(axi_araddr) + 32 * n, longint'(axi_araddr) + 32 * n + 32,
                      longint'(owner.index_low), longint'(owner.index_high))) begin
          report_failure($sformatf("expand %0d: index read beat 0x%08h outside entries %0d to %0d",
                                   owner.id, axi_araddr + 32'(32 * n), owner.first, owner.first + owner.count));
          break;
        end
      end
    end else begin
      check_stream_read(owner, axi_araddr, int'(axi_arlen[2:0]) + 1);
    end
  endtask

  task automatic read_request_taken();
    ReadBurst burst;
    logic per_tag;
    int zero_ids;

    per_tag = 1'b0;
    zero_ids = 0;
    foreach (reads[n]) begin
      if (reads[n].id != 5'd0) begin
        per_tag = 1'b1;
      end else begin
        zero_ids++;
      end
    end
    if (axi_arid != 5'd0) begin
      foreach (reads[n]) begin
        if (reads[n].id == axi_arid) begin
          report_failure($sformatf("read ID %0d reused while outstanding", axi_arid));
        end
      end
      if (zero_ids >= 2) begin
        report_failure($sformatf("read ID %0d issued while single-ID reads are outstanding", axi_arid));
      end
      if (reads.size() == 0 && !id_mode && cycle > id_mode_cycle + 16) begin
        report_failure($sformatf("read ID %0d with CTRL.READ_ID_PER_TAG at 0", axi_arid));
      end
    end else if (per_tag && zero_ids > 0) begin
      report_failure("read ID 0 issued twice while per-tag reads are outstanding");
    end

    burst = new();
    burst.owner = ar_owner;
    burst.id = axi_arid;
    burst.address = axi_araddr;
    burst.beats = int'(axi_arlen[2:0]) + 1;
    burst.sent = 0;
    burst.index = ar_index;
    burst.rise_cycle = ar_rise;
    burst.ready_cycle = cycle + int'($urandom_range(latency_high, latency_low));
    if (axi_araddr >= slow_low && axi_araddr <= slow_high) begin
      burst.ready_cycle = cycle + slow_latency;
      slow_arid = axi_arid;
    end
    last_arid = axi_arid;
    reads.push_back(burst);
    if (reads.size() > tce_pkg::READ_TAGS) begin
      report_failure($sformatf("%0d reads outstanding, more than %0d tags", reads.size(), tce_pkg::READ_TAGS));
    end
    if (ar_owner != null) begin
      ar_owner.bytes_read += 32 * burst.beats;
    end
  endtask

  function automatic ReadBurst pick_read();
    int choices [$];
    logic blocked;
    if (reads.size() == 0) begin
      return null;
    end
    if (!reorder) begin
      return (reads[0].ready_cycle <= cycle) ? reads[0] : null;
    end
    foreach (reads[n]) begin
      if (reads[n].ready_cycle <= cycle) begin
        blocked = 1'b0;
        for (int m = 0; m < n; m++) begin
          if (reads[m].id == reads[n].id) begin
            blocked = 1'b1;
          end
        end
        if (!blocked) begin
          choices.push_back(n);
        end
      end
    end
    if (choices.size() == 0) begin
      return null;
    end
    return reads[choices[$urandom_range(choices.size() - 1)]];
  endfunction

  task automatic read_beat_taken();
    ReadBurst burst;
    ExpandCmd owner;
    logic [31:0] address;
    logic [31:0] entry_address;

    burst = read_shown;
    if (burst.sent == 0 && burst.address >= slow_low && burst.address <= slow_high) begin
      slow_return = cycle;
    end
    owner = burst.owner;
    address = burst.address + 32'(32 * burst.sent);
    if (read_bytes == 0) begin
      read_first_cycle = cycle;
    end
    read_bytes += 32;
    read_last_cycle = cycle;

    if (owner != null) begin
      if (owner.beats == 0) begin
        owner.first_beat_cycle = cycle;
      end
      owner.beats++;
      owner.last_beat_cycle = cycle;
      if (axi_rresp != 2'b00) begin
        owner.read_bus_error = 1'b1;
      end
      note_fault_beat(owner, address, burst.index, axi_rresp);
      if (burst.index) begin
        owner.index_data_seen = 1'b1;
        for (int k = 0; k < owner.valid_entries; k++) begin
          entry_address = owner.index_addr + 32'(4 * (owner.first + k));
          if (entry_address[31:5] == address[31:5]) begin
            if (!owner.received_any || owner.entry[k] < owner.received_low) begin
              owner.received_low = owner.entry[k];
            end
            if (!owner.received_any || owner.entry[k] > owner.received_high) begin
              owner.received_high = owner.entry[k];
            end
            owner.received_any = 1'b1;
          end
        end
      end
    end
    if (burst.index && axi_rresp == 2'b00) begin
      line_arrival[address] = cycle;
    end
    if (verbose && burst.index) begin
      $display("cycle %0d: index beat 0x%08h returned, response %0d", cycle, address, axi_rresp);
    end

    burst.sent++;
    if (burst.sent == burst.beats) begin
      foreach (reads[n]) begin
        if (reads[n] == burst) begin
          reads.delete(n);
          break;
        end
      end
      read_shown = null;
    end
  endtask

  task automatic noc_read_step();
    logic [31:0] address;

    // address
    if (axi_arvalid && !ar_seen) begin
      ar_seen = 1'b1;
      ar_rise = cycle;
      read_request_seen();
    end
    if (axi_arvalid && axi_arready) begin
      ar_seen = 1'b0;
      read_request_taken();
    end
    if (axi_arvalid && !axi_arready) begin
      ar_stalls++;
    end

    // data
    if (axi_rvalid && axi_rready) begin
      last_progress = cycle;
      read_beat_taken();
      r_shown = 1'b0;
    end
    if (!r_shown) begin
      if (read_shown == null) begin
        read_shown = pick_read();
      end
      if (read_shown != null && !chance(r_gap)) begin
        address = read_shown.address + 32'(32 * read_shown.sent);
        axi_rid <= read_shown.id;
        axi_rdata <= memory.beat(address[31:5]);
        axi_rresp <= read_response(address);
        axi_rlast <= (read_shown.sent == read_shown.beats - 1);
        r_shown = 1'b1;
      end
    end
    axi_rvalid <= r_shown;
    axi_arready <= !chance(ar_stall) && cycle >= ar_hold_until;
  endtask

  task automatic noc_reset();
    write_addresses.delete();
    write_beats.delete();
    write_answers.delete();
    answer_shown = null;
    reads.delete();
    read_shown = null;
    r_shown = 1'b0;
    aw_seen = 1'b0;
    ar_seen = 1'b0;
    axi_awready <= 1'b0;
    axi_wready <= 1'b0;
    axi_bvalid <= 1'b0;
    axi_bid <= 5'd0;
    axi_bresp <= 2'b00;
    axi_arready <= 1'b0;
    axi_rvalid <= 1'b0;
    axi_rid <= 5'd0;
    axi_rdata <= '0;
    axi_rresp <= 2'b00;
    axi_rlast <= 1'b0;
  endtask
