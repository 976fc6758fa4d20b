// Compressor control: command slots, block intake, datapath enable and completions.
module tce_cmp_ctrl #(
  parameter int SLOT_BITS = 2
) (
  input  logic                 clk,
  input  logic                 gated_clk,
  input  logic                 rst_n,

  input  logic                 ccmd_valid,
  output logic                 ccmd_ready,
  input  logic [3:0]           ccmd_id,
  input  logic                 ccmd_type,
  input  logic                 ccmd_zmask,
  input  logic [19:0]          ccmd_count,
  input  logic [31:0]          ccmd_stream_addr,
  input  logic [31:0]          ccmd_index_addr,
  input  logic                 in_valid,
  output logic                 in_ready,
  output logic [7:0]           block_fp8,          // block type, a copy for each lane

  output logic                 c5_valid,
  output logic                 c5_last,
  output logic [SLOT_BITS-1:0] c5_slot,
  input  logic                 go_next,
  input  logic                 room,
  output logic                 advance,
  output logic                 gate_enable,

  input  logic                 length_write,
  input  logic [SLOT_BITS-1:0] length_slot,
  input  logic [26:0]          length_value,
  input  logic [SLOT_BITS-1:0] lookup_slot,
  output logic [23:0]          lookup_stream_addr, // address bits 31:8
  output logic [26:0]          lookup_index_addr,  // address bits 31:5
  input  logic                 wdone_valid,
  input  logic [SLOT_BITS-1:0] wdone_slot,
  input  logic                 wdone_err,

  output logic                 crsp_valid,
  input  logic                 crsp_ready,
  output logic [3:0]           crsp_id,
  output logic [2:0]           crsp_status,
  output logic [31:0]          crsp_length,

  output logic                 cache_clear,
  output logic                 ev_block,
  output logic                 ev_done,
  output logic                 ev_error,
  output logic                 busy
);

  localparam int SLOTS = 2 ** SLOT_BITS;
  localparam int PTR_BITS = SLOT_BITS;

  // COMMAND SLOTS
  logic        slot_valid [SLOTS];
  logic [3:0]  slot_id [SLOTS];
  logic        slot_fp8 [SLOTS];
  logic        slot_malformed [SLOTS];
  logic [19:0] slot_left [SLOTS];        // blocks still to take
  logic [23:0] slot_stream_addr [SLOTS];
  logic [26:0] slot_index_addr [SLOTS];
  logic [26:0] slot_length [SLOTS];
  logic        slot_blocks_done [SLOTS];
  logic        slot_retired [SLOTS];     // every write response seen
  logic        slot_err [SLOTS];

  logic [PTR_BITS-1:0] alloc_ptr;
  logic [PTR_BITS-1:0] in_ptr;
  logic [PTR_BITS-1:0] rsp_ptr;
  logic [PTR_BITS:0]   slot_count;
  logic [PTR_BITS:0]   in_pending;

  // COMMAND CHECK
  logic        check_valid;
  logic [3:0]  check_id;
  logic        check_fp8;
  logic        check_zmask;
  logic [19:0] check_count;
  logic [31:0] check_stream_addr;
  logic [31:0] check_index_addr;
  logic        judge_valid;
  logic        judge_past_top;
  logic [32:0] index_end;
  logic [32:0] stream_end;
  logic        malformed;

  // A command is checked over two cycles, the address sums in the first, and only one is checked at a time.
  // Both readies are held low through the reset, whatever the slot state shows before the first edge.
  assign ccmd_ready = rst_n && !check_valid && !judge_valid && slot_count < (PTR_BITS+1)'(SLOTS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      judge_valid <= 1'b0;
    end else begin
      check_valid <= ccmd_valid && ccmd_ready;
      judge_valid <= check_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (ccmd_valid && ccmd_ready) begin
      check_id <= ccmd_id;
      check_fp8 <= ccmd_type;
      check_zmask <= ccmd_zmask;
      check_count <= ccmd_count;
      check_stream_addr <= ccmd_stream_addr;
      check_index_addr <= ccmd_index_addr;
    end
  end

  // The largest stream is 37 bytes a block, so 32 + 4 + 1 times the count.
  assign index_end = {1'b0, check_index_addr} + {11'b0, check_count, 2'b00} + 33'd4;
  assign stream_end = {1'b0, check_stream_addr} + {8'b0, check_count, 5'b0} + {11'b0, check_count, 2'b0} + {13'b0, check_count};

  always_ff @(posedge clk) begin
    if (check_valid) begin
      judge_past_top <= (index_end[32] && index_end[31:0] != 32'd0) || (stream_end[32] && stream_end[31:0] != 32'd0);
    end
  end

  assign malformed = check_zmask || check_count == 20'd0 || check_stream_addr[7:0] != 8'd0 || check_index_addr[4:0] != 5'd0 || judge_past_top;

  // BLOCK INTAKE
  logic take_block;
  logic last_block;
  logic current;
  logic pass;

  assign current = in_pending != '0;
  assign in_ready = rst_n && current && !slot_blocks_done[in_ptr] && (slot_malformed[in_ptr] || advance);
  assign take_block = in_valid && in_ready;
  assign last_block = slot_left[in_ptr] == 20'd1;
  assign pass = current && (slot_blocks_done[in_ptr] || (take_block && last_block));

  // The block type is registered, a copy for each lane, because it steers every code bit.
  logic [PTR_BITS-1:0] in_ptr_next;
  logic                fp8_next;

  assign in_ptr_next = pass ? in_ptr + 1'b1 : in_ptr;
  assign fp8_next = (judge_valid && alloc_ptr == in_ptr_next) ? check_fp8 : slot_fp8[in_ptr_next];

  always_ff @(posedge clk) begin
    block_fp8 <= {8{fp8_next}};
  end

  // COMPLETIONS
  logic head_ready;
  logic send;

  assign head_ready = slot_valid[rsp_ptr] && slot_blocks_done[rsp_ptr] && slot_retired[rsp_ptr];
  assign send = head_ready && (!crsp_valid || crsp_ready);

  // SLOT UPDATES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_ptr <= '0;
      in_ptr <= '0;
      rsp_ptr <= '0;
      slot_count <= '0;
      in_pending <= '0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_valid[s] <= 1'b0;
      end
    end else begin
      if (judge_valid) begin
        alloc_ptr <= alloc_ptr + 1'b1;
      end
      in_ptr <= in_ptr_next;
      if (send) begin
        rsp_ptr <= rsp_ptr + 1'b1;
      end
      slot_count <= slot_count + (PTR_BITS+1)'(judge_valid) - (PTR_BITS+1)'(send);
      in_pending <= in_pending + (PTR_BITS+1)'(judge_valid) - (PTR_BITS+1)'(pass);
      for (int s = 0; s < SLOTS; s++) begin
        if (judge_valid && alloc_ptr == PTR_BITS'(s)) begin
          slot_valid[s] <= 1'b1;
        end else if (send && rsp_ptr == PTR_BITS'(s)) begin
          slot_valid[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (judge_valid && alloc_ptr == PTR_BITS'(s)) begin
        slot_id[s] <= check_id;
        slot_fp8[s] <= check_fp8;
        slot_malformed[s] <= malformed;
        slot_left[s] <= check_count;
        slot_stream_addr[s] <= check_stream_addr[31:8];
        slot_index_addr[s] <= check_index_addr[31:5];
        slot_blocks_done[s] <= check_count == 20'd0;
        slot_retired[s] <= malformed;
        slot_err[s] <= 1'b0;
      end else begin
        if (take_block && in_ptr == PTR_BITS'(s)) begin
          slot_left[s] <= slot_left[s] - 20'd1;
          slot_blocks_done[s] <= last_block;
        end
        if (wdone_valid && wdone_slot == PTR_BITS'(s)) begin
          slot_retired[s] <= 1'b1;
          slot_err[s] <= wdone_err;
        end
      end
      if (length_write && length_slot == PTR_BITS'(s)) begin
        slot_length[s] <= length_value;
      end
    end
  end

  assign lookup_stream_addr = slot_stream_addr[lookup_slot];
  assign lookup_index_addr = slot_index_addr[lookup_slot];

  // BLOCK TAGS C1 TO C5
  logic                 tag_valid [1:5];
  logic                 tag_last [1:5];
  logic [SLOT_BITS-1:0] tag_slot [1:5];

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      for (int c = 1; c <= 5; c++) begin
        tag_valid[c] <= 1'b0;
      end
    end else begin
      tag_valid[1] <= take_block && !slot_malformed[in_ptr];
      for (int c = 2; c <= 5; c++) begin
        tag_valid[c] <= tag_valid[c-1];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    tag_last[1] <= last_block;
    tag_slot[1] <= in_ptr;
    for (int c = 2; c <= 5; c++) begin
      tag_last[c] <= tag_last[c-1];
      tag_slot[c] <= tag_slot[c-1];
    end
  end

  assign c5_valid = tag_valid[5];
  assign c5_last = tag_last[5];
  assign c5_slot = tag_slot[5];

  // DATAPATH ENABLE
  // The enable is a flop because it drives the clock gate. It looks one cycle ahead through the funnel's next state.
  logic pipe_busy;

  assign pipe_busy = tag_valid[1] || tag_valid[2] || tag_valid[3] || tag_valid[4] || tag_valid[5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
    end else begin
      advance <= go_next && room && (current || pipe_busy);
    end
  end

  assign gate_enable = advance || !rst_n;

  // COMPLETION REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crsp_valid <= 1'b0;
    end else if (send) begin
      crsp_valid <= 1'b1;
    end else if (crsp_ready) begin
      crsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      crsp_id <= slot_id[rsp_ptr];
      crsp_status <= {1'b0, slot_err[rsp_ptr], slot_malformed[rsp_ptr]};
      crsp_length <= slot_malformed[rsp_ptr] ? 32'd0 : {5'b0, slot_length[rsp_ptr]};
    end
  end

  // EVENTS
  logic sent;

  assign sent = crsp_valid && crsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_clear <= 1'b0;
      ev_block <= 1'b0;
      ev_done <= 1'b0;
      ev_error <= 1'b0;
      busy <= 1'b0;
    end else begin
      cache_clear <= sent;
      ev_block <= take_block;
      ev_done <= sent;
      ev_error <= sent && crsp_status != 3'd0;
      busy <= slot_count != '0 || check_valid || judge_valid || crsp_valid;
    end
  end

endmodule
