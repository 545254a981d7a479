// Key lookup: read of the bucket's four ways, SEC-DED correction and compare.
module eru_key_lookup
  import eru_pkg::*;
  import eru_secded_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  advance,
  // verilator lint_off UNUSEDSIGNAL
  input  look_t                 in_look,       // its results are not yet filled
  // verilator lint_on UNUSEDSIGNAL
  output look_t                 out_look,

  // TABLE ACCESS
  input  logic                  init_active,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [10:0]           init_addr,     // bits 7:0 address a key macro
  // verilator lint_on UNUSEDSIGNAL
  input  logic [1:0]            cmd_op,
  input  logic [1:0]            cmd_way,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [10:0]           cmd_index,     // a bucket in bits 8:0
  // verilator lint_on UNUSEDSIGNAL
  input  logic [KEY_WORD_W-1:0] key_wr_word,
  output logic                  key_rd_valid,
  output logic [KEY_WORD_W-1:0] key_rd_word
);

  localparam int WAYS = 4;
  localparam int KEY_FIELDS_W = 88;
  localparam int GROUP_W = 64;

  // The parser's fields lead look_t, with first and cmd on top. The bucket and the
  // lookup results follow and are carried only from where they are made.
  localparam int RESULT_W = BUCKET_W + 1 + 1 + CTX_INDEX_W + 1 + 4 * CTX_DATA_W;
  localparam int FRAME_W = $bits(look_t) - RESULT_W;
  localparam logic [FRAME_W-1:0] FRAME_RESET = {2'b11, (FRAME_W - 2)'(0)};

  // What leaves the compare stage: the key fields are not needed past it.
  typedef struct packed {
    logic                   first;
    logic                   cmd;
    logic                   dir;
    logic [CTX_INDEX_W-1:0] in_ctx;
    logic [1:0]             tag_count;
    logic                   too_short;
    logic                   fixed_bad;
    logic                   non_ip;
    logic                   ipv6;
    logic [16:0]            l3_length;
    logic                   key_hit;
    logic                   key_ecc_bad;
    logic [CTX_INDEX_W-1:0] ctx_index;
  } result_t;

  localparam int COMPARE_W = $bits(result_t);
  localparam logic [COMPARE_W-1:0] COMPARE_RESET = {2'b11, (COMPARE_W - 2)'(0)};

  // SRAM STAGE REQUESTS
  // The macros take the address straight from the hash register, so the macro's own
  // input latch is the address stage. A command hole acts as it enters the stage.
  logic                  lookup_read;
  logic                  command_read;
  logic                  command_write;
  logic                  read;
  logic                  read_row;
  logic [7:0]            address;
  logic [KEY_WORD_W-1:0] write_word;

  assign lookup_read = in_look.first & ~in_look.dir;
  assign command_read = in_look.cmd & (cmd_op == OP_KEY_READ);
  assign command_write = in_look.cmd & (cmd_op == OP_KEY_WRITE);
  assign read = advance & (lookup_read | command_read);
  assign read_row = in_look.cmd ? cmd_index[8] : in_look.bucket[8];
  assign write_word = init_active ? '0 : key_wr_word;

  always_comb begin
    if (init_active) begin
      address = init_addr[7:0];
    end else if (in_look.cmd) begin
      address = cmd_index[7:0];
    end else begin
      address = in_look.bucket[7:0];
    end
  end

  // KEY SRAMS
  // Way w sits in column w. Bucket bit 8 picks the macro, bits 7:0 the address.
  logic [WAYS-1:0][KEY_WORD_W-1:0] stage_word;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic       selected;
    logic [1:0] write;

    assign selected = advance & command_write & (cmd_way == 2'(way));
    assign write[0] = init_active | (selected & ~cmd_index[8]);
    assign write[1] = init_active | (selected & cmd_index[8]);

    eru_sram_key u_sram (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .advance    (advance),
      .read       (read),
      .read_row   (read_row),
      .write      (write),
      .address    (address),
      .write_word (write_word),
      .stage_word (stage_word[way])
    );
  end

  // PIPELINE REGISTERS
  // Stages: address (read issued), capture (words in the capture buffer), correct, compare.
  localparam int CORRECT_W = WAYS * KEY_DATA_W + WAYS;
  localparam int PIPE_W = 3 * FRAME_W + CORRECT_W + COMPARE_W;
  localparam logic [PIPE_W-1:0] PIPE_RESET = {FRAME_RESET, FRAME_RESET, FRAME_RESET, CORRECT_W'(0),
                                              COMPARE_RESET};

  logic [FRAME_W-1:0]              address_frame;
  logic [FRAME_W-1:0]              capture_frame;
  logic [FRAME_W-1:0]              correct_frame;
  logic [WAYS-1:0][KEY_DATA_W-1:0] correct_data_d;
  logic [WAYS-1:0][KEY_DATA_W-1:0] correct_data;
  logic [WAYS-1:0]                 correct_bad_d;
  logic [WAYS-1:0]                 correct_bad;
  result_t                         result_d;
  result_t                         result_q;
  logic [PIPE_W-1:0]               pipe_d;
  logic [PIPE_W-1:0]               pipe_q;
  logic                            stage_enable;

  assign pipe_d = {in_look[$bits(look_t)-1 -: FRAME_W], address_frame, capture_frame,
                   correct_data_d, correct_bad_d, result_d};
  assign {address_frame, capture_frame, correct_frame, correct_data, correct_bad, result_q} = pipe_q;
  assign stage_enable = advance | rst;

  for (genvar group = 0; group < (PIPE_W + GROUP_W - 1) / GROUP_W; group++) begin : g_group
    localparam int LOW = group * GROUP_W;
    localparam int WIDTH = (PIPE_W - LOW < GROUP_W) ? PIPE_W - LOW : GROUP_W;
    logic             gated_clk;
    logic [WIDTH-1:0] group_q;

    eru_icg u_gate (
      .clk     (clk),
      .en      (stage_enable),
      .test_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      group_q <= pipe_d[LOW +: WIDTH] & ~(PIPE_RESET[LOW +: WIDTH] & {WIDTH{rst}});
    end

    assign pipe_q[LOW +: WIDTH] = group_q;
  end

  // STAGE VIEWS
  // verilator lint_off UNUSEDSIGNAL
  look_t address_look;
  look_t correct_look;
  // verilator lint_on UNUSEDSIGNAL

  assign address_look = look_t'({address_frame, RESULT_W'(0)});
  assign correct_look = look_t'({correct_frame, RESULT_W'(0)});

  // CORRECT
  for (genvar way = 0; way < WAYS; way++) begin : g_correct
    key_result_t result;

    assign result = key_correct(stage_word[way]);
    assign correct_data_d[way] = result.data;
    assign correct_bad_d[way] = result.uncorrectable;
  end

  // COMPARE
  // A valid key matches on MAC, session and both VIDs. The lowest matching way wins.
  logic [KEY_FIELDS_W-1:0] frame_key;
  logic [WAYS-1:0]         match;
  logic [WAYS-1:0]         lowest_match;
  logic [CTX_INDEX_W-1:0]  match_index;
  logic                    upstream;

  assign frame_key = {correct_look.src_mac, correct_look.session, correct_look.outer_vid,
                      correct_look.inner_vid};

  for (genvar way = 0; way < WAYS; way++) begin : g_match
    assign match[way] = correct_data[way][11] & (correct_data[way][99:12] == frame_key);
  end

  assign lowest_match[0] = match[0];
  assign lowest_match[1] = match[1] & ~match[0];
  assign lowest_match[2] = match[2] & ~|match[1:0];
  assign lowest_match[3] = match[3] & ~|match[2:0];

  always_comb begin
    match_index = '0;
    for (int way = 0; way < WAYS; way++) begin
      match_index = match_index | ({CTX_INDEX_W{lowest_match[way]}} & correct_data[way][10:0]);
    end
  end

  assign upstream = correct_look.first & ~correct_look.dir;

  always_comb begin
    result_d.first = correct_look.first;
    result_d.cmd = correct_look.cmd;
    result_d.dir = correct_look.dir;
    result_d.in_ctx = correct_look.in_ctx;
    result_d.tag_count = correct_look.tag_count;
    result_d.too_short = correct_look.too_short;
    result_d.fixed_bad = correct_look.fixed_bad;
    result_d.non_ip = correct_look.non_ip;
    result_d.ipv6 = correct_look.ipv6;
    result_d.l3_length = correct_look.l3_length;
    result_d.key_hit = upstream & |match;
    result_d.key_ecc_bad = upstream & |correct_bad;
    result_d.ctx_index = correct_look.dir ? correct_look.in_ctx : match_index;
  end

  // COMMAND READ
  // The hole's words sit in the capture buffer from the edge at which it leaves the SRAM stage.
  always_ff @(posedge clk) begin
    if (rst) begin
      key_rd_valid <= 1'b0;
    end else begin
      key_rd_valid <= advance & address_look.cmd & (cmd_op == OP_KEY_READ);
    end
  end

  assign key_rd_word = stage_word[cmd_way];

  // OUTPUT
  // The key fields, the bucket and the context results leave as zero.
  always_comb begin
    out_look = '0;
    out_look.first = result_q.first;
    out_look.cmd = result_q.cmd;
    out_look.dir = result_q.dir;
    out_look.in_ctx = result_q.in_ctx;
    out_look.tag_count = result_q.tag_count;
    out_look.too_short = result_q.too_short;
    out_look.fixed_bad = result_q.fixed_bad;
    out_look.non_ip = result_q.non_ip;
    out_look.ipv6 = result_q.ipv6;
    out_look.l3_length = result_q.l3_length;
    out_look.key_hit = result_q.key_hit;
    out_look.key_ecc_bad = result_q.key_ecc_bad;
    out_look.ctx_index = result_q.ctx_index;
  end

endmodule
