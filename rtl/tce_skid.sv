// Two-entry skid buffer with registered ready, valid and data.
module tce_skid #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             full      // second entry in use
);

  logic [WIDTH-1:0] spare_data;
  logic             spare_valid;
  logic             take_in;
  logic             main_free;

  assign take_in = in_valid && in_ready;
  assign main_free = !out_valid || out_ready;
  assign full = spare_valid;

  // FLAGS
  // The flags reset asynchronously because out_valid drives a pin in the
  // completion and raw block channels and must drop with the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else if (main_free) begin
      out_valid <= spare_valid || take_in;
      spare_valid <= 1'b0;
      in_ready <= 1'b1;
    end else begin
      spare_valid <= spare_valid || take_in;
      in_ready <= !(spare_valid || take_in);
    end
  end

  // DATA
  always_ff @(posedge clk) begin
    if (main_free) begin
      if (spare_valid) begin
        out_data <= spare_data;
      end else if (take_in) begin
        out_data <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!main_free && !spare_valid && take_in) begin
      spare_data <= in_data;
    end
  end

endmodule
