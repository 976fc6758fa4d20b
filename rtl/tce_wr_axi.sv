// AXI4 write master: port registers, burst descriptors, write responses and command retirement.
module tce_wr_axi #(
  parameter int DESC_DEPTH = 8,
  parameter int MARK_DEPTH = 4,
  parameter int SLOT_BITS = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 desc_valid,
  input  logic [26:0]          desc_addr,
  input  logic [2:0]           desc_len,
  input  logic [4:0]           desc_bytes,
  input  logic                 desc_end,
  input  logic [SLOT_BITS-1:0] desc_slot,
  output logic                 desc_room,
  input  logic                 beat_valid,
  input  logic [255:0]         beat_data,
  output logic                 beat_ready,
  output logic                 w_busy,
  input  logic [3:0]           awcache,
  input  logic [2:0]           awprot,
  output logic                 wdone_valid, // every write of a command answered
  output logic [SLOT_BITS-1:0] wdone_slot,
  output logic                 wdone_err,

  output logic                 axi_awvalid,
  input  logic                 axi_awready,
  output logic [4:0]           axi_awid,
  output logic [31:0]          axi_awaddr,
  output logic [7:0]           axi_awlen,
  output logic [2:0]           axi_awsize,
  output logic [1:0]           axi_awburst,
  output logic [3:0]           axi_awcache,
  output logic [2:0]           axi_awprot,
  output logic                 axi_wvalid,
  input  logic                 axi_wready,
  output logic [255:0]         axi_wdata,
  output logic [31:0]          axi_wstrb,
  output logic                 axi_wlast,
  input  logic                 axi_bvalid,
  output logic                 axi_bready,
  input  logic [4:0]           axi_bid,
  input  logic [1:0]           axi_bresp
);

  localparam int DESC_BITS = $clog2(DESC_DEPTH);
  localparam int MARK_BITS = $clog2(MARK_DEPTH);

  // DESCRIPTORS
  // One queue with separate read pointers for the address and the data channel.
  logic [26:0]        store_addr [DESC_DEPTH];
  logic [2:0]         store_len [DESC_DEPTH];
  logic [4:0]         store_bytes [DESC_DEPTH];
  logic [DESC_BITS:0] put_ptr;
  logic [DESC_BITS:0] aw_ptr;
  logic [DESC_BITS:0] w_ptr;
  logic [DESC_BITS:0] aw_used;
  logic [DESC_BITS:0] w_used;

  assign aw_used = put_ptr - aw_ptr;
  assign w_used = put_ptr - w_ptr;

  always_ff @(posedge clk) begin
    if (desc_valid) begin
      store_addr[put_ptr[DESC_BITS-1:0]] <= desc_addr;
      store_len[put_ptr[DESC_BITS-1:0]] <= desc_len;
      store_bytes[put_ptr[DESC_BITS-1:0]] <= desc_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      put_ptr <= '0;
      desc_room <= 1'b0;
    end else begin
      put_ptr <= put_ptr + (DESC_BITS+1)'(desc_valid);
      desc_room <= aw_used <= (DESC_BITS+1)'(DESC_DEPTH - 4) && w_used <= (DESC_BITS+1)'(DESC_DEPTH - 4);
    end
  end

  // WRITE ADDRESS CHANNEL
  // The ready pins steer the port registers in the same cycle, because a registered copy of ready cannot meet the AXI handshake.
  logic                 aw_load;
  logic                 aw_issue;
  logic [DESC_BITS-1:0] aw_head;

  assign aw_head = aw_ptr[DESC_BITS-1:0];
  assign aw_load = !axi_awvalid || axi_awready;
  assign aw_issue = aw_load && aw_used != '0;
  assign axi_awid = 5'd0;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
    end else if (aw_load) begin
      axi_awvalid <= aw_used != '0;
    end
  end

  // Burst length is a control field, so it is known from reset on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awlen <= 8'd0;
    end else if (aw_issue) begin
      axi_awlen <= {5'b0, store_len[aw_head]};
    end
  end

  always_ff @(posedge clk) begin
    if (aw_issue) begin
      axi_awaddr <= {store_addr[aw_head], 5'b0};
      axi_awcache <= awcache;
      axi_awprot <= awprot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_ptr <= '0;
    end else if (aw_issue) begin
      aw_ptr <= aw_ptr + 1'b1;
    end
  end

  // WRITE DATA CHANNEL
  logic                 w_load;
  logic                 w_take;
  logic [DESC_BITS-1:0] w_head;
  logic [2:0]           w_beat;
  logic                 w_end;
  logic [31:0]          last_strobe;

  assign w_head = w_ptr[DESC_BITS-1:0];
  assign w_load = !axi_wvalid || axi_wready;
  assign w_take = w_load && beat_valid;
  assign w_end = w_beat == store_len[w_head];
  assign beat_ready = w_load;
  assign w_busy = axi_wvalid;

  assign last_strobe = 32'hffff_ffff >> (5'd31 - store_bytes[w_head]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_wvalid <= 1'b0;
    end else if (w_load) begin
      axi_wvalid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (w_take) begin
      axi_wdata <= beat_data;
      axi_wlast <= w_end;
      axi_wstrb <= w_end ? last_strobe : 32'hffff_ffff;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_ptr <= '0;
      w_beat <= 3'd0;
    end else if (w_take && w_end) begin
      w_ptr <= w_ptr + 1'b1;
      w_beat <= 3'd0;
    end else if (w_take) begin
      w_beat <= w_beat + 3'd1;
    end
  end

  // WRITE RESPONSE CHANNEL
  // Responses are never held back, so bready stays high once out of reset.
  logic       bvalid_pin;
  logic       bready_seen;
  logic [1:0] bresp_pin;
  logic       b_event;
  logic       b_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bvalid_pin <= 1'b0;
      axi_bready <= 1'b0;
      bready_seen <= 1'b0;
    end else begin
      bvalid_pin <= axi_bvalid;
      axi_bready <= 1'b1;
      bready_seen <= axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    bresp_pin <= axi_bresp;
  end

  assign b_event = bvalid_pin && bready_seen;
  assign b_error = bresp_pin >= 2'd2;

  // COMMAND RETIREMENT
  // Every descriptor becomes one address in order, so a command is answered when the response
  // count reaches the descriptor count after its last write.
  logic [15:0]          desc_count;
  logic [15:0]          mark_count [MARK_DEPTH];
  logic [SLOT_BITS-1:0] mark_slot [MARK_DEPTH];
  logic [MARK_BITS:0]   mark_put;
  logic [MARK_BITS:0]   mark_get;
  logic [15:0]          b_count;
  logic                 err_sum;
  logic                 head_done;

  assign head_done = mark_put != mark_get && b_count == mark_count[mark_get[MARK_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (desc_valid && desc_end) begin
      mark_count[mark_put[MARK_BITS-1:0]] <= desc_count + 16'd1;
      mark_slot[mark_put[MARK_BITS-1:0]] <= desc_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_count <= 16'd0;
      mark_put <= '0;
      mark_get <= '0;
      b_count <= 16'd0;
      err_sum <= 1'b0;
      wdone_valid <= 1'b0;
    end else begin
      desc_count <= desc_count + 16'(desc_valid);
      if (desc_valid && desc_end) begin
        mark_put <= mark_put + 1'b1;
      end
      if (head_done) begin
        mark_get <= mark_get + 1'b1;
      end
      b_count <= b_count + 16'(b_event);
      if (head_done) begin
        err_sum <= b_event && b_error;
      end else begin
        err_sum <= err_sum || (b_event && b_error);
      end
      wdone_valid <= head_done;
    end
  end

  always_ff @(posedge clk) begin
    if (head_done) begin
      wdone_slot <= mark_slot[mark_get[MARK_BITS-1:0]];
      wdone_err <= err_sum;
    end
  end

endmodule
