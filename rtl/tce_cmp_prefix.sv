// Field lengths of a block: sums of four lanes for placement and the block length.
module tce_cmp_prefix (
  input  logic        clk,     // gated datapath clock
  input  logic [31:0] width,   // C3, lane i in bits 4i+3:4i
  input  logic [7:0]  base,    // C3
  output logic [39:0] header,  // C4, base and widths
  output logic [5:0]  sum_low, // C4, nibbles of lanes 0 to 3
  output logic [5:0]  sum_high // C4, nibbles of lanes 4 to 7
);

  // C4 SUMS
  logic [5:0] quad [2];

  for (genvar k = 0; k < 2; k++) begin : g_quad
    logic [4:0] left;
    logic [4:0] right;
    assign left = {1'b0, width[16*k +: 4]} + {1'b0, width[16*k+4 +: 4]};
    assign right = {1'b0, width[16*k+8 +: 4]} + {1'b0, width[16*k+12 +: 4]};
    assign quad[k] = {1'b0, left} + {1'b0, right};
  end

  always_ff @(posedge clk) begin
    header <= {width, base};
    sum_low <= quad[0];
    sum_high <= quad[1];
  end

endmodule
