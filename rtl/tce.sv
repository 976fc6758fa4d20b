// Tensor compression engine, top level.
module tce (
  // CLOCKS, RESETS AND SCAN
  input  logic         clk,
  input  logic         reg_clk,
  input  logic         rst_n,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // DMA COMPRESS SIDE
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

  // DMA EXPAND SIDE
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

  // AXI4 MASTER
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
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [4:0]   axi_arid,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  output logic [3:0]   axi_arcache,
  output logic [2:0]   axi_arprot,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [4:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  // AXI4-LITE SLAVE
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,
  output logic         irq
);

  // RESETS
  logic core_rst_n;
  logic regs_rst_n;

  tce_sync u_core_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  tce_sync u_regs_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .rst_out_n (regs_rst_n)
  );

  // Scan chains are stitched into the netlist after synthesis.
  assign scan_out = 16'd0;

  // INTERNAL CHANNELS
  logic         ccmd_valid;
  logic         ccmd_ready;
  logic [3:0]   ccmd_id;
  logic         ccmd_type;
  logic         ccmd_zmask;
  logic [19:0]  ccmd_count;
  logic [31:0]  ccmd_stream_addr;
  logic [31:0]  ccmd_index_addr;
  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_data;
  logic         crsp_valid;
  logic         crsp_ready;
  logic [3:0]   crsp_id;
  logic [2:0]   crsp_status;
  logic [31:0]  crsp_length;

  logic         xcmd_valid;
  logic         xcmd_ready;
  logic [3:0]   xcmd_id;
  logic         xcmd_type;
  logic         xcmd_zmask;
  logic [29:0]  xcmd_first;
  logic [19:0]  xcmd_count;
  logic [31:0]  xcmd_stream_addr;
  logic [31:0]  xcmd_index_addr;
  logic         xcmd_accept_ok;
  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_data;
  logic         xrsp_valid;
  logic         xrsp_ready;
  logic [3:0]   xrsp_id;
  logic [2:0]   xrsp_status;

  logic         ec_valid;
  logic         ec_ready;
  logic [3:0]   ec_id;
  logic         ec_type;
  logic         ec_zmask;
  logic [19:0]  ec_count;
  logic [5:0]   ec_start;
  logic         ec_malformed;
  logic         el_valid;
  logic         el_ready;
  logic [6:0]   el_length;
  logic         el_err_bus;
  logic         el_err_format;
  logic         eb_valid;
  logic         eb_ready;
  logic [255:0] eb_data;
  logic         eb_err_bus;
  logic         eb_last;

  // CONTROLS AND EVENTS
  logic         id_per_tag_req;
  logic         id_per_tag_active;
  logic [3:0]   arcache;
  logic [2:0]   arprot;
  logic [3:0]   awcache;
  logic [2:0]   awprot;
  logic         cache_clear_reg;
  logic         cache_clear_cmp;
  logic         cmp_ev_block;
  logic         cmp_ev_done;
  logic         cmp_ev_error;
  logic         cmp_busy;
  logic         fetch_busy;
  logic         fetch_ev_hit;
  logic         fetch_ev_miss;
  logic         exp_ev_block;
  logic         exp_ev_done;
  logic         exp_ev_error;
  logic         exp_busy;

  // DMA PORT
  tce_dma_port u_dma_port (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .dma_ccmd_valid       (dma_ccmd_valid),
    .dma_ccmd_ready       (dma_ccmd_ready),
    .dma_ccmd_id          (dma_ccmd_id),
    .dma_ccmd_type        (dma_ccmd_type),
    .dma_ccmd_zmask       (dma_ccmd_zmask),
    .dma_ccmd_count       (dma_ccmd_count),
    .dma_ccmd_stream_addr (dma_ccmd_stream_addr),
    .dma_ccmd_index_addr  (dma_ccmd_index_addr),
    .dma_in_valid         (dma_in_valid),
    .dma_in_ready         (dma_in_ready),
    .dma_in_data          (dma_in_data),
    .dma_crsp_valid       (dma_crsp_valid),
    .dma_crsp_ready       (dma_crsp_ready),
    .dma_crsp_id          (dma_crsp_id),
    .dma_crsp_status      (dma_crsp_status),
    .dma_crsp_length      (dma_crsp_length),
    .dma_xcmd_valid       (dma_xcmd_valid),
    .dma_xcmd_ready       (dma_xcmd_ready),
    .dma_xcmd_id          (dma_xcmd_id),
    .dma_xcmd_type        (dma_xcmd_type),
    .dma_xcmd_zmask       (dma_xcmd_zmask),
    .dma_xcmd_first       (dma_xcmd_first),
    .dma_xcmd_count       (dma_xcmd_count),
    .dma_xcmd_stream_addr (dma_xcmd_stream_addr),
    .dma_xcmd_index_addr  (dma_xcmd_index_addr),
    .dma_out_valid        (dma_out_valid),
    .dma_out_ready        (dma_out_ready),
    .dma_out_data         (dma_out_data),
    .dma_xrsp_valid       (dma_xrsp_valid),
    .dma_xrsp_ready       (dma_xrsp_ready),
    .dma_xrsp_id          (dma_xrsp_id),
    .dma_xrsp_status      (dma_xrsp_status),
    .ccmd_valid           (ccmd_valid),
    .ccmd_ready           (ccmd_ready),
    .ccmd_id              (ccmd_id),
    .ccmd_type            (ccmd_type),
    .ccmd_zmask           (ccmd_zmask),
    .ccmd_count           (ccmd_count),
    .ccmd_stream_addr     (ccmd_stream_addr),
    .ccmd_index_addr      (ccmd_index_addr),
    .in_valid             (in_valid),
    .in_ready             (in_ready),
    .in_data              (in_data),
    .crsp_valid           (crsp_valid),
    .crsp_ready           (crsp_ready),
    .crsp_id              (crsp_id),
    .crsp_status          (crsp_status),
    .crsp_length          (crsp_length),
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
    .out_valid            (out_valid),
    .out_ready            (out_ready),
    .out_data             (out_data),
    .xrsp_valid           (xrsp_valid),
    .xrsp_ready           (xrsp_ready),
    .xrsp_id              (xrsp_id),
    .xrsp_status          (xrsp_status)
  );

  // COMPRESSOR
  tce_compress u_compress (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .ccmd_valid       (ccmd_valid),
    .ccmd_ready       (ccmd_ready),
    .ccmd_id          (ccmd_id),
    .ccmd_type        (ccmd_type),
    .ccmd_zmask       (ccmd_zmask),
    .ccmd_count       (ccmd_count),
    .ccmd_stream_addr (ccmd_stream_addr),
    .ccmd_index_addr  (ccmd_index_addr),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .crsp_valid       (crsp_valid),
    .crsp_ready       (crsp_ready),
    .crsp_id          (crsp_id),
    .crsp_status      (crsp_status),
    .crsp_length      (crsp_length),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_awcache      (axi_awcache),
    .axi_awprot       (axi_awprot),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .awcache          (awcache),
    .awprot           (awprot),
    .cache_clear      (cache_clear_cmp),
    .ev_block         (cmp_ev_block),
    .ev_done          (cmp_ev_done),
    .ev_error         (cmp_ev_error),
    .busy             (cmp_busy)
  );

  // FETCH
  tce_fetch u_fetch (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .xcmd_valid        (xcmd_valid),
    .xcmd_ready        (xcmd_ready),
    .xcmd_id           (xcmd_id),
    .xcmd_type         (xcmd_type),
    .xcmd_zmask        (xcmd_zmask),
    .xcmd_first        (xcmd_first),
    .xcmd_count        (xcmd_count),
    .xcmd_stream_addr  (xcmd_stream_addr),
    .xcmd_index_addr   (xcmd_index_addr),
    .xcmd_accept_ok    (xcmd_accept_ok),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_arid          (axi_arid),
    .axi_araddr        (axi_araddr),
    .axi_arlen         (axi_arlen),
    .axi_arsize        (axi_arsize),
    .axi_arburst       (axi_arburst),
    .axi_arcache       (axi_arcache),
    .axi_arprot        (axi_arprot),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rid           (axi_rid),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .axi_rlast         (axi_rlast),
    .id_per_tag_req    (id_per_tag_req),
    .arcache           (arcache),
    .arprot            (arprot),
    .cache_clear_reg   (cache_clear_reg),
    .cache_clear_cmp   (cache_clear_cmp),
    .id_per_tag_active (id_per_tag_active),
    .busy              (fetch_busy),
    .ev_hit            (fetch_ev_hit),
    .ev_miss           (fetch_ev_miss),
    .ec_valid          (ec_valid),
    .ec_ready          (ec_ready),
    .ec_id             (ec_id),
    .ec_type           (ec_type),
    .ec_zmask          (ec_zmask),
    .ec_count          (ec_count),
    .ec_start          (ec_start),
    .ec_malformed      (ec_malformed),
    .el_valid          (el_valid),
    .el_ready          (el_ready),
    .el_length         (el_length),
    .el_err_bus        (el_err_bus),
    .el_err_format     (el_err_format),
    .eb_valid          (eb_valid),
    .eb_ready          (eb_ready),
    .eb_data           (eb_data),
    .eb_err_bus        (eb_err_bus),
    .eb_last           (eb_last)
  );

  // EXPANDER
  tce_expand u_expand (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ec_valid      (ec_valid),
    .ec_ready      (ec_ready),
    .ec_id         (ec_id),
    .ec_type       (ec_type),
    .ec_zmask      (ec_zmask),
    .ec_count      (ec_count),
    .ec_start      (ec_start),
    .ec_malformed  (ec_malformed),
    .el_valid      (el_valid),
    .el_ready      (el_ready),
    .el_length     (el_length),
    .el_err_bus    (el_err_bus),
    .el_err_format (el_err_format),
    .eb_valid      (eb_valid),
    .eb_ready      (eb_ready),
    .eb_data       (eb_data),
    .eb_err_bus    (eb_err_bus),
    .eb_last       (eb_last),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .xrsp_valid    (xrsp_valid),
    .xrsp_ready    (xrsp_ready),
    .xrsp_id       (xrsp_id),
    .xrsp_status   (xrsp_status),
    .ev_block      (exp_ev_block),
    .ev_done       (exp_ev_done),
    .ev_error      (exp_ev_error),
    .busy          (exp_busy)
  );

  // REGISTERS
  logic        reg_write;
  logic [9:0]  reg_write_address;
  logic [31:0] reg_write_data;
  logic [3:0]  reg_write_strobe;
  logic [9:0]  reg_read_address;
  logic [31:0] reg_read_data;

  tce_axil u_axil (
    .reg_clk       (reg_clk),
    .reg_rst_n     (regs_rst_n),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_awaddr   (axil_awaddr),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_bresp    (axil_bresp),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_araddr   (axil_araddr),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .write         (reg_write),
    .write_address (reg_write_address),
    .write_data    (reg_write_data),
    .write_strobe  (reg_write_strobe),
    .read_address  (reg_read_address),
    .read_data     (reg_read_data)
  );

  tce_regs u_regs (
    .reg_clk                 (reg_clk),
    .reg_rst_n               (regs_rst_n),
    .clk                     (clk),
    .rst_n                   (core_rst_n),
    .write                   (reg_write),
    .write_address           (reg_write_address),
    .write_data              (reg_write_data),
    .write_strobe            (reg_write_strobe),
    .read_address            (reg_read_address),
    .read_data               (reg_read_data),
    .irq                     (irq),
    .cmp_ev_block            (cmp_ev_block),
    .cmp_ev_done             (cmp_ev_done),
    .cmp_ev_error            (cmp_ev_error),
    .cmp_busy                (cmp_busy),
    .exp_ev_block            (exp_ev_block),
    .exp_ev_done             (exp_ev_done),
    .exp_ev_error            (exp_ev_error),
    .exp_busy                (exp_busy),
    .fetch_busy              (fetch_busy),
    .fetch_ev_hit            (fetch_ev_hit),
    .fetch_ev_miss           (fetch_ev_miss),
    .fetch_id_per_tag_active (id_per_tag_active),
    .id_per_tag_req          (id_per_tag_req),
    .arcache                 (arcache),
    .arprot                  (arprot),
    .awcache                 (awcache),
    .awprot                  (awprot),
    .cache_clear             (cache_clear_reg)
  );

endmodule
