// Testbench memory and reference search

`timescale 1ns / 1ps

package tka_tb_pkg;

  localparam longint unsigned KEY_BYTES = 64'd128 * 64'd65536;
  localparam longint unsigned INDEX_BYTES = 64'd2048 * 64'd127;

  localparam int KEY_RANDOM = 0;
  localparam int KEY_EQUAL = 1;
  localparam int KEY_FEW = 2;
  localparam int KEY_EXTREMES = 3;

  localparam int QUERY_RANDOM = 0;
  localparam int QUERY_MAX = 1;
  localparam int QUERY_MIN = 2;

  // generator salts
  localparam int SALT_KEY = 1;
  localparam int SALT_PATTERN = 2;
  localparam int SALT_QUERY = 3;
  localparam int SALT_INDEX = 4;
  localparam int SALT_KEY_ERROR = 5;
  localparam int SALT_INDEX_ERROR = 6;
  localparam int SALT_BACKGROUND = 7;
  localparam int SALT_ERROR_BEATS = 8;

  class head_case;
    string name;
    int key_mode;
    int query_mode;
    int shift;
    longint unsigned seed;
    int bad_index;
    int index_error;
    int key_error;
    longint unsigned key_base;
    longint unsigned index_base;
  endclass

  // Generator state of the head being served; set by use_case
  longint unsigned gen_seed;
  int gen_key_mode;
  int gen_query_mode;
  int gen_bad_index;
  int gen_index_error;
  int gen_key_error;
  longint unsigned gen_key_base;
  longint unsigned gen_index_base;

  function automatic void use_case(head_case c);
    gen_seed = c.seed;
    gen_key_mode = c.key_mode;
    gen_query_mode = c.query_mode;
    gen_bad_index = c.bad_index;
    gen_index_error = c.index_error;
    gen_key_error = c.key_error;
    gen_key_base = c.key_base;
    gen_index_base = c.index_base;
  endfunction

  function automatic longint unsigned mix64(longint unsigned x);
    longint unsigned z;
    x = x + 64'h9E37_79B9_7F4A_7C15;
    z = x;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic longint unsigned hash(int salt, longint unsigned n);
    return mix64(gen_seed ^ (longint'(salt) << 56) ^ n);
  endfunction

  // Parse one line of a case file; returns 0 for a blank or comment line
  function automatic int parse_case(string line, output head_case c, output string problem);
    string name;
    string key_mode;
    string query_mode;
    int shift;
    longint unsigned seed;
    int bad_index;
    int index_error;
    int key_error;
    longint unsigned key_base;
    longint unsigned index_base;
    int fields;
    problem = "";
    c = null;
    if (line.len() == 0 || line[0] == "#" || line[0] == "\n" || line[0] == " ")
      return 0;
    fields = $sscanf(line, "%s %s %s %d %h %d %d %d %h %h", name, key_mode, query_mode, shift, seed,
                     bad_index, index_error, key_error, key_base, index_base);
    if (fields != 10) begin
      problem = $sformatf("expected 10 fields, found %0d", fields);
      return -1;
    end
    c = new;
    c.name = name;
    c.shift = shift;
    c.seed = seed;
    c.bad_index = bad_index;
    c.index_error = index_error;
    c.key_error = key_error;
    c.key_base = key_base;
    c.index_base = index_base;
    case (key_mode)
      "random": c.key_mode = KEY_RANDOM;
      "equal": c.key_mode = KEY_EQUAL;
      "few": c.key_mode = KEY_FEW;
      "extremes": c.key_mode = KEY_EXTREMES;
      default: problem = {"unknown key mode ", key_mode};
    endcase
    case (query_mode)
      "random": c.query_mode = QUERY_RANDOM;
      "max": c.query_mode = QUERY_MAX;
      "min": c.query_mode = QUERY_MIN;
      default: problem = {"unknown query mode ", query_mode};
    endcase
    if (shift < 0 || shift > 15)
      problem = "shift out of range";
    if (key_base[6:0] != 0 || key_base >= (64'd1 << 40) - KEY_BYTES)
      problem = "key base not 128-byte aligned or out of range";
    if (index_base[4:0] != 0 || index_base >= (64'd1 << 40) - INDEX_BYTES)
      problem = "index base not 32-byte aligned or out of range";
    if (key_base < index_base + INDEX_BYTES && index_base < key_base + KEY_BYTES)
      problem = "key and index regions overlap";
    return problem == "" ? 1 : -1;
  endfunction

  // Memory regions
  function automatic bit in_key_region(longint unsigned address);
    return address >= gen_key_base && address - gen_key_base < KEY_BYTES;
  endfunction

  function automatic bit in_index_region(longint unsigned address);
    return address >= gen_index_base && address - gen_index_base < INDEX_BYTES;
  endfunction

  function automatic longint unsigned level_start(int level);
    return 64'd2048 * ((64'd1 << level) - 1);
  endfunction

  function automatic int index_level(longint unsigned offset);
    for (int level = 0; level < 7; level++)
      if (offset < level_start(level + 1))
        return level;
    return 7;
  endfunction

  // Index table entry j of a level: well formed unless the case asks for bad entries
  function automatic logic [31:0] index_entry(int level, longint unsigned chunk);
    int span_bits;
    longint unsigned h;
    logic [31:0] entry;
    int variant;
    span_bits = 7 - level;
    h = hash(SALT_INDEX, (longint'(level) << 32) | chunk);
    entry = 32'((chunk << span_bits) | (h & ((64'd1 << span_bits) - 1)));
    if (int'(h[31:16]) < gen_bad_index) begin
      variant = int'(h[33:32]);
      if (variant == 1 || variant == 2)
        entry = entry ^ (32'd1 << (span_bits + int'(h[47:34] % (9 + level))));
      if (variant != 1)
        entry[31:16] = h[63:48] | 16'd1;
    end
    return entry;
  endfunction

  function automatic bit entry_well_formed(logic [31:0] entry, int level, longint unsigned chunk);
    return entry[31:16] == 16'd0 && (longint'(entry[15:0]) >> (7 - level)) == chunk;
  endfunction

  // Keys are random, one key shared by every token (all scores tie), one of four keys chosen
  // by token (many ties), or a quarter of the tokens all +127 and a quarter all -128 (saturation)
  function automatic longint unsigned key_word(longint unsigned token, int word);
    longint unsigned pattern;
    case (gen_key_mode)
      KEY_EQUAL: return hash(SALT_KEY, longint'(word));
      KEY_FEW: begin
        pattern = hash(SALT_PATTERN, token) & 3;
        return hash(SALT_KEY, (pattern << 4) + longint'(word));
      end
      KEY_EXTREMES: begin
        pattern = hash(SALT_PATTERN, token) & 3;
        if (pattern == 0)
          return 64'h7F7F_7F7F_7F7F_7F7F;
        if (pattern == 1)
          return 64'h8080_8080_8080_8080;
        return hash(SALT_KEY, (token << 4) + longint'(word));
      end
      default: return hash(SALT_KEY, (token << 4) + longint'(word));
    endcase
  endfunction

  function automatic logic [7:0] key_byte(longint unsigned token, int element);
    return 8'(key_word(token, element >> 3) >> (8 * (element & 7)));
  endfunction

  function automatic logic [7:0] query_byte(int element);
    case (gen_query_mode)
      QUERY_MAX: return 8'h7F;
      QUERY_MIN: return 8'h80;
      default: return 8'(hash(SALT_QUERY, longint'(element >> 3)) >> (8 * (element & 7)));
    endcase
  endfunction

  function automatic logic [7:0] mem_byte(longint unsigned address);
    longint unsigned offset;
    int level;
    longint unsigned chunk;
    logic [31:0] entry;
    if (in_key_region(address)) begin
      offset = address - gen_key_base;
      return key_byte(offset >> 7, int'(offset & 127));
    end
    if (in_index_region(address)) begin
      offset = address - gen_index_base;
      level = index_level(offset);
      chunk = (offset - level_start(level)) >> 2;
      entry = index_entry(level, chunk);
      return 8'(entry >> (8 * (offset & 3)));
    end
    return 8'(hash(SALT_BACKGROUND, address));
  endfunction

  // Error responses: keyed by token in the key region and by 8-byte pair in the index region
  function automatic bit error_at(longint unsigned address);
    if (in_key_region(address))
      return int'(hash(SALT_KEY_ERROR, (address - gen_key_base) >> 7) & 65535) < gen_key_error;
    if (in_index_region(address))
      return int'(hash(SALT_INDEX_ERROR, (address - gen_index_base) >> 3) & 65535) < gen_index_error;
    return 1'b0;
  endfunction

  // Beats of a failing key read that carry the error response (never none)
  function automatic logic [3:0] error_beats(longint unsigned address);
    longint unsigned h;
    h = hash(SALT_ERROR_BEATS, address);
    if (h[3:0] == 4'd0)
      return 4'd1 << h[5:4];
    return h[3:0];
  endfunction

  function automatic logic [31:0] memory_word(longint unsigned address);
    logic [31:0] word;
    longint unsigned offset;
    int level;
    if (address[1:0] == 2'd0 && in_key_region(address) && in_key_region(address + 3)) begin
      offset = address - gen_key_base;
      return 32'(key_word(offset >> 7, int'((offset & 127) >> 3)) >> (8 * (offset & 4)));
    end
    if (address[1:0] == 2'd0 && in_index_region(address)) begin
      offset = address - gen_index_base;
      level = index_level(offset);
      return index_entry(level, (offset - level_start(level)) >> 2);
    end
    for (int lane = 0; lane < 4; lane++)
      word[8 * lane +: 8] = mem_byte(address + longint'(lane));
    return word;
  endfunction

  function automatic logic [255:0] memory_block(longint unsigned address);
    logic [255:0] data;
    longint unsigned block;
    block = address & ~64'd31;
    for (int lane = 0; lane < 8; lane++)
      data[32 * lane +: 32] = memory_word(block + 4 * longint'(lane));
    return data;
  endfunction

  function automatic int saturate16(int value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  // Reference search results
  int unsigned expect_tokens[256];
  bit expect_index_error;
  bit expect_read_error;
  int unsigned expect_index_reads[longint unsigned];
  int unsigned expect_key_reads[longint unsigned];

  int query_values[128];

  function automatic int key_score(longint unsigned token, int shift);
    longint unsigned word;
    int dot;
    dot = 0;
    for (int w = 0; w < 16; w++) begin
      word = key_word(token, w);
      for (int b = 0; b < 8; b++)
        dot += query_values[8 * w + b] * int'(signed'(word[8 * b +: 8]));
    end
    return saturate16(dot >>> shift);
  endfunction

  function automatic void search(head_case c, int shift);
    longint unsigned survivor[256];
    longint unsigned candidate[512];
    longint unsigned token[512];
    int score[512];
    int order[512];
    longint unsigned address;
    logic [31:0] entry;
    int moving;
    int slot;

    use_case(c);
    for (int element = 0; element < 128; element++)
      query_values[element] = int'(signed'(query_byte(element)));
    expect_index_error = 1'b0;
    expect_read_error = 1'b0;
    expect_index_reads.delete();
    expect_key_reads.delete();
    for (int s = 0; s < 256; s++)
      survivor[s] = longint'(s);

    for (int level = 0; level < 8; level++) begin

      // expand survivors and fetch representative tokens
      for (int s = 0; s < 256; s++) begin
        for (int k = 0; k < 2; k++) begin
          candidate[2 * s + k] = 2 * survivor[s] + longint'(k);
          token[2 * s + k] = candidate[2 * s + k];
        end
        if (level < 7) begin
          address = c.index_base + level_start(level) + 8 * survivor[s];
          if (expect_index_reads.exists(address))
            expect_index_reads[address] += 1;
          else
            expect_index_reads[address] = 1;
          if (error_at(address))
            expect_read_error = 1'b1;
          for (int k = 0; k < 2; k++) begin
            entry = memory_word(address + 4 * longint'(k));
            if (!entry_well_formed(entry, level, candidate[2 * s + k]))
              expect_index_error = 1'b1;
            token[2 * s + k] = longint'(entry[15:0]);
          end
        end
      end

      // score every candidate
      for (int n = 0; n < 512; n++) begin
        address = c.key_base + 128 * token[n];
        if (expect_key_reads.exists(address))
          expect_key_reads[address] += 1;
        else
          expect_key_reads[address] = 1;
        if (error_at(address))
          expect_read_error = 1'b1;
        score[n] = key_score(token[n], shift);
      end

      // order by score, then by candidate number
      for (int n = 0; n < 512; n++) begin
        moving = n;
        slot = n;
        while (slot > 0 && (score[moving] > score[order[slot - 1]] ||
               (score[moving] == score[order[slot - 1]] && candidate[moving] < candidate[order[slot - 1]]))) begin
          order[slot] = order[slot - 1];
          slot--;
        end
        order[slot] = moving;
      end
      for (int s = 0; s < 256; s++)
        survivor[s] = candidate[order[s]];
    end

    for (int s = 0; s < 256; s++)
      expect_tokens[s] = 32'(survivor[s]);
  endfunction

  // Whether two SHIFT values keep different candidates in round 1 of a head. It switches the
  // memory generator to the case, so call it only while no read is outstanding.
  function automatic bit round_one_differs(head_case c, int shift_a, int shift_b);
    int score[2][512];
    int shifts[2];
    longint unsigned token;
    int ahead;
    bit kept[2][512];

    use_case(c);
    for (int element = 0; element < 128; element++)
      query_values[element] = int'(signed'(query_byte(element)));
    shifts = '{shift_a, shift_b};
    for (int n = 0; n < 512; n++) begin
      token = longint'(memory_word(c.index_base + 4 * longint'(n)) & 32'h0000_FFFF);
      for (int k = 0; k < 2; k++)
        score[k][n] = key_score(token, shifts[k]);
    end

    // rank every candidate by score, then by candidate number
    for (int k = 0; k < 2; k++)
      for (int n = 0; n < 512; n++) begin
        ahead = 0;
        for (int m = 0; m < 512; m++)
          if (score[k][m] > score[k][n] || (score[k][m] == score[k][n] && m < n))
            ahead++;
        kept[k][n] = ahead < 256;
      end
    for (int n = 0; n < 512; n++)
      if (kept[0][n] != kept[1][n])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic string expect_line(head_case c, int head, int shift);
    string line;
    line = $sformatf("EXPECT case=%s head=%0d shift=%0d status=%0d tokens=", c.name, head, shift,
                     {expect_read_error, expect_index_error, 1'b0});
    for (int s = 0; s < 256; s++)
      if (s == 0)
        line = {line, $sformatf("%0d", expect_tokens[s])};
      else
        line = {line, $sformatf(",%0d", expect_tokens[s])};
    return line;
  endfunction

endpackage
