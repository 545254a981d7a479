// Context lookup: read of the four context words and their SEC-DED correction.
module eru_ctx_lookup
  import eru_pkg::*;
  import eru_secded_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,
  input  logic                    advance,
  // verilator lint_off UNUSEDSIGNAL
  input  look_t                   in_look,       // its key fields, bucket and context are not used
  // verilator lint_on UNUSEDSIGNAL
  output look_t                   out_look,

  // SPILL CREDIT RETURN
  input  logic                    capture_eop,    // delay line slot beside the capture stage
  input  logic                    ahead_valid,    // delay line slot beside the correct stage
  input  logic                    ahead_spill_flag,
  output logic                    credit_return,

  // TABLE ACCESS
  input  logic                    init_active,
  input  logic [10:0]             init_addr,
  input  logic [1:0]              cmd_op,
  input  logic [10:0]             cmd_index,
  input  logic [4*CTX_WORD_W-1:0] ctx_wr_words,
  output logic                    ctx_rd_valid,
  output logic [4*CTX_WORD_W-1:0] ctx_rd_words,
  output logic                    cmd_done
);

  localparam int WORDS = 4;
  localparam int GROUP_W = 64;

  // Fields carried through the stages. The key fields and the bucket are not needed here.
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
  } carry_t;

  localparam int CARRY_W = $bits(carry_t);
  localparam logic [CARRY_W-1:0] CARRY_RESET = {2'b11, (CARRY_W - 2)'(0)};

  // SRAM STAGE REQUESTS
  // The macros take the address straight from the key lookup's output register, so the
  // macro's own input latch is the address stage. Only a frame with a context reads.
  logic                  has_context;
  logic                  command_read;
  logic                  command_write;
  logic                  read;
  logic                  write;
  logic [10:0]           address;
  carry_t                in_carry;

  assign has_context = in_look.first & (in_look.dir | in_look.key_hit);
  assign command_read = in_look.cmd & (cmd_op == OP_CTX_READ);
  assign command_write = in_look.cmd & (cmd_op == OP_CTX_WRITE);
  assign read = advance & (has_context | command_read);
  assign write = init_active | (advance & command_write);

  always_comb begin
    in_carry.first = in_look.first;
    in_carry.cmd = in_look.cmd;
    in_carry.dir = in_look.dir;
    in_carry.in_ctx = in_look.in_ctx;
    in_carry.tag_count = in_look.tag_count;
    in_carry.too_short = in_look.too_short;
    in_carry.fixed_bad = in_look.fixed_bad;
    in_carry.non_ip = in_look.non_ip;
    in_carry.ipv6 = in_look.ipv6;
    in_carry.l3_length = in_look.l3_length;
    in_carry.key_hit = in_look.key_hit;
    in_carry.key_ecc_bad = in_look.key_ecc_bad;
    in_carry.ctx_index = in_look.ctx_index;
  end

  always_comb begin
    if (init_active) begin
      address = init_addr;
    end else if (in_look.cmd) begin
      address = cmd_index;
    end else begin
      address = in_look.ctx_index;
    end
  end

  // CONTEXT SRAMS
  // Word k of every context sits in macro k.
  logic [WORDS-1:0][CTX_WORD_W-1:0] stage_word;

  for (genvar k = 0; k < WORDS; k++) begin : g_word
    logic [CTX_WORD_W-1:0] write_word;

    assign write_word = init_active ? '0 : ctx_wr_words[k*CTX_WORD_W +: CTX_WORD_W];

    eru_sram_ctx u_sram (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .advance    (advance),
      .read       (read),
      .write      (write),
      .address    (address),
      .write_word (write_word),
      .stage_word (stage_word[k])
    );
  end

  // PIPELINE REGISTERS
  // Stages: address (read issued), capture (words in the capture buffer), correct.
  localparam int CORRECT_W = WORDS * CTX_DATA_W + 1;
  localparam int PIPE_W = 3 * CARRY_W + CORRECT_W;
  localparam logic [PIPE_W-1:0] PIPE_RESET = {CARRY_RESET, CARRY_RESET, CARRY_RESET, CORRECT_W'(0)};

  carry_t                      address_carry;
  carry_t                      capture_carry;
  carry_t                      correct_carry;
  logic [WORDS*CTX_DATA_W-1:0] context_d;
  logic [WORDS*CTX_DATA_W-1:0] context_q;
  logic                        ecc_bad_d;
  logic                        ecc_bad;
  logic [PIPE_W-1:0]           pipe_d;
  logic [PIPE_W-1:0]           pipe_q;
  logic                        stage_enable;

  assign pipe_d = {in_carry, address_carry, capture_carry, context_d, ecc_bad_d};
  assign {address_carry, capture_carry, correct_carry, context_q, ecc_bad} = pipe_q;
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

  // CORRECT
  // The error flag is kept to frames that have a context, so that it means what it says.
  logic [WORDS-1:0] word_bad;

  for (genvar k = 0; k < WORDS; k++) begin : g_correct
    ctx_result_t result;

    assign result = ctx_correct(stage_word[k]);
    assign context_d[k*CTX_DATA_W +: CTX_DATA_W] = result.data;
    assign word_bad[k] = result.uncorrectable;
  end

  assign ecc_bad_d = capture_carry.first & (capture_carry.dir | capture_carry.key_hit) & |word_bad;

  // CREDIT RETURN
  // A strip entering the correct stage right behind a credited mark takes the mark's spill into
  // its own empty output cycle, so the credit goes back now. The flop is clocked every cycle
  // and loads only at an advance edge, so each strip gives one pulse even through a stall.
  // The slot ahead must be valid, because a hole's spill flag is left as it was.
  logic strip;

  assign strip = capture_carry.first & ~capture_carry.dir & ~capture_eop
               & upstream_rewrite(capture_carry.key_hit, capture_carry.key_ecc_bad, capture_carry.too_short,
                                  capture_carry.fixed_bad, capture_carry.non_ip, |word_bad, context_d[10]);

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= advance & strip & ahead_valid & ahead_spill_flag;
    end
  end

  // COMMAND READ AND COMPLETION
  // The hole's words sit in the capture buffer from the edge at which it leaves the SRAM stage.
  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_rd_valid <= 1'b0;
      cmd_done <= 1'b0;
    end else begin
      ctx_rd_valid <= advance & address_carry.cmd & (cmd_op == OP_CTX_READ);
      cmd_done <= advance & address_carry.cmd;
    end
  end

  assign ctx_rd_words = stage_word;

  // OUTPUT
  // The key fields and the bucket leave as zero.
  always_comb begin
    out_look = '0;
    out_look.first = correct_carry.first;
    out_look.cmd = correct_carry.cmd;
    out_look.dir = correct_carry.dir;
    out_look.in_ctx = correct_carry.in_ctx;
    out_look.tag_count = correct_carry.tag_count;
    out_look.too_short = correct_carry.too_short;
    out_look.fixed_bad = correct_carry.fixed_bad;
    out_look.non_ip = correct_carry.non_ip;
    out_look.ipv6 = correct_carry.ipv6;
    out_look.l3_length = correct_carry.l3_length;
    out_look.key_hit = correct_carry.key_hit;
    out_look.key_ecc_bad = correct_carry.key_ecc_bad;
    out_look.ctx_index = correct_carry.ctx_index;
    out_look.ctx_ecc_bad = ecc_bad;
    out_look.ctx_data = context_q;
  end

endmodule
