// Write staging FIFO: beats gathered in pairs into two macros, burst descriptors, read-ahead buffer.
module tce_wr_stage #(
  parameter int SLOT_BITS = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 in_valid,
  input  logic [255:0]         in_data,
  input  logic                 in_index,           // index line, else stream word
  input  logic                 in_first,
  input  logic                 in_last,
  input  logic [4:0]           in_bytes,           // bytes written minus one
  input  logic [SLOT_BITS-1:0] in_slot,
  output logic [SLOT_BITS-1:0] lookup_slot,
  input  logic [23:0]          lookup_stream_addr, // address bits 31:8
  input  logic [26:0]          lookup_index_addr,  // address bits 31:5
  output logic                 room,

  output logic                 desc_valid,
  output logic [26:0]          desc_addr,          // address bits 31:5
  output logic [2:0]           desc_len,           // beats minus one
  output logic [4:0]           desc_bytes,         // bytes of the last beat minus one
  output logic                 desc_end,           // last write of the command
  output logic [SLOT_BITS-1:0] desc_slot,

  output logic                 beat_valid,
  output logic [255:0]         beat_data,
  input  logic                 beat_ready,
  input  logic                 w_busy              // the W port register holds a beat
);

  // BURSTS
  logic                 open_valid;
  logic                 open_closed;
  logic                 open_index;
  logic [26:0]          open_addr;
  logic [2:0]           open_len;
  logic [4:0]           open_bytes;
  logic                 open_end;
  logic [SLOT_BITS-1:0] open_slot;
  logic [26:0]          stream_next;
  logic [26:0]          index_next;
  logic [26:0]          beat_addr;
  logic                 grows;
  logic                 closes;
  logic                 push;

  assign lookup_slot = in_slot;

  always_comb begin
    if (in_index) begin
      beat_addr = in_first ? lookup_index_addr : index_next;
    end else begin
      beat_addr = in_first ? {lookup_stream_addr, 3'b000} : stream_next;
    end
  end

  assign grows = open_valid && !open_closed && !open_index && !in_index;
  assign closes = in_index || in_last || beat_addr[2:0] == 3'd7;
  assign push = open_valid && (in_valid ? !grows : open_closed);

  assign desc_valid = push;
  assign desc_addr = open_addr;
  assign desc_len = open_len;
  assign desc_bytes = open_bytes;
  assign desc_end = open_end;
  assign desc_slot = open_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
    end else if (in_valid) begin
      open_valid <= 1'b1;
    end else if (push) begin
      open_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && grows) begin
      open_len <= open_len + 3'd1;
      open_closed <= closes;
      open_bytes <= in_bytes;
    end else if (in_valid) begin
      open_closed <= closes;
      open_index <= in_index;
      open_addr <= beat_addr;
      open_len <= 3'd0;
      open_bytes <= in_bytes;
      open_end <= in_index && in_last;
      open_slot <= in_slot;
    end
    if (in_valid && in_index) begin
      index_next <= beat_addr + 27'd1;
    end
    if (in_valid && !in_index) begin
      stream_next <= beat_addr + 27'd1;
    end
  end

  // MACRO WRITES
  // Even beats wait for their odd partner. An even beat that ends a burst is written alone once the burst is released.
  logic [7:0]   write_pos;
  logic [7:0]   read_pos;
  logic [7:0]   available;      // released beats not yet read
  logic         gather_valid;
  logic [255:0] gather;
  logic [5:0]   gather_address;
  logic         write_even;
  logic         write_odd;

  assign write_odd = in_valid && write_pos[0];
  assign write_even = gather_valid && (write_odd || (!in_valid && push));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pos <= 8'd0;
      gather_valid <= 1'b0;
      room <= 1'b0;
    end else begin
      write_pos <= write_pos + 8'(in_valid);
      if (in_valid && !write_pos[0]) begin
        gather_valid <= 1'b1;
      end else if (write_even) begin
        gather_valid <= 1'b0;
      end
      room <= (write_pos - read_pos) <= 8'd123;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && !write_pos[0]) begin
      gather <= in_data;
      gather_address <= write_pos[6:1];
    end
  end

  // MACRO READS
  // Up to two beats are read when the read-ahead buffer and the W register can take them without counting on wready.
  logic [1:0] landing;     // beats read in the cycle before
  logic       landing_odd; // the first of them came from the odd macro
  logic [1:0] queue_count;
  logic       credit;
  logic       first_odd;
  logic       read_first;
  logic       read_second;
  logic       read_even;
  logic       read_odd;

  assign credit = ({1'b0, queue_count} + {2'b0, w_busy} + {1'b0, landing}) <= 3'd2;
  assign first_odd = read_pos[0];
  assign read_first = credit && available != 8'd0 && !(first_odd ? write_odd : write_even);
  assign read_second = read_first && available >= 8'd2 && !(first_odd ? write_even : write_odd);
  assign read_even = first_odd ? read_second : read_first;
  assign read_odd = first_odd ? read_first : read_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pos <= 8'd0;
      available <= 8'd0;
      landing <= 2'd0;
    end else begin
      read_pos <= read_pos + {7'b0, read_first} + {7'b0, read_second};
      available <= available + (push ? {5'b0, open_len} + 8'd1 : 8'd0) - {7'b0, read_first} - {7'b0, read_second};
      landing <= {1'b0, read_first} + {1'b0, read_second};
    end
  end

  always_ff @(posedge clk) begin
    landing_odd <= first_odd;
  end

  // MACROS
  logic [255:0] even_data;
  logic [255:0] odd_data;

  tce_sram_64x256 u_wr_stage0 (
    .clk        (clk),
    .enable     (write_even || read_even),
    .write      (write_even),
    .address    (write_even ? gather_address : (first_odd ? read_pos[6:1] + 6'd1 : read_pos[6:1])),
    .write_data (gather),
    .read_data  (even_data)
  );

  tce_sram_64x256 u_wr_stage1 (
    .clk        (clk),
    .enable     (write_odd || read_odd),
    .write      (write_odd),
    .address    (write_odd ? write_pos[6:1] : read_pos[6:1]),
    .write_data (in_data),
    .read_data  (odd_data)
  );

  // READ-AHEAD BUFFER
  logic [255:0] queue [3];
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [1:0]   tail_next;
  logic [255:0] land_first;
  logic [255:0] land_second;
  logic         pop;

  assign land_first = landing_odd ? odd_data : even_data;
  assign land_second = landing_odd ? even_data : odd_data;
  assign tail_next = (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;
  assign beat_valid = queue_count != 2'd0 || landing != 2'd0;
  logic [255:0] queue_word;

  // The head never reaches 3, but an index past the array would read as unknown.
  always_comb begin
    case (queue_head)
      2'd1: queue_word = queue[1];
      2'd2: queue_word = queue[2];
      default: queue_word = queue[0];
    endcase
  end

  assign beat_data = (queue_count != 2'd0) ? queue_word : land_first;
  assign pop = beat_valid && beat_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 2'd0;
    end else begin
      if (pop) begin
        queue_head <= (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;
      end
      if (landing == 2'd1) begin
        queue_tail <= tail_next;
      end else if (landing == 2'd2) begin
        queue_tail <= (tail_next == 2'd2) ? 2'd0 : tail_next + 2'd1;
      end
      queue_count <= queue_count + landing - {1'b0, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (landing != 2'd0) begin
      queue[queue_tail] <= land_first;
    end
    if (landing == 2'd2) begin
      queue[tail_next] <= land_second;
    end
  end

endmodule
