// Expander: restores raw blocks from stream beats at the offsets that the block lengths give.
module tce_expand
  import tce_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 ec_valid,
  output logic                 ec_ready,
  input  logic [3:0]           ec_id,
  input  logic                 ec_type,
  input  logic                 ec_zmask,
  input  logic [19:0]          ec_count,
  input  logic [5:0]           ec_start,
  input  logic                 ec_malformed,

  input  logic                 el_valid,
  output logic                 el_ready,
  input  logic [6:0]           el_length,
  input  logic                 el_err_bus,
  input  logic                 el_err_format,

  input  logic                 eb_valid,
  output logic                 eb_ready,
  input  logic [BEAT_BITS-1:0] eb_data,
  input  logic                 eb_err_bus,
  input  logic                 eb_last,

  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [BEAT_BITS-1:0] out_data,

  output logic                 xrsp_valid,
  input  logic                 xrsp_ready,
  output logic [3:0]           xrsp_id,
  output logic [2:0]           xrsp_status,

  output logic                 ev_block,
  output logic                 ev_done,
  output logic                 ev_error,
  output logic                 busy
);

  localparam int BLOCK_BITS = 4 * MAX_BLOCK_NIBBLES;
  localparam int LANES = 8;

  // PIPELINE ADVANCE
  logic advance;

  assign advance = !(out_valid && !out_ready) && !(xrsp_valid && !xrsp_ready);

  // CLOCK GATE
  logic gate_open;
  logic gate_enable;
  logic gated_clk;
  logic pending_valid;
  logic command_valid;
  logic stage1_valid;
  logic stage2_valid;
  logic stage3_valid;

  assign gate_enable = gate_open || !rst_n;

  tce_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // The gate opens on any input valid, a cycle before the first data register that it clocks.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gate_open <= 1'b0;
    end else begin
      gate_open <= ec_valid || el_valid || eb_valid || pending_valid || command_valid
                   || stage1_valid || stage2_valid || stage3_valid || out_valid || xrsp_valid;
    end
  end

  // COMMAND QUEUE
  logic [3:0]  pending_id;
  logic        pending_type;
  logic        pending_malformed;
  logic [19:0] pending_count;
  logic [5:0]  pending_start;
  logic        command_load;
  logic        token_issue;

  assign ec_ready = !pending_valid;
  assign command_load = pending_valid && (!command_valid || token_issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (ec_valid && ec_ready) begin
      pending_valid <= 1'b1;
    end else if (command_load) begin
      pending_valid <= 1'b0;
    end
  end

  // The base revision has no zero-mask mode, so such a command is delivered as malformed.
  always_ff @(posedge clk) begin
    if (ec_valid && ec_ready) begin
      pending_id <= ec_id;
      pending_type <= ec_type;
      pending_malformed <= ec_malformed || ec_zmask;
      pending_count <= ec_count;
      pending_start <= ec_start;
    end
  end

  // BLOCK LENGTH QUEUE
  logic [1:0] length_valid;
  logic [8:0] length_entry [2];           // err_format, err_bus, length
  logic [8:0] length_input;
  logic       length_push;
  logic       length_pop;
  logic       length_kept;
  logic [6:0] head_length;
  logic       head_err_bus;
  logic       head_err_format;

  assign el_ready = !length_valid[1];
  assign length_push = el_valid && el_ready;
  assign length_input = {el_err_format, el_err_bus, el_length};
  assign length_kept = length_pop ? length_valid[1] : length_valid[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_valid <= 2'b00;
    end else begin
      length_valid[0] <= length_kept || length_push;
      length_valid[1] <= (length_valid[1] && !length_pop) || (length_push && length_kept);
    end
  end

  always_ff @(posedge clk) begin
    if (length_pop) begin
      length_entry[0] <= length_valid[1] ? length_entry[1] : length_input;
    end else if (!length_valid[0]) begin
      length_entry[0] <= length_input;
    end
    if (length_push && length_kept) begin
      length_entry[1] <= length_input;
    end
  end

  assign head_length = length_entry[0][6:0];
  assign head_err_bus = length_entry[0][7];
  assign head_err_format = length_entry[0][8];

  // CURRENT COMMAND
  logic [3:0]  command_id;
  logic        command_type;
  logic        command_malformed;
  logic        command_fault;
  logic [2:0]  command_status;
  logic [19:0] blocks_left;
  logic        draining;
  logic [5:0]  position;
  logic        beats_done;                // the last beat has been released

  // BEAT WINDOW
  logic [1:0]            drop;
  logic [2:0]            beat_valid;
  logic [2:0]            beat_err_bus;
  logic [1:0]            beat_last;
  logic [BLOCK_BITS-1:0] stage1_block;

  tce_exp_window #(
    .BLOCK_BITS (BLOCK_BITS)
  ) u_window (
    .clk          (clk),
    .gated_clk    (gated_clk),
    .rst_n        (rst_n),
    .gate_open    (gate_open),
    .eb_valid     (eb_valid),
    .eb_ready     (eb_ready),
    .eb_data      (eb_data),
    .eb_err_bus   (eb_err_bus),
    .eb_last      (eb_last),
    .drop         (drop),
    .position     (position),
    .capture      (advance),
    .beat_valid   (beat_valid),
    .beat_err_bus (beat_err_bus),
    .beat_last    (beat_last),
    .block        (stage1_block)
  );

  // BLOCK PLACEMENT
  logic [7:0] block_end;
  logic [1:0] beats_needed;
  logic [2:0] beats_touched;
  logic       beats_present;
  logic       touched_err_bus;
  logic       cut_short;

  assign block_end = {2'b00, position} + {1'b0, head_length};
  assign beats_needed = block_end[7:6] + {1'b0, block_end[5:0] != 6'd0};
  assign beats_touched = {beats_needed == 2'd3, beats_needed >= 2'd2, beats_needed != 2'd0};
  assign touched_err_bus = |(beat_err_bus & beats_touched);

  always_comb begin
    case (beats_needed)
      2'd0: beats_present = 1'b1;
      2'd1: beats_present = beat_valid[0];
      2'd2: beats_present = beat_valid[1];
      default: beats_present = beat_valid[2];
    endcase
  end

  // A block that needs a beat after the command's last beat is faulted at once, because the
  // beats were cut short and the next beat belongs to the next command.
  assign cut_short = beats_done || |(beat_valid[1:0] & beat_last & beats_touched[2:1]);

  // BLOCK ISSUE
  logic head_flagged;
  logic in_blocks;
  logic zero_block_ready;
  logic data_block_ready;
  logic block_issue;
  logic window_use;
  logic block_zero;
  logic block_err_bus;

  assign head_flagged = head_err_bus || head_err_format;
  assign in_blocks = command_valid && !draining;
  assign zero_block_ready = command_malformed
                            || (length_valid[0] && (command_fault || head_flagged || cut_short));
  assign data_block_ready = !command_malformed && length_valid[0] && !command_fault && !head_flagged
                            && !cut_short && beats_present;
  assign block_issue = advance && in_blocks && (zero_block_ready || data_block_ready);
  assign window_use = advance && in_blocks && data_block_ready;
  assign length_pop = block_issue && !command_malformed;
  assign block_zero = command_malformed || command_fault || head_flagged || cut_short || touched_err_bus;
  assign block_err_bus = head_err_bus
                         || (!command_fault && !head_flagged && cut_short)
                         || (data_block_ready && touched_err_bus);

  // DRAIN TO THE LAST BEAT
  logic       drain_done;
  logic [1:0] drain_drop;
  logic       drain_step;
  logic       drain_err_bus;
  logic       last_released;

  always_comb begin
    if (command_malformed || beats_done) begin
      drain_done = 1'b1;
      drain_drop = 2'd0;
    end else if (beat_valid[0] && beat_last[0]) begin
      drain_done = 1'b1;
      drain_drop = 2'd1;
    end else if (beat_valid[1] && beat_last[1]) begin
      drain_done = 1'b1;
      drain_drop = 2'd2;
    end else begin
      drain_done = 1'b0;
      drain_drop = {1'b0, beat_valid[0]} + {1'b0, beat_valid[1]};
    end
  end

  assign drain_step = advance && command_valid && draining;
  assign token_issue = drain_step && drain_done;
  assign drain_err_bus = (drain_drop != 2'd0 && beat_err_bus[0]) || (drain_drop == 2'd2 && beat_err_bus[1]);
  assign drop = window_use ? block_end[7:6] : (drain_step ? drain_drop : 2'd0);
  assign last_released = (drop != 2'd0 && beat_last[0]) || (drop == 2'd2 && beat_last[1]);

  // COMMAND STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else if (command_load) begin
      command_valid <= 1'b1;
    end else if (token_issue) begin
      command_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_fault <= 1'b0;
      command_status <= 3'd0;
      blocks_left <= 20'd0;
      draining <= 1'b0;
      position <= 6'd0;
      beats_done <= 1'b0;
    end else if (command_load) begin
      command_fault <= 1'b0;
      command_status <= 3'd0;
      command_status[STATUS_MALFORMED] <= pending_malformed;
      blocks_left <= pending_count;
      draining <= pending_count == 20'd0;
      position <= pending_start;
      beats_done <= 1'b0;
    end else begin
      if (length_pop) begin
        command_fault <= command_fault || block_zero;
        command_status[STATUS_BUS] <= command_status[STATUS_BUS] || block_err_bus;
        command_status[STATUS_FORMAT] <= command_status[STATUS_FORMAT] || head_err_format;
      end
      if (drain_step) begin
        command_status[STATUS_BUS] <= command_status[STATUS_BUS] || drain_err_bus;
      end
      if (block_issue) begin
        blocks_left <= blocks_left - 20'd1;
        draining <= blocks_left == 20'd1;
      end
      if (window_use) begin
        position <= block_end[5:0];
        beats_done <= last_released;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (command_load) begin
      command_id <= pending_id;
      command_type <= pending_type;
      command_malformed <= pending_malformed;
    end
  end

  // STAGE 1 CONTROL
  logic       stage1_token;
  logic       stage1_zero;
  logic [3:0] stage1_id;
  logic [2:0] stage1_status;
  logic [6:0] stage1_length;
  logic       stage1_fp8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_token <= 1'b0;
      stage1_zero <= 1'b0;
      stage1_id <= 4'd0;
      stage1_status <= 3'd0;
    end else if (advance) begin
      stage1_valid <= block_issue || token_issue;
      stage1_token <= token_issue;
      stage1_zero <= block_zero;
      stage1_id <= command_id;
      stage1_status <= command_status | {1'b0, drain_err_bus, 1'b0};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      stage1_length <= head_length;
      stage1_fp8 <= command_type;
    end
  end

  // HEADER DECODE
  logic [3:0] width [LANES];
  logic [7:0] width_over;
  logic [4:0] pair_sum [4];
  logic [5:0] quad_sum [2];
  logic [6:0] width_total;
  logic [5:0] lane_offset [LANES];
  logic       length_match;
  logic       header_fail;
  logic       header_checked;
  logic       format_fault;
  logic       format_seen;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_width
    assign width[lane] = stage1_block[8 + 4 * lane +: 4];
    assign width_over[lane] = width[lane] > 4'd8;
  end

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    assign pair_sum[pair] = {1'b0, width[2 * pair]} + {1'b0, width[2 * pair + 1]};
  end

  assign quad_sum[0] = {1'b0, pair_sum[0]} + {1'b0, pair_sum[1]};
  assign quad_sum[1] = {1'b0, pair_sum[2]} + {1'b0, pair_sum[3]};
  assign width_total = {1'b0, quad_sum[0]} + {1'b0, quad_sum[1]};
  assign length_match = {1'b0, width_total} + 8'(MIN_BLOCK_NIBBLES) == {1'b0, stage1_length};
  assign header_fail = |width_over || !length_match;

  // LANE OFFSETS
  assign lane_offset[0] = 6'd0;
  assign lane_offset[1] = {2'b00, width[0]};
  assign lane_offset[2] = {1'b0, pair_sum[0]};
  assign lane_offset[3] = {1'b0, pair_sum[0]} + {2'b00, width[2]};
  assign lane_offset[4] = quad_sum[0];
  assign lane_offset[5] = quad_sum[0] + {2'b00, width[4]};
  assign lane_offset[6] = quad_sum[0] + {1'b0, pair_sum[2]};
  assign lane_offset[7] = lane_offset[6] + {2'b00, width[6]};

  // Blocks that the window already faulted carry no header worth checking.
  assign header_checked = stage1_valid && !stage1_token && !stage1_zero;
  assign format_fault = header_checked && header_fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      format_seen <= 1'b0;
    end else if (advance && stage1_valid) begin
      format_seen <= !stage1_token && (format_seen || format_fault);
    end
  end

  // STAGE 2
  logic       stage2_token;
  logic       stage2_zero;
  logic [3:0] stage2_id;
  logic [2:0] stage2_status;
  logic [BEAT_BITS-1:0] stage2_body;
  logic [7:0] stage2_base;
  logic       stage2_fp8;
  logic [3:0] stage2_width [LANES];
  logic [5:0] stage2_offset [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_token <= 1'b0;
      stage2_zero <= 1'b0;
      stage2_id <= 4'd0;
      stage2_status <= 3'd0;
    end else if (advance) begin
      stage2_valid <= stage1_valid;
      stage2_token <= stage1_token;
      stage2_zero <= stage1_zero || format_seen || format_fault;
      stage2_id <= stage1_id;
      stage2_status <= stage1_status | {format_seen, 2'b00};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      stage2_body <= stage1_block[BLOCK_BITS-1:HEADER_BITS];
      stage2_base <= stage1_block[7:0];
      stage2_fp8 <= stage1_fp8;
      stage2_width <= width;
      stage2_offset <= lane_offset;
    end
  end

  // STAGE 3
  logic       stage3_token;
  logic       stage3_zero;
  logic [3:0] stage3_id;
  logic [2:0] stage3_status;
  logic [7:0] stage3_base;
  logic       stage3_fp8;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_token <= 1'b0;
      stage3_zero <= 1'b0;
      stage3_id <= 4'd0;
      stage3_status <= 3'd0;
    end else if (advance) begin
      stage3_valid <= stage2_valid;
      stage3_token <= stage2_token;
      stage3_zero <= stage2_zero;
      stage3_id <= stage2_id;
      stage3_status <= stage2_status;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      stage3_base <= stage2_base;
      stage3_fp8 <= stage2_fp8;
    end
  end

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    tce_exp_lane #(
      .LANE (lane)
    ) u_lane (
      .clk       (gated_clk),
      .advance   (advance),
      .body      (stage2_body[32 * lane + 31:0]),
      .offset    (stage2_offset[lane]),
      .width     (stage2_width[lane]),
      .base      (stage3_base),
      .fp8       (stage3_fp8),
      .zero      (stage3_zero),
      .bytes     (out_data[32 * lane +: 32])
    );
  end

  // OUTPUT AND COMPLETION
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      xrsp_valid <= 1'b0;
      xrsp_id <= 4'd0;
      xrsp_status <= 3'd0;
    end else if (advance) begin
      out_valid <= stage3_valid && !stage3_token;
      xrsp_valid <= stage3_valid && stage3_token;
      xrsp_id <= stage3_id;
      xrsp_status <= stage3_status;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_block <= 1'b0;
      ev_done <= 1'b0;
      ev_error <= 1'b0;
      busy <= 1'b0;
    end else begin
      ev_block <= out_valid && out_ready;
      ev_done <= xrsp_valid && xrsp_ready;
      ev_error <= xrsp_valid && xrsp_ready && xrsp_status != 3'd0;
      busy <= pending_valid || command_valid || length_valid[0] || beat_valid[0]
              || stage1_valid || stage2_valid || stage3_valid || out_valid || xrsp_valid;
    end
  end

endmodule
