// Expand command control: acceptance, index and stream read requests, tags and read ID mode.
module tce_exp_ctrl
  import tce_pkg::*;
#(
  parameter int COUNT_BITS = $clog2(LEN_FIFO_DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // COMMANDS
  input  logic                   xcmd_valid,
  output logic                   xcmd_ready,
  input  logic [3:0]             xcmd_id,
  input  logic                   xcmd_type,
  input  logic                   xcmd_zmask,
  input  logic [29:0]            xcmd_first,
  input  logic [19:0]            xcmd_count,
  input  logic [31:0]            xcmd_stream_addr,
  input  logic [31:0]            xcmd_index_addr,
  output logic                   xcmd_accept_ok,
  output logic                   ev_hit,
  output logic                   ev_miss,

  // READ ID MODE
  input  logic                   id_per_tag_req,
  output logic                   id_per_tag_active,

  // HEADER CACHE
  output logic                   lookup_valid,
  output logic [29:0]            lookup_address,
  input  logic                   lookup_hit,
  input  logic [31:0]            lookup_entry,

  // READ REQUESTS
  output logic                   request_valid,
  input  logic                   request_ready,
  output logic [26:0]            request_beat,
  output logic [2:0]             request_len,
  output logic [AXI_ID_BITS-1:0] request_id,

  // TAG TABLE
  output logic                   allocate_valid,
  output logic [TAG_BITS-1:0]    allocate_tag,
  output logic [2:0]             allocate_len,
  output logic                   allocate_index,
  output logic                   allocate_toggle,
  output logic                   allocate_first_read,
  output logic                   allocate_last_read,
  output logic [2:0]             allocate_low,
  output logic [2:0]             allocate_high,
  output logic                   allocate_speculative,
  input  logic                   tag_free,
  input  logic                   tag_free_index,

  // ACTIVE COMMAND
  output logic                   active_valid,
  output logic                   active_toggle,
  output logic [3:0]             active_id,
  output logic                   active_type,
  output logic                   active_zmask,
  output logic [19:0]            active_count,
  output logic                   active_hit,
  output logic [26:0]            active_index_beat,
  output logic                   malformed_push,

  // BEAT PIPELINE STATE
  input  logic                   feedback_match,
  input  logic                   first_known,
  input  logic [25:0]            first_beat,
  input  logic                   first_mismatch,
  input  logic [25:0]            known_beat,
  input  logic                   checkpoint,
  input  logic [COUNT_BITS:0]    pushed_total,
  input  logic                   final_known,
  input  logic [25:0]            final_beat,
  input  logic                   final_empty,
  input  logic                   index_stop,
  input  logic                   stream_stop,
  input  logic [3:0]             reserve_release,
  input  logic                   generator_busy,
  input  logic                   ec_space,
  input  logic [COUNT_BITS-1:0]  fifo_count,
  output logic [COUNT_BITS-1:0]  reserved,

  output logic                   busy
);

  localparam logic [COUNT_BITS:0] FIFO_DEPTH = (COUNT_BITS + 1)'(LEN_FIFO_DEPTH);
  localparam logic [COUNT_BITS:0] START_ROOM = (COUNT_BITS + 1)'(127);  // lengths of the first two index reads
  localparam int INDEX_TAGS = 6;       // tags that stream reads leave to the index
  localparam int STREAM_AHEAD = 240;   // blocks of stream read ahead of the expander
  localparam int LEAD_START = 32;      // the same for a command's first stream reads
  localparam int INDEX_AHEAD = 256;    // lengths reserved for index reads in flight

  function automatic logic not_before(input logic [25:0] later, input logic [25:0] earlier);
    logic [25:0] difference;
    difference = later - earlier;
    return !difference[25];
  endfunction

  // ACCEPTANCE
  logic        accept;
  logic [32:0] entry_sum;
  logic [2:0]  age;               // cycles since acceptance, held at 4
  logic [32:0] entry_address;
  logic [26:0] stream_base;
  logic        stream_misaligned;
  logic        index_misaligned;
  logic        malformed;
  logic        command_end;

  assign xcmd_ready = !active_valid && !generator_busy && ec_space;
  assign accept = xcmd_valid && xcmd_ready;
  assign entry_sum = {1'b0, xcmd_index_addr} + {1'b0, xcmd_first, 2'b00};
  assign lookup_valid = accept;
  assign lookup_address = entry_sum[31:2];

  always_ff @(posedge clk) begin
    if (accept) begin
      active_id <= xcmd_id;
      active_type <= xcmd_type;
      active_zmask <= xcmd_zmask;
      active_count <= xcmd_count;
      active_index_beat <= entry_sum[31:5];
      entry_address <= entry_sum;
      stream_base <= xcmd_stream_addr[31:5];
      stream_misaligned <= xcmd_stream_addr[7:0] != 8'd0;
      index_misaligned <= xcmd_index_addr[4:0] != 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age <= 3'd0;
    end else if (accept) begin
      age <= 3'd1;
    end else if (age != 3'd0 && age != 3'd4) begin
      age <= age + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
    end else if (accept) begin
      active_valid <= 1'b1;
    end else if (command_end) begin
      active_valid <= 1'b0;
    end
  end

  // MALFORMED CHECK
  logic [33:0] index_end;
  logic        index_overflow;
  logic        malformed_now;

  assign index_end = {1'b0, entry_address} + {12'd0, active_count, 2'b00} + 34'd4;
  assign index_overflow = index_end > 34'h1_0000_0000;
  assign malformed_now = active_zmask || active_count == 20'd0 || stream_misaligned
                         || index_misaligned || index_overflow;

  // Toggles alternate between consecutive well-formed commands, which lets
  // the beat pipeline tell where one command's beats end.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      malformed <= 1'b0;
      active_toggle <= 1'b0;
    end else if (age == 3'd1) begin
      malformed <= malformed_now;
      if (!malformed_now) begin
        active_toggle <= !active_toggle;
      end
    end
  end

  assign malformed_push = active_valid && age == 3'd2 && malformed;

  // LOOKUP RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_hit <= 1'b0;
      ev_miss <= 1'b0;
      active_hit <= 1'b0;
    end else begin
      ev_hit <= active_valid && age == 3'd2 && !malformed && lookup_hit;
      ev_miss <= active_valid && age == 3'd2 && !malformed && !lookup_hit;
      if (age == 3'd2) begin
        active_hit <= lookup_hit && !malformed;
      end
    end
  end

  // FEEDBACK
  // The toggle of a new command is set one cycle after acceptance, so the
  // state of the previous command must not be taken for it before then.
  logic feedback_ok;
  logic entry_known;
  logic use_final;
  logic stop_index;
  logic stop_stream;

  assign feedback_ok = feedback_match && age >= 3'd2;
  assign entry_known = feedback_ok && first_known;
  assign use_final = feedback_ok && final_known;
  assign stop_index = feedback_ok && (index_stop || stream_stop);
  assign stop_stream = feedback_ok && stream_stop;

  // INDEX READS
  logic [26:0]         index_beat;
  logic [2:0]          index_position;
  logic [20:0]         index_remaining;
  logic                index_first;
  logic [1:0]          index_reads;
  logic                index_done;
  logic [6:0]          index_to_chunk_end;
  logic                whole_last_read;
  logic [6:0]          whole_entries;
  logic                whole_fits;
  logic [COUNT_BITS:0] fifo_room;
  logic [COUNT_BITS:0] index_room;
  logic [COUNT_BITS:0] room;
  logic [COUNT_BITS:0] fit_beats;
  logic [6:0]          index_entries;
  logic [6:0]          index_lengths;
  logic [5:0]          index_last_position;
  logic                index_last_read;
  logic [COUNT_BITS:0] fifo_used;
  logic                room_ok;
  logic                start_room_ok;
  logic                first_two;

  assign index_to_chunk_end = 7'd64 - {1'b0, index_beat[2:0], 3'b000} - {4'd0, index_position};
  assign whole_last_read = index_remaining <= {14'd0, index_to_chunk_end};
  assign whole_entries = whole_last_read ? index_remaining[6:0] : index_to_chunk_end;

  // The index keeps at most INDEX_AHEAD lengths in flight, about a round trip,
  // so that the FIFO also has room for the stream lead.
  assign fifo_used = {1'b0, fifo_count} + {1'b0, reserved};
  assign fifo_room = FIFO_DEPTH - fifo_used;
  assign index_room = (COUNT_BITS + 1)'(INDEX_AHEAD) - {1'b0, reserved};
  assign room = index_room < fifo_room ? index_room : fifo_room;
  assign start_room_ok = room >= START_ROOM;
  assign whole_fits = (COUNT_BITS + 1)'(whole_entries - {6'd0, index_first}) <= room;
  assign fit_beats = room + (COUNT_BITS + 1)'(index_position) + (COUNT_BITS + 1)'(index_first);

  // A read that does not fit the length FIFO whole is cut to the beats that
  // fit, four at least. Small reads keep the index flowing as lengths drain.
  assign room_ok = whole_fits || fit_beats[COUNT_BITS:5] != '0;
  assign index_last_read = whole_fits && whole_last_read;
  assign index_entries = whole_fits ? whole_entries : {1'b0, fit_beats[5:3], 3'b000} - {4'd0, index_position};
  assign index_lengths = index_entries - {6'd0, index_first};
  assign index_last_position = 6'({4'd0, index_position} + index_entries - 7'd1);
  assign first_two = !index_done && index_reads != 2'd2;

  // STREAM READS
  logic [25:0] stream_next;
  logic        stream_started;
  logic        stream_done;
  logic        speculative_pending;
  logic        speculative_issued;
  logic [25:0] chunk_end;
  logic        final_reached;
  logic        final_left;
  logic [25:0] stream_last;
  logic        stream_ready;
  logic        speculative_ready;
  logic [25:0] speculative_next;

  assign chunk_end = {stream_next[25:3], 3'b111};
  assign final_reached = not_before(chunk_end, final_beat);
  assign final_left = !final_empty && not_before(final_beat, stream_next);
  assign stream_last = (use_final && final_reached) ? final_beat : chunk_end;
  assign stream_ready = stream_started && !stream_done && !stop_stream
                        && (use_final ? final_left : feedback_ok && not_before(known_beat, chunk_end));

  // STREAM LEAD
  // The expander takes at most a block a cycle, so stream data read much more
  // than a round trip ahead only waits in the NoC and holds back the index
  // beats behind it. The lead is the lengths in the FIFO less those of the
  // active command whose stream is not read yet. Marks of the known beat and
  // the lengths pushed up to it tell when the stream reads pass them, and a
  // mark that finds both places taken replaces the newer one.
  logic                mark_older;
  logic                mark_newer;
  logic [25:0]         mark_beat [2];
  logic [COUNT_BITS:0] mark_total [2];
  logic [COUNT_BITS:0] covered_total;
  logic                mark_passed;
  logic                mark_new;
  logic [COUNT_BITS:0] uncovered;
  logic [COUNT_BITS:0] lead;

  assign mark_passed = mark_older && stream_started && not_before(stream_next - 26'd1, mark_beat[0]);
  assign mark_new = checkpoint && feedback_ok;
  assign uncovered = feedback_ok ? pushed_total - covered_total : '0;
  assign lead = uncovered >= (COUNT_BITS + 1)'(fifo_count) ? '0 : (COUNT_BITS + 1)'(fifo_count) - uncovered;

  always_ff @(posedge clk) begin
    if (!rst_n || accept) begin
      mark_older <= 1'b0;
      mark_newer <= 1'b0;
      covered_total <= '0;
    end else if (stream_done) begin
      mark_older <= 1'b0;
      mark_newer <= 1'b0;
      covered_total <= pushed_total;
    end else begin
      if (mark_passed) begin
        covered_total <= mark_total[0];
      end
      if (mark_new) begin
        if (mark_older && mark_newer && !mark_passed) begin
          mark_beat[1] <= known_beat;
          mark_total[1] <= pushed_total;
        end else if (mark_older && (mark_newer || !mark_passed)) begin
          mark_beat[0] <= mark_passed ? mark_beat[1] : mark_beat[0];
          mark_total[0] <= mark_passed ? mark_total[1] : mark_total[0];
          mark_beat[1] <= known_beat;
          mark_total[1] <= pushed_total;
          mark_newer <= 1'b1;
        end else begin
          mark_beat[0] <= known_beat;
          mark_total[0] <= pushed_total;
          mark_older <= 1'b1;
          mark_newer <= 1'b0;
        end
      end else if (mark_passed) begin
        mark_beat[0] <= mark_beat[1];
        mark_total[0] <= mark_total[1];
        mark_older <= mark_newer;
        mark_newer <= 1'b0;
      end
    end
  end

  // The allowed lead starts small for every command and grows by a block a
  // cycle from its first stream read. The first stream reads of a long
  // command then return spread out, not all at once ahead of the next index
  // reads, which would wait for the expander to drain them.
  logic [COUNT_BITS:0] lead_limit;

  always_ff @(posedge clk) begin
    if (!rst_n || accept) begin
      lead_limit <= (COUNT_BITS + 1)'(LEAD_START);
    end else if (stream_started && lead_limit != (COUNT_BITS + 1)'(STREAM_AHEAD)) begin
      lead_limit <= lead_limit + 1'b1;
    end
  end

  assign speculative_ready = speculative_pending && age == 3'd4 && !first_two && !entry_known && !use_final
                      && !stop_index;
  assign speculative_next = {lookup_entry[31:9] + 23'd1, 3'b000};

  // REQUEST CHOICE
  // The first two index reads go first, then the speculative stream read of a
  // hit, then index reads while the length FIFO has room, then stream reads.
  logic [TAG_BITS:0]   free_count;
  logic [TAG_BITS:0]   index_tags;
  logic [TAG_BITS:0]   stream_tags;
  logic [TAG_BITS-1:0] head;
  logic                switch_pending;
  logic                can_request;
  logic                issue_speculative;
  logic                issue_index;
  logic                issue_stream;
  logic                issue;
  logic [25:0]         stream_offset;
  logic [2:0]          len_next;

  assign switch_pending = id_per_tag_req != id_per_tag_active;
  assign can_request = active_valid && age >= 3'd2 && !malformed && !switch_pending
                       && (!request_valid || request_ready) && free_count != '0;
  assign issue_speculative = can_request && speculative_ready;
  assign issue_index = can_request && !speculative_ready && !index_done && !stop_index && room_ok
                       && (first_two || !speculative_pending);
  assign issue_stream = can_request && !speculative_ready && !issue_index && !first_two && stream_ready
                        && stream_tags < (TAG_BITS + 1)'(READ_TAGS - INDEX_TAGS)
                        && lead < lead_limit;
  assign issue = issue_speculative || issue_index || issue_stream;

  assign stream_offset = issue_speculative ? lookup_entry[31:6] : stream_next;
  assign len_next = issue_speculative ? ~lookup_entry[8:6]
                  : issue_index ? index_last_position[5:3]
                  : stream_last[2:0] - stream_next[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (issue) begin
      request_valid <= 1'b1;
    end else if (request_ready) begin
      request_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_beat <= issue_index ? index_beat : stream_base + {1'b0, stream_offset};
      request_len <= len_next;
      request_id <= id_per_tag_active ? AXI_ID_BITS'(head) : '0;
    end
  end

  assign allocate_valid = issue;
  assign allocate_tag = head;
  assign allocate_len = len_next;
  assign allocate_index = issue_index;
  assign allocate_toggle = active_toggle;
  assign allocate_first_read = index_first;
  assign allocate_last_read = index_last_read;
  assign allocate_low = index_position;
  assign allocate_high = index_last_position[2:0];
  assign allocate_speculative = issue_speculative;

  // TAGS
  // Stream reads leave a few tags to the index, so that a burst of stream
  // reads cannot hold back the lengths the expander needs next.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      free_count <= (TAG_BITS + 1)'(READ_TAGS);
      index_tags <= '0;
    end else begin
      head <= head + TAG_BITS'(issue);
      free_count <= free_count - (TAG_BITS + 1)'(issue) + (TAG_BITS + 1)'(tag_free);
      index_tags <= index_tags + (TAG_BITS + 1)'(issue_index) - (TAG_BITS + 1)'(tag_free && tag_free_index);
    end
  end

  assign stream_tags = (TAG_BITS + 1)'(READ_TAGS) - free_count - index_tags;

  // LENGTH FIFO RESERVATION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + (issue_index ? COUNT_BITS'(index_lengths) : '0) - COUNT_BITS'(reserve_release);
    end
  end

  // INDEX STATE
  always_ff @(posedge clk) begin
    if (accept) begin
      index_beat <= entry_sum[31:5];
      index_position <= entry_sum[4:2];
      index_remaining <= {1'b0, xcmd_count} + 21'd1;
      index_first <= 1'b1;
      index_reads <= 2'd0;
      index_done <= 1'b0;
    end else begin
      if (issue_index) begin
        index_beat <= index_beat + {24'd0, index_last_position[5:3]} + 27'd1;
        index_position <= 3'd0;
        index_remaining <= index_remaining - {14'd0, index_entries};
        index_first <= 1'b0;
        if (index_reads != 2'd2) begin
          index_reads <= index_reads + 2'd1;
        end
      end
      if ((issue_index && index_last_read) || stop_index) begin
        index_done <= 1'b1;
      end
    end
  end

  // STREAM STATE
  always_ff @(posedge clk) begin
    if (accept) begin
      stream_started <= 1'b0;
      stream_done <= 1'b0;
      speculative_pending <= 1'b0;
      speculative_issued <= 1'b0;
    end else begin
      if (age == 3'd2) begin
        speculative_pending <= lookup_hit && !malformed;
      end else if (issue_speculative || entry_known || use_final || stop_index) begin
        speculative_pending <= 1'b0;
      end
      if (issue_speculative) begin
        speculative_issued <= 1'b1;
      end
      if (!stream_started && entry_known) begin
        stream_started <= 1'b1;
        stream_next <= (speculative_issued && !first_mismatch) ? speculative_next : first_beat;
      end
      if (issue_stream) begin
        stream_next <= stream_last + 26'd1;
      end
      if (stop_stream || (use_final && final_empty) || (issue_stream && use_final && final_reached)
          || (stream_started && use_final && !final_left)) begin
        stream_done <= 1'b1;
      end
    end
  end

  assign command_end = active_valid && age >= 3'd2
                       && (malformed || (index_done && stream_done && !speculative_pending));

  // READ ID MODE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      id_per_tag_active <= 1'b0;
    end else if (switch_pending && free_count == (TAG_BITS + 1)'(READ_TAGS) && !request_valid) begin
      id_per_tag_active <= id_per_tag_req;
    end
  end

  // COMMAND OFFER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xcmd_accept_ok <= 1'b0;
    end else begin
      xcmd_accept_ok <= !accept && !active_valid && !generator_busy && ec_space
                        && free_count >= (TAG_BITS + 1)'(3) && start_room_ok && !switch_pending;
    end
  end

  assign busy = active_valid || request_valid || free_count != (TAG_BITS + 1)'(READ_TAGS);

endmodule
