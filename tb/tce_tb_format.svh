  // The format model and the memory are classes, because module functions are inlined at every call and
  // the bench's build grew tenfold.

  typedef struct packed {
    logic [6:0]   nibbles;
    logic [295:0] bits;    // bit 0 first
  } block_code_t;

  // STREAM IMAGE

  class StreamImage;
    logic [3:0]  nibble [$];
    logic [31:0] entry [$];

    function void append(block_code_t code);
      entry.push_back(32'(nibble.size()));
      for (int n = 0; n < int'(code.nibbles); n++) begin
        nibble.push_back(code.bits[4*n +: 4]);
      end
    endfunction

    function void close();
      entry.push_back(32'(nibble.size()));
    endfunction

    function int length();
      return nibble.size();
    endfunction

    function int byte_count();
      return (nibble.size() + 1) / 2;
    endfunction

    function logic [7:0] stream_byte(int k);
      logic [3:0] high;
      high = (2*k + 1 < nibble.size()) ? nibble[2*k+1] : 4'h0;
      return {high, nibble[2*k]};
    endfunction

    function logic [7:0] index_byte(int k);
      logic [31:0] value;
      value = entry[k / 4];
      return value[8*(k % 4) +: 8];
    endfunction
  endclass

  // BLOCK FORMAT

  class BlockFormat;

    static function logic [7:0] encode_byte(logic [7:0] value, logic fp8);
      if (fp8 && value[7]) begin
        return ~value;
      end
      return value ^ 8'h80;
    endfunction

    static function logic [7:0] decode_code(logic [7:0] code, logic fp8);
      if (fp8 && !code[7]) begin
        return ~code;
      end
      return code ^ 8'h80;
    endfunction

    static function int bit_length(logic [7:0] value);
      for (int k = 7; k >= 0; k--) begin
        if (value[k]) begin
          return k + 1;
        end
      end
      return 0;
    endfunction

    static function block_code_t pack_block(logic [255:0] raw, logic fp8);
      logic [7:0] code [32];
      logic [7:0] base;
      logic [7:0] delta;
      logic [7:0] largest;
      int width [8];
      int position;
      block_code_t result;

      result = '0;
      base = 8'hff;
      for (int b = 0; b < 32; b++) begin
        code[b] = encode_byte(raw[8*b +: 8], fp8);
        if (code[b] < base) begin
          base = code[b];
        end
      end
      result.bits[7:0] = base;

      for (int i = 0; i < 8; i++) begin
        largest = 8'd0;
        for (int j = 0; j < 4; j++) begin
          delta = code[4*i+j] - base;
          if (delta > largest) begin
            largest = delta;
          end
        end
        width[i] = bit_length(largest);
        result.bits[8+4*i +: 4] = 4'(width[i]);
      end

      position = 40;
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 4; j++) begin
          delta = code[4*i+j] - base;
          for (int k = 0; k < width[i]; k++) begin
            result.bits[position + width[i]*j + k] = delta[k];
          end
        end
        position += 4 * width[i];
      end
      result.nibbles = 7'(position / 4);
      return result;
    endfunction

    static function StreamImage encode_stream(logic [255:0] blocks [$], logic fp8);
      StreamImage image;
      image = new();
      foreach (blocks[k]) begin
        image.append(pack_block(blocks[k], fp8));
      end
      image.close();
      return image;
    endfunction

    // decode one block, 0 on a failed check
    static function logic unpack_block(logic [319:0] window, logic [31:0] length, logic fp8,
                                       output logic [255:0] raw);
      logic [7:0] base;
      logic [7:0] delta;
      int width [8];
      int total;
      int position;

      raw = '0;
      base = window[7:0];
      total = 10;
      for (int i = 0; i < 8; i++) begin
        width[i] = int'(window[8+4*i +: 4]);
        if (width[i] > 8) begin
          return 1'b0;
        end
        total += width[i];
      end
      if (32'(total) != length) begin
        return 1'b0;
      end

      position = 40;
      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 4; j++) begin
          delta = 8'd0;
          for (int k = 0; k < width[i]; k++) begin
            delta[k] = window[position + width[i]*j + k];
          end
          raw[8*(4*i+j) +: 8] = decode_code(base + delta, fp8);
        end
        position += 4 * width[i];
      end
      return 1'b1;
    endfunction

    // GENERATORS

    // raw block of given lane widths
    static function logic [255:0] make_block(int width [8], logic fp8);
      logic [7:0] code [32];
      logic [7:0] delta;
      logic [255:0] raw;
      int widest;
      int base;

      widest = 0;
      for (int i = 0; i < 8; i++) begin
        if (width[i] > widest) begin
          widest = width[i];
        end
      end
      base = $urandom_range(255 - ((1 << widest) - 1));

      for (int i = 0; i < 8; i++) begin
        for (int j = 0; j < 4; j++) begin
          if (width[i] == 0) begin
            delta = 8'd0;
          end else if (j == 0) begin
            delta = 8'((1 << (width[i] - 1)) | ($urandom & ((1 << (width[i] - 1)) - 1)));
          end else begin
            delta = 8'($urandom & ((1 << width[i]) - 1));
          end
          code[4*i+j] = 8'(base) + delta;
        end
      end

      // keep one zero delta
      for (int i = 0; i < 8; i++) begin
        if (width[i] > 0) begin
          code[4*i+1] = 8'(base);
          break;
        end
      end

      for (int b = 0; b < 32; b++) begin
        raw[8*b +: 8] = decode_code(code[b], fp8);
      end
      return raw;
    endfunction

    // raw block of a given length
    static function logic [255:0] block_of_length(int nibbles, logic fp8);
      int width [8];
      int rest;
      rest = nibbles - 10;
      for (int i = 0; i < 8; i++) begin
        width[i] = (rest > 8) ? 8 : rest;
        rest -= width[i];
      end
      return make_block(width, fp8);
    endfunction

    // Kinds of block:
    //   0 slowly varying INT8 activations, lanes of 2 to 4 bits, at most 40 nibbles
    //   1 every width 8
    //   2 widths over the whole range
    //   3 uniform random bytes
    static function logic [255:0] generate_block(int kind, logic fp8);
      int width [8];
      int total;
      int style;
      logic [255:0] raw;

      if (kind == 3) begin
        for (int w = 0; w < 8; w++) begin
          raw[32*w +: 32] = $urandom;
        end
        return raw;
      end

      total = 0;
      style = $urandom_range(3);
      for (int i = 0; i < 8; i++) begin
        case (kind)
          0: width[i] = $urandom_range(4, 2);
          1: width[i] = 8;
          default: begin
            case (style)
              0: width[i] = $urandom_range(8);
              1: width[i] = $urandom_range(3);
              2: width[i] = $urandom_range(8, 6);
              default: width[i] = ($urandom_range(99) < 30) ? 0 : $urandom_range(5, 1);
            endcase
          end
        endcase
        total += width[i];
      end
      for (int i = 0; kind == 0 && total > 30; i = (i + 1) % 8) begin
        if (width[i] > 2) begin
          width[i]--;
          total--;
        end
      end
      return make_block(width, fp8);
    endfunction
  endclass

  // NOC MEMORY

  // Bytes never written read as a pattern of their address.
  class NocMemory;
    logic [255:0] beats [logic [26:0]];
    logic [31:0]  previous_entry [logic [31:0]];  // index words before their last rewrite

    function logic [255:0] beat(logic [26:0] number);
      logic [31:0] fill;
      if (beats.exists(number)) begin
        return beats[number];
      end
      fill = {number, 5'd0} ^ 32'h5ac3_3ca5;
      return {8{fill}};
    endfunction

    function logic [7:0] byte_at(logic [31:0] address);
      logic [255:0] data;
      data = beat(address[31:5]);
      return data[8*address[4:0] +: 8];
    endfunction

    function logic [31:0] word(logic [31:0] address);
      logic [31:0] value;
      for (int b = 0; b < 4; b++) begin
        value[8*b +: 8] = byte_at(address + 32'(b));
      end
      return value;
    endfunction

    function void write(logic [31:0] address, logic [255:0] data, logic [31:0] strobe);
      logic [255:0] merged;
      merged = beat(address[31:5]);
      for (int b = 0; b < 32; b++) begin
        if (strobe[b]) begin
          merged[8*b +: 8] = data[8*b +: 8];
        end
      end
      beats[address[31:5]] = merged;
    endfunction

    // old index words, for stale cache lines
    function void note_index_rewrite(logic [31:0] address, logic [255:0] data, logic [31:0] strobe);
      logic [255:0] old;
      logic [31:0] place;
      old = beat(address[31:5]);
      for (int w = 0; w < 8; w++) begin
        place = {address[31:5], 5'(4*w)};
        if (strobe[4*w +: 4] == 4'hf && old[32*w +: 32] != data[32*w +: 32]) begin
          previous_entry[place] = old[32*w +: 32];
        end
      end
    endfunction

    // backdoor load
    function void load(logic [31:0] stream_addr, logic [31:0] index_addr, StreamImage image);
      logic [255:0] data;
      logic [31:0] strobe;
      int total;

      total = image.byte_count();
      for (int offset = 0; offset < total; offset += 32) begin
        data = '0;
        strobe = '0;
        for (int b = 0; b < 32 && offset + b < total; b++) begin
          data[8*b +: 8] = image.stream_byte(offset + b);
          strobe[b] = 1'b1;
        end
        write(stream_addr + 32'(offset), data, strobe);
      end

      total = 4 * image.entry.size();
      for (int offset = 0; offset < total; offset += 32) begin
        data = '0;
        strobe = '0;
        for (int b = 0; b < 32 && offset + b < total; b++) begin
          data[8*b +: 8] = image.index_byte(offset + b);
          strobe[b] = 1'b1;
        end
        note_index_rewrite(index_addr + 32'(offset), data, strobe);
        write(index_addr + 32'(offset), data, strobe);
      end
    endfunction

    function logic read_block(logic [31:0] stream_addr, logic [31:0] offset, logic [31:0] length, logic fp8,
                              output logic [255:0] raw);
      logic [319:0] window;
      logic [31:0] address;
      address = stream_addr + (offset >> 1);
      for (int b = 0; b < 40; b++) begin
        window[8*b +: 8] = byte_at(address + 32'(b));
      end
      if (offset[0]) begin
        window = window >> 4;
      end
      return BlockFormat::unpack_block(window, length, fp8, raw);
    endfunction
  endclass

  NocMemory memory = new();

  // ERROR INJECTION

  typedef struct packed {
    logic [31:0] low;
    logic [31:0] high;
    logic [1:0]  response;
  } error_range_t;

  error_range_t read_errors [$];
  error_range_t write_errors [$];

  function automatic logic [1:0] read_response(logic [31:0] address);
    foreach (read_errors[n]) begin
      if (address >= read_errors[n].low && address <= read_errors[n].high) begin
        return read_errors[n].response;
      end
    end
    return 2'b00;
  endfunction

  function automatic logic [1:0] write_response(logic [31:0] address);
    foreach (write_errors[n]) begin
      if (address >= write_errors[n].low && address <= write_errors[n].high) begin
        return write_errors[n].response;
      end
    end
    return 2'b00;
  endfunction
