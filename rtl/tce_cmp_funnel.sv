// Stream funnel: appends blocks at the running nibble offset and assembles index lines.
module tce_cmp_funnel #(
  parameter int BLOCK_NIBBLES = 74,
  parameter int SHIFT_COPIES = 4,
  parameter int SLOT_BITS = 2
) (
  input  logic                       clk,
  input  logic                       gated_clk,
  input  logic                       rst_n,
  input  logic                       advance,      // datapath moves this cycle
  input  logic                       room,         // write path can take a beat
  input  logic                       block_valid,  // C5
  input  logic                       block_last,   // C5, last block of its command
  input  logic [SLOT_BITS-1:0]       block_slot,   // C5
  input  logic [4*BLOCK_NIBBLES-1:0] block,        // C5, zero above the length
  input  logic [6:0]                 block_length, // C5
  output logic                       go_next,      // nothing keeps the datapath from moving
  output logic                       length_write, // final stream length of a command
  output logic [SLOT_BITS-1:0]       length_slot,
  output logic [26:0]                length_value,
  output logic                       beat_valid,
  output logic [255:0]               beat_data,
  output logic                       beat_index,   // index line, else stream word
  output logic                       beat_first,   // first of its kind in the command
  output logic                       beat_last,    // last of its kind in the command
  output logic [4:0]                 beat_bytes,   // bytes written minus one
  output logic [SLOT_BITS-1:0]       beat_slot
);

  localparam int HOLD_NIBBLES = BLOCK_NIBBLES - 1;
  localparam int WINDOW_NIBBLES = 64 + HOLD_NIBBLES;
  localparam int HOLD_BITS = 4 * HOLD_NIBBLES;
  localparam int WINDOW_BITS = 4 * WINDOW_NIBBLES;
  localparam int BLOCK_BITS = 4 * BLOCK_NIBBLES;
  localparam int SLICE_BITS = 4 * ((WINDOW_NIBBLES + SHIFT_COPIES - 1) / SHIFT_COPIES);

  localparam logic [1:0] VIEW_NORMAL = 2'd0;
  localparam logic [1:0] VIEW_UPPER = 2'd1;
  localparam logic [1:0] VIEW_EMPTY = 2'd2;

  // STATE
  logic [HOLD_BITS-1:0] hold;                      // gated, nibbles not yet emitted
  logic [6:0]           count;                     // valid nibbles in the hold as viewed
  logic [1:0]           view;                      // hold as is, shifted down a word, or empty
  logic [5:0]           shift_copy [SHIFT_COPIES];
  logic                 pend;                      // a full word waits in the hold
  logic                 flush;                     // the command's partial word waits
  logic                 closing;                   // command ended, words or lines still to go
  logic                 stream_first;
  logic [SLOT_BITS-1:0] stream_slot;
  logic [26:0]          run_length;

  logic [26:0]          line_entry [8];
  logic [3:0]           line_count;
  logic                 line_last;
  logic                 line_first;
  logic [SLOT_BITS-1:0] line_slot;
  logic                 out_valid;      // line waiting for a free beat
  logic [26:0]          out_entry [8];
  logic [3:0]           out_count;
  logic                 out_last;
  logic                 out_first;
  logic [SLOT_BITS-1:0] out_slot;
  logic                 final_valid;    // final entry waiting for an empty line
  logic [26:0]          final_value;

  // WINDOW
  logic                   take;
  logic [HOLD_BITS-1:0]   hold_view;
  logic [BLOCK_BITS-1:0]  incoming;
  logic [WINDOW_BITS-1:0] moved;
  logic [WINDOW_BITS-1:0] window;
  logic [7:0]             total;
  logic                   emit_full;
  logic [7:0]             remainder;

  assign take = advance && block_valid;

  always_comb begin
    case (view)
      VIEW_NORMAL: hold_view = hold;
      VIEW_UPPER:  hold_view = hold >> 256;
      default:     hold_view = '0;
    endcase
  end

  assign incoming = take ? block : '0;

  // Each slice of the shifter has its own copy of the offset register to split the select fanout.
  for (genvar k = 0; k < SHIFT_COPIES; k++) begin : g_slice
    localparam int LOW = k * SLICE_BITS;
    localparam int HIGH = ((k + 1) * SLICE_BITS < WINDOW_BITS) ? (k + 1) * SLICE_BITS : WINDOW_BITS;
    assign moved[HIGH-1:LOW] = (HIGH-LOW)'(({{(WINDOW_BITS-BLOCK_BITS){1'b0}}, incoming} << {shift_copy[k], 2'b00}) >> LOW);
  end

  assign window = {{(WINDOW_BITS-HOLD_BITS){1'b0}}, hold_view} | moved;
  assign total = {1'b0, count} + (take ? {1'b0, block_length} : 8'd0);
  assign emit_full = total >= 8'd64;
  assign remainder = emit_full ? total - 8'd64 : total;

  always_ff @(posedge gated_clk) begin
    hold <= emit_full ? window[WINDOW_BITS-1:256] : window[HOLD_BITS-1:0];
  end

  // STREAM WORDS
  logic       accept_emit;
  logic       pend_emit;
  logic       flush_emit;
  logic       stream_emit;
  logic       stream_partial;
  logic [6:0] partial_nibbles;
  logic [5:0] partial_half;
  logic       stream_last;
  logic [4:0] stream_bytes;

  assign accept_emit = take && (emit_full || block_last);
  assign pend_emit = !advance && pend && room;
  assign flush_emit = !advance && !pend && flush && room;
  assign stream_emit = accept_emit || pend_emit || flush_emit;
  assign stream_partial = (take && block_last && !emit_full) || flush_emit;
  assign partial_nibbles = flush_emit ? count : total[6:0];
  assign partial_half = partial_nibbles[6:1] + {5'b0, partial_nibbles[0]};
  assign stream_bytes = stream_partial ? 5'(partial_half - 6'd1) : 5'd31;
  assign stream_last = (take && block_last && (!emit_full || remainder == 8'd0)) || (pend_emit && closing && !flush) || flush_emit;

  // FUNNEL CONTROL
  logic [6:0] count_next;
  logic [1:0] view_next;
  logic       pend_next;
  logic       flush_next;

  always_comb begin
    count_next = count;
    view_next = view;
    pend_next = pend;
    flush_next = flush;
    if (take) begin
      count_next = remainder[6:0];
      view_next = VIEW_NORMAL;
      pend_next = remainder >= 8'd64;
      if (block_last && !emit_full) begin
        count_next = 7'd0;
        view_next = VIEW_EMPTY;
      end else if (block_last) begin
        flush_next = remainder != 8'd0 && remainder != 8'd64;
        if (remainder == 8'd0) begin
          view_next = VIEW_EMPTY;
        end
      end
    end else if (advance) begin
      view_next = VIEW_NORMAL;
    end else if (pend_emit) begin
      count_next = count - 7'd64;
      view_next = VIEW_UPPER;
      pend_next = 1'b0;
    end else if (flush_emit) begin
      count_next = 7'd0;
      view_next = VIEW_EMPTY;
      flush_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 7'd0;
      view <= VIEW_EMPTY;
      pend <= 1'b0;
      flush <= 1'b0;
      stream_first <= 1'b1;
      for (int k = 0; k < SHIFT_COPIES; k++) begin
        shift_copy[k] <= 6'd0;
      end
    end else begin
      count <= count_next;
      view <= view_next;
      pend <= pend_next;
      flush <= flush_next;
      if (stream_emit) begin
        stream_first <= stream_last;
      end
      for (int k = 0; k < SHIFT_COPIES; k++) begin
        shift_copy[k] <= count_next[5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      stream_slot <= block_slot;
    end
  end

  // INDEX ENTRIES
  logic [26:0] end_value;
  logic        line_done;
  logic        out_drain;
  logic        line_move;
  logic [2:0]  write_slot;
  logic        final_write;
  logic [3:0]  line_count_next;
  logic        line_last_next;
  logic        final_valid_next;

  assign end_value = run_length + {20'b0, block_length};
  assign line_done = line_count == 4'd8 || line_last;
  assign out_drain = out_valid && !stream_emit && room;
  assign line_move = line_done && (!out_valid || out_drain);
  assign write_slot = line_move ? 3'd0 : line_count[2:0];
  assign final_write = final_valid && (line_move || line_count == 4'd0);

  always_comb begin
    line_count_next = line_move ? 4'd0 : line_count;
    line_last_next = line_move ? 1'b0 : line_last;
    final_valid_next = final_valid;
    if (take && block_last && write_slot == 3'd7) begin
      line_count_next = 4'd8;
      final_valid_next = 1'b1;
    end else if (take && block_last) begin
      line_count_next = {1'b0, write_slot} + 4'd2;
      line_last_next = 1'b1;
    end else if (take) begin
      line_count_next = {1'b0, write_slot} + 4'd1;
    end else if (final_write) begin
      line_count_next = 4'd1;
      line_last_next = 1'b1;
      final_valid_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_length <= 27'd0;
      line_count <= 4'd0;
      line_last <= 1'b0;
      line_first <= 1'b1;
      final_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (take) begin
        run_length <= block_last ? 27'd0 : end_value;
      end
      line_count <= line_count_next;
      line_last <= line_last_next;
      final_valid <= final_valid_next;
      if (line_move) begin
        line_first <= line_last;
      end
      if (line_move) begin
        out_valid <= 1'b1;
      end else if (out_drain) begin
        out_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      line_entry[write_slot] <= run_length;
      line_slot <= block_slot;
    end
    if (take && block_last && write_slot != 3'd7) begin
      line_entry[write_slot + 3'd1] <= end_value;
    end
    if (take && block_last) begin
      final_value <= end_value;
    end
    if (final_write) begin
      line_entry[0] <= final_value;
    end
    if (line_move) begin
      out_entry <= line_entry;
      out_count <= line_count;
      out_last <= line_last;
      out_first <= line_first;
      out_slot <= line_slot;
    end
  end

  // DATAPATH GO
  logic closing_next;
  logic line_done_next;
  logic out_valid_next;

  assign out_valid_next = line_move || (out_valid && !out_drain);
  assign line_done_next = line_count_next == 4'd8 || line_last_next;
  assign closing_next = (closing || (take && block_last)) && (pend_next || flush_next || final_valid_next || line_count_next != 4'd0 || out_valid_next);
  assign go_next = !pend_next && !flush_next && !closing_next && !(line_done_next && out_valid_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing <= 1'b0;
    end else begin
      closing <= closing_next;
    end
  end

  // COMMAND LENGTH
  assign length_write = take && block_last;
  assign length_slot = block_slot;
  assign length_value = end_value;

  // BEAT OUT
  logic [255:0] line_beat;
  logic [4:0]   line_bytes;

  for (genvar e = 0; e < 8; e++) begin : g_line
    assign line_beat[32*e +: 32] = (4'(e) < out_count) ? {5'b0, out_entry[e]} : 32'd0;
  end

  assign line_bytes = {3'(out_count - 4'd1), 2'b11};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= stream_emit || out_drain;
    end
  end

  always_ff @(posedge clk) begin
    if (stream_emit) begin
      beat_data <= window[255:0];
      beat_index <= 1'b0;
      beat_first <= stream_first;
      beat_last <= stream_last;
      beat_bytes <= stream_bytes;
      beat_slot <= take ? block_slot : stream_slot;
    end else begin
      beat_data <= line_beat;
      beat_index <= 1'b1;
      beat_first <= out_first;
      beat_last <= out_last;
      beat_bytes <= line_bytes;
      beat_slot <= out_slot;
    end
  end

endmodule
