// CRC-32 bucket of the lookup key.
module eru_hash
  import eru_pkg::*;
(
  input  logic  clk,
  input  logic  rst,
  input  logic  scan_en,
  input  logic  advance,
  // verilator lint_off UNUSEDSIGNAL
  input  look_t in_look,           // its bucket and results are not yet filled
  // verilator lint_on UNUSEDSIGNAL
  output look_t out_look
);

  // The parser's fields lead look_t, with first and cmd on top. The bucket and the
  // lookup results follow and are not carried here.
  localparam int RESULT_W = BUCKET_W + 1 + 1 + CTX_INDEX_W + 1 + 4 * CTX_DATA_W;
  localparam int FRAME_W = $bits(look_t) - RESULT_W;
  localparam int MESSAGE_W = 88;
  localparam int GROUP_W = 64;
  localparam logic [31:0] CRC_GENERATOR = 32'h04C1_1DB7;
  localparam logic [31:0] CRC_START = 32'hFFFF_FFFF;

  // CRC BY POLYNOMIAL DIVISION
  function automatic logic [31:0] crc_of(input logic [31:0] start, input logic [MESSAGE_W-1:0] message);
    logic [31:0] crc;
    logic        feedback;
    crc = start;
    for (int n = MESSAGE_W - 1; n >= 0; n--) begin
      feedback = message[n] ^ crc[31];
      crc = {crc[30:0], 1'b0};
      if (feedback) begin
        crc = crc ^ CRC_GENERATOR;
      end
    end
    return crc;
  endfunction

  // The CRC is affine in the message, so each bucket bit is the XOR of a fixed set of
  // message bits and a constant from the start value.
  function automatic logic [BUCKET_W-1:0][MESSAGE_W-1:0] bucket_coverage();
    logic [BUCKET_W-1:0][MESSAGE_W-1:0] coverage;
    logic [31:0]                        column;
    for (int n = 0; n < MESSAGE_W; n++) begin
      column = crc_of('0, MESSAGE_W'(1) << n);
      for (int i = 0; i < BUCKET_W; i++) begin
        coverage[i][n] = column[i];
      end
    end
    return coverage;
  endfunction

  localparam logic [BUCKET_W-1:0][MESSAGE_W-1:0] BUCKET_COVERAGE = bucket_coverage();
  localparam logic [31:0] ZERO_MESSAGE_CRC = crc_of(CRC_START, '0);
  localparam logic [BUCKET_W-1:0] BUCKET_OFFSET = ZERO_MESSAGE_CRC[BUCKET_W-1:0];

  // BUCKET
  logic [MESSAGE_W-1:0] message;
  logic [BUCKET_W-1:0]  bucket;

  assign message = {in_look.src_mac, in_look.session, in_look.outer_vid, in_look.inner_vid};

  for (genvar i = 0; i < BUCKET_W; i++) begin : g_bucket
    assign bucket[i] = ^(message & BUCKET_COVERAGE[i]) ^ BUCKET_OFFSET[i];
  end

  // STAGE REGISTER
  localparam int STAGE_W = FRAME_W + BUCKET_W;
  localparam logic [STAGE_W-1:0] STAGE_RESET = {2'b11, (STAGE_W - 2)'(0)};

  logic [STAGE_W-1:0] stage_d;
  logic [STAGE_W-1:0] stage_q;
  logic               stage_enable;

  assign stage_d = {in_look[$bits(look_t)-1 -: FRAME_W], bucket};
  assign stage_enable = advance | rst;

  for (genvar group = 0; group < (STAGE_W + GROUP_W - 1) / GROUP_W; group++) begin : g_group
    localparam int LOW = group * GROUP_W;
    localparam int WIDTH = (STAGE_W - LOW < GROUP_W) ? STAGE_W - LOW : GROUP_W;
    logic             gated_clk;
    logic [WIDTH-1:0] group_q;

    eru_icg u_gate (
      .clk     (clk),
      .en      (stage_enable),
      .test_en (scan_en),
      .gclk    (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      group_q <= stage_d[LOW +: WIDTH] & ~(STAGE_RESET[LOW +: WIDTH] & {WIDTH{rst}});
    end

    assign stage_q[LOW +: WIDTH] = group_q;
  end

  // OUTPUT
  assign out_look = look_t'({stage_q, (RESULT_W - BUCKET_W)'(0)});

endmodule
