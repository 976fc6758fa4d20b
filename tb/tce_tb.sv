// Self-checking top-level testbench of the tensor compression engine.
module tce_tb;

  // PORTS

  logic         clk;
  logic         reg_clk;
  logic         rst_n;
  logic         reg_rst_n;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         dma_ccmd_valid;
  logic         dma_ccmd_ready;
  logic [3:0]   dma_ccmd_id;
  logic         dma_ccmd_type;
  logic         dma_ccmd_zmask;
  logic [19:0]  dma_ccmd_count;
  logic [31:0]  dma_ccmd_stream_addr;
  logic [31:0]  dma_ccmd_index_addr;
  logic         dma_in_valid;
  logic         dma_in_ready;
  logic [255:0] dma_in_data;
  logic         dma_crsp_valid;
  logic         dma_crsp_ready;
  logic [3:0]   dma_crsp_id;
  logic [2:0]   dma_crsp_status;
  logic [31:0]  dma_crsp_length;

  logic         dma_xcmd_valid;
  logic         dma_xcmd_ready;
  logic [3:0]   dma_xcmd_id;
  logic         dma_xcmd_type;
  logic         dma_xcmd_zmask;
  logic [29:0]  dma_xcmd_first;
  logic [19:0]  dma_xcmd_count;
  logic [31:0]  dma_xcmd_stream_addr;
  logic [31:0]  dma_xcmd_index_addr;
  logic         dma_out_valid;
  logic         dma_out_ready;
  logic [255:0] dma_out_data;
  logic         dma_xrsp_valid;
  logic         dma_xrsp_ready;
  logic [3:0]   dma_xrsp_id;
  logic [2:0]   dma_xrsp_status;

  logic         axi_awvalid;
  logic         axi_awready;
  logic [4:0]   axi_awid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic [3:0]   axi_awcache;
  logic [2:0]   axi_awprot;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [4:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [4:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic [3:0]   axi_arcache;
  logic [2:0]   axi_arprot;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [4:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic         axil_awvalid;
  logic         axil_awready;
  logic [11:0]  axil_awaddr;
  logic         axil_wvalid;
  logic         axil_wready;
  logic [31:0]  axil_wdata;
  logic [3:0]   axil_wstrb;
  logic         axil_bvalid;
  logic         axil_bready;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid;
  logic         axil_arready;
  logic [11:0]  axil_araddr;
  logic         axil_rvalid;
  logic         axil_rready;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         irq;

  tce dut (.*);

  // RESULTS

  int errors = 0;
  int cycle = 0;
  int cycle_limit = 100000;
  string test_name;
  logic verbose = 1'b0;   // event log on +verbose

  task automatic report_failure(string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL after %0d errors", errors);
      $finish;
    end
  endtask

  function automatic logic chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  `include "tce_tb_format.svh"
  `include "tce_tb_records.svh"

  // CLOCKS

  real period_ns;
  real high_ns;
  real low_ns;
  logic reg_phase = 1'b0;

  // Both clocks are driven from one process so that their rising edges fall in the same time step.
  initial begin
    int period_ps;
    clk = 1'b0;
    reg_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ns = real'(period_ps / 2) / 1000.0;
    low_ns = real'(period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(low_ns);
      cycle++;
      reg_phase = !reg_phase;
      clk = 1'b1;
      reg_clk = reg_phase;
      #(high_ns);
      clk = 1'b0;
    end
  end

  `include "tce_tb_noc.svh"
  `include "tce_tb_dma.svh"
  `include "tce_tb_regs.svh"
  `include "tce_tb_rules.svh"
  `include "tce_tb_tests.svh"

  // CORE CLOCK DOMAIN

  always @(posedge clk) begin
    if (!rst_n) begin
      core_edges = 0;
    end else if (core_edges < 3) begin
      core_edges++;
    end
    check_core_reset_outputs();

    if (!rst_n) begin
      dma_reset();
      noc_reset();
    end else begin
      if (core_edges == 1) begin
        clear_low = cycle;
        clear_high = cycle;
      end
      dma_step();
      noc_write_step();
      noc_read_step();
    end
  end

  // MAIN

  int seed;

  initial begin
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    power_up();
    case (test_name)
      "workload": test_workload();
      "random":   test_random();
      "funnel":   test_funnel();
      "cases":    test_cases();
      "zmask":    test_zmask();
      "access":   test_access();
      "latency":  test_latency();
      "errors":   test_errors();
      "resets":   test_resets();
      "queue":    test_queue();
      "order":    test_order();
      default:    report_failure($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    wait (cycle >= cycle_limit);
    report_failure($sformatf("watchdog: test %s still running after %0d cycles: %s", test_name, cycle_limit,
                             pending_work()));
    finish_run();
  end

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
    end
    $finish;
  endtask

endmodule
