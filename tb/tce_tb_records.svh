  // COMMANDS

  class CompressCmd;
    logic [3:0]   id;
    bit           fp8;
    bit           zmask;
    int unsigned  count;
    logic [31:0]  stream_addr;
    logic [31:0]  index_addr;
    logic [255:0] blocks [$];

    bit           malformed;
    StreamImage   image;
    logic [31:0]  next_stream;   // address of the next stream burst
    longint       stream_end;    // end of the last stream beat
    longint       index_end;     // end of the last index line
    bit           line_written [];
    int           bursts;        // bursts whose address and data have arrived
    int           answered;      // write responses taken
    bit           bus_error;
    int           blocks_taken;
    int           first_block_cycle;
    int           last_block_cycle;
    int           accept_cycle;
    int           done_cycle;
  endclass

  class ExpandCmd;
    logic [3:0]   id;
    bit           fp8;
    bit           zmask;
    logic [29:0]  first;
    int unsigned  count;
    logic [31:0]  stream_addr;
    logic [31:0]  index_addr;

    bit           malformed;
    bit           racing;          // stream still being compressed, so data and status are free
    logic [31:0]  entry [];        // entries first to first + count
    logic [255:0] expected [$];
    int           format_from;     // first block that fails a check, count if none
    int           bus_from;        // first block that an error response reaches, count if none
    int           zero_from;
    bit           bus_fault;       // some beat of the command has an error range
    int           valid_entries;   // entries from first whose lengths pass
    logic [31:0]  fault_beat [2];  // beats that show the first failed check
    bit           fault_arrived [2];
    int           fault_seen_cycle;
    longint       index_low;       // index bytes of the command
    longint       index_high;
    longint       stream_low;      // first and last stream beat that hold its blocks
    longint       stream_high;
    bit           index_beat_read [];
    bit           stream_beat_read [];

    int           accept_cycle;
    int           accept_ar_stalls; // read-address stall cycles seen before acceptance
    int           delivered;
    bit           read_bus_error;
    bit           stream_read_seen;
    bit           index_data_seen;
    bit           hit;
    bit           received_any;
    logic [31:0]  received_low;    // nibble range placed by index data received so far
    logic [31:0]  received_high;
    longint       bytes_read;
    int           beats;
    int           first_beat_cycle;
    int           last_beat_cycle;
    int           first_out_cycle;
    int           last_out_cycle;
    int           done_cycle;
  endclass

  // BUS TRANSFERS

  class WriteAddress;
    logic [31:0] address;
    int          beats;
  endclass

  class WriteBeat;
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
  endclass

  class WriteBurst;
    CompressCmd owner;
    logic [1:0] response;
    int         ready_cycle;
  endclass

  class ReadBurst;
    ExpandCmd    owner;
    logic [4:0]  id;
    logic [31:0] address;
    int          beats;
    int          sent;
    bit          index;
    int          rise_cycle;
    int          ready_cycle;
  endclass

  // SCOREBOARD

  CompressCmd compress_active [$];   // accepted and not yet completed, in order
  CompressCmd compress_feeding [$];  // accepted and still owed raw blocks
  ExpandCmd   expand_active [$];     // accepted and not yet completed
  ExpandCmd   expand_delivering [$]; // accepted and still owing blocks
  ExpandCmd   expand_recent [$];     // the last few expands accepted, newest last
  int         last_progress = 0;     // cycle of the last transfer on any channel
