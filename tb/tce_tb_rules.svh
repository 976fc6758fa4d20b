  // HANDSHAKE RULES

  logic checks_on = 1'b0;   // armed once the first reset has acted

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                   dma_xcmd_ready |=> !dma_xcmd_ready)
    else report_failure("dma_xcmd_ready high for two cycles in a row");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                   dma_crsp_valid && !dma_crsp_ready
                   |=> dma_crsp_valid && $stable({dma_crsp_id, dma_crsp_status, dma_crsp_length}))
    else report_failure("dma_crsp changed before it was taken");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                   dma_out_valid && !dma_out_ready |=> dma_out_valid && $stable(dma_out_data))
    else report_failure("dma_out changed before it was taken");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                   dma_xrsp_valid && !dma_xrsp_ready |=> dma_xrsp_valid && $stable({dma_xrsp_id, dma_xrsp_status}))
    else report_failure("dma_xrsp changed before it was taken");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                   axi_awvalid && !axi_awready
                   |=> axi_awvalid && $stable({axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst,
                                               axi_awcache, axi_awprot}))
    else report_failure("AW request changed before it was taken");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                   axi_wvalid && !axi_wready |=> axi_wvalid && $stable({axi_wdata, axi_wstrb, axi_wlast}))
    else report_failure("W beat changed before it was taken");

  assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
                   axi_arvalid && !axi_arready
                   |=> axi_arvalid && $stable({axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst,
                                               axi_arcache, axi_arprot}))
    else report_failure("AR request changed before it was taken");

  assert property (@(posedge reg_clk) disable iff (!reg_rst_n || !checks_on)
                   axil_bvalid && !axil_bready |=> axil_bvalid && $stable(axil_bresp))
    else report_failure("AXI4-Lite write response changed before it was taken");

  assert property (@(posedge reg_clk) disable iff (!reg_rst_n || !checks_on)
                   axil_rvalid && !axil_rready |=> axil_rvalid && $stable({axil_rdata, axil_rresp}))
    else report_failure("AXI4-Lite read data changed before it was taken");

  // OUTPUTS IN RESET

  int core_edges = 0;   // rising edges of clk since rst_n rose
  int reg_edges = 0;    // rising edges of reg_clk since reg_rst_n rose

  function automatic logic [10:0] core_handshake_outputs();
    return {dma_ccmd_ready, dma_in_ready, dma_crsp_valid, dma_xcmd_ready, dma_out_valid, dma_xrsp_valid,
            axi_awvalid, axi_wvalid, axi_bready, axi_arvalid, axi_rready};
  endfunction

  function automatic logic [5:0] register_handshake_outputs();
    return {axil_awready, axil_wready, axil_bvalid, axil_arready, axil_rvalid, irq};
  endfunction

  // The release reaches the logic on the second rising edge, so outputs stay low up to that edge.
  task automatic check_core_reset_outputs();
    if (checks_on && (!rst_n || core_edges <= 2) && core_handshake_outputs() !== 11'd0) begin
      report_failure($sformatf("core outputs %011b in reset (ccmd_ready in_ready crsp_valid xcmd_ready out_valid %s",
                               core_handshake_outputs(),
                               "xrsp_valid awvalid wvalid bready arvalid rready)"));
    end else if (checks_on && $isunknown(core_handshake_outputs())) begin
      report_failure($sformatf("core outputs %011b unknown after reset", core_handshake_outputs()));
    end
  endtask

  task automatic check_register_reset_outputs();
    if (checks_on && (!reg_rst_n || reg_edges <= 2) && register_handshake_outputs() !== 6'd0) begin
      report_failure($sformatf("register outputs %06b in reset (awready wready bvalid arready rvalid irq)",
                               register_handshake_outputs()));
    end else if (checks_on && $isunknown(register_handshake_outputs())) begin
      report_failure($sformatf("register outputs %06b unknown after reset", register_handshake_outputs()));
    end
  endtask

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_edges = 0;
    end else if (reg_edges < 3) begin
      reg_edges++;
    end
    check_register_reset_outputs();
  end

  // Asynchronous assertion is checked half a cycle later.
  always @(negedge clk) begin
    if (checks_on && !rst_n && core_handshake_outputs() !== 11'd0) begin
      report_failure($sformatf("core outputs %011b after rst_n fell", core_handshake_outputs()));
    end
    if (checks_on && !reg_rst_n && register_handshake_outputs() !== 6'd0) begin
      report_failure($sformatf("register outputs %06b after reg_rst_n fell", register_handshake_outputs()));
    end
  end

  // RESET SEQUENCES

  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    repeat (4) @(posedge clk);
    checks_on = 1'b1;
    repeat (4) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (6) @(posedge clk);
  endtask

  // Pins change a third of a cycle after an edge, so both assertion and release are off the clock.
  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  task automatic register_reset_assert();
    @(posedge reg_clk);
    #(period_ns * 0.3);
    reg_rst_n = 1'b0;
    attr_before = attr_now;
    attr_now = 15'h0303;
    attr_cycle = cycle;
    id_mode = 1'b0;
    id_mode_cycle = cycle;
    irq_expected = 4'd0;
  endtask

  task automatic register_reset_release();
    @(posedge reg_clk);
    #(period_ns * 0.3);
    reg_rst_n = 1'b1;
    attr_cycle = cycle;
    id_mode_cycle = cycle;
  endtask

  // IDLE INPUTS

  initial begin
    dma_ccmd_valid = 1'b0;
    dma_ccmd_id = '0;
    dma_ccmd_type = 1'b0;
    dma_ccmd_zmask = 1'b0;
    dma_ccmd_count = '0;
    dma_ccmd_stream_addr = '0;
    dma_ccmd_index_addr = '0;
    dma_in_valid = 1'b0;
    dma_in_data = '0;
    dma_crsp_ready = 1'b0;
    dma_xcmd_valid = 1'b0;
    dma_xcmd_id = '0;
    dma_xcmd_type = 1'b0;
    dma_xcmd_zmask = 1'b0;
    dma_xcmd_first = '0;
    dma_xcmd_count = '0;
    dma_xcmd_stream_addr = '0;
    dma_xcmd_index_addr = '0;
    dma_out_ready = 1'b0;
    dma_xrsp_ready = 1'b0;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bid = '0;
    axi_bresp = '0;
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rid = '0;
    axi_rdata = '0;
    axi_rresp = '0;
    axi_rlast = 1'b0;
    axil_awvalid = 1'b0;
    axil_awaddr = '0;
    axil_wvalid = 1'b0;
    axil_wdata = '0;
    axil_wstrb = '0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = '0;
    axil_rready = 1'b0;
  end
