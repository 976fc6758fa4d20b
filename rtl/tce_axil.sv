// AXI4-Lite slave of the register block, one access at a time per channel.
module tce_axil (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // PINS
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,

  // REGISTER FILE
  output logic        write,
  output logic [9:0]  write_address,  // word address
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  output logic [9:0]  read_address,   // word address
  input  logic [31:0] read_data
);

  assign axil_bresp = 2'b00;
  assign axil_rresp = 2'b00;

  // PIN CAPTURE
  logic        aw_pin_valid;
  logic        aw_presented;
  logic [9:0]  aw_pin_address;
  logic        w_pin_valid;
  logic        w_presented;
  logic [31:0] w_pin_data;
  logic [3:0]  w_pin_strobe;
  logic        ar_pin_valid;
  logic        ar_presented;
  logic [9:0]  ar_pin_address;

  logic aw_ready_next;
  logic w_ready_next;
  logic ar_ready_next;
  logic b_valid_next;
  logic r_valid_next;

  always_ff @(posedge reg_clk or negedge reg_rst_n) begin
    if (!reg_rst_n) begin
      aw_pin_valid <= 1'b0;
      aw_presented <= 1'b0;
      axil_awready <= 1'b0;
      w_pin_valid <= 1'b0;
      w_presented <= 1'b0;
      axil_wready <= 1'b0;
      ar_pin_valid <= 1'b0;
      ar_presented <= 1'b0;
      axil_arready <= 1'b0;
      axil_bvalid <= 1'b0;
      axil_rvalid <= 1'b0;
    end else begin
      aw_pin_valid <= axil_awvalid;
      aw_presented <= axil_awready;
      axil_awready <= aw_ready_next;
      w_pin_valid <= axil_wvalid;
      w_presented <= axil_wready;
      axil_wready <= w_ready_next;
      ar_pin_valid <= axil_arvalid;
      ar_presented <= axil_arready;
      axil_arready <= ar_ready_next;
      axil_bvalid <= b_valid_next;
      axil_rvalid <= r_valid_next;
    end
  end

  always_ff @(posedge reg_clk) begin
    aw_pin_address <= axil_awaddr[11:2];
    w_pin_data <= axil_wdata;
    w_pin_strobe <= axil_wstrb;
    ar_pin_address <= axil_araddr[11:2];
  end

  // REQUEST HOLD
  // A request is moved out of the pin register on arrival and waits here
  // until its access is made.
  logic read;
  logic aw_arrived;
  logic w_arrived;
  logic ar_arrived;
  logic aw_held;
  logic w_held;
  logic ar_held;
  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;

  assign aw_arrived = aw_pin_valid && aw_presented;
  assign w_arrived = w_pin_valid && w_presented;
  assign ar_arrived = ar_pin_valid && ar_presented;

  always_ff @(posedge reg_clk) begin
    if (aw_arrived) begin
      write_address <= aw_pin_address;
    end
    if (w_arrived) begin
      write_data <= w_pin_data;
      write_strobe <= w_pin_strobe;
    end
    if (ar_arrived) begin
      read_address <= ar_pin_address;
    end
  end

  // ACCESS
  // A complete write goes ahead of a waiting read.
  assign write = aw_held && w_held && !axil_bvalid;
  assign read = ar_held && !axil_rvalid && !(aw_held && w_held);

  assign aw_held_next = aw_arrived || (aw_held && !write);
  assign w_held_next = w_arrived || (w_held && !write);
  assign ar_held_next = ar_arrived || (ar_held && !read);

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      ar_held <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      ar_held <= ar_held_next;
    end
  end

  // RESPONSES
  // bready and rready are used as they arrive, so that a response is never
  // offered twice.
  assign b_valid_next = write || (axil_bvalid && !axil_bready);
  assign r_valid_next = read || (axil_rvalid && !axil_rready);

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      axil_rdata <= 32'd0;
    end else if (read) begin
      axil_rdata <= read_data;
    end
  end

  // READIES
  // A ready is high for one cycle at a time, because whether it was taken is
  // known only from the pin register a cycle later. All three are offered in
  // the same cycles, and reads wait for a pending write response, so that a
  // write and a read presented together arrive together and the write wins.
  logic offer;
  logic offer_next;

  assign offer_next = !offer;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      offer <= 1'b0;
    end else begin
      offer <= offer_next;
    end
  end

  assign aw_ready_next = offer_next && !aw_held_next && !b_valid_next;
  assign w_ready_next = offer_next && !w_held_next && !b_valid_next;
  assign ar_ready_next = offer_next && !ar_held_next && !r_valid_next && !b_valid_next;

endmodule
