module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam time HALF_PERIOD = 5ns;

  logic              shift_clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int invert [CHAINS];
  int first_known [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];
  int cycles;
  logic pattern [CHAINS][];

  // Both clocks run at the shift period with the resets held inactive. Every
  // functional input stays X, so nothing outside the chains can decide a result.
  tce dut (
    .clk                  (shift_clk),
    .reg_clk              (shift_clk),
    .rst_n                (1'b1),
    .reg_rst_n            (1'b1),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out),
    .dma_ccmd_valid       (1'bx),
    .dma_ccmd_ready       (),
    .dma_ccmd_id          ('x),
    .dma_ccmd_type        (1'bx),
    .dma_ccmd_zmask       (1'bx),
    .dma_ccmd_count       ('x),
    .dma_ccmd_stream_addr ('x),
    .dma_ccmd_index_addr  ('x),
    .dma_in_valid         (1'bx),
    .dma_in_ready         (),
    .dma_in_data          ('x),
    .dma_crsp_valid       (),
    .dma_crsp_ready       (1'bx),
    .dma_crsp_id          (),
    .dma_crsp_status      (),
    .dma_crsp_length      (),
    .dma_xcmd_valid       (1'bx),
    .dma_xcmd_ready       (),
    .dma_xcmd_id          ('x),
    .dma_xcmd_type        (1'bx),
    .dma_xcmd_zmask       (1'bx),
    .dma_xcmd_first       ('x),
    .dma_xcmd_count       ('x),
    .dma_xcmd_stream_addr ('x),
    .dma_xcmd_index_addr  ('x),
    .dma_out_valid        (),
    .dma_out_ready        (1'bx),
    .dma_out_data         (),
    .dma_xrsp_valid       (),
    .dma_xrsp_ready       (1'bx),
    .dma_xrsp_id          (),
    .dma_xrsp_status      (),
    .axi_awvalid          (),
    .axi_awready          (1'bx),
    .axi_awid             (),
    .axi_awaddr           (),
    .axi_awlen            (),
    .axi_awsize           (),
    .axi_awburst          (),
    .axi_awcache          (),
    .axi_awprot           (),
    .axi_wvalid           (),
    .axi_wready           (1'bx),
    .axi_wdata            (),
    .axi_wstrb            (),
    .axi_wlast            (),
    .axi_bvalid           (1'bx),
    .axi_bready           (),
    .axi_bid              ('x),
    .axi_bresp            ('x),
    .axi_arvalid          (),
    .axi_arready          (1'bx),
    .axi_arid             (),
    .axi_araddr           (),
    .axi_arlen            (),
    .axi_arsize           (),
    .axi_arburst          (),
    .axi_arcache          (),
    .axi_arprot           (),
    .axi_rvalid           (1'bx),
    .axi_rready           (),
    .axi_rid              ('x),
    .axi_rdata            ('x),
    .axi_rresp            ('x),
    .axi_rlast            (1'bx),
    .axil_awvalid         (1'bx),
    .axil_awready         (),
    .axil_awaddr          ('x),
    .axil_wvalid          (1'bx),
    .axil_wready          (),
    .axil_wdata           ('x),
    .axil_wstrb           ('x),
    .axil_bvalid          (),
    .axil_bready          (1'bx),
    .axil_bresp           (),
    .axil_arvalid         (1'bx),
    .axil_arready         (),
    .axil_araddr          ('x),
    .axil_rvalid          (),
    .axil_rready          (1'bx),
    .axil_rdata           (),
    .axil_rresp           (),
    .irq                  ()
  );

  // SETTINGS
  initial begin
    bit missing;

    missing = 0;
    if (!$value$plusargs("cycles=%d", cycles)) begin
      missing = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        missing = 1;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        missing = 1;
      end
    end
    if (missing) begin
      $display("SCAN SHIFT FAIL: +cycles, +lengthN and +invertN are needed for every chain");
      $fatal(1);
    end

    // PATTERNS
    // Each chain gets its own pseudo-random sequence, so that a crossed
    // connection between chains shows up as well as a wrong length.
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;

      state = 32'h9e37_79b9 ^ (chain * 32'h0101_0101 + 1);
      pattern[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[0];
      end
      first_known[chain] = -1;
    end

    // SHIFT
    // The bit driven before rising edge n reaches scan_out after edge n + length - 1,
    // and the output is sampled just before the falling edge that follows.
    shift_clk = 1'b0;
    scan_en = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF_PERIOD);
      shift_clk = 1'b1;
      #(HALF_PERIOD - 1ns);
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_output(chain, cycle + 1);
      end
      #1ns;
      shift_clk = 1'b0;
    end

    // SUMMARY
    begin
      int total;

      total = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: length %0d, first known %0d, inverted %0d, %0d bits checked, %0d errors",
                 chain, length[chain], first_known[chain], invert[chain], checked[chain], errors[chain]);
        if (checked[chain] == 0) begin
          errors[chain]++;
        end
        total += errors[chain];
      end
      if (total == 0) begin
        $display("SCAN SHIFT PASS");
      end else begin
        $display("SCAN SHIFT FAIL: %0d errors", total);
        $error("scan shift failed");
      end
    end
    $finish;
  end

  // Before the chain is full the output must still be X, because every flop
  // starts unknown. A known bit that early means the chain is shorter.
  task automatic check_output(int chain, int edges);
    logic observed;
    logic expected;

    observed = scan_out[chain];
    if (first_known[chain] < 0 && !$isunknown(observed)) begin
      first_known[chain] = edges;
    end
    if (edges < length[chain]) begin
      if (!$isunknown(observed)) begin
        report(chain, edges, "X", observed);
      end
      return;
    end
    expected = pattern[chain][edges - length[chain]] ^ invert[chain][0];
    checked[chain]++;
    if (observed !== expected) begin
      report(chain, edges, expected ? "1" : "0", observed);
    end
  endtask

  task automatic report(int chain, int edges, string expected, logic observed);
    errors[chain]++;
    if (errors[chain] <= 3) begin
      $display("chain %0d edge %0d: scan_out %b, expected %s", chain, edges, observed, expected);
    end
  endtask

endmodule
