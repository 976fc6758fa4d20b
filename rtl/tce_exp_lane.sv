// One lane of the expander, from its field in the block body to its four raw bytes.
module tce_exp_lane #(
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 advance,

  input  logic [32*LANE+31:0]  body,      // up to the lane's last possible nibble
  input  logic [5:0]           offset,    // nibbles from the body start
  input  logic [3:0]           width,

  input  logic [7:0]           base,      // one stage later than body
  input  logic                 fp8,
  input  logic                 zero,

  output logic [31:0]          bytes
);

  logic [31:0] field;
  logic [3:0]  field_width;
  logic [7:0]  delta_mask;
  logic [7:0]  delta [4];
  logic [7:0]  code [4];
  logic [7:0]  restored [4];

  // FIELD EXTRACTION
  always_ff @(posedge clk) begin
    if (advance) begin
      field <= 32'(body >> {offset, 2'b00});
      field_width <= width;
    end
  end

  // DELTAS, BASE AND CODE MAP
  assign delta_mask = 8'hff >> (4'd8 - field_width);

  for (genvar j = 0; j < 4; j++) begin : g_byte
    assign delta[j] = 8'(field >> (5'(field_width) * 5'(j))) & delta_mask;
    assign code[j] = delta[j] + base;
    assign restored[j] = (code[j][7] || !fp8) ? code[j] ^ 8'h80 : ~code[j];
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      bytes <= zero ? 32'd0 : {restored[3], restored[2], restored[1], restored[0]};
    end
  end

endmodule
