// Read beat pipeline: block lengths from index beats, stream beats to the expander, read errors.
module tce_rd_sort
  import tce_pkg::*;
#(
  parameter int COUNT_BITS = $clog2(LEN_FIFO_DEPTH + 1)
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // RELEASED BEATS
  input  logic                 beat_valid,
  output logic                 beat_ready,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic                 beat_err,
  input  logic [2:0]           beat_number,
  input  logic [2:0]           beat_len,
  input  logic                 beat_index,
  input  logic                 beat_toggle,
  input  logic                 beat_first_read,
  input  logic                 beat_last_read,
  input  logic [2:0]           beat_low,
  input  logic [2:0]           beat_high,
  input  logic                 beat_speculative,
  input  logic                 beat_stale,
  input  logic                 cache_clear,

  // ACTIVE COMMAND
  input  logic                 active_valid,
  input  logic                 active_toggle,
  input  logic [3:0]           active_id,
  input  logic                 active_type,
  input  logic                 active_zmask,
  input  logic [19:0]          active_count,
  input  logic                 active_hit,
  input  logic [31:0]          active_cached,
  input  logic [26:0]          active_index_beat,
  input  logic                 malformed_push,

  // STATE FOR THE REQUESTS
  output logic                 feedback_match,
  output logic                 first_known,
  output logic [25:0]          first_beat,
  output logic                 first_mismatch,
  output logic [25:0]          known_beat,
  output logic                 checkpoint,         // known_beat and pushed_total moved on
  output logic [COUNT_BITS:0]  pushed_total,       // lengths of the command so far, modulo
  output logic                 final_known,
  output logic [25:0]          final_beat,
  output logic                 final_empty,
  output logic                 index_stop,
  output logic                 stream_stop,
  output logic [3:0]           reserve_release,
  output logic                 generator_busy,
  output logic                 ec_space,
  input  logic [COUNT_BITS-1:0] fifo_count,
  input  logic [COUNT_BITS-1:0] reserved,

  // LENGTH FIFO WRITES
  output logic [3:0]           push_count,
  output logic [2:0]           push_low,
  output logic [55:0]          push_lengths,

  // HEADER CACHE INSTALLS
  output logic                 index_pending,
  output logic                 install_valid,
  output logic                 install_sticky,
  output logic [26:0]          install_line,
  output logic [BEAT_BITS-1:0] install_data,

  // EXPANDER
  output logic                 ec_valid,
  input  logic                 ec_ready,
  output logic [3:0]           ec_id,
  output logic                 ec_type,
  output logic                 ec_zmask,
  output logic [19:0]          ec_count,
  output logic [5:0]           ec_start,
  output logic                 ec_malformed,
  output logic                 eb_valid,
  input  logic                 eb_ready,
  output logic [BEAT_BITS-1:0] eb_data,
  output logic                 eb_err_bus,
  output logic                 eb_last,

  output logic                 busy
);

  localparam logic [6:0]  SHORTEST = 7'(MIN_BLOCK_NIBBLES);
  localparam logic [6:0]  LONGEST = 7'(MAX_BLOCK_NIBBLES);
  localparam logic [COUNT_BITS:0] FIFO_DEPTH = (COUNT_BITS + 1)'(LEN_FIFO_DEPTH);
  localparam logic [1:0]  CODE_FORMAT = 2'd1;     // flagged length entries
  localparam logic [1:0]  CODE_BUS = 2'd2;

  function automatic logic [25:0] last_beat_of(input logic [31:0] end_offset);
    logic [31:0] last_nibble;
    last_nibble = end_offset - 32'd1;
    return last_nibble[31:6];
  endfunction

  function automatic logic later_than(input logic [25:0] later, input logic [25:0] earlier);
    logic [25:0] difference;
    difference = earlier - later;
    return difference[25];
  endfunction

  // STAGE A: LENGTHS OF AN INDEX BEAT
  logic                 a_valid;
  logic [BEAT_BITS-1:0] a_data;
  logic                 a_err;
  logic [2:0]           a_number;
  logic [2:0]           a_len;
  logic                 a_index;
  logic                 a_toggle;
  logic                 a_first_read;
  logic                 a_last_read;
  logic [2:0]           a_low;
  logic [2:0]           a_high;
  logic                 a_speculative;
  logic                 a_stale;
  logic [6:0]           a_length [8];
  logic [7:0]           a_ok;
  logic [31:0]          carry;         // last entry of the previous index beat
  logic [7:0]           length_ok;
  logic                 a_load;
  logic                 b_go;

  // The length is the low seven bits of the difference. The upper bits must
  // agree exactly, or differ by the borrow, which avoids a 32-bit subtract.
  logic [31:0] previous [8];
  logic [7:0]  low_difference [8];
  logic [24:0] next_upper [8];

  always_comb begin
    previous[0] = carry;
    for (int i = 1; i < 8; i++) begin
      previous[i] = beat_data[32*(i-1) +: 32];
    end
    for (int i = 0; i < 8; i++) begin
      low_difference[i] = {1'b0, beat_data[32*i +: 7]} - {1'b0, previous[i][6:0]};
      next_upper[i] = previous[i][31:7] + 25'd1;
      length_ok[i] = (low_difference[i][7] ? beat_data[32*i+7 +: 25] == next_upper[i]
                                            : beat_data[32*i+7 +: 25] == previous[i][31:7])
                     && low_difference[i][6:0] >= SHORTEST && low_difference[i][6:0] <= LONGEST;
    end
  end

  assign beat_ready = !a_valid || b_go;
  assign a_load = beat_valid && beat_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (a_load) begin
      a_valid <= 1'b1;
    end else if (b_go) begin
      a_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (a_load) begin
      a_data <= beat_data;
      a_err <= beat_err;
      a_number <= beat_number;
      a_len <= beat_len;
      a_index <= beat_index;
      a_toggle <= beat_toggle;
      a_first_read <= beat_first_read;
      a_last_read <= beat_last_read;
      a_low <= beat_low;
      a_high <= beat_high;
      a_speculative <= beat_speculative;
      a_stale <= beat_stale || cache_clear;
      a_ok <= length_ok;
      for (int i = 0; i < 8; i++) begin
        a_length[i] <= low_difference[i][6:0];
      end
      if (beat_index) begin
        carry <= beat_data[255:224];
      end
    end else if (cache_clear) begin
      a_stale <= 1'b1;
    end
  end

  assign index_pending = a_valid && a_index;

  // STAGE B: COMMAND STATE
  logic        current_valid;
  logic        current_toggle;
  logic [19:0] remaining;      // lengths not yet pushed
  logic [26:0] index_line;
  logic        lengths_seen;
  logic [25:0] next_beat;      // next stream beat to deliver
  logic        new_command;
  logic [1:0]  beat_fill;
  logic [1:0]  command_fill;
  logic [19:0] generator_left;
  logic [1:0]  generator_code;

  assign new_command = !current_valid || a_toggle != current_toggle;
  // Only an index beat can push a command, so a full command FIFO holds back index beats alone. Holding
  // stream beats as well deadlocks when malformed commands fill the FIFO behind a command still reading.
  assign b_go = a_valid && beat_fill != 2'd2 && (!a_index || command_fill != 2'd2) && !(generator_busy && new_command);
  assign feedback_match = current_valid && active_valid && current_toggle == active_toggle;

  // State as seen by the beat in stage B, fresh for a new command.
  logic [19:0] seen_remaining;
  logic [26:0] seen_index_line;
  logic        seen_lengths;
  logic        seen_first_known;
  logic        seen_mismatch;
  logic        seen_final_known;
  logic        seen_final_empty;
  logic        seen_index_stop;
  logic        seen_stream_stop;

  assign seen_remaining = new_command ? active_count : remaining;
  assign seen_index_line = new_command ? active_index_beat : index_line;
  assign seen_lengths = !new_command && lengths_seen;
  assign seen_first_known = !new_command && first_known;
  assign seen_mismatch = !new_command && first_mismatch;
  assign seen_final_known = !new_command && final_known;
  assign seen_final_empty = !new_command && final_empty;
  assign seen_index_stop = !new_command && index_stop;
  assign seen_stream_stop = !new_command && stream_stop;

  // INDEX BEAT POSITIONS
  logic [31:0] entry [8];
  logic        opening;
  logic        closing;
  logic [2:0]  low_position;
  logic [2:0]  high_position;
  logic [3:0]  start_position;
  logic [3:0]  give;
  logic [7:0]  bad;
  logic        format_error;
  logic [2:0]  bad_position;
  logic [3:0]  good_count;
  logic [31:0] first_entry;
  logic [31:0] high_entry;
  logic [31:0] before_bad_entry;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      entry[i] = a_data[32*i +: 32];
    end
  end

  assign opening = a_first_read && a_number == 3'd0;
  assign closing = a_last_read && a_number == a_len;
  assign low_position = opening ? a_low : 3'd0;
  assign high_position = closing ? a_high : 3'd7;
  assign start_position = {1'b0, low_position} + {3'd0, opening};
  assign give = start_position > {1'b0, high_position} ? 4'd0
              : {1'b0, high_position} + 4'd1 - start_position;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      bad[i] = 4'(i) >= start_position && 3'(i) <= high_position && !a_ok[i];
    end
    bad_position = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bad[i]) begin
        bad_position = 3'(i);
      end
    end
  end

  assign format_error = bad != 8'd0;
  assign good_count = format_error ? {1'b0, bad_position} - start_position : give;
  assign first_entry = entry[a_low];
  assign high_entry = entry[high_position];
  assign before_bad_entry = entry[bad_position - 3'd1];

  // INDEX BEAT OUTCOME
  logic        index_drop;
  logic        index_bus;
  logic        index_format;
  logic        index_good;
  logic        index_error;
  logic [3:0]  pushed;
  logic        first_seen;
  logic        mismatch_now;
  logic [25:0] cap_beat;
  logic        cap_empty;
  logic        index_final;
  logic [25:0] index_final_beat;
  logic        index_final_empty;
  logic [25:0] beat_after;
  logic        synthetic;
  logic [19:0] left_after_error;

  assign index_drop = seen_index_stop || seen_stream_stop;
  assign index_bus = a_index && !index_drop && a_err;
  assign index_format = a_index && !index_drop && !a_err && format_error;
  assign index_good = a_index && !index_drop && !a_err && !format_error;
  assign index_error = index_bus || index_format;
  assign pushed = index_good ? give : index_format ? good_count : 4'd0;
  assign first_seen = a_index && opening && !index_drop && !a_err;
  assign mismatch_now = active_hit && first_entry != active_cached;

  // An error ends the command's stream at the last good entry. When that
  // entry is the first one, no stream beat is left to send.
  always_comb begin
    if (index_bus || bad_position == 3'd0) begin
      cap_beat = known_beat;
      cap_empty = opening || !seen_lengths;
    end else begin
      cap_beat = last_beat_of(before_bad_entry);
      cap_empty = !seen_lengths && good_count == 4'd0;
    end
  end

  assign index_final = index_error || (index_good && closing);
  assign index_final_beat = index_error ? cap_beat : last_beat_of(high_entry);
  assign index_final_empty = index_error && cap_empty;
  assign beat_after = first_seen ? first_entry[31:6] : next_beat;

  // The stream beat that holds the end may have gone out before the end
  // entry arrived. A zero beat then carries the last flag.
  assign synthetic = a_index && index_final
                     && (index_final_empty || later_than(beat_after, index_final_beat));
  assign left_after_error = seen_remaining - {16'd0, pushed};

  // STREAM BEAT OUTCOME
  logic stream_drop;
  logic deliver;
  logic deliver_last;
  logic stream_bus;

  assign stream_drop = seen_stream_stop || seen_final_empty
                       || (a_speculative && (!seen_first_known || seen_mismatch))
                       || (seen_final_known && later_than(next_beat, final_beat));
  assign deliver = !a_index && !stream_drop;
  assign deliver_last = seen_final_known && next_beat == final_beat;
  assign stream_bus = deliver && a_err;

  // STATE UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_toggle <= 1'b0;
      first_known <= 1'b0;
      first_mismatch <= 1'b0;
      final_known <= 1'b0;
      final_empty <= 1'b0;
      index_stop <= 1'b0;
      stream_stop <= 1'b0;
      lengths_seen <= 1'b0;
      remaining <= 20'd0;
      checkpoint <= 1'b0;
    end else if (b_go) begin
      current_valid <= 1'b1;
      current_toggle <= a_toggle;
      checkpoint <= index_good;
      if (a_index) begin
        remaining <= index_error ? 20'd0 : seen_remaining - {16'd0, pushed};
        lengths_seen <= seen_lengths || pushed != 4'd0;
        first_known <= seen_first_known || first_seen;
        first_mismatch <= seen_mismatch || (first_seen && mismatch_now);
        final_known <= seen_final_known || index_final;
        final_empty <= seen_final_empty || index_final_empty;
        index_stop <= seen_index_stop || index_error;
        stream_stop <= seen_stream_stop;
      end else if (stream_bus) begin
        remaining <= 20'd0;
        index_stop <= 1'b1;
        stream_stop <= 1'b1;
      end
    end else begin
      checkpoint <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (b_go) begin
      if (a_index) begin
        pushed_total <= (new_command ? '0 : pushed_total) + (COUNT_BITS + 1)'(pushed);
        index_line <= seen_index_line + 27'd1;
        if (first_seen) begin
          first_beat <= first_entry[31:6];
          next_beat <= first_entry[31:6];
        end
        if (index_good) begin
          known_beat <= last_beat_of(high_entry);
        end
        if (index_final) begin
          final_beat <= index_final_beat;
        end
      end else if (deliver) begin
        next_beat <= next_beat + 26'd1;
      end
    end
  end

  // FLAGGED LENGTHS AFTER AN ERROR
  logic [COUNT_BITS:0] fifo_taken;
  logic [COUNT_BITS:0] room;
  logic [3:0]          generate_count;
  logic                start_generator;

  assign fifo_taken = {1'b0, fifo_count} + {1'b0, reserved};
  assign room = FIFO_DEPTH - fifo_taken;

  always_comb begin
    generate_count = 4'd8;
    if (generator_left < 20'd8) begin
      generate_count = generator_left[3:0];
    end
    if (room < (COUNT_BITS + 1)'(generate_count)) begin
      generate_count = room[3:0];
    end
  end

  assign start_generator = b_go && ((a_index && index_error) || stream_bus) && left_after_error != 20'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generator_busy <= 1'b0;
      generator_left <= 20'd0;
    end else if (start_generator) begin
      generator_busy <= 1'b1;
      generator_left <= left_after_error;
      generator_code <= stream_bus || index_bus ? CODE_BUS : CODE_FORMAT;
    end else if (generator_busy) begin
      generator_left <= generator_left - {16'd0, generate_count};
      generator_busy <= generator_left != {16'd0, generate_count};
    end
  end

  // LENGTH WRITES
  // The FIFO counts a write at the edge that ends the cycle it is offered,
  // the same edge at which the reservation it used is returned.
  always_comb begin
    push_count = 4'd0;
    push_low = start_position[2:0];
    for (int i = 0; i < 8; i++) begin
      push_lengths[7*i +: 7] = a_length[i];
    end
    if (b_go && a_index && pushed != 4'd0) begin
      push_count = pushed;
    end else if (generator_busy) begin
      push_count = generate_count;
      push_low = 3'd0;
      push_lengths = {8{5'd0, generator_code}};
    end
  end

  assign reserve_release = (b_go && a_index) ? give : 4'd0;

  // HEADER CACHE INSTALLS
  assign install_valid = b_go && a_index && index_good && !a_stale;
  assign install_sticky = opening && mismatch_now;
  assign install_line = seen_index_line;
  assign install_data = a_data;

  // COMMAND CHANNEL
  logic        ec_push;
  logic [5:0]  push_start;
  logic [32:0] ec_slot [2];
  logic [32:0] ec_entry;

  assign ec_push = malformed_push || (b_go && a_index && opening && !index_drop);
  assign push_start = first_seen ? first_entry[5:0] : 6'd0;
  assign ec_entry = {active_id, active_type, active_zmask, active_count, push_start, malformed_push};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_fill <= 2'd0;
    end else begin
      command_fill <= command_fill - {1'b0, ec_valid && ec_ready} + {1'b0, ec_push};
    end
  end

  always_ff @(posedge clk) begin
    if (ec_valid && ec_ready) begin
      ec_slot[0] <= ec_slot[1];
    end
    if (ec_push) begin
      if (command_fill - {1'b0, ec_valid && ec_ready} == 2'd0) begin
        ec_slot[0] <= ec_entry;
      end else begin
        ec_slot[1] <= ec_entry;
      end
    end
  end

  assign ec_valid = command_fill != 2'd0;
  assign {ec_id, ec_type, ec_zmask, ec_count, ec_start, ec_malformed} = ec_slot[0];

  // BEAT CHANNEL
  logic                 eb_push;
  logic [BEAT_BITS-1:0] eb_slot_data [2];
  logic [1:0]           eb_slot_err;
  logic [1:0]           eb_slot_last;
  logic [BEAT_BITS-1:0] eb_push_data;
  logic                 eb_push_err;
  logic                 eb_push_last;
  logic                 eb_pop;

  assign eb_push = b_go && (deliver || synthetic);
  assign eb_push_data = deliver ? a_data : '0;
  assign eb_push_err = deliver ? a_err : index_bus;
  assign eb_push_last = deliver ? deliver_last || a_err : 1'b1;
  assign eb_pop = eb_valid && eb_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_fill <= 2'd0;
    end else begin
      beat_fill <= beat_fill - {1'b0, eb_pop} + {1'b0, eb_push};
    end
  end

  always_ff @(posedge clk) begin
    if (eb_pop) begin
      eb_slot_data[0] <= eb_slot_data[1];
      eb_slot_err[0] <= eb_slot_err[1];
      eb_slot_last[0] <= eb_slot_last[1];
    end
    if (eb_push) begin
      if (beat_fill - {1'b0, eb_pop} == 2'd0) begin
        eb_slot_data[0] <= eb_push_data;
        eb_slot_err[0] <= eb_push_err;
        eb_slot_last[0] <= eb_push_last;
      end else begin
        eb_slot_data[1] <= eb_push_data;
        eb_slot_err[1] <= eb_push_err;
        eb_slot_last[1] <= eb_push_last;
      end
    end
  end

  assign eb_valid = beat_fill != 2'd0;
  assign eb_data = eb_slot_data[0];
  assign eb_err_bus = eb_slot_err[0];
  assign eb_last = eb_slot_last[0];

  assign ec_space = command_fill != 2'd2;
  assign busy = a_valid || beat_fill != 2'd0 || command_fill != 2'd0 || generator_busy;

endmodule
