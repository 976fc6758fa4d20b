// Placement of the eight lane fields behind the header by a tree of merges.
module tce_cmp_place (
  input  logic         clk,         // gated datapath clock
  input  logic [255:0] field,       // C3, lane i in bits 32i+31:32i
  input  logic [15:0]  even_width,  // ahead of C3, lanes 0, 2, 4 and 6
  input  logic [7:0]   lead_width,  // ahead of C3, lanes 1 and 5
  input  logic [39:0]  header,      // C4
  input  logic [5:0]   sum_low,     // C4, nibbles of lanes 0 to 3
  input  logic [5:0]   sum_high,    // C4, nibbles of lanes 4 to 7
  output logic [295:0] block,       // C5, zero above the block length
  output logic [6:0]   block_length // C5
);

  // C3 SHIFT SELECTS
  // The placement keeps its own registers for the shift selects, so that their fanout stays off the lanes' widths.
  logic [3:0] pair_shift [4];
  logic [4:0] quad_shift [2];

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      pair_shift[k] <= even_width[4*k +: 4];
    end
    for (int k = 0; k < 2; k++) begin
      quad_shift[k] <= {1'b0, even_width[8*k +: 4]} + {1'b0, lead_width[4*k +: 4]};
    end
  end

  // C4 PAIRS AND QUADS
  // Each odd lane goes behind its even neighbour, and each odd pair behind its even pair.
  logic [63:0]  pair [4];
  logic [127:0] quad [2];

  for (genvar k = 0; k < 4; k++) begin : g_pair
    logic [63:0] high;
    assign high = {32'b0, field[64*k+32 +: 32]} << {pair_shift[k], 2'b00};
    assign pair[k] = {32'b0, field[64*k +: 32]} | high;
  end

  for (genvar k = 0; k < 2; k++) begin : g_quad
    logic [127:0] high;
    assign high = {64'b0, pair[2*k+1]} << {quad_shift[k], 2'b00};
    always_ff @(posedge clk) begin
      quad[k] <= {64'b0, pair[2*k]} | high;
    end
  end

  // C5 OCTET, HEADER AND LENGTH
  logic [255:0] octet;

  assign octet = {128'b0, quad[0]} | ({128'b0, quad[1]} << {sum_low, 2'b00});

  always_ff @(posedge clk) begin
    block <= {octet, header};
    block_length <= 7'd10 + {1'b0, sum_low} + {1'b0, sum_high};
  end

endmodule
