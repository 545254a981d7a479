package eru_model_pkg;

  // SIZES
  localparam int BUCKETS = 512;
  localparam int WAYS = 4;
  localparam int KEY_WORDS = BUCKETS * WAYS;
  localparam int CONTEXTS = 2048;
  localparam int KEY_DATA_BITS = 100;
  localparam int KEY_CHECK_BITS = 7;
  localparam int CTX_DATA_BITS = 32;
  localparam int CTX_CHECK_BITS = 6;
  localparam int MAX_FRAME_BYTES = 16383;

  // REASON CODES
  localparam bit [3:0] REASON_NONE = 4'd0;
  localparam bit [3:0] REASON_UNKNOWN_SESSION = 4'd1;
  localparam bit [3:0] REASON_NOT_IP = 4'd2;
  localparam bit [3:0] REASON_MTU = 4'd3;
  localparam bit [3:0] REASON_FIXED_FIELD = 4'd4;
  localparam bit [3:0] REASON_TOO_SHORT = 4'd5;
  localparam bit [3:0] REASON_TABLE_ERROR = 4'd6;
  localparam bit [3:0] REASON_DISABLED = 4'd7;

  // COMMAND OPCODES
  localparam bit [1:0] OP_KEY_WRITE = 2'd0;
  localparam bit [1:0] OP_KEY_READ = 2'd1;
  localparam bit [1:0] OP_CTX_WRITE = 2'd2;
  localparam bit [1:0] OP_CTX_READ = 2'd3;

  // Table words replaced by one command, used to look at the table before or after it.
  typedef struct packed {
    bit           valid;
    bit           is_key;
    bit [10:0]    index;         // key: bucket * 4 + way, context: context index
    bit [107:0]   key_word;
    bit [155:0]   ctx_words;     // word k in bits 39k+38:39k
  } overlay_t;

  localparam overlay_t NO_OVERLAY = '0;

  class frame_in;
    bit          dir;            // 0 upstream, 1 downstream
    bit [10:0]   ctx;
    byte unsigned data[$];
    int          id;
    string       note;
  endclass

  class frame_result;
    byte unsigned data[$];
    bit          host;
    bit [3:0]    reason;
    bit [10:0]   ctx;

    function bit same(frame_result other);
      if (other.host != host || other.reason != reason || other.ctx != ctx) return 0;
      if (other.data.size() != data.size()) return 0;
      foreach (data[i]) if (data[i] != other.data[i]) return 0;
      return 1;
    endfunction
  endclass

  // CRC-32 BUCKET
  function automatic bit [31:0] key_crc(bit [47:0] mac, bit [15:0] session, bit [11:0] outer_vid,
                                        bit [11:0] inner_vid);
    bit [87:0] message;
    bit [31:0] crc;
    bit feedback;
    message = {mac, session, outer_vid, inner_vid};
    crc = 32'hFFFF_FFFF;
    for (int i = 87; i >= 0; i--) begin
      feedback = crc[31] ^ message[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc ^= 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  function automatic bit [8:0] key_bucket(bit [47:0] mac, bit [15:0] session, bit [11:0] outer_vid,
                                          bit [11:0] inner_vid);
    bit [31:0] crc;
    crc = key_crc(mac, session, outer_vid, inner_vid);
    return crc[8:0];
  endfunction

  // SEC-DED CODES
  function automatic bit is_power_of_two(int value);
    return value > 0 && (value & (value - 1)) == 0;
  endfunction

  // Check bits of k data bits: XOR of the Hamming positions of the data bits that are 1.
  function automatic bit [7:0] hamming_checks(bit [127:0] data, int k, int r);
    bit [7:0] checks;
    int d;
    checks = '0;
    d = 0;
    for (int position = 1; position <= k + r; position++) begin
      if (!is_power_of_two(position)) begin
        if (data[d]) checks ^= 8'(position);
        d++;
      end
    end
    return checks;
  endfunction

  function automatic bit [127:0] secded_encode(bit [127:0] data, int k, int r);
    bit [127:0] word;
    bit [7:0] checks;
    bit parity;
    checks = hamming_checks(data, k, r);
    word = '0;
    parity = 0;
    for (int i = 0; i < k; i++) begin
      word[i] = data[i];
      parity ^= data[i];
    end
    for (int i = 0; i < r; i++) begin
      word[k + i] = checks[i];
      parity ^= checks[i];
    end
    word[k + r] = parity;
    return word;
  endfunction

  // Data bit index of Hamming position s (s not a power of two).
  function automatic int data_index_of(int position);
    int powers;
    powers = 0;
    for (int p = 1; p <= position; p = p * 2) powers++;
    return position - powers - 1;
  endfunction

  // Returns 1 when the word is uncorrectable; data gets the corrected data bits.
  function automatic bit secded_decode(bit [127:0] word, int k, int r, output bit [127:0] data);
    bit [127:0] stored;
    bit [7:0] syndrome;
    bit [7:0] stored_checks;
    bit parity;
    stored = '0;
    for (int i = 0; i < k; i++) stored[i] = word[i];
    stored_checks = '0;
    for (int i = 0; i < r; i++) stored_checks[i] = word[k + i];
    parity = 0;
    for (int i = 0; i <= k + r; i++) parity ^= word[i];
    syndrome = stored_checks ^ hamming_checks(stored, k, r);
    data = stored;
    if (!parity) return syndrome != 0;
    if (syndrome == 0) return 0;
    if (int'(syndrome) > k + r) return 1;
    if (!is_power_of_two(int'(syndrome))) data[data_index_of(int'(syndrome))] ^= 1'b1;
    return 0;
  endfunction

  function automatic bit [107:0] key_encode(bit [99:0] data);
    bit [127:0] word;
    word = secded_encode(128'(data), KEY_DATA_BITS, KEY_CHECK_BITS);
    return word[107:0];
  endfunction

  function automatic bit [38:0] ctx_encode(bit [31:0] data);
    bit [127:0] word;
    word = secded_encode(128'(data), CTX_DATA_BITS, CTX_CHECK_BITS);
    return word[38:0];
  endfunction

  function automatic bit key_decode(bit [107:0] word, output bit [99:0] data);
    bit [127:0] wide;
    bit bad;
    bad = secded_decode(128'(word), KEY_DATA_BITS, KEY_CHECK_BITS, wide);
    data = wide[99:0];
    return bad;
  endfunction

  function automatic bit ctx_decode(bit [38:0] word, output bit [31:0] data);
    bit [127:0] wide;
    bit bad;
    bad = secded_decode(128'(word), CTX_DATA_BITS, CTX_CHECK_BITS, wide);
    data = wide[31:0];
    return bad;
  endfunction

  // KEY AND CONTEXT FIELDS
  function automatic bit [99:0] key_data(bit [47:0] mac, bit [15:0] session, bit [11:0] outer_vid,
                                         bit [11:0] inner_vid, bit valid, bit [10:0] ctx_index);
    return {mac, session, outer_vid, inner_vid, valid, ctx_index};
  endfunction

  typedef struct packed {
    bit [47:0] peer_mac;
    bit [15:0] session;
    bit [1:0]  tag_count;
    bit        outer_tpid;
    bit [15:0] outer_tci;
    bit        inner_tpid;
    bit [15:0] inner_tci;
    bit [13:0] mtu;
    bit [3:0]  action;
    bit [9:0]  reserved;
  } context_t;

  function automatic bit [127:0] ctx_data(context_t c);
    return 128'(c);
  endfunction

  // FRAME PROCESSING
  typedef struct {
    int        length;
    int        tags;
    bit [15:0] tci [2];
    bit [15:0] ether_type;
    bit        fixed_bad;
    bit        not_ip;
    bit        ipv6;
    int        l3_start;
    int        required;
    bit [16:0] l3_length;
    bit [47:0] src_mac;
    bit [15:0] session;
  } parse_t;

  function automatic byte unsigned byte_at(const ref byte unsigned data[$], input int offset);
    if (offset < data.size()) return data[offset];
    return 8'h00;
  endfunction

  function automatic bit [15:0] half_at(const ref byte unsigned data[$], input int offset);
    return {byte_at(data, offset), byte_at(data, offset + 1)};
  endfunction

  function automatic parse_t parse_frame(bit dir, const ref byte unsigned data[$]);
    parse_t p;
    bit [15:0] protocol;
    int pppoe;
    p.length = data.size();
    p.tags = 0;
    p.tci[0] = '0;
    p.tci[1] = '0;
    p.ether_type = half_at(data, 12);
    while (p.tags < 2 && (p.ether_type == 16'h8100 || p.ether_type == 16'h88A8)) begin
      p.tci[p.tags] = half_at(data, 14 + 4 * p.tags);
      p.tags++;
      p.ether_type = half_at(data, 12 + 4 * p.tags);
    end
    p.required = 14 + 4 * p.tags;
    p.fixed_bad = 0;
    p.not_ip = 0;
    p.ipv6 = 0;
    p.l3_start = 14 + 4 * p.tags;
    p.session = '0;
    p.src_mac = '0;
    for (int i = 0; i < 6; i++) p.src_mac = {p.src_mac[39:0], byte_at(data, 6 + i)};
    if (!dir) begin
      pppoe = 14 + 4 * p.tags;
      if (p.ether_type == 16'h8864) begin
        p.required = pppoe + 8;
        p.fixed_bad = byte_at(data, pppoe) != 8'h11 || byte_at(data, pppoe + 1) != 8'h00;
        p.session = half_at(data, pppoe + 2);
        protocol = half_at(data, pppoe + 6);
        p.l3_start = pppoe + 8;
        if (protocol == 16'h0021) p.ipv6 = 0;
        else if (protocol == 16'h0057) p.ipv6 = 1;
        else p.not_ip = 1;
      end else begin
        p.fixed_bad = 1;
        p.not_ip = 1;
      end
    end else begin
      if (p.ether_type == 16'h0800) p.ipv6 = 0;
      else if (p.ether_type == 16'h86DD) p.ipv6 = 1;
      else p.not_ip = 1;
    end
    if (!p.not_ip) p.required = p.l3_start + (p.ipv6 ? 6 : 4);
    if (p.ipv6) p.l3_length = 17'(half_at(data, p.l3_start + 4)) + 17'd40;
    else p.l3_length = 17'(half_at(data, p.l3_start + 2));
    return p;
  endfunction

  function automatic void push_half(ref byte unsigned data[$], input bit [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic overlay_t key_write_overlay(int address, bit [107:0] word);
    overlay_t overlay;
    overlay = '0;
    overlay.valid = 1;
    overlay.is_key = 1;
    overlay.index = 11'(address);
    overlay.key_word = word;
    return overlay;
  endfunction

  function automatic overlay_t ctx_write_overlay(int index, bit [155:0] words);
    overlay_t overlay;
    overlay = '0;
    overlay.valid = 1;
    overlay.is_key = 0;
    overlay.index = 11'(index);
    overlay.ctx_words = words;
    return overlay;
  endfunction

  // TABLE STATE
  class table_model;
    bit [107:0] key_table [KEY_WORDS];  // bucket * 4 + way
    bit [38:0]  ctx_table [CONTEXTS][4];

    function void clear();
      foreach (key_table[i]) key_table[i] = '0;
      foreach (ctx_table[i, k]) ctx_table[i][k] = '0;
    endfunction

    function bit [107:0] key_word_at(int address, overlay_t overlay);
      if (overlay.valid && overlay.is_key && int'(overlay.index) == address) return overlay.key_word;
      return key_table[address];
    endfunction

    function bit [38:0] ctx_word_at(int index, int k, overlay_t overlay);
      if (overlay.valid && !overlay.is_key && int'(overlay.index) == index)
        return overlay.ctx_words[39 * k +: 39];
      return ctx_table[index][k];
    endfunction

    // Overlay that restores what the table holds now where a command writes.
    function overlay_t current_overlay(overlay_t change);
      overlay_t overlay;
      overlay = change;
      if (change.is_key) overlay.key_word = key_table[change.index];
      else for (int k = 0; k < 4; k++) overlay.ctx_words[39 * k +: 39] = ctx_table[change.index][k];
      return overlay;
    endfunction

    function void apply(overlay_t change);
      if (!change.valid) return;
      if (change.is_key) key_table[change.index] = change.key_word;
      else for (int k = 0; k < 4; k++) ctx_table[change.index][k] = change.ctx_words[39 * k +: 39];
    endfunction

    // Looks the frame up in the table with an optional command overlaid and builds the output frame.
    function frame_result process_frame(frame_in frame, overlay_t overlay);
      frame_result result;
      parse_t p;
      bit [3:0] reason;
      bit [10:0] ctx_index;
      bit [127:0] context_bits;
      context_t c;
      bit [99:0] key;
      bit [31:0] word_data;
      bit [8:0] bucket;
      bit hit;
      bit bad;
      int tag_out;

      result = new();
      p = parse_frame(frame.dir, frame.data);
      reason = REASON_NONE;
      ctx_index = frame.dir ? frame.ctx : 11'd0;
      context_bits = '0;

      if (p.length < p.required) reason = REASON_TOO_SHORT;
      else if (!frame.dir && p.fixed_bad) reason = REASON_FIXED_FIELD;
      else if (p.not_ip) reason = REASON_NOT_IP;

      // key lookup
      if (reason == REASON_NONE && !frame.dir) begin
        bucket = key_bucket(p.src_mac, p.session, p.tags >= 1 ? p.tci[0][11:0] : 12'd0,
                            p.tags >= 2 ? p.tci[1][11:0] : 12'd0);
        hit = 0;
        bad = 0;
        for (int way = 0; way < WAYS; way++) begin
          if (key_decode(key_word_at(int'(bucket) * WAYS + way, overlay), key)) bad = 1;
          else if (!hit && key[11] && key[99:52] == p.src_mac && key[51:36] == p.session
                   && key[35:24] == (p.tags >= 1 ? p.tci[0][11:0] : 12'd0)
                   && key[23:12] == (p.tags >= 2 ? p.tci[1][11:0] : 12'd0)) begin
            hit = 1;
            ctx_index = key[10:0];
          end
        end
        if (bad) reason = REASON_TABLE_ERROR;
        else if (!hit) reason = REASON_UNKNOWN_SESSION;
      end

      // context lookup
      if (reason == REASON_NONE) begin
        bad = 0;
        for (int k = 0; k < 4; k++) begin
          if (ctx_decode(ctx_word_at(int'(ctx_index), k, overlay), word_data)) bad = 1;
          context_bits[32 * k +: 32] = word_data;
        end
        c = context_t'(context_bits);
        if (bad) reason = REASON_TABLE_ERROR;
        else if (!c.action[0]) reason = REASON_DISABLED;
        else if (frame.dir && p.l3_length > 17'(c.mtu)) reason = REASON_MTU;
      end

      result.reason = reason;
      result.host = reason != REASON_NONE;
      if (result.host) begin
        result.ctx = frame.dir ? frame.ctx : 11'd0;
        result.data = frame.data;
        return result;
      end
      result.ctx = ctx_index;

      if (!frame.dir) begin
        for (int i = 0; i < 12; i++) result.data.push_back(frame.data[i]);
        if (c.action[1]) for (int i = 12; i < 12 + 4 * p.tags; i++) result.data.push_back(frame.data[i]);
        push_half(result.data, p.ipv6 ? 16'h86DD : 16'h0800);
      end else begin
        for (int i = 0; i < 6; i++) result.data.push_back(c.peer_mac[47 - 8 * i -: 8]);
        for (int i = 6; i < 12; i++) result.data.push_back(frame.data[i]);
        tag_out = c.tag_count == 2'd3 ? 2 : int'(c.tag_count);
        if (tag_out >= 1) begin
          push_half(result.data, c.outer_tpid ? 16'h88A8 : 16'h8100);
          push_half(result.data, c.outer_tci);
        end
        if (tag_out >= 2) begin
          push_half(result.data, c.inner_tpid ? 16'h88A8 : 16'h8100);
          push_half(result.data, c.inner_tci);
        end
        push_half(result.data, 16'h8864);
        result.data.push_back(8'h11);
        result.data.push_back(8'h00);
        push_half(result.data, c.session);
        push_half(result.data, 16'(p.l3_length + 17'd2));
        push_half(result.data, p.ipv6 ? 16'h0057 : 16'h0021);
      end
      for (int i = p.l3_start; i < p.length; i++) result.data.push_back(frame.data[i]);
      return result;
    endfunction
  endclass

  // SELF-TEST
  // Returns the number of failed checks and prints each.
  function automatic int self_test(int seed);
    int failures;
    bit [31:0] crc;
    bit [127:0] data;
    bit [127:0] word;
    bit [127:0] corrupt;
    bit [127:0] decoded;
    bit [511:0] reached;
    int count;
    int k;
    int r;
    failures = 0;

    crc = key_crc('0, '0, '0, '0);
    if (crc != 32'hC872_1E29 || crc[8:0] != 9'd41) begin
      $display("ERROR: model self-test: CRC of the zero message %08h, expected c8721e29 (bucket 41)", crc);
      failures++;
    end
    crc = key_crc(48'h02_00_00_00_00_01, 16'h1234, 12'd100, 12'd200);
    if (crc != 32'h6A15_1D04 || crc[8:0] != 9'd260) begin
      $display("ERROR: model self-test: CRC of the example key %08h, expected 6a151d04 (bucket 260)", crc);
      failures++;
    end

    // every bucket reachable by session ID alone
    reached = '0;
    for (int s = 0; s < 65536; s++) reached[key_bucket(48'h02_00_00_00_00_01, 16'(s), 12'd100, 12'd200)] = 1'b1;
    count = $countones(reached);
    if (count != BUCKETS) begin
      $display("ERROR: model self-test: session IDs reach %0d buckets, expected 512", count);
      failures++;
    end

    // data positions
    if (data_index_of(3) != 0 || data_index_of(5) != 1 || data_index_of(6) != 2 || data_index_of(7) != 3
        || data_index_of(9) != 4) begin
      $display("ERROR: model self-test: data bit positions differ from 3, 5, 6, 7, 9");
      failures++;
    end
    if (key_encode('0) != '0 || ctx_encode('0) != '0) begin
      $display("ERROR: model self-test: the zero word is not a codeword");
      failures++;
    end
    // single data bit: q_i is the data bit where its position has bit i set
    word = 128'(key_encode(100'd1 << 4));
    if (word[107:100] != {1'b1, 7'b000_1001}) begin
      $display("ERROR: model self-test: check bits of d_4 are %02h, expected position 9 and parity", word[107:100]);
      failures++;
    end

    for (int code = 0; code < 2; code++) begin
      k = code == 0 ? KEY_DATA_BITS : CTX_DATA_BITS;
      r = code == 0 ? KEY_CHECK_BITS : CTX_CHECK_BITS;
      for (int trial = 0; trial < 4; trial++) begin
        data = {$urandom(), $urandom(), $urandom(), $urandom()};
        for (int i = k; i < 128; i++) data[i] = 0;
        word = secded_encode(data, k, r);
        if (secded_decode(word, k, r, decoded) || decoded != data) begin
          $display("ERROR: model self-test: clean word not decoded (k=%0d)", k);
          failures++;
        end
        count = 0;
        for (int i = 0; i <= k + r; i++) count += int'(word[i]);
        if (count % 2 != 0) begin
          $display("ERROR: model self-test: codeword parity odd (k=%0d)", k);
          failures++;
        end
        for (int i = 0; i <= k + r; i++) begin
          corrupt = word;
          corrupt[i] ^= 1'b1;
          if (secded_decode(corrupt, k, r, decoded) || decoded != data) begin
            $display("ERROR: model self-test: single error at bit %0d not corrected (k=%0d)", i, k);
            failures++;
          end
          for (int j = i + 1; j <= k + r; j++) begin
            corrupt[j] ^= 1'b1;
            if (!secded_decode(corrupt, k, r, decoded)) begin
              $display("ERROR: model self-test: double error at bits %0d, %0d not detected (k=%0d)", i, j, k);
              failures++;
            end
            corrupt[j] ^= 1'b1;
          end
        end
      end
      // odd parity with a syndrome past the last position
      word = '0;
      for (int i = 0; i < r; i++) word[k + i] = 1'b1;
      word[k + r] = r % 2 == 0;
      if (!secded_decode(word, k, r, decoded)) begin
        $display("ERROR: model self-test: syndrome past position %0d accepted (k=%0d)", k + r, k);
        failures++;
      end
    end
    return failures;
  endfunction

endpackage
