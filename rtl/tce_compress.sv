// Compress direction of the engine: raw blocks in, stream and index out over AXI4 writes.
module tce_compress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ccmd_valid,
  output logic         ccmd_ready,
  input  logic [3:0]   ccmd_id,
  input  logic         ccmd_type,
  input  logic         ccmd_zmask,
  input  logic [19:0]  ccmd_count,
  input  logic [31:0]  ccmd_stream_addr,
  input  logic [31:0]  ccmd_index_addr,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  output logic         crsp_valid,
  input  logic         crsp_ready,
  output logic [3:0]   crsp_id,
  output logic [2:0]   crsp_status,
  output logic [31:0]  crsp_length,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [4:0]   axi_awid,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic [3:0]   axi_awcache,
  output logic [2:0]   axi_awprot,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [4:0]   axi_bid,
  input  logic [1:0]   axi_bresp,

  input  logic [3:0]   awcache,
  input  logic [2:0]   awprot,

  output logic         cache_clear,
  output logic         ev_block,
  output logic         ev_done,
  output logic         ev_error,
  output logic         busy
);

  localparam int BLOCK_NIBBLES = 74;
  localparam int SLOT_BITS = 2;

  // CONTROL
  logic                 gated_clk;
  logic                 gate_enable;
  logic                 advance;
  logic                 go_next;
  logic                 room;
  logic                 stage_room;
  logic                 desc_room;
  logic [7:0]           block_fp8;
  logic                 c5_valid;
  logic                 c5_last;
  logic [SLOT_BITS-1:0] c5_slot;
  logic                 length_write;
  logic [SLOT_BITS-1:0] length_slot;
  logic [26:0]          length_value;
  logic [SLOT_BITS-1:0] lookup_slot;
  logic [23:0]          lookup_stream_addr;
  logic [26:0]          lookup_index_addr;
  logic                 wdone_valid;
  logic [SLOT_BITS-1:0] wdone_slot;
  logic                 wdone_err;

  assign room = stage_room && desc_room;

  tce_cmp_ctrl #(
    .SLOT_BITS (SLOT_BITS)
  ) u_ctrl (
    .clk                (clk),
    .gated_clk          (gated_clk),
    .rst_n              (rst_n),
    .ccmd_valid         (ccmd_valid),
    .ccmd_ready         (ccmd_ready),
    .ccmd_id            (ccmd_id),
    .ccmd_type          (ccmd_type),
    .ccmd_zmask         (ccmd_zmask),
    .ccmd_count         (ccmd_count),
    .ccmd_stream_addr   (ccmd_stream_addr),
    .ccmd_index_addr    (ccmd_index_addr),
    .in_valid           (in_valid),
    .in_ready           (in_ready),
    .block_fp8          (block_fp8),
    .c5_valid           (c5_valid),
    .c5_last            (c5_last),
    .c5_slot            (c5_slot),
    .go_next            (go_next),
    .room               (room),
    .advance            (advance),
    .gate_enable        (gate_enable),
    .length_write       (length_write),
    .length_slot        (length_slot),
    .length_value       (length_value),
    .lookup_slot        (lookup_slot),
    .lookup_stream_addr (lookup_stream_addr),
    .lookup_index_addr  (lookup_index_addr),
    .wdone_valid        (wdone_valid),
    .wdone_slot         (wdone_slot),
    .wdone_err          (wdone_err),
    .crsp_valid         (crsp_valid),
    .crsp_ready         (crsp_ready),
    .crsp_id            (crsp_id),
    .crsp_status        (crsp_status),
    .crsp_length        (crsp_length),
    .cache_clear        (cache_clear),
    .ev_block           (ev_block),
    .ev_done            (ev_done),
    .ev_error           (ev_error),
    .busy               (busy)
  );

  tce_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // LANES
  logic [63:0]  lane_min;
  logic [31:0]  width;
  logic [23:0]  width_early; // lanes 0, 1, 2, 4, 5 and 6
  logic [255:0] field;
  logic [7:0]   base;
  logic [7:0]   base_c3;

  // Lanes 3 and 7 steer no placement shift, so their early widths are left open.
  for (genvar i = 0; i < 8; i++) begin : g_lane
    if (i % 4 != 3) begin : g_shifting
      tce_cmp_lane u_lane (
        .clk         (gated_clk),
        .fp8         (block_fp8[i]),
        .raw         (in_data[32*i +: 32]),
        .base        (base),
        .lane_min    (lane_min[8*i +: 8]),
        .width       (width[4*i +: 4]),
        .width_early (width_early[4*(i-i/4) +: 4]),
        .field       (field[32*i +: 32])
      );
    end else begin : g_last
      tce_cmp_lane u_lane (
        .clk         (gated_clk),
        .fp8         (block_fp8[i]),
        .raw         (in_data[32*i +: 32]),
        .base        (base),
        .lane_min    (lane_min[8*i +: 8]),
        .width       (width[4*i +: 4]),
        .width_early (),
        .field       (field[32*i +: 32])
      );
    end
  end

  tce_cmp_base u_base (
    .clk      (gated_clk),
    .lane_min (lane_min),
    .base     (base),
    .base_c3  (base_c3)
  );

  // LENGTHS AND PLACEMENT
  logic [39:0]                header;
  logic [5:0]                 sum_low;
  logic [5:0]                 sum_high;
  logic [4*BLOCK_NIBBLES-1:0] block;
  logic [6:0]                 block_length;

  tce_cmp_prefix u_prefix (
    .clk      (gated_clk),
    .width    (width),
    .base     (base_c3),
    .header   (header),
    .sum_low  (sum_low),
    .sum_high (sum_high)
  );

  tce_cmp_place u_place (
    .clk          (gated_clk),
    .field        (field),
    .even_width   ({width_early[23:20], width_early[15:12], width_early[11:8], width_early[3:0]}),
    .lead_width   ({width_early[19:16], width_early[7:4]}),
    .header       (header),
    .sum_low      (sum_low),
    .sum_high     (sum_high),
    .block        (block),
    .block_length (block_length)
  );

  // FUNNEL
  logic                 beat_valid;
  logic [255:0]         beat_data;
  logic                 beat_index;
  logic                 beat_first;
  logic                 beat_last;
  logic [4:0]           beat_bytes;
  logic [SLOT_BITS-1:0] beat_slot;

  tce_cmp_funnel #(
    .BLOCK_NIBBLES (BLOCK_NIBBLES),
    .SLOT_BITS     (SLOT_BITS)
  ) u_funnel (
    .clk          (clk),
    .gated_clk    (gated_clk),
    .rst_n        (rst_n),
    .advance      (advance),
    .room         (room),
    .block_valid  (c5_valid),
    .block_last   (c5_last),
    .block_slot   (c5_slot),
    .block        (block),
    .block_length (block_length),
    .go_next      (go_next),
    .length_write (length_write),
    .length_slot  (length_slot),
    .length_value (length_value),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_index   (beat_index),
    .beat_first   (beat_first),
    .beat_last    (beat_last),
    .beat_bytes   (beat_bytes),
    .beat_slot    (beat_slot)
  );

  // WRITE PATH
  logic                 desc_valid;
  logic [26:0]          desc_addr;
  logic [2:0]           desc_len;
  logic [4:0]           desc_bytes;
  logic                 desc_end;
  logic [SLOT_BITS-1:0] desc_slot;
  logic                 staged_valid;
  logic [255:0]         staged_data;
  logic                 staged_ready;
  logic                 w_busy;

  tce_wr_stage #(
    .SLOT_BITS (SLOT_BITS)
  ) u_stage (
    .clk                (clk),
    .rst_n              (rst_n),
    .in_valid           (beat_valid),
    .in_data            (beat_data),
    .in_index           (beat_index),
    .in_first           (beat_first),
    .in_last            (beat_last),
    .in_bytes           (beat_bytes),
    .in_slot            (beat_slot),
    .lookup_slot        (lookup_slot),
    .lookup_stream_addr (lookup_stream_addr),
    .lookup_index_addr  (lookup_index_addr),
    .room               (stage_room),
    .desc_valid         (desc_valid),
    .desc_addr          (desc_addr),
    .desc_len           (desc_len),
    .desc_bytes         (desc_bytes),
    .desc_end           (desc_end),
    .desc_slot          (desc_slot),
    .beat_valid         (staged_valid),
    .beat_data          (staged_data),
    .beat_ready         (staged_ready),
    .w_busy             (w_busy)
  );

  tce_wr_axi #(
    .MARK_DEPTH (2 ** SLOT_BITS),
    .SLOT_BITS  (SLOT_BITS)
  ) u_axi (
    .clk         (clk),
    .rst_n       (rst_n),
    .desc_valid  (desc_valid),
    .desc_addr   (desc_addr),
    .desc_len    (desc_len),
    .desc_bytes  (desc_bytes),
    .desc_end    (desc_end),
    .desc_slot   (desc_slot),
    .desc_room   (desc_room),
    .beat_valid  (staged_valid),
    .beat_data   (staged_data),
    .beat_ready  (staged_ready),
    .w_busy      (w_busy),
    .awcache     (awcache),
    .awprot      (awprot),
    .wdone_valid (wdone_valid),
    .wdone_slot  (wdone_slot),
    .wdone_err   (wdone_err),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awcache (axi_awcache),
    .axi_awprot  (axi_awprot),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp)
  );

endmodule
