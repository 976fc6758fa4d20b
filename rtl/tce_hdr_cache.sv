// Header cache of index lines: four ways of 64 sets, lookups first and installs behind them.
module tce_hdr_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // LOOKUP
  input  logic         command_waiting,
  input  logic         lookup_valid,
  input  logic [29:0]  lookup_address,   // byte address bits 31:2 of the entry
  output logic         lookup_hit,       // two cycles after the lookup
  output logic [31:0]  lookup_entry,     // four cycles after a hit, held until the next one

  // INSTALL
  input  logic         index_pending,
  input  logic         install_valid,
  input  logic         install_sticky,
  input  logic [26:0]  install_line,     // byte address bits 31:5 of the line
  input  logic [255:0] install_data,

  // CLEAR
  input  logic         cache_clear_reg,
  input  logic         cache_clear_cmp
);

  function automatic logic [2:0] touched(input logic [2:0] order, input logic [1:0] way);
    logic [2:0] result;
    result = order;
    result[0] = !way[1];
    if (way[1]) begin
      result[2] = !way[0];
    end else begin
      result[1] = !way[0];
    end
    return result;
  endfunction

  function automatic logic [1:0] victim_of(input logic [2:0] order);
    return order[0] ? {1'b1, order[2]} : {1'b0, order[1]};
  endfunction

  function automatic logic [1:0] way_of(input logic [3:0] ways);
    return {ways[3] || ways[2], ways[3] || ways[1]};
  endfunction

  // FREE-RUNNING CONTROL
  logic       clear_pending;
  logic       stage_tag;
  logic       stage_line;
  logic       stage_select;
  logic       buffer_valid;
  logic       buffer_sticky;
  logic [1:0] install_state;
  logic       lookup_busy;
  logic       take_candidate;
  logic       install_read;
  logic       install_write;
  logic [3:0] hit_vector;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] COMPARE = 2'd1;
  localparam logic [1:0] WRITE = 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_pending <= 1'b0;
      stage_tag <= 1'b0;
      stage_line <= 1'b0;
      stage_select <= 1'b0;
    end else begin
      clear_pending <= cache_clear_reg || cache_clear_cmp;
      stage_tag <= lookup_valid;
      stage_line <= stage_tag;
      stage_select <= stage_line && hit_vector != 4'd0;
    end
  end

  assign lookup_busy = lookup_valid || stage_tag || stage_line || stage_select;
  assign take_candidate = install_valid && !(buffer_valid && buffer_sticky) && !clear_pending;
  assign install_read = install_state == IDLE && buffer_valid && !take_candidate && !lookup_busy;
  assign install_write = install_state == WRITE && !lookup_busy && !clear_pending;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_pending) begin
      buffer_valid <= 1'b0;
      buffer_sticky <= 1'b0;
      install_state <= IDLE;
    end else if (take_candidate) begin
      buffer_valid <= 1'b1;
      buffer_sticky <= install_sticky;
      install_state <= IDLE;
    end else begin
      case (install_state)
        IDLE: begin
          if (install_read) begin
            install_state <= COMPARE;
          end
        end
        COMPARE: begin
          install_state <= WRITE;
        end
        default: begin
          if (install_write) begin
            install_state <= IDLE;
            buffer_valid <= 1'b0;
            buffer_sticky <= 1'b0;
          end
        end
      endcase
    end
  end

  // CLOCK GATE
  logic gate_enable;
  logic cache_clk;

  assign gate_enable = !rst_n || command_waiting || stage_tag || stage_line || stage_select
                       || index_pending || buffer_valid || clear_pending;

  tce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (cache_clk)
  );

  // LOOKUP PIPELINE
  logic [20:0]  lookup_tag;
  logic [5:0]   lookup_set;
  logic [2:0]   lookup_word;
  logic [20:0]  tag_read [4];
  logic [3:0]   valid_bits [64];
  logic [2:0]   order_bits [64];
  logic [3:0]   hit_now;
  logic [255:0] line_read_data;
  logic [1:0]   hit_way;
  logic         line_read;

  always_ff @(posedge cache_clk) begin
    if (lookup_valid) begin
      lookup_tag <= lookup_address[29:9];
      lookup_set <= lookup_address[8:3];
      lookup_word <= lookup_address[2:0];
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      hit_now[w] = valid_bits[lookup_set][w] && tag_read[w] == lookup_tag;
    end
  end

  always_ff @(posedge cache_clk) begin
    if (!rst_n) begin
      hit_vector <= 4'd0;
    end else if (stage_tag) begin
      hit_vector <= hit_now;
    end
  end

  assign lookup_hit = hit_vector != 4'd0;
  assign hit_way = way_of(hit_vector);
  assign line_read = stage_line && hit_vector != 4'd0;

  // An install reuses the way that holds its line, so a lookup never matches two ways.
  always_ff @(posedge clk) begin
    if (rst_n && stage_line) begin
      assert ($onehot0(hit_vector))
        else $error("header cache: lookup hit in more than one way (%b)", hit_vector);
    end
  end

  always_ff @(posedge cache_clk) begin
    if (stage_select) begin
      lookup_entry <= line_read_data[32*lookup_word +: 32];
    end
  end

  // INSTALL BUFFER
  logic [26:0]  buffer_line;
  logic [255:0] buffer_data;
  logic [3:0]   present;
  logic [3:0]   vacant;
  logic [1:0]   install_way;
  logic [1:0]   chosen_way;
  logic [5:0]   buffer_set;
  logic [20:0]  buffer_tag;

  assign buffer_set = buffer_line[5:0];
  assign buffer_tag = buffer_line[26:6];

  always_ff @(posedge cache_clk) begin
    if (take_candidate) begin
      buffer_line <= install_line;
      buffer_data <= install_data;
    end
  end

  // The set's tags are read first, so that a line already held is
  // overwritten in its own way and no line is ever held twice.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      present[w] = valid_bits[buffer_set][w] && tag_read[w] == buffer_tag;
      vacant[w] = !valid_bits[buffer_set][w];
    end
    if (present != 4'd0) begin
      chosen_way = way_of(present);
    end else if (vacant[0]) begin
      chosen_way = 2'd0;
    end else if (vacant[1]) begin
      chosen_way = 2'd1;
    end else if (vacant[2]) begin
      chosen_way = 2'd2;
    end else if (vacant[3]) begin
      chosen_way = 2'd3;
    end else begin
      chosen_way = victim_of(order_bits[buffer_set]);
    end
  end

  always_ff @(posedge cache_clk) begin
    if (install_state == COMPARE) begin
      install_way <= chosen_way;
    end
  end

  // VALID AND REPLACEMENT BITS
  always_ff @(posedge cache_clk) begin
    for (int s = 0; s < 64; s++) begin
      if (!rst_n || clear_pending) begin
        valid_bits[s] <= 4'd0;
      end else if (install_write && buffer_set == 6'(s)) begin
        valid_bits[s][install_way] <= 1'b1;
      end
    end
  end

  always_ff @(posedge cache_clk) begin
    for (int s = 0; s < 64; s++) begin
      if (!rst_n) begin
        order_bits[s] <= 3'd0;
      end else if (line_read && lookup_set == 6'(s)) begin
        order_bits[s] <= touched(order_bits[s], hit_way);
      end else if (install_write && buffer_set == 6'(s)) begin
        order_bits[s] <= touched(order_bits[s], install_way);
      end
    end
  end

  // TAG MACROS
  logic [3:0] tag_enable;
  logic [3:0] tag_write;
  logic [5:0] tag_address;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      tag_write[w] = install_write && install_way == 2'(w);
      tag_enable[w] = lookup_valid || install_read || tag_write[w];
    end
  end

  assign tag_address = lookup_valid ? lookup_address[8:3] : buffer_set;

  tce_sram_64x21 u_hdr_tag0 (
    .clk        (cache_clk),
    .enable     (tag_enable[0]),
    .write      (tag_write[0]),
    .address    (tag_address),
    .write_data (buffer_tag),
    .read_data  (tag_read[0])
  );

  tce_sram_64x21 u_hdr_tag1 (
    .clk        (cache_clk),
    .enable     (tag_enable[1]),
    .write      (tag_write[1]),
    .address    (tag_address),
    .write_data (buffer_tag),
    .read_data  (tag_read[1])
  );

  tce_sram_64x21 u_hdr_tag2 (
    .clk        (cache_clk),
    .enable     (tag_enable[2]),
    .write      (tag_write[2]),
    .address    (tag_address),
    .write_data (buffer_tag),
    .read_data  (tag_read[2])
  );

  tce_sram_64x21 u_hdr_tag3 (
    .clk        (cache_clk),
    .enable     (tag_enable[3]),
    .write      (tag_write[3]),
    .address    (tag_address),
    .write_data (buffer_tag),
    .read_data  (tag_read[3])
  );

  // LINE MACROS
  logic [7:0] line_address;

  assign line_address = line_read ? {hit_way, lookup_set} : {install_way, buffer_set};

  tce_sram_256x128 u_hdr_line0 (
    .clk        (cache_clk),
    .enable     (line_read || install_write),
    .write      (install_write),
    .address    (line_address),
    .write_data (buffer_data[127:0]),
    .read_data  (line_read_data[127:0])
  );

  tce_sram_256x128 u_hdr_line1 (
    .clk        (cache_clk),
    .enable     (line_read || install_write),
    .write      (install_write),
    .address    (line_address),
    .write_data (buffer_data[255:128]),
    .read_data  (line_read_data[255:128])
  );

endmodule
