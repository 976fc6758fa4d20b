// Register file, interrupt and event counters, in both clock domains.
module tce_regs (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        clk,
  input  logic        rst_n,

  // ACCESS FROM THE SLAVE
  input  logic        write,
  input  logic [9:0]  write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  input  logic [9:0]  read_address,
  output logic [31:0] read_data,
  output logic        irq,

  // CORE EVENTS AND STATUS
  input  logic        cmp_ev_block,
  input  logic        cmp_ev_done,
  input  logic        cmp_ev_error,
  input  logic        cmp_busy,
  input  logic        exp_ev_block,
  input  logic        exp_ev_done,
  input  logic        exp_ev_error,
  input  logic        exp_busy,
  input  logic        fetch_busy,
  input  logic        fetch_ev_hit,
  input  logic        fetch_ev_miss,
  input  logic        fetch_id_per_tag_active,

  // CORE CONTROLS
  output logic        id_per_tag_req,
  output logic [3:0]  arcache,
  output logic [2:0]  arprot,
  output logic [3:0]  awcache,
  output logic [2:0]  awprot,
  output logic        cache_clear       // one core cycle
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h003;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h004;
  localparam logic [9:0] ADDR_AXI_ATTR = 10'h005;
  localparam logic [9:0] ADDR_CMP_BLOCKS = 10'h008;
  localparam logic [9:0] ADDR_EXP_BLOCKS = 10'h009;
  localparam logic [9:0] ADDR_CACHE_HITS = 10'h00A;
  localparam logic [9:0] ADDR_CACHE_MISS = 10'h00B;

  localparam logic [31:0] ENGINE_ID = 32'h5443_4501;

  // CORE DOMAIN (clk)
  // Completions are stretched to two core cycles so that exactly one or two
  // register clock edges see each of them.
  logic [3:0]  events;
  logic [3:0]  events_delayed;
  logic [3:0]  events_stretched;
  logic [2:0]  status;
  logic [31:0] cmp_blocks;
  logic [31:0] exp_blocks;
  logic [31:0] cache_hits;
  logic [31:0] cache_miss;
  logic        clear_sampled;
  logic        cache_clear_request;

  assign events = {exp_ev_error, cmp_ev_error, exp_ev_done, cmp_ev_done};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_delayed <= 4'd0;
      events_stretched <= 4'd0;
      status <= 3'd0;
      cmp_blocks <= 32'd0;
      exp_blocks <= 32'd0;
      cache_hits <= 32'd0;
      cache_miss <= 32'd0;
      clear_sampled <= 1'b0;
      cache_clear <= 1'b0;
    end else begin
      events_delayed <= events;
      events_stretched <= events | events_delayed;
      status <= {fetch_id_per_tag_active, exp_busy || fetch_busy, cmp_busy};
      cmp_blocks <= cmp_blocks + 32'(cmp_ev_block);
      exp_blocks <= exp_blocks + 32'(exp_ev_block);
      cache_hits <= cache_hits + 32'(fetch_ev_hit);
      cache_miss <= cache_miss + 32'(fetch_ev_miss);
      clear_sampled <= cache_clear_request;
      cache_clear <= cache_clear_request && !clear_sampled;
    end
  end

  // REGISTER DOMAIN (reg_clk)
  logic       write_byte0;
  logic       write_byte1;
  logic [3:0] irq_status;
  logic [3:0] irq_status_next;
  logic [3:0] irq_enable;
  logic [3:0] irq_enable_next;
  logic [3:0] irq_clear;

  assign write_byte0 = write && write_strobe[0];
  assign write_byte1 = write && write_strobe[1];

  // A completion in the same cycle as the clearing write keeps its bit set.
  assign irq_clear = (write_byte0 && write_address == ADDR_IRQ_STATUS) ? write_data[3:0] : 4'd0;
  assign irq_status_next = events_stretched | (irq_status & ~irq_clear);
  assign irq_enable_next = (write_byte0 && write_address == ADDR_IRQ_ENABLE) ? write_data[3:0]
                                                                              : irq_enable;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      id_per_tag_req <= 1'b0;
      cache_clear_request <= 1'b0;
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
      arcache <= 4'd3;
      arprot <= 3'd0;
      awcache <= 4'd3;
      awprot <= 3'd0;
    end else begin
      cache_clear_request <= write_byte0 && write_address == ADDR_CTRL && write_data[1];
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      if (write_byte0 && write_address == ADDR_CTRL) begin
        id_per_tag_req <= write_data[0];
      end
      if (write_byte0 && write_address == ADDR_AXI_ATTR) begin
        arcache <= write_data[3:0];
        arprot <= write_data[6:4];
      end
      if (write_byte1 && write_address == ADDR_AXI_ATTR) begin
        awcache <= write_data[11:8];
        awprot <= write_data[14:12];
      end
    end
  end

  // The interrupt pin is a port register, so it drops with the reset itself.
  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status_next & irq_enable_next);
    end
  end

  // READ MUX
  // Status and counters are core flops read as levels, timed as synchronous.
  always_comb begin
    case (read_address)
      ADDR_ID:         read_data = ENGINE_ID;
      ADDR_CTRL:       read_data = {31'd0, id_per_tag_req};
      ADDR_STATUS:     read_data = {29'd0, status};
      ADDR_IRQ_STATUS: read_data = {28'd0, irq_status};
      ADDR_IRQ_ENABLE: read_data = {28'd0, irq_enable};
      ADDR_AXI_ATTR:   read_data = {17'd0, awprot, awcache, 1'b0, arprot, arcache};
      ADDR_CMP_BLOCKS: read_data = cmp_blocks;
      ADDR_EXP_BLOCKS: read_data = exp_blocks;
      ADDR_CACHE_HITS: read_data = cache_hits;
      ADDR_CACHE_MISS: read_data = cache_miss;
      default:         read_data = 32'd0;
    endcase
  end

endmodule
