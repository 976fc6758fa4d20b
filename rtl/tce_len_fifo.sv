// Block length FIFO: up to eight lengths written a cycle, one read a cycle to the expander.
module tce_len_fifo
  import tce_pkg::*;
#(
  parameter int COUNT_BITS = $clog2(LEN_FIFO_DEPTH + 1)
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // WRITES
  input  logic [3:0]  push_count,
  input  logic [2:0]  push_low,
  input  logic [55:0] push_lengths,
  output logic [COUNT_BITS-1:0] count,

  // LENGTH CHANNEL
  output logic        el_valid,
  input  logic        el_ready,
  output logic [6:0]  el_length,
  output logic        el_err_bus,
  output logic        el_err_format
);

  localparam int ROWS = LEN_FIFO_DEPTH / 8;
  localparam int ROW_BITS = $clog2(ROWS);
  localparam int POINTER_BITS = $clog2(LEN_FIFO_DEPTH);

  // Eight banks, so that a write of eight consecutive lengths touches each
  // bank once. Lengths below the shortest block are error codes.
  logic [6:0]              storage [8][ROWS];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0]   readable;          // written entries not yet read
  logic                    read_go;

  // WRITE STAGING
  // The lengths are turned into bank order in the cycle they arrive and
  // written one cycle later, so the count runs one cycle ahead of the
  // entries that can be read.
  logic [2:0]          bank_offset [8];
  logic [6:0]          staged_length [8];
  logic [ROW_BITS-1:0] staged_row [8];
  logic [7:0]          staged_write;
  logic [3:0]          staged_count;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_offset[b] = 3'(b) - write_pointer[2:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      staged_length[b] <= push_lengths[7*(3'(push_low + bank_offset[b])) +: 7];
      staged_row[b] <= write_pointer[POINTER_BITS-1:3] + ROW_BITS'(3'(b) < write_pointer[2:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_count <= 4'd0;
      staged_write <= 8'd0;
    end else begin
      staged_count <= push_count;
      for (int b = 0; b < 8; b++) begin
        staged_write[b] <= {1'b0, bank_offset[b]} < push_count;
      end
    end
  end

  // STORAGE
  // Every row of every bank has a clock gate of its own, which spares a
  // load multiplexer on each of the 3,584 storage flops.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      logic       row_clk;
      logic [6:0] word;

      tce_clock_gate u_gate (
        .clk         (clk),
        .enable      ((staged_write[b] && staged_row[b] == ROW_BITS'(r)) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
      );

      always_ff @(posedge row_clk) begin
        word <= staged_length[b];
      end

      assign storage[b][r] = word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      readable <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push_count);
      read_pointer <= read_pointer + POINTER_BITS'(read_go);
      count <= count + COUNT_BITS'(push_count) - COUNT_BITS'(read_go);
      readable <= readable + COUNT_BITS'(staged_count) - COUNT_BITS'(read_go);
    end
  end

  // READ
  logic [6:0] bank_word [8];
  logic [6:0] head;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_word[b] = storage[b][read_pointer[POINTER_BITS-1:3]];
    end
  end

  assign head = bank_word[read_pointer[2:0]];
  assign read_go = readable != '0 && (!el_valid || el_ready);

  logic [6:0] out_word;
  logic       flagged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      el_valid <= 1'b0;
    end else if (read_go) begin
      el_valid <= 1'b1;
    end else if (el_ready) begin
      el_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      out_word <= head;
    end
  end

  assign flagged = out_word[6:2] == 5'd0;
  assign el_length = flagged ? 7'd0 : out_word;
  assign el_err_format = flagged && out_word[0];
  assign el_err_bus = flagged && out_word[1];

endmodule
