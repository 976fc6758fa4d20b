// Port registers and skid buffers of the six DMA channels.
module tce_dma_port (
  input  logic         clk,
  input  logic         rst_n,

  // COMPRESS PINS
  input  logic         dma_ccmd_valid,
  output logic         dma_ccmd_ready,
  input  logic [3:0]   dma_ccmd_id,
  input  logic         dma_ccmd_type,
  input  logic         dma_ccmd_zmask,
  input  logic [19:0]  dma_ccmd_count,
  input  logic [31:0]  dma_ccmd_stream_addr,
  input  logic [31:0]  dma_ccmd_index_addr,
  input  logic         dma_in_valid,
  output logic         dma_in_ready,
  input  logic [255:0] dma_in_data,
  output logic         dma_crsp_valid,
  input  logic         dma_crsp_ready,
  output logic [3:0]   dma_crsp_id,
  output logic [2:0]   dma_crsp_status,
  output logic [31:0]  dma_crsp_length,

  // EXPAND PINS
  input  logic         dma_xcmd_valid,
  output logic         dma_xcmd_ready,
  input  logic [3:0]   dma_xcmd_id,
  input  logic         dma_xcmd_type,
  input  logic         dma_xcmd_zmask,
  input  logic [29:0]  dma_xcmd_first,
  input  logic [19:0]  dma_xcmd_count,
  input  logic [31:0]  dma_xcmd_stream_addr,
  input  logic [31:0]  dma_xcmd_index_addr,
  output logic         dma_out_valid,
  input  logic         dma_out_ready,
  output logic [255:0] dma_out_data,
  output logic         dma_xrsp_valid,
  input  logic         dma_xrsp_ready,
  output logic [3:0]   dma_xrsp_id,
  output logic [2:0]   dma_xrsp_status,

  // COMPRESSOR SIDE
  output logic         ccmd_valid,
  input  logic         ccmd_ready,
  output logic [3:0]   ccmd_id,
  output logic         ccmd_type,
  output logic         ccmd_zmask,
  output logic [19:0]  ccmd_count,
  output logic [31:0]  ccmd_stream_addr,
  output logic [31:0]  ccmd_index_addr,
  output logic         in_valid,
  input  logic         in_ready,
  output logic [255:0] in_data,
  input  logic         crsp_valid,
  output logic         crsp_ready,
  input  logic [3:0]   crsp_id,
  input  logic [2:0]   crsp_status,
  input  logic [31:0]  crsp_length,

  // FETCH AND EXPANDER SIDE
  output logic         xcmd_valid,
  input  logic         xcmd_ready,
  output logic [3:0]   xcmd_id,
  output logic         xcmd_type,
  output logic         xcmd_zmask,
  output logic [29:0]  xcmd_first,
  output logic [19:0]  xcmd_count,
  output logic [31:0]  xcmd_stream_addr,
  output logic [31:0]  xcmd_index_addr,
  input  logic         xcmd_accept_ok,
  input  logic         out_valid,
  output logic         out_ready,
  input  logic [255:0] out_data,
  input  logic         xrsp_valid,
  output logic         xrsp_ready,
  input  logic [3:0]   xrsp_id,
  input  logic [2:0]   xrsp_status
);

  localparam int CCMD_BITS = 90;
  localparam int XCMD_BITS = 120;
  localparam int CRSP_BITS = 39;
  localparam int XRSP_BITS = 7;

  // PIN CAPTURE
  // Inputs are sampled every cycle with no logic in front. A beat counts only
  // when the ready that was on the pin in that cycle was high.
  logic                 ccmd_pin_valid;
  logic                 ccmd_presented;
  logic [CCMD_BITS-1:0] ccmd_pin_data;
  logic                 in_pin_valid;
  logic                 in_presented;
  logic [255:0]         in_pin_data;
  logic                 xcmd_pin_valid;
  logic                 xcmd_presented;
  logic                 xcmd_held;
  logic [XCMD_BITS-1:0] xcmd_pin_data;

  logic ccmd_ready_next;
  logic in_ready_next;
  logic xcmd_ready_next;
  logic xcmd_held_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ccmd_pin_valid <= 1'b0;
      ccmd_presented <= 1'b0;
      dma_ccmd_ready <= 1'b0;
      in_pin_valid <= 1'b0;
      in_presented <= 1'b0;
      dma_in_ready <= 1'b0;
      xcmd_pin_valid <= 1'b0;
      xcmd_presented <= 1'b0;
      xcmd_held <= 1'b0;
      dma_xcmd_ready <= 1'b0;
    end else begin
      ccmd_pin_valid <= dma_ccmd_valid;
      ccmd_presented <= dma_ccmd_ready;
      dma_ccmd_ready <= ccmd_ready_next;
      in_pin_valid <= dma_in_valid;
      in_presented <= dma_in_ready;
      dma_in_ready <= in_ready_next;
      xcmd_pin_valid <= dma_xcmd_valid;
      xcmd_presented <= dma_xcmd_ready;
      xcmd_held <= xcmd_held_next;
      dma_xcmd_ready <= xcmd_ready_next;
    end
  end

  always_ff @(posedge clk) begin
    ccmd_pin_data <= {dma_ccmd_id, dma_ccmd_type, dma_ccmd_zmask, dma_ccmd_count,
                      dma_ccmd_stream_addr, dma_ccmd_index_addr};
    in_pin_data <= dma_in_data;
  end

  // The expand command register holds a command until the fetch unit takes
  // it, so it loads only in a cycle in which the pin ready was high.
  always_ff @(posedge clk) begin
    if (dma_xcmd_ready) begin
      xcmd_pin_data <= {dma_xcmd_id, dma_xcmd_type, dma_xcmd_zmask, dma_xcmd_first,
                        dma_xcmd_count, dma_xcmd_stream_addr, dma_xcmd_index_addr};
    end
  end

  // COMPRESS COMMAND
  logic                 ccmd_captured;
  logic                 ccmd_skid_full;
  logic                 ccmd_skid_in_ready;
  logic [2:0]           ccmd_level;
  logic [2:0]           ccmd_level_next;
  logic [CCMD_BITS-1:0] ccmd_data;

  assign ccmd_captured = ccmd_pin_valid && ccmd_presented;

  tce_skid #(.WIDTH(CCMD_BITS)) u_ccmd_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (ccmd_captured),
    .in_ready  (ccmd_skid_in_ready),
    .in_data   (ccmd_pin_data),
    .out_valid (ccmd_valid),
    .out_ready (ccmd_ready),
    .out_data  (ccmd_data),
    .full      (ccmd_skid_full)
  );

  assign {ccmd_id, ccmd_type, ccmd_zmask, ccmd_count, ccmd_stream_addr, ccmd_index_addr} = ccmd_data;

  // A beat may already be on its way when the pin ready is decided, so the
  // ready stays high only while the skid keeps one entry free beyond it.
  assign ccmd_level = 3'(ccmd_valid) + 3'(ccmd_skid_full);
  assign ccmd_level_next = ccmd_level + 3'(ccmd_captured) - 3'(ccmd_valid && ccmd_ready);
  assign ccmd_ready_next = (ccmd_level_next + 3'(dma_ccmd_ready)) <= 3'd1;

  // RAW BLOCKS
  // A captured block goes straight to the compressor when the skid is empty,
  // which keeps the channel at one block a cycle with two entries.
  logic         in_captured;
  logic         in_skid_push;
  logic         in_skid_valid;
  logic         in_skid_full;
  logic         in_skid_in_ready;
  logic [255:0] in_skid_data;
  logic [2:0]   in_level;
  logic [2:0]   in_level_next;
  logic [19:0]  ccmd_pin_count;
  logic [31:0]  blocks_owed;
  logic [31:0]  blocks_owed_next;

  assign in_captured = in_pin_valid && in_presented;
  assign in_skid_push = in_captured && (in_skid_valid || !in_ready);

  tce_skid #(.WIDTH(256)) u_in_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_skid_push),
    .in_ready  (in_skid_in_ready),
    .in_data   (in_pin_data),
    .out_valid (in_skid_valid),
    .out_ready (in_ready),
    .out_data  (in_skid_data),
    .full      (in_skid_full)
  );

  assign in_valid = in_skid_valid || in_captured;
  assign in_data = in_skid_valid ? in_skid_data : in_pin_data;

  assign in_level = 3'(in_skid_valid) + 3'(in_skid_full);
  assign in_level_next = in_level + 3'(in_captured) - 3'(in_valid && in_ready);

  // Blocks still owed to the commands taken at the pin. The ready is held low
  // when none is owed, counting a block that may be arriving in this cycle.
  assign ccmd_pin_count = ccmd_pin_data[83:64];
  assign blocks_owed_next = blocks_owed
                          + (ccmd_captured ? 32'(ccmd_pin_count) : 32'd0)
                          - 32'(in_captured);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks_owed <= 32'd0;
    end else begin
      blocks_owed <= blocks_owed_next;
    end
  end

  assign in_ready_next = ((in_level_next + 3'(dma_in_ready)) <= 3'd1)
                      && (blocks_owed_next > 32'(dma_in_ready));

  // COMPRESS COMPLETION
  tce_skid #(.WIDTH(CRSP_BITS)) u_crsp_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (crsp_valid),
    .in_ready  (crsp_ready),
    .in_data   ({crsp_id, crsp_status, crsp_length}),
    .out_valid (dma_crsp_valid),
    .out_ready (dma_crsp_ready),
    .out_data  ({dma_crsp_id, dma_crsp_status, dma_crsp_length}),
    .full      ()
  );

  // EXPAND COMMAND
  // The pin ready is a one-cycle pulse. It is offered again only when the
  // port register is empty and the fetch unit can take a command.
  logic xcmd_arrived;

  assign xcmd_arrived = xcmd_pin_valid && xcmd_presented;
  assign xcmd_valid = xcmd_arrived || xcmd_held;
  assign xcmd_held_next = xcmd_valid && !xcmd_ready;
  assign xcmd_ready_next = xcmd_accept_ok && !dma_xcmd_ready && !xcmd_valid;

  assign {xcmd_id, xcmd_type, xcmd_zmask, xcmd_first, xcmd_count, xcmd_stream_addr,
          xcmd_index_addr} = xcmd_pin_data;

  // RAW BLOCKS OUT
  // The ready pins of the three outgoing channels go straight to the enables
  // of the output registers. A ready taken through a pin register would be
  // seen a cycle late and halve the rate.
  logic       out_skid_full;
  logic       out_push;
  logic       out_pop;
  logic [1:0] out_level;

  tce_skid #(.WIDTH(256)) u_out_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (out_valid),
    .in_ready  (out_ready),
    .in_data   (out_data),
    .out_valid (dma_out_valid),
    .out_ready (dma_out_ready),
    .out_data  (dma_out_data),
    .full      (out_skid_full)
  );

  assign out_push = out_valid && out_ready;
  assign out_pop = dma_out_valid && dma_out_ready;
  assign out_level = 2'(dma_out_valid) + 2'(out_skid_full);

  // EXPAND COMPLETION
  // A completion waits until the blocks handed over before it have left on
  // dma_out. Without this it could pass them, because the two channels have
  // buffers of their own.
  logic                 xrsp_held;
  logic                 xrsp_take;
  logic                 xrsp_send;
  logic [1:0]           xrsp_blocks_ahead;
  logic [XRSP_BITS-1:0] xrsp_held_data;

  assign xrsp_ready = !xrsp_held;
  assign xrsp_take = xrsp_valid && xrsp_ready;
  assign xrsp_send = xrsp_held
                  && (xrsp_blocks_ahead == 2'd0 || (xrsp_blocks_ahead == 2'd1 && out_pop))
                  && (!dma_xrsp_valid || dma_xrsp_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xrsp_held <= 1'b0;
      xrsp_blocks_ahead <= 2'd0;
    end else if (xrsp_take) begin
      xrsp_held <= 1'b1;
      xrsp_blocks_ahead <= out_level + 2'(out_push) - 2'(out_pop);
    end else begin
      if (xrsp_send) begin
        xrsp_held <= 1'b0;
      end
      if (xrsp_blocks_ahead != 2'd0 && out_pop) begin
        xrsp_blocks_ahead <= xrsp_blocks_ahead - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (xrsp_take) begin
      xrsp_held_data <= {xrsp_id, xrsp_status};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dma_xrsp_valid <= 1'b0;
    end else if (xrsp_send) begin
      dma_xrsp_valid <= 1'b1;
    end else if (dma_xrsp_ready) begin
      dma_xrsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (xrsp_send) begin
      {dma_xrsp_id, dma_xrsp_status} <= xrsp_held_data;
    end
  end

  // CHECKS
  ccmd_skid_never_overruns : assert property (@(posedge clk) disable iff (!rst_n)
    ccmd_captured |-> ccmd_skid_in_ready);

  in_skid_never_overruns : assert property (@(posedge clk) disable iff (!rst_n)
    in_skid_push |-> in_skid_in_ready);

  xcmd_ready_is_a_pulse : assert property (@(posedge clk) disable iff (!rst_n)
    dma_xcmd_ready |=> !dma_xcmd_ready);

endmodule
