// In-order release of read beats, through the reorder buffer when reads carry their tag as ID.
module tce_rob
  import tce_pkg::*;
#(
  parameter int INFO_BITS = 11
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 per_tag,
  input  logic                 cache_clear,      // header cache cleared this cycle

  // TAG TABLE
  input  logic                 allocate_valid,
  input  logic [TAG_BITS-1:0]  allocate_tag,
  input  logic [2:0]           allocate_len,
  input  logic [INFO_BITS-1:0] allocate_info,

  // ARRIVED BEATS
  input  logic                 beat_valid,
  output logic                 beat_ready,
  input  logic [TAG_BITS-1:0]  beat_id,
  input  logic [BEAT_BITS-1:0] beat_data,
  input  logic                 beat_err,

  // RELEASED BEATS
  output logic                 release_valid,
  input  logic                 release_ready,
  output logic [BEAT_BITS-1:0] release_data,
  output logic                 release_err,
  output logic [2:0]           release_number,
  output logic [2:0]           release_len,
  output logic [INFO_BITS-1:0] release_info,
  output logic                 release_stale,    // read issued before a cache clear
  output logic                 tag_free,
  output logic                 tag_free_index,

  output logic                 busy
);

  // TAG TABLE
  logic [2:0]           tag_len [READ_TAGS];
  logic [INFO_BITS-1:0] tag_info [READ_TAGS];

  always_ff @(posedge clk) begin
    if (allocate_valid) begin
      tag_len[allocate_tag] <= allocate_len;
      tag_info[allocate_tag] <= allocate_info;
    end
  end

  // READS FROM BEFORE A CACHE CLEAR
  // Index lines of these reads may be older than the clear, so they are
  // never installed, wherever the beats are held when the clear comes.
  logic [READ_TAGS-1:0] tag_stale;

  always_ff @(posedge clk) begin
    for (int t = 0; t < READ_TAGS; t++) begin
      if (!rst_n) begin
        tag_stale[t] <= 1'b0;
      end else if (cache_clear) begin
        tag_stale[t] <= 1'b1;
      end else if (allocate_valid && allocate_tag == TAG_BITS'(t)) begin
        tag_stale[t] <= 1'b0;
      end
    end
  end

  // RELEASE POSITION
  logic [TAG_BITS-1:0] tail;
  logic [2:0]          tail_number;
  logic                advance;
  logic                tail_done;

  assign tail_done = tail_number == tag_len[tail];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      tail_number <= 3'd0;
    end else if (advance) begin
      if (tail_done) begin
        tail <= tail + 1'b1;
        tail_number <= 3'd0;
      end else begin
        tail_number <= tail_number + 3'd1;
      end
    end
  end

  assign tag_free = advance && tail_done;
  assign tag_free_index = tag_info[tail][INFO_BITS-1];

  // BEATS RECEIVED PER TAG
  logic [3:0] received [READ_TAGS];
  logic       error_seen [READ_TAGS];
  logic [2:0] error_number [READ_TAGS];
  logic [3:0] tail_received;
  logic [3:0] beat_received;
  logic       available;

  assign tail_received = received[tail];
  assign beat_received = received[beat_id];
  assign available = tail_received > {1'b0, tail_number};

  // ACCESS CHOICE
  // A read of the buffer is made only when the release register will be
  // empty in the next cycle, because the macro's data is valid for one cycle.
  logic load_free;
  logic read_pending;
  logic bypass;
  logic read_go;
  logic write_go;
  logic direct;

  assign load_free = !release_valid || release_ready;
  assign direct = !per_tag && beat_valid && load_free && !read_pending;
  assign bypass = per_tag && beat_valid && beat_id == tail && tail_received == {1'b0, tail_number}
                  && load_free && !read_pending;
  assign read_go = per_tag && available && load_free && !read_pending;
  assign write_go = per_tag && beat_valid && !bypass && !read_go;
  assign beat_ready = direct || bypass || write_go;
  assign advance = direct || bypass || read_go;

  always_ff @(posedge clk) begin
    for (int t = 0; t < READ_TAGS; t++) begin
      if (!rst_n) begin
        received[t] <= 4'd0;
        error_seen[t] <= 1'b0;
      end else if (per_tag && advance && tail_done && tail == TAG_BITS'(t)) begin
        received[t] <= 4'd0;
        error_seen[t] <= 1'b0;
      end else if (write_go && beat_id == TAG_BITS'(t)) begin
        received[t] <= received[t] + 4'd1;
        if (beat_err && !error_seen[t]) begin
          error_seen[t] <= 1'b1;
          error_number[t] <= received[t][2:0];
        end
      end else if (bypass && tail == TAG_BITS'(t)) begin
        received[t] <= received[t] + 4'd1;
        if (beat_err && !error_seen[t]) begin
          error_seen[t] <= 1'b1;
          error_number[t] <= received[t][2:0];
        end
      end
    end
  end

  // BUFFER MACROS
  logic [7:0]           buffer_address;
  logic [BEAT_BITS-1:0] buffer_read_data;

  assign buffer_address = read_go ? {tail, tail_number} : {beat_id, beat_received[2:0]};

  tce_sram_256x128 u_rob0 (
    .clk        (clk),
    .enable     (read_go || write_go),
    .write      (write_go),
    .address    (buffer_address),
    .write_data (beat_data[127:0]),
    .read_data  (buffer_read_data[127:0])
  );

  tce_sram_256x128 u_rob1 (
    .clk        (clk),
    .enable     (read_go || write_go),
    .write      (write_go),
    .address    (buffer_address),
    .write_data (beat_data[255:128]),
    .read_data  (buffer_read_data[255:128])
  );

  // READ IN FLIGHT
  logic                 pending_err;
  logic                 pending_stale;
  logic [2:0]           pending_number;
  logic [2:0]           pending_len;
  logic [INFO_BITS-1:0] pending_info;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_go;
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      pending_err <= error_seen[tail] && tail_number >= error_number[tail];
      pending_stale <= tag_stale[tail];
      pending_number <= tail_number;
      pending_len <= tag_len[tail];
      pending_info <= tag_info[tail];
    end
  end

  // RELEASE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
    end else if (read_pending || direct || bypass) begin
      release_valid <= 1'b1;
    end else if (release_ready) begin
      release_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      release_data <= buffer_read_data;
      release_err <= pending_err;
      release_number <= pending_number;
      release_len <= pending_len;
      release_info <= pending_info;
      release_stale <= pending_stale || cache_clear;
    end else if (direct || bypass) begin
      release_data <= beat_data;
      release_err <= beat_err;
      release_number <= tail_number;
      release_len <= tag_len[tail];
      release_info <= tag_info[tail];
      release_stale <= tag_stale[tail] || cache_clear;
    end else if (cache_clear) begin
      release_stale <= 1'b1;
    end
  end

  assign busy = release_valid || read_pending;

endmodule
