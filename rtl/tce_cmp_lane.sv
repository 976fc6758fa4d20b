// Compressor lane: codes, lane minimum, deltas, width and packed field of four bytes.
module tce_cmp_lane (
  input  logic        clk,         // gated datapath clock
  input  logic        fp8,         // C1 block type
  input  logic [31:0] raw,         // C1 bytes 4i to 4i+3
  input  logic [7:0]  base,        // C2 block minimum
  output logic [7:0]  lane_min,    // C1
  output logic [3:0]  width,       // C3
  output logic [3:0]  width_early, // width ahead of the C3 register
  output logic [31:0] field        // C3, low 4 x width bits used
);

  // C1 CODES AND LANE MINIMUM
  logic [31:0] code;
  logic [3:0]  pick;
  logic [7:0]  lane_min_next;
  logic [31:0] code_c1;

  for (genvar j = 0; j < 4; j++) begin : g_code
    logic [7:0] byte_in;
    assign byte_in = raw[8*j +: 8];
    assign code[8*j+7] = ~byte_in[7];
    assign code[8*j +: 7] = (fp8 && byte_in[7]) ? ~byte_in[6:0] : byte_in[6:0];
  end

  // All six comparisons run side by side, and the code no other code undercuts is picked. A tie goes to the lower byte.
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      pick[i] = 1'b1;
      for (int j = 0; j < 4; j++) begin
        if (j < i && code[8*j +: 8] <= code[8*i +: 8]) begin
          pick[i] = 1'b0;
        end
        if (j > i && code[8*j +: 8] < code[8*i +: 8]) begin
          pick[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    lane_min_next = '0;
    for (int i = 0; i < 4; i++) begin
      lane_min_next = lane_min_next | (pick[i] ? code[8*i +: 8] : 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    code_c1 <= code;
    lane_min <= lane_min_next;
  end

  // C2 WAIT FOR THE BLOCK MINIMUM
  logic [31:0] code_c2;

  always_ff @(posedge clk) begin
    code_c2 <= code_c1;
  end

  // C3 DELTAS, WIDTH AND PACKING
  // No delta exceeds its width, so the fields are cut from the low bits without masks.
  logic [31:0] delta;
  logic [7:0]  delta_or;
  logic [3:0]  width_next;
  logic [31:0] field_next;

  for (genvar j = 0; j < 4; j++) begin : g_delta
    assign delta[8*j +: 8] = code_c2[8*j +: 8] - base;
  end

  assign delta_or = delta[7:0] | delta[15:8] | delta[23:16] | delta[31:24];

  always_comb begin
    width_next = 4'd0;
    for (int b = 0; b < 8; b++) begin
      if (delta_or[b]) begin
        width_next = 4'(b + 1);
      end
    end
  end

  always_comb begin
    field_next = '0;
    for (int w = 1; w <= 8; w++) begin
      for (int j = 0; j < 4; j++) begin
        for (int b = 0; b < w; b++) begin
          if (width_next == 4'(w)) begin
            field_next[j*w + b] = delta[8*j + b];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    width <= width_next;
    field <= field_next;
  end

  assign width_early = width_next;

endmodule
