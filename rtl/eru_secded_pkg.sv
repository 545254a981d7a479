// SEC-DED encode and correct functions for the key and context words.
package eru_secded_pkg;

  import eru_pkg::*;

  // CODE SIZES
  localparam int KEY_CHECK_W = 7;
  localparam int CTX_CHECK_W = 6;
  localparam int KEY_LAST_POSITION = KEY_DATA_W + KEY_CHECK_W;
  localparam int CTX_LAST_POSITION = CTX_DATA_W + CTX_CHECK_W;

  typedef struct packed {
    logic                  uncorrectable;
    logic [KEY_DATA_W-1:0] data;
  } key_result_t;

  typedef struct packed {
    logic                  uncorrectable;
    logic [CTX_DATA_W-1:0] data;
  } ctx_result_t;

  // HAMMING POSITIONS
  // Extended Hamming code as in Kemnitz, Test und Verlässlichkeit, H4, section 4.7. Data bit j
  // takes the j-th position from 3 up that is not a power of two.
  function automatic int unsigned data_position(input int unsigned index);
    int unsigned position;
    position = index + 1;
    for (int i = 0; i < 8; i++) begin
      if (position >= (32'd1 << i)) begin
        position = position + 1;
      end
    end
    return position;
  endfunction

  function automatic logic [KEY_DATA_W-1:0][KEY_CHECK_W-1:0] key_positions();
    logic [KEY_DATA_W-1:0][KEY_CHECK_W-1:0] positions;
    for (int j = 0; j < KEY_DATA_W; j++) begin
      positions[j] = KEY_CHECK_W'(data_position(j));
    end
    return positions;
  endfunction

  function automatic logic [CTX_DATA_W-1:0][CTX_CHECK_W-1:0] ctx_positions();
    logic [CTX_DATA_W-1:0][CTX_CHECK_W-1:0] positions;
    for (int j = 0; j < CTX_DATA_W; j++) begin
      positions[j] = CTX_CHECK_W'(data_position(j));
    end
    return positions;
  endfunction

  localparam logic [KEY_DATA_W-1:0][KEY_CHECK_W-1:0] KEY_POSITION = key_positions();
  localparam logic [CTX_DATA_W-1:0][CTX_CHECK_W-1:0] CTX_POSITION = ctx_positions();

  // CHECK BITS
  // Check bit i covers the data bits whose position has bit i set.
  function automatic logic [KEY_CHECK_W-1:0] key_check_bits(input logic [KEY_DATA_W-1:0] data);
    logic [KEY_CHECK_W-1:0] check;
    for (int i = 0; i < KEY_CHECK_W; i++) begin
      check[i] = 1'b0;
      for (int j = 0; j < KEY_DATA_W; j++) begin
        if (KEY_POSITION[j][i]) begin
          check[i] = check[i] ^ data[j];
        end
      end
    end
    return check;
  endfunction

  function automatic logic [CTX_CHECK_W-1:0] ctx_check_bits(input logic [CTX_DATA_W-1:0] data);
    logic [CTX_CHECK_W-1:0] check;
    for (int i = 0; i < CTX_CHECK_W; i++) begin
      check[i] = 1'b0;
      for (int j = 0; j < CTX_DATA_W; j++) begin
        if (CTX_POSITION[j][i]) begin
          check[i] = check[i] ^ data[j];
        end
      end
    end
    return check;
  endfunction

  // ENCODE
  // A stored word is {parity, check bits, data} with even parity over all of it.
  function automatic logic [KEY_WORD_W-1:0] key_encode(input logic [KEY_DATA_W-1:0] data);
    logic [KEY_CHECK_W-1:0] check;
    check = key_check_bits(data);
    return {^{check, data}, check, data};
  endfunction

  function automatic logic [CTX_WORD_W-1:0] ctx_encode(input logic [CTX_DATA_W-1:0] data);
    logic [CTX_CHECK_W-1:0] check;
    check = ctx_check_bits(data);
    return {^{check, data}, check, data};
  endfunction

  // CORRECT
  // An odd word with its syndrome beyond the last position, or an even word with a
  // syndrome, is uncorrectable. Syndrome 0 of an odd word names the parity bit.
  function automatic key_result_t key_correct(input logic [KEY_WORD_W-1:0] word);
    logic [KEY_CHECK_W-1:0] syndrome;
    logic                   odd;
    key_result_t            result;
    syndrome = word[KEY_WORD_W-2 -: KEY_CHECK_W] ^ key_check_bits(word[KEY_DATA_W-1:0]);
    odd = ^word;
    for (int j = 0; j < KEY_DATA_W; j++) begin
      result.data[j] = word[j] ^ (odd & (syndrome == KEY_POSITION[j]));
    end
    if (odd) begin
      result.uncorrectable = syndrome > KEY_CHECK_W'(KEY_LAST_POSITION);
    end else begin
      result.uncorrectable = syndrome != '0;
    end
    return result;
  endfunction

  function automatic ctx_result_t ctx_correct(input logic [CTX_WORD_W-1:0] word);
    logic [CTX_CHECK_W-1:0] syndrome;
    logic                   odd;
    ctx_result_t            result;
    syndrome = word[CTX_WORD_W-2 -: CTX_CHECK_W] ^ ctx_check_bits(word[CTX_DATA_W-1:0]);
    odd = ^word;
    for (int j = 0; j < CTX_DATA_W; j++) begin
      result.data[j] = word[j] ^ (odd & (syndrome == CTX_POSITION[j]));
    end
    if (odd) begin
      result.uncorrectable = syndrome > CTX_CHECK_W'(CTX_LAST_POSITION);
    end else begin
      result.uncorrectable = syndrome != '0;
    end
    return result;
  endfunction

endpackage
