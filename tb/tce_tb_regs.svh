  // REGISTER MAP

  localparam logic [11:0] REG_ID         = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h00c;
  localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] REG_AXI_ATTR   = 12'h014;
  localparam logic [11:0] REG_CMP_BLOCKS = 12'h020;
  localparam logic [11:0] REG_EXP_BLOCKS = 12'h024;
  localparam logic [11:0] REG_CACHE_HITS = 12'h028;
  localparam logic [11:0] REG_CACHE_MISS = 12'h02c;

  // AXI4-LITE MASTER

  // Requests are driven and sampled only in the always block below. A task that resumes on a clock edge
  // may run after the design's flops have updated, so the tasks only queue requests and wait.
  class RegRequest;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    bit          address_done;
    bit          data_done;
    bit          done;
  endclass

  int        axil_stall = 0;
  RegRequest write_requests [$];
  RegRequest read_requests [$];
  RegRequest register_write_shown;
  RegRequest register_read_shown;
  RegRequest write_waiting [$];   // transferred, response due
  RegRequest read_waiting [$];

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      register_write_shown = null;
      register_read_shown = null;
      write_waiting.delete();
      read_waiting.delete();
      axil_awvalid <= 1'b0;
      axil_wvalid <= 1'b0;
      axil_arvalid <= 1'b0;
      axil_bready <= 1'b0;
      axil_rready <= 1'b0;
    end else begin
      // responses
      if (axil_bvalid && axil_bready) begin
        if (axil_bresp !== 2'b00) begin
          report_failure($sformatf("AXI4-Lite write response %0d", axil_bresp));
        end
        if (write_waiting.size() == 0) begin
          report_failure("AXI4-Lite write response with no write outstanding");
        end else begin
          note_register_write(write_waiting[0].address, write_waiting[0].data, write_waiting[0].strobe, 1'b1);
          write_waiting[0].done = 1'b1;
          void'(write_waiting.pop_front());
        end
      end
      if (axil_rvalid && axil_rready) begin
        if (axil_rresp !== 2'b00) begin
          report_failure($sformatf("AXI4-Lite read response %0d", axil_rresp));
        end
        if (read_waiting.size() == 0) begin
          report_failure("AXI4-Lite read data with no read outstanding");
        end else begin
          read_waiting[0].data = axil_rdata;
          read_waiting[0].done = 1'b1;
          void'(read_waiting.pop_front());
        end
      end

      // write address and data
      if (register_write_shown != null) begin
        if (axil_awvalid && axil_awready) begin
          register_write_shown.address_done = 1'b1;
        end
        if (axil_wvalid && axil_wready) begin
          register_write_shown.data_done = 1'b1;
        end
        if (register_write_shown.address_done && register_write_shown.data_done) begin
          note_register_write(register_write_shown.address, register_write_shown.data, register_write_shown.strobe, 1'b0);
          write_waiting.push_back(register_write_shown);
          register_write_shown = null;
        end
      end
      if (register_write_shown == null && write_requests.size() > 0) begin
        register_write_shown = write_requests.pop_front();
        axil_awaddr <= register_write_shown.address;
        axil_wdata <= register_write_shown.data;
        axil_wstrb <= register_write_shown.strobe;
      end
      if (register_write_shown != null) begin
        axil_awvalid <= !register_write_shown.address_done;
        axil_wvalid <= !register_write_shown.data_done;
      end else begin
        axil_awvalid <= 1'b0;
        axil_wvalid <= 1'b0;
      end

      // read address
      if (register_read_shown != null && axil_arvalid && axil_arready) begin
        read_waiting.push_back(register_read_shown);
        register_read_shown = null;
      end
      if (register_read_shown == null && read_requests.size() > 0) begin
        register_read_shown = read_requests.pop_front();
        axil_araddr <= register_read_shown.address;
      end
      axil_arvalid <= (register_read_shown != null);

      axil_bready <= !chance(axil_stall);
      axil_rready <= !chance(axil_stall);
    end
  end

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
    RegRequest request;
    request = new();
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.address_done = 1'b0;
    request.data_done = 1'b0;
    request.done = 1'b0;
    write_requests.push_back(request);
    while (!request.done) begin
      @(posedge reg_clk);
    end
    if (verbose) begin
      $display("cycle %0d: register 0x%03h written with 0x%08h, strobes %04b", cycle, address, data, strobe);
    end
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    RegRequest request;
    request = new();
    request.address = address;
    request.done = 1'b0;
    read_requests.push_back(request);
    while (!request.done) begin
      @(posedge reg_clk);
    end
    data = request.data;
    if (verbose) begin
      $display("cycle %0d: register 0x%03h reads 0x%08h", cycle, address, data);
    end
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      report_failure($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                               address, value, expected, mask));
    end
  endtask

  // register state the other ports depend on
  function automatic void note_register_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe,
                                              logic answered);
    logic [31:0] merged;
    if (address[11:2] == REG_AXI_ATTR[11:2]) begin
      if (!answered) begin
        merged = {17'd0, attr_now};
        for (int b = 0; b < 4; b++) begin
          if (strobe[b]) begin
            merged[8*b +: 8] = data[8*b +: 8];
          end
        end
        attr_before = attr_now;
        attr_now = merged[14:0] & 15'h7f7f;
      end
      attr_cycle = cycle;
    end
    if (address[11:2] == REG_CTRL[11:2] && strobe[0]) begin
      if (!answered) begin
        id_mode = data[0];
        if (data[1]) begin
          clear_low = cycle;
        end
      end
      id_mode_cycle = cycle;
      if (data[1]) begin
        clear_high = cycle;
      end
    end
  endfunction

  // REGISTER CHECKS

  task automatic check_counters();
    reg_expect(REG_CMP_BLOCKS, 32'hffff_ffff, 32'(blocks_taken));
    reg_expect(REG_EXP_BLOCKS, 32'hffff_ffff, 32'(blocks_delivered));
  endtask

  // Pin hits against CACHE_HITS. Malformed expands look up nothing, so they count in neither register.
  task automatic check_cache_counters();
    logic [31:0] hit_count;
    logic [31:0] miss_count;
    reg_read(REG_CACHE_HITS, hit_count);
    reg_read(REG_CACHE_MISS, miss_count);
    if (hit_count !== 32'(hits)) begin
      report_failure($sformatf("CACHE_HITS %0d, but %0d hits were seen at the pins", hit_count, hits));
    end
    if (hit_count + miss_count !== 32'(lookups)) begin
      report_failure($sformatf("CACHE_HITS %0d and CACHE_MISS %0d for %0d well-formed expands (%0d malformed)",
                               hit_count, miss_count, lookups, malformed_expands));
    end
  endtask

  // interrupt status and pin
  task automatic check_interrupts(logic [3:0] enable);
    logic [31:0] value;
    repeat (8) @(posedge reg_clk);
    reg_write(REG_IRQ_ENABLE, {28'd0, enable});
    reg_expect(REG_IRQ_STATUS, 32'hf, {28'd0, irq_expected});
    repeat (2) @(posedge reg_clk);
    if (irq !== |(irq_expected & enable)) begin
      report_failure($sformatf("irq %0b with IRQ_STATUS %04b and IRQ_ENABLE %04b", irq, irq_expected, enable));
    end
    reg_write(REG_IRQ_STATUS, 32'h0000_000f);
    irq_expected = 4'd0;
    reg_expect(REG_IRQ_STATUS, 32'hf, 32'h0);
    repeat (2) @(posedge reg_clk);
    if (irq !== 1'b0) begin
      report_failure("irq still high after IRQ_STATUS was cleared");
    end
    reg_read(REG_IRQ_ENABLE, value);
    if (value[3:0] !== enable) begin
      report_failure($sformatf("IRQ_ENABLE reads %04b, expected %04b", value[3:0], enable));
    end
  endtask
