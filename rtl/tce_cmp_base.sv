// Block minimum of the eight lane minima, the base of the compressed block.
module tce_cmp_base (
  input  logic        clk,      // gated datapath clock
  input  logic [63:0] lane_min, // C1, lane i in bits 8i+7:8i
  output logic [7:0]  base,     // C2
  output logic [7:0]  base_c3   // C3
);

  // C2 MINIMUM TREE
  logic [7:0] level1 [4];
  logic [7:0] level2 [2];

  for (genvar i = 0; i < 4; i++) begin : g_level1
    logic [7:0] left;
    logic [7:0] right;
    assign left = lane_min[16*i +: 8];
    assign right = lane_min[16*i+8 +: 8];
    assign level1[i] = (left < right) ? left : right;
  end

  for (genvar i = 0; i < 2; i++) begin : g_level2
    assign level2[i] = (level1[2*i] < level1[2*i+1]) ? level1[2*i] : level1[2*i+1];
  end

  always_ff @(posedge clk) begin
    base <= (level2[0] < level2[1]) ? level2[0] : level2[1];
    base_c3 <= base;
  end

endmodule
