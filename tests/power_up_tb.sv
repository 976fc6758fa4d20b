module power_up_tb;

  localparam int          BLOCKS = 4;
  localparam logic [31:0] STREAM_ADDR = 32'h0004_0000;
  localparam logic [31:0] INDEX_ADDR = 32'h0008_0000;
  localparam int          SETTLE_CYCLES = 4;     // core cycles from reset assertion to the first check
  localparam int          RESET_CYCLES = 16;
  localparam int          READ_LATENCY = 24;
  localparam int          TIMEOUT_CYCLES = 20000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [31:0] ENGINE_ID = 32'h5443_4501;

  // CLOCKS
  // reg_clk toggles on every rising edge of clk, in the same time step and
  // before any register updates, so the two domains sample alike.
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  int   cycle = 0;

  initial begin
    forever begin
      #0.470ns;
      clk = 1'b1;
      reg_clk = ~reg_clk;
      cycle++;
      #0.471ns;
      clk = 1'b0;
    end
  end

  // DUT
  // Every input starts X and stays X until the bench drives it.
  logic         rst_n;
  logic         reg_rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  logic         dma_ccmd_valid;
  wire          dma_ccmd_ready;
  logic [3:0]   dma_ccmd_id;
  logic         dma_ccmd_type;
  logic         dma_ccmd_zmask;
  logic [19:0]  dma_ccmd_count;
  logic [31:0]  dma_ccmd_stream_addr;
  logic [31:0]  dma_ccmd_index_addr;
  logic         dma_in_valid;
  wire          dma_in_ready;
  logic [255:0] dma_in_data;
  wire          dma_crsp_valid;
  logic         dma_crsp_ready;
  wire  [3:0]   dma_crsp_id;
  wire  [2:0]   dma_crsp_status;
  wire  [31:0]  dma_crsp_length;

  logic         dma_xcmd_valid;
  wire          dma_xcmd_ready;
  logic [3:0]   dma_xcmd_id;
  logic         dma_xcmd_type;
  logic         dma_xcmd_zmask;
  logic [29:0]  dma_xcmd_first;
  logic [19:0]  dma_xcmd_count;
  logic [31:0]  dma_xcmd_stream_addr;
  logic [31:0]  dma_xcmd_index_addr;
  wire          dma_out_valid;
  logic         dma_out_ready;
  wire  [255:0] dma_out_data;
  wire          dma_xrsp_valid;
  logic         dma_xrsp_ready;
  wire  [3:0]   dma_xrsp_id;
  wire  [2:0]   dma_xrsp_status;

  wire          axi_awvalid;
  logic         axi_awready;
  wire  [4:0]   axi_awid;
  wire  [31:0]  axi_awaddr;
  wire  [7:0]   axi_awlen;
  wire  [2:0]   axi_awsize;
  wire  [1:0]   axi_awburst;
  wire  [3:0]   axi_awcache;
  wire  [2:0]   axi_awprot;
  wire          axi_wvalid;
  logic         axi_wready;
  wire  [255:0] axi_wdata;
  wire  [31:0]  axi_wstrb;
  wire          axi_wlast;
  logic         axi_bvalid;
  wire          axi_bready;
  logic [4:0]   axi_bid;
  logic [1:0]   axi_bresp;
  wire          axi_arvalid;
  logic         axi_arready;
  wire  [4:0]   axi_arid;
  wire  [31:0]  axi_araddr;
  wire  [7:0]   axi_arlen;
  wire  [2:0]   axi_arsize;
  wire  [1:0]   axi_arburst;
  wire  [3:0]   axi_arcache;
  wire  [2:0]   axi_arprot;
  logic         axi_rvalid;
  wire          axi_rready;
  logic [4:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic         axil_awvalid;
  wire          axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  wire          axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  wire          axil_bvalid;
  logic         axil_bready;
  wire  [1:0]   axil_bresp;
  logic         axil_arvalid;
  wire          axil_arready;
  logic [11:0]  axil_araddr;
  wire          axil_rvalid;
  logic         axil_rready;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;
  wire          irq;

  tce dut (.*);

  // X CHECK
  // Sampled at the falling edge of clk, where every registered output has settled.
  logic  checking = 1'b0;
  int    unknown_first [string];
  int    unknown_cycles [string];
  int    failures = 0;

  function automatic void expect_known(string name, logic [255:0] value);
    if ($isunknown(value)) begin
      if (!unknown_first.exists(name)) begin
        unknown_first[name] = cycle;
        unknown_cycles[name] = 0;
      end
      unknown_cycles[name]++;
    end
  endfunction

  function automatic logic [255:0] strobed(logic [255:0] data, logic [31:0] strobe);
    logic [255:0] kept;

    kept = '0;
    for (int b = 0; b < 32; b++) begin
      if (strobe[b] === 1'b1) begin
        kept[8*b +: 8] = data[8*b +: 8];
      end
    end
    return kept;
  endfunction

  always @(negedge clk) begin
    if (checking) begin
      // CONTROL OUTPUTS
      expect_known("dma_ccmd_ready", dma_ccmd_ready);
      expect_known("dma_in_ready", dma_in_ready);
      expect_known("dma_crsp_valid", dma_crsp_valid);
      expect_known("dma_xcmd_ready", dma_xcmd_ready);
      expect_known("dma_out_valid", dma_out_valid);
      expect_known("dma_xrsp_valid", dma_xrsp_valid);
      expect_known("axi_awvalid", axi_awvalid);
      expect_known("axi_awlen", axi_awlen);
      expect_known("axi_awsize", axi_awsize);
      expect_known("axi_awburst", axi_awburst);
      expect_known("axi_wvalid", axi_wvalid);
      expect_known("axi_bready", axi_bready);
      expect_known("axi_arvalid", axi_arvalid);
      expect_known("axi_arlen", axi_arlen);
      expect_known("axi_arsize", axi_arsize);
      expect_known("axi_arburst", axi_arburst);
      expect_known("axi_rready", axi_rready);
      expect_known("axil_awready", axil_awready);
      expect_known("axil_wready", axil_wready);
      expect_known("axil_bvalid", axil_bvalid);
      expect_known("axil_arready", axil_arready);
      expect_known("axil_rvalid", axil_rvalid);
      expect_known("irq", irq);

      // PAYLOAD WHILE VALID
      if (dma_crsp_valid === 1'b1) begin
        expect_known("dma_crsp_id", dma_crsp_id);
        expect_known("dma_crsp_status", dma_crsp_status);
        expect_known("dma_crsp_length", dma_crsp_length);
      end
      if (dma_out_valid === 1'b1) begin
        expect_known("dma_out_data", dma_out_data);
      end
      if (dma_xrsp_valid === 1'b1) begin
        expect_known("dma_xrsp_id", dma_xrsp_id);
        expect_known("dma_xrsp_status", dma_xrsp_status);
      end
      if (axi_awvalid === 1'b1) begin
        expect_known("axi_awid", axi_awid);
        expect_known("axi_awaddr", axi_awaddr);
        expect_known("axi_awcache", axi_awcache);
        expect_known("axi_awprot", axi_awprot);
      end
      if (axi_wvalid === 1'b1) begin
        expect_known("axi_wstrb", axi_wstrb);
        expect_known("axi_wlast", axi_wlast);
        expect_known("axi_wdata (strobed bytes)", strobed(axi_wdata, axi_wstrb));
      end
      if (axi_arvalid === 1'b1) begin
        expect_known("axi_arid", axi_arid);
        expect_known("axi_araddr", axi_araddr);
        expect_known("axi_arcache", axi_arcache);
        expect_known("axi_arprot", axi_arprot);
      end
      if (axil_bvalid === 1'b1) begin
        expect_known("axil_bresp", axil_bresp);
      end
      if (axil_rvalid === 1'b1) begin
        expect_known("axil_rdata", axil_rdata);
        expect_known("axil_rresp", axil_rresp);
      end
    end
  end

  function automatic void fail(string message);
    failures++;
    $display("power-up: %s (cycle %0d)", message, cycle);
  endfunction

  // NOC MODEL
  // Writes land in a byte memory, and reads return it in order after a fixed
  // latency. Unwritten bytes read as zero.
  typedef struct {
    logic [31:0] address;
    int          beats;
    logic [4:0]  id;
    int          due;
  } Read;

  logic        noc_on = 1'b0;
  logic [7:0]  memory [logic [31:0]];
  logic [31:0] aw_address [$];
  int          aw_beats [$];
  logic [255:0] w_data [$];
  logic [31:0] w_strobe [$];
  int          b_owed = 0;
  int          write_bursts = 0;
  int          read_bursts = 0;
  Read         reads [$];
  int          r_beat = 0;

  always @(posedge clk) begin
    if (noc_on) begin
      // WRITE CHANNELS
      if (axi_awvalid && axi_awready) begin
        aw_address.push_back(axi_awaddr);
        aw_beats.push_back(int'(axi_awlen) + 1);
      end
      if (axi_wvalid && axi_wready) begin
        w_data.push_back(axi_wdata);
        w_strobe.push_back(axi_wstrb);
      end
      while (aw_address.size() > 0 && w_data.size() >= aw_beats[0]) begin
        for (int beat = 0; beat < aw_beats[0]; beat++) begin
          for (int b = 0; b < 32; b++) begin
            if (w_strobe[0][b]) begin
              memory[aw_address[0] + 32 * beat + b] = w_data[0][8*b +: 8];
            end
          end
          void'(w_data.pop_front());
          void'(w_strobe.pop_front());
        end
        void'(aw_address.pop_front());
        void'(aw_beats.pop_front());
        b_owed++;
        write_bursts++;
      end
      if (axi_bvalid && axi_bready) begin
        b_owed--;
      end
      axi_bvalid <= b_owed > 0;
      axi_bid <= b_owed > 0 ? 5'd0 : 'x;
      axi_bresp <= b_owed > 0 ? 2'd0 : 'x;

      // READ CHANNELS
      if (axi_arvalid && axi_arready) begin
        reads.push_back('{axi_araddr, int'(axi_arlen) + 1, axi_arid, cycle + READ_LATENCY});
        read_bursts++;
      end
      if (axi_rvalid && axi_rready) begin
        r_beat++;
        if (r_beat == reads[0].beats) begin
          void'(reads.pop_front());
          r_beat = 0;
        end
      end
      if (reads.size() > 0 && reads[0].due <= cycle) begin
        axi_rvalid <= 1'b1;
        axi_rid <= reads[0].id;
        axi_rresp <= 2'd0;
        axi_rlast <= r_beat == reads[0].beats - 1;
        axi_rdata <= read_beat(reads[0].address + 32 * r_beat);
      end else begin
        axi_rvalid <= 1'b0;
        axi_rid <= 'x;
        axi_rresp <= 'x;
        axi_rlast <= 1'bx;
        axi_rdata <= 'x;
      end
    end
  end

  function automatic logic [255:0] read_beat(logic [31:0] address);
    logic [255:0] data;

    for (int b = 0; b < 32; b++) begin
      data[8*b +: 8] = memory.exists(address + b) ? memory[address + b] : 8'h00;
    end
    return data;
  endfunction

  // DMA RESPONSES
  logic [255:0] delivered [$];
  logic [3:0]   crsp_id [$];
  logic [2:0]   crsp_status [$];
  logic [3:0]   xrsp_id [$];
  logic [2:0]   xrsp_status [$];

  always @(posedge clk) begin
    if (dma_out_valid && dma_out_ready) begin
      delivered.push_back(dma_out_data);
    end
    if (dma_crsp_valid && dma_crsp_ready) begin
      crsp_id.push_back(dma_crsp_id);
      crsp_status.push_back(dma_crsp_status);
    end
    if (dma_xrsp_valid && dma_xrsp_ready) begin
      xrsp_id.push_back(dma_xrsp_id);
      xrsp_status.push_back(dma_xrsp_status);
    end
  end

  // RAW BLOCKS
  // Lanes get different delta ranges, so the block widths differ.
  logic [255:0] raw [BLOCKS];

  initial begin
    for (int block = 0; block < BLOCKS; block++) begin
      for (int i = 0; i < 32; i++) begin
        raw[block][8*i +: 8] = 8'(8'h30 + 16 * block + (i * 13 + block * 7) % (2 << (i % 8)));
      end
    end
  end

  // DMA DRIVERS
  task automatic compress(logic [3:0] id);
    dma_ccmd_valid <= 1'b1;
    dma_ccmd_id <= id;
    dma_ccmd_type <= 1'b0;
    dma_ccmd_zmask <= 1'b0;
    dma_ccmd_count <= 20'(BLOCKS);
    dma_ccmd_stream_addr <= STREAM_ADDR;
    dma_ccmd_index_addr <= INDEX_ADDR;
    do @(posedge clk); while (!dma_ccmd_ready);
    dma_ccmd_valid <= 1'b0;
    dma_ccmd_id <= 'x;
    dma_ccmd_type <= 1'bx;
    dma_ccmd_zmask <= 1'bx;
    dma_ccmd_count <= 'x;
    dma_ccmd_stream_addr <= 'x;
    dma_ccmd_index_addr <= 'x;

    for (int block = 0; block < BLOCKS; block++) begin
      dma_in_valid <= 1'b1;
      dma_in_data <= raw[block];
      do @(posedge clk); while (!dma_in_ready);
    end
    dma_in_valid <= 1'b0;
    dma_in_data <= 'x;

    wait (crsp_id.size() > 0);
    if (crsp_id[0] !== id || crsp_status[0] !== 3'd0) begin
      fail($sformatf("compress completion id %0d status %0d, expected id %0d status 0",
                     crsp_id[0], crsp_status[0], id));
    end
    void'(crsp_id.pop_front());
    void'(crsp_status.pop_front());
  endtask

  task automatic expand(logic [3:0] id, int first, int count);
    int taken;

    taken = delivered.size();
    dma_xcmd_valid <= 1'b1;
    dma_xcmd_id <= id;
    dma_xcmd_type <= 1'b0;
    dma_xcmd_zmask <= 1'b0;
    dma_xcmd_first <= 30'(first);
    dma_xcmd_count <= 20'(count);
    dma_xcmd_stream_addr <= STREAM_ADDR;
    dma_xcmd_index_addr <= INDEX_ADDR;
    do @(posedge clk); while (!dma_xcmd_ready);
    dma_xcmd_valid <= 1'b0;
    dma_xcmd_id <= 'x;
    dma_xcmd_type <= 1'bx;
    dma_xcmd_zmask <= 1'bx;
    dma_xcmd_first <= 'x;
    dma_xcmd_count <= 'x;
    dma_xcmd_stream_addr <= 'x;
    dma_xcmd_index_addr <= 'x;

    wait (xrsp_id.size() > 0);
    if (xrsp_id[0] !== id || xrsp_status[0] !== 3'd0) begin
      fail($sformatf("expand completion id %0d status %0d, expected id %0d status 0",
                     xrsp_id[0], xrsp_status[0], id));
    end
    void'(xrsp_id.pop_front());
    void'(xrsp_status.pop_front());
    if (delivered.size() != taken + count) begin
      fail($sformatf("expand %0d delivered %0d blocks, expected %0d", id, delivered.size() - taken, count));
    end
    for (int block = 0; block < count && taken + block < delivered.size(); block++) begin
      if (delivered[taken + block] !== raw[first + block]) begin
        fail($sformatf("expand %0d block %0d differs from the raw block", id, first + block));
      end
    end
  endtask

  // REGISTER DRIVERS
  task automatic register_write(logic [11:0] address, logic [31:0] data);
    logic address_taken;
    logic data_taken;

    axil_awvalid <= 1'b1;
    axil_awaddr <= address;
    axil_wvalid <= 1'b1;
    axil_wdata <= data;
    axil_wstrb <= 4'hf;
    address_taken = 1'b0;
    data_taken = 1'b0;
    while (!(address_taken && data_taken)) begin
      @(posedge reg_clk);
      if (axil_awvalid && axil_awready) begin
        address_taken = 1'b1;
        axil_awvalid <= 1'b0;
        axil_awaddr <= 'x;
      end
      if (axil_wvalid && axil_wready) begin
        data_taken = 1'b1;
        axil_wvalid <= 1'b0;
        axil_wdata <= 'x;
        axil_wstrb <= 'x;
      end
    end
    do @(posedge reg_clk); while (!axil_bvalid);
  endtask

  task automatic register_read(logic [11:0] address, output logic [31:0] data);
    axil_arvalid <= 1'b1;
    axil_araddr <= address;
    do @(posedge reg_clk); while (!axil_arready);
    axil_arvalid <= 1'b0;
    axil_araddr <= 'x;
    do @(posedge reg_clk); while (!axil_rvalid);
    data = axil_rdata;
  endtask

  // SEQUENCE
  int reset_cycle;
  int core_release_cycle;
  int register_release_cycle;
  int check_cycle;

  initial begin
    logic [31:0] value;

    // POWER-UP
    repeat (3) @(posedge clk);

    // RESET
    // The resets and scan_en are driven first. Handshake inputs follow a few
    // cycles later, and data inputs stay X whenever their valid is low.
    rst_n <= 1'b0;
    reg_rst_n <= 1'b0;
    scan_en <= 1'b0;
    reset_cycle = cycle;
    repeat (SETTLE_CYCLES) @(posedge clk);
    checking <= 1'b1;
    check_cycle = cycle;
    dma_ccmd_valid <= 1'b0;
    dma_in_valid <= 1'b0;
    dma_xcmd_valid <= 1'b0;
    dma_crsp_ready <= 1'b1;
    dma_out_ready <= 1'b1;
    dma_xrsp_ready <= 1'b1;
    axi_awready <= 1'b1;
    axi_wready <= 1'b1;
    axi_arready <= 1'b1;
    axi_bvalid <= 1'b0;
    axi_rvalid <= 1'b0;
    axil_awvalid <= 1'b0;
    axil_wvalid <= 1'b0;
    axil_arvalid <= 1'b0;
    axil_bready <= 1'b1;
    axil_rready <= 1'b1;
    noc_on <= 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    core_release_cycle = cycle;
    repeat (5) @(posedge clk);
    reg_rst_n <= 1'b1;
    register_release_cycle = cycle;
    repeat (8) @(posedge clk);

    // REGISTERS
    register_read(ADDR_ID, value);
    if (value !== ENGINE_ID) begin
      fail($sformatf("ID reads 0x%08h", value));
    end
    register_write(ADDR_IRQ_ENABLE, 32'hf);

    // TRAFFIC
    // The first expand misses the header cache, which the compress completion
    // cleared. The second starts inside the line that the first installed.
    compress(4'd3);
    expand(4'd5, 0, BLOCKS);
    expand(4'd6, 1, BLOCKS - 1);

    // INTERRUPT
    repeat (8) @(posedge clk);
    if (irq !== 1'b1) begin
      fail("irq is low after both completions");
    end
    register_read(ADDR_IRQ_STATUS, value);
    if (value !== 32'h3) begin
      fail($sformatf("IRQ_STATUS reads 0x%08h, expected 0x00000003", value));
    end
    register_write(ADDR_IRQ_STATUS, 32'h3);
    repeat (8) @(posedge clk);
    if (irq !== 1'b0) begin
      fail("irq stays high after IRQ_STATUS was cleared");
    end
    repeat (16) @(posedge clk);
    finish();
  end

  initial begin
    wait (cycle == TIMEOUT_CYCLES);
    fail("timeout");
    finish();
  end

  // SUMMARY
  function automatic void finish();
    $display("power-up: reset asserted at cycle %0d, checked from cycle %0d, core reset released at %0d, register reset at %0d, end at %0d",
             reset_cycle, check_cycle, core_release_cycle, register_release_cycle, cycle);
    $display("power-up: %0d write bursts, %0d read bursts, %0d blocks delivered", write_bursts, read_bursts,
             delivered.size());
    foreach (unknown_first[name]) begin
      $display("power-up: %s unknown from cycle %0d, in %0d checked cycles", name, unknown_first[name],
               unknown_cycles[name]);
      failures++;
    end
    if (failures == 0) begin
      $display("POWER-UP PASS");
    end else begin
      $display("POWER-UP FAIL: %0d failures", failures);
      $error("power-up check failed");
    end
    $finish;
  endfunction

endmodule
