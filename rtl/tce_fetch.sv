// Fetch unit of the expand direction: index and stream reads, header cache, lengths and beats.
module tce_fetch
  import tce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // EXPAND COMMANDS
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

  // AXI4 READ
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  output logic [AXI_ID_BITS-1:0] axi_arid,
  output logic [31:0]            axi_araddr,
  output logic [7:0]             axi_arlen,
  output logic [2:0]             axi_arsize,
  output logic [1:0]             axi_arburst,
  output logic [3:0]             axi_arcache,
  output logic [2:0]             axi_arprot,
  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  input  logic [AXI_ID_BITS-1:0] axi_rid,
  input  logic [BEAT_BITS-1:0]   axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast,

  // REGISTERS AND EVENTS
  input  logic                   id_per_tag_req,
  input  logic [3:0]             arcache,
  input  logic [2:0]             arprot,
  input  logic                   cache_clear_reg,
  input  logic                   cache_clear_cmp,
  output logic                   id_per_tag_active,
  output logic                   busy,
  output logic                   ev_hit,
  output logic                   ev_miss,

  // EXPANDER
  output logic                   ec_valid,
  input  logic                   ec_ready,
  output logic [3:0]             ec_id,
  output logic                   ec_type,
  output logic                   ec_zmask,
  output logic [19:0]            ec_count,
  output logic [5:0]             ec_start,
  output logic                   ec_malformed,
  output logic                   el_valid,
  input  logic                   el_ready,
  output logic [6:0]             el_length,
  output logic                   el_err_bus,
  output logic                   el_err_format,
  output logic                   eb_valid,
  input  logic                   eb_ready,
  output logic [BEAT_BITS-1:0]   eb_data,
  output logic                   eb_err_bus,
  output logic                   eb_last
);

  localparam int INFO_BITS = 11;
  localparam int COUNT_BITS = $clog2(LEN_FIFO_DEPTH + 1);

  // CONTROL TO CACHE
  logic        lookup_valid;
  logic [29:0] lookup_address;
  logic        lookup_hit;
  logic [31:0] lookup_entry;

  // REQUESTS
  logic                   request_valid;
  logic                   request_ready;
  logic [26:0]            request_beat;
  logic [2:0]             request_len;
  logic [AXI_ID_BITS-1:0] request_id;

  // TAG TABLE
  logic                allocate_valid;
  logic [TAG_BITS-1:0] allocate_tag;
  logic [2:0]          allocate_len;
  logic                allocate_index;
  logic                allocate_toggle;
  logic                allocate_first_read;
  logic                allocate_last_read;
  logic [2:0]          allocate_low;
  logic [2:0]          allocate_high;
  logic                allocate_speculative;
  logic                tag_free;
  logic                tag_free_index;

  // ACTIVE COMMAND
  logic        active_valid;
  logic        active_toggle;
  logic [3:0]  active_id;
  logic        active_type;
  logic        active_zmask;
  logic [19:0] active_count;
  logic        active_hit;
  logic [26:0] active_index_beat;
  logic        malformed_push;

  // BEAT PIPELINE STATE
  logic                  feedback_match;
  logic                  first_known;
  logic [25:0]           first_beat;
  logic                  first_mismatch;
  logic [25:0]           known_beat;
  logic                  checkpoint;
  logic [COUNT_BITS:0]   pushed_total;
  logic                  final_known;
  logic [25:0]           final_beat;
  logic                  final_empty;
  logic                  index_stop;
  logic                  stream_stop;
  logic [3:0]            reserve_release;
  logic                  generator_busy;
  logic                  ec_space;
  logic [COUNT_BITS-1:0] fifo_count;
  logic [COUNT_BITS-1:0] reserved;
  logic                  control_busy;

  tce_exp_ctrl u_exp_ctrl (
    .clk                  (clk),
    .rst_n                (rst_n),
    .xcmd_valid           (xcmd_valid),
    .xcmd_ready           (xcmd_ready),
    .xcmd_id              (xcmd_id),
    .xcmd_type            (xcmd_type),
    .xcmd_zmask           (xcmd_zmask),
    .xcmd_first           (xcmd_first),
    .xcmd_count           (xcmd_count),
    .xcmd_stream_addr     (xcmd_stream_addr),
    .xcmd_index_addr      (xcmd_index_addr),
    .xcmd_accept_ok       (xcmd_accept_ok),
    .ev_hit               (ev_hit),
    .ev_miss              (ev_miss),
    .id_per_tag_req       (id_per_tag_req),
    .id_per_tag_active    (id_per_tag_active),
    .lookup_valid         (lookup_valid),
    .lookup_address       (lookup_address),
    .lookup_hit           (lookup_hit),
    .lookup_entry         (lookup_entry),
    .request_valid        (request_valid),
    .request_ready        (request_ready),
    .request_beat         (request_beat),
    .request_len          (request_len),
    .request_id           (request_id),
    .allocate_valid       (allocate_valid),
    .allocate_tag         (allocate_tag),
    .allocate_len         (allocate_len),
    .allocate_index       (allocate_index),
    .allocate_toggle      (allocate_toggle),
    .allocate_first_read  (allocate_first_read),
    .allocate_last_read   (allocate_last_read),
    .allocate_low         (allocate_low),
    .allocate_high        (allocate_high),
    .allocate_speculative (allocate_speculative),
    .tag_free             (tag_free),
    .tag_free_index       (tag_free_index),
    .active_valid         (active_valid),
    .active_toggle        (active_toggle),
    .active_id            (active_id),
    .active_type          (active_type),
    .active_zmask         (active_zmask),
    .active_count         (active_count),
    .active_hit           (active_hit),
    .active_index_beat    (active_index_beat),
    .malformed_push       (malformed_push),
    .feedback_match       (feedback_match),
    .first_known          (first_known),
    .first_beat           (first_beat),
    .first_mismatch       (first_mismatch),
    .known_beat           (known_beat),
    .checkpoint           (checkpoint),
    .pushed_total         (pushed_total),
    .final_known          (final_known),
    .final_beat           (final_beat),
    .final_empty          (final_empty),
    .index_stop           (index_stop),
    .stream_stop          (stream_stop),
    .reserve_release      (reserve_release),
    .generator_busy       (generator_busy),
    .ec_space             (ec_space),
    .fifo_count           (fifo_count),
    .reserved             (reserved),
    .busy                 (control_busy)
  );

  // HEADER CACHE
  logic         index_pending;
  logic         install_valid;
  logic         install_sticky;
  logic [26:0]  install_line;
  logic [255:0] install_data;

  tce_hdr_cache u_hdr_cache (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .command_waiting (xcmd_valid),
    .lookup_valid    (lookup_valid),
    .lookup_address  (lookup_address),
    .lookup_hit      (lookup_hit),
    .lookup_entry    (lookup_entry),
    .index_pending   (index_pending),
    .install_valid   (install_valid),
    .install_sticky  (install_sticky),
    .install_line    (install_line),
    .install_data    (install_data),
    .cache_clear_reg (cache_clear_reg),
    .cache_clear_cmp (cache_clear_cmp)
  );

  // READ PORT
  logic                   arrived_valid;
  logic                   arrived_ready;
  logic [AXI_ID_BITS-1:0] arrived_id;
  logic [BEAT_BITS-1:0]   arrived_data;
  logic                   arrived_err;
  logic                   port_busy;

  tce_rd_axi u_rd_axi (
    .clk           (clk),
    .rst_n         (rst_n),
    .request_valid (request_valid),
    .request_ready (request_ready),
    .request_beat  (request_beat),
    .request_len   (request_len),
    .request_id    (request_id),
    .arcache       (arcache),
    .arprot        (arprot),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_arid      (axi_arid),
    .axi_araddr    (axi_araddr),
    .axi_arlen     (axi_arlen),
    .axi_arsize    (axi_arsize),
    .axi_arburst   (axi_arburst),
    .axi_arcache   (axi_arcache),
    .axi_arprot    (axi_arprot),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rid       (axi_rid),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .axi_rlast     (axi_rlast),
    .beat_valid    (arrived_valid),
    .beat_ready    (arrived_ready),
    .beat_id       (arrived_id),
    .beat_data     (arrived_data),
    .beat_err      (arrived_err),
    .busy          (port_busy)
  );

  // REORDER BUFFER
  logic                 released_valid;
  logic                 released_ready;
  logic [BEAT_BITS-1:0] released_data;
  logic                 released_err;
  logic [2:0]           released_number;
  logic [2:0]           released_len;
  logic [INFO_BITS-1:0] released_info;
  logic                 released_stale;
  logic                 reorder_busy;

  tce_rob #(
    .INFO_BITS (INFO_BITS)
  ) u_rob (
    .clk            (clk),
    .rst_n          (rst_n),
    .per_tag        (id_per_tag_active),
    .cache_clear    (cache_clear_reg || cache_clear_cmp),
    .allocate_valid (allocate_valid),
    .allocate_tag   (allocate_tag),
    .allocate_len   (allocate_len),
    .allocate_info  ({allocate_index, allocate_toggle, allocate_first_read, allocate_last_read,
                      allocate_low, allocate_high, allocate_speculative}),
    .beat_valid     (arrived_valid),
    .beat_ready     (arrived_ready),
    .beat_id        (arrived_id[TAG_BITS-1:0]),
    .beat_data      (arrived_data),
    .beat_err       (arrived_err),
    .release_valid  (released_valid),
    .release_ready  (released_ready),
    .release_data   (released_data),
    .release_err    (released_err),
    .release_number (released_number),
    .release_len    (released_len),
    .release_info   (released_info),
    .release_stale  (released_stale),
    .tag_free       (tag_free),
    .tag_free_index (tag_free_index),
    .busy           (reorder_busy)
  );

  // BEAT PIPELINE
  logic [3:0]  push_count;
  logic [2:0]  push_low;
  logic [55:0] push_lengths;
  logic        sort_busy;

  tce_rd_sort u_rd_sort (
    .clk               (clk),
    .rst_n             (rst_n),
    .beat_valid        (released_valid),
    .beat_ready        (released_ready),
    .beat_data         (released_data),
    .beat_err          (released_err),
    .beat_number       (released_number),
    .beat_len          (released_len),
    .beat_index        (released_info[10]),
    .beat_toggle       (released_info[9]),
    .beat_first_read   (released_info[8]),
    .beat_last_read    (released_info[7]),
    .beat_low          (released_info[6:4]),
    .beat_high         (released_info[3:1]),
    .beat_speculative  (released_info[0]),
    .beat_stale        (released_stale),
    .cache_clear       (cache_clear_reg || cache_clear_cmp),
    .active_valid      (active_valid),
    .active_toggle     (active_toggle),
    .active_id         (active_id),
    .active_type       (active_type),
    .active_zmask      (active_zmask),
    .active_count      (active_count),
    .active_hit        (active_hit),
    .active_cached     (lookup_entry),
    .active_index_beat (active_index_beat),
    .malformed_push    (malformed_push),
    .feedback_match    (feedback_match),
    .first_known       (first_known),
    .first_beat        (first_beat),
    .first_mismatch    (first_mismatch),
    .known_beat        (known_beat),
    .checkpoint        (checkpoint),
    .pushed_total      (pushed_total),
    .final_known       (final_known),
    .final_beat        (final_beat),
    .final_empty       (final_empty),
    .index_stop        (index_stop),
    .stream_stop       (stream_stop),
    .reserve_release   (reserve_release),
    .generator_busy    (generator_busy),
    .ec_space          (ec_space),
    .fifo_count        (fifo_count),
    .reserved          (reserved),
    .push_count        (push_count),
    .push_low          (push_low),
    .push_lengths      (push_lengths),
    .index_pending     (index_pending),
    .install_valid     (install_valid),
    .install_sticky    (install_sticky),
    .install_line      (install_line),
    .install_data      (install_data),
    .ec_valid          (ec_valid),
    .ec_ready          (ec_ready),
    .ec_id             (ec_id),
    .ec_type           (ec_type),
    .ec_zmask          (ec_zmask),
    .ec_count          (ec_count),
    .ec_start          (ec_start),
    .ec_malformed      (ec_malformed),
    .eb_valid          (eb_valid),
    .eb_ready          (eb_ready),
    .eb_data           (eb_data),
    .eb_err_bus        (eb_err_bus),
    .eb_last           (eb_last),
    .busy              (sort_busy)
  );

  // LENGTH FIFO
  tce_len_fifo u_len_fifo (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .push_count    (push_count),
    .push_low      (push_low),
    .push_lengths  (push_lengths),
    .count         (fifo_count),
    .el_valid      (el_valid),
    .el_ready      (el_ready),
    .el_length     (el_length),
    .el_err_bus    (el_err_bus),
    .el_err_format (el_err_format)
  );

  assign busy = control_busy || port_busy || reorder_busy || sort_busy || fifo_count != '0 || el_valid;

endmodule
