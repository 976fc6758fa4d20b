// Beat window of the expander, which holds up to four stream beats and cuts the next block out of them.
module tce_exp_window
  import tce_pkg::*;
#(
  parameter int BLOCK_BITS = 4 * MAX_BLOCK_NIBBLES
) (
  input  logic                  clk,
  input  logic                  gated_clk,
  input  logic                  rst_n,
  input  logic                  gate_open,

  input  logic                  eb_valid,
  output logic                  eb_ready,
  input  logic [BEAT_BITS-1:0]  eb_data,
  input  logic                  eb_err_bus,
  input  logic                  eb_last,

  input  logic [1:0]            drop,          // beats released this cycle, 0 to 2
  input  logic [5:0]            position,      // first nibble of the block in slot 0
  input  logic                  capture,

  output logic [2:0]            beat_valid,
  output logic [2:0]            beat_err_bus,
  output logic [1:0]            beat_last,
  output logic [BLOCK_BITS-1:0] block
);

  localparam int SLOTS = 4;

  logic [SLOTS-1:0][BEAT_BITS-1:0] slot_data;
  logic [SLOTS-1:0][BEAT_BITS-1:0] kept_data;
  logic [SLOTS-1:0]                slot_valid;
  logic [SLOTS-1:0]                slot_err_bus;
  logic [SLOTS-1:0]                slot_last;
  logic [SLOTS-1:0]                kept_valid;
  logic [SLOTS-1:0]                write_slot;
  logic [3*BEAT_BITS-1:0]          window_bits;
  logic                            accept;

  // ACCEPT
  // A beat is taken only while the clock gate is open, so the first beat after idle waits a cycle.
  assign eb_ready = gate_open && !slot_valid[SLOTS-1];
  assign accept = eb_valid && eb_ready;

  // SHIFT OUT RELEASED BEATS
  assign kept_valid = slot_valid >> drop;
  assign kept_data = slot_data >> (BEAT_BITS * drop);
  assign write_slot = {SLOTS{accept}} & ~kept_valid & {kept_valid[SLOTS-2:0], 1'b1};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_err_bus <= '0;
      slot_last <= '0;
    end else begin
      slot_valid <= kept_valid | write_slot;
      slot_err_bus <= (slot_err_bus >> drop) & ~write_slot | {SLOTS{eb_err_bus}} & write_slot;
      slot_last <= (slot_last >> drop) & ~write_slot | {SLOTS{eb_last}} & write_slot;
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_data[slot] <= write_slot[slot] ? eb_data : kept_data[slot];
    end
  end

  assign beat_valid = slot_valid[2:0];
  assign beat_err_bus = slot_err_bus[2:0];
  assign beat_last = slot_last[1:0];

  // BLOCK EXTRACTION
  assign window_bits = slot_data[2:0];

  always_ff @(posedge gated_clk) begin
    if (capture) begin
      block <= window_bits[{2'b00, position, 2'b00} +: BLOCK_BITS];
    end
  end

endmodule
