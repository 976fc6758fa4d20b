// Port registers of the AXI4 read channels.
module tce_rd_axi
  import tce_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // READ REQUESTS
  input  logic                   request_valid,
  output logic                   request_ready,
  input  logic [26:0]            request_beat,
  input  logic [2:0]             request_len,
  input  logic [AXI_ID_BITS-1:0] request_id,
  input  logic [3:0]             arcache,
  input  logic [2:0]             arprot,

  // AXI4 READ ADDRESS
  output logic                   axi_arvalid,
  input  logic                   axi_arready,
  output logic [AXI_ID_BITS-1:0] axi_arid,
  output logic [31:0]            axi_araddr,
  output logic [7:0]             axi_arlen,
  output logic [2:0]             axi_arsize,
  output logic [1:0]             axi_arburst,
  output logic [3:0]             axi_arcache,
  output logic [2:0]             axi_arprot,

  // AXI4 READ DATA
  input  logic                   axi_rvalid,
  output logic                   axi_rready,
  input  logic [AXI_ID_BITS-1:0] axi_rid,
  input  logic [BEAT_BITS-1:0]   axi_rdata,
  input  logic [1:0]             axi_rresp,
  input  logic                   axi_rlast,

  // ARRIVED BEATS
  output logic                   beat_valid,
  input  logic                   beat_ready,
  output logic [AXI_ID_BITS-1:0] beat_id,
  output logic [BEAT_BITS-1:0]   beat_data,
  output logic                   beat_err,

  output logic                   busy
);

  // ADDRESS CHANNEL
  logic                   address_valid;
  logic [26:0]            address_beat;
  logic [2:0]             address_len;
  logic [AXI_ID_BITS-1:0] address_id;
  logic [3:0]             address_cache;
  logic [2:0]             address_prot;
  logic                   spare_valid;
  logic [26:0]            spare_beat;
  logic [2:0]             spare_len;
  logic [AXI_ID_BITS-1:0] spare_id;
  logic                   request_take;
  logic                   address_free;

  assign request_ready = !spare_valid;
  assign request_take = request_valid && !spare_valid;
  assign address_free = !address_valid || axi_arready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else if (address_free) begin
      address_valid <= spare_valid || request_take;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_valid <= 1'b0;
    end else if (address_free) begin
      spare_valid <= 1'b0;
    end else if (request_take) begin
      spare_valid <= 1'b1;
    end
  end

  // The burst length is a control output: reset, and loaded only with a request, so that
  // axi_arlen is known from reset on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_len <= 3'd0;
    end else if (address_free && (spare_valid || request_take)) begin
      address_len <= spare_valid ? spare_len : request_len;
    end
  end

  always_ff @(posedge clk) begin
    if (address_free) begin
      if (spare_valid) begin
        address_beat <= spare_beat;
        address_id <= spare_id;
      end else begin
        address_beat <= request_beat;
        address_id <= request_id;
      end
      address_cache <= arcache;
      address_prot <= arprot;
    end
    if (!address_free && request_take) begin
      spare_beat <= request_beat;
      spare_len <= request_len;
      spare_id <= request_id;
    end
  end

  assign axi_arvalid = address_valid;
  assign axi_arid = address_id;
  assign axi_araddr = {address_beat, 5'd0};
  assign axi_arlen = {5'd0, address_len};
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'd1;
  assign axi_arcache = address_cache;
  assign axi_arprot = address_prot;

  // DATA CHANNEL PIN REGISTERS
  logic                   pin_valid;
  logic                   pin_ready;
  logic                   ready_seen;
  logic [AXI_ID_BITS-1:0] pin_id;
  logic [BEAT_BITS-1:0]   pin_data;
  logic [1:0]             pin_resp;
  logic                   pin_beat;
  logic                   ready_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      pin_valid <= axi_rvalid;
      pin_ready <= ready_next;
      ready_seen <= pin_ready;
    end
  end

  // The last signal is not needed, because every read's length is known.
  always_ff @(posedge clk) begin
    pin_id <= axi_rid;
    pin_data <= axi_rdata;
    pin_resp <= axi_rresp;
  end

  assign axi_rready = pin_ready;
  assign pin_beat = pin_valid && ready_seen;

  // SKID
  // The ready output is registered, so up to two beats can arrive after the
  // consumer stops. Ready is offered only while the skid is empty.
  logic [1:0]             held_count;
  logic [AXI_ID_BITS-1:0] held_id [2];
  logic [BEAT_BITS-1:0]   held_data [2];
  logic [1:0]             held_err;
  logic                   held_pop;
  logic                   pin_push;
  logic                   pin_slot;
  logic [1:0]             held_count_next;

  assign beat_valid = held_count != 2'd0 || pin_beat;
  assign beat_id = held_count != 2'd0 ? held_id[0] : pin_id;
  assign beat_data = held_count != 2'd0 ? held_data[0] : pin_data;
  assign beat_err = held_count != 2'd0 ? held_err[0] : pin_resp[1];

  assign held_pop = held_count != 2'd0 && beat_ready;
  assign pin_push = pin_beat && (held_count != 2'd0 || !beat_ready);
  assign pin_slot = (held_count - {1'b0, held_pop}) != 2'd0;
  assign held_count_next = held_count - {1'b0, held_pop} + {1'b0, pin_push};
  assign ready_next = held_count_next == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= 2'd0;
    end else begin
      held_count <= held_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (held_pop) begin
      held_id[0] <= held_id[1];
      held_data[0] <= held_data[1];
      held_err[0] <= held_err[1];
    end
    if (pin_push) begin
      if (pin_slot) begin
        held_id[1] <= pin_id;
        held_data[1] <= pin_data;
        held_err[1] <= pin_resp[1];
      end else begin
        held_id[0] <= pin_id;
        held_data[0] <= pin_data;
        held_err[0] <= pin_resp[1];
      end
    end
  end

  assign busy = address_valid || spare_valid || beat_valid;

endmodule
