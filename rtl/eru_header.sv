// Two-stage header builder: outcome and reason, new header bytes, length and shift.
module eru_header
  import eru_pkg::*;
(
  input  logic   clk,
  input  logic   rst,
  input  logic   scan_en,
  input  logic   advance,
  input  dslot_t in_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  look_t  in_look,         // key fields and first are not needed here
  /* verilator lint_on UNUSEDSIGNAL */
  output hdr_t   out_hdr
);

  localparam int GROUP_W = 64;

  logic stage_en;

  assign stage_en = advance | rst;

  // STAGE 1: CHECKS, MTU COMPARE AND HEADER BYTES
  typedef struct packed {
    logic         sop;
    logic         eop;
    logic [5:0]   empty;
    logic [511:0] data;
    logic         spill_flag;
    logic [13:0]  rx_bytes;
    logic         dir;
    logic [10:0]  in_ctx;
    logic [10:0]  key_ctx;
    logic         too_short;
    logic         fixed_bad;
    logic         non_ip;
    logic         table_error;
    logic         unknown;
    logic         disabled;
    logic         mtu_over;
    logic         rewrite_up;    // upstream frame that is rewritten
    logic [6:0]   shift;         // shift of the rewrite
    logic [4:0]   hdr_len;       // header length of the rewrite
    logic [239:0] hdr;
  } build_t;

  localparam int BUILD_W = $bits(build_t);
  localparam int BUILD_GROUPS = (BUILD_W + GROUP_W - 1) / GROUP_W;

  logic [511:0] d;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] context_word;  // reserved bits and action bits 3:2 unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]   ctx_tags;      // context tag count, 3 taken as 2
  logic         keep_tags;
  logic [1:0]   kept_tags;
  logic [6:0]   rx_tag_bytes;
  logic [6:0]   tx_tag_bytes;
  logic [15:0]  ip_type;
  logic [15:0]  ppp_protocol;
  logic [15:0]  pppoe_length;
  logic [31:0]  outer_tag;
  logic [31:0]  inner_tag;
  logic [79:0]  pppoe_block;
  logic [239:0] hdr_up;
  logic [239:0] hdr_down;
  build_t       h1_next;

  assign context_word = in_look.ctx_data;
  assign d = in_slot.seg.data;
  assign ctx_tags = (context_word[63:62] == 2'd3) ? 2'd2 : context_word[63:62];
  assign keep_tags = context_word[11];
  assign kept_tags = keep_tags ? in_look.tag_count : 2'd0;
  assign rx_tag_bytes = {3'd0, in_look.tag_count, 2'd0};
  assign tx_tag_bytes = {3'd0, ctx_tags, 2'd0};
  assign ip_type = in_look.ipv6 ? 16'h86dd : 16'h0800;
  assign ppp_protocol = in_look.ipv6 ? 16'h0057 : 16'h0021;
  assign pppoe_length = 16'(in_look.l3_length + 17'd2);
  assign outer_tag = {context_word[61] ? 16'h88a8 : 16'h8100, context_word[60:45]};
  assign inner_tag = {context_word[44] ? 16'h88a8 : 16'h8100, context_word[43:28]};
  assign pppoe_block = {16'h8864, 8'h11, 8'h00, context_word[79:64], pppoe_length, ppp_protocol};

  // Upstream: received bytes up to the kept tags, then the IP EtherType.
  always_comb begin
    hdr_up = d[511 -: 240];
    case (kept_tags)
      2'd0: hdr_up[239 - 96 -: 16] = ip_type;
      2'd1: hdr_up[239 - 128 -: 16] = ip_type;
      default: hdr_up[239 - 160 -: 16] = ip_type;
    endcase
  end

  // Downstream: peer MAC, source MAC, context tags, then the PPPoE and PPP headers.
  always_comb begin
    hdr_down = '0;
    hdr_down[239 -: 48] = context_word[127:80];
    hdr_down[239 - 48 -: 48] = d[511 - 48 -: 48];
    case (ctx_tags)
      2'd0: begin
        hdr_down[239 - 96 -: 80] = pppoe_block;
      end
      2'd1: begin
        hdr_down[239 - 96 -: 32] = outer_tag;
        hdr_down[239 - 128 -: 80] = pppoe_block;
      end
      default: begin
        hdr_down[239 - 96 -: 32] = outer_tag;
        hdr_down[239 - 128 -: 32] = inner_tag;
        hdr_down[239 - 160 -: 80] = pppoe_block;
      end
    endcase
  end

  always_comb begin
    h1_next.sop = in_slot.seg.sop;
    h1_next.eop = in_slot.seg.eop;
    h1_next.empty = in_slot.seg.empty;
    h1_next.data = d;
    h1_next.spill_flag = in_slot.spill_flag;
    h1_next.rx_bytes = in_slot.rx_bytes;
    h1_next.dir = in_look.dir;
    h1_next.in_ctx = in_look.in_ctx;
    h1_next.key_ctx = in_look.ctx_index;
    h1_next.too_short = in_look.too_short;
    h1_next.fixed_bad = in_look.fixed_bad;
    h1_next.non_ip = in_look.non_ip;
    h1_next.table_error = (~in_look.dir & in_look.key_ecc_bad)
                        | ((in_look.dir | in_look.key_hit) & in_look.ctx_ecc_bad);
    h1_next.unknown = ~in_look.dir & ~in_look.key_hit;
    h1_next.disabled = ~context_word[10];
    // Kept alone in this stage: a later change adds the inserted tags to the L3 length here.
    h1_next.mtu_over = in_look.dir & (in_look.l3_length > {3'd0, context_word[27:14]});
    h1_next.rewrite_up = ~in_look.dir & upstream_rewrite(in_look.key_hit, in_look.key_ecc_bad,
        in_look.too_short, in_look.fixed_bad, in_look.non_ip, in_look.ctx_ecc_bad, context_word[10]);
    if (in_look.dir) begin
      h1_next.shift = 7'd8 + tx_tag_bytes - rx_tag_bytes;
      h1_next.hdr_len = 5'd22 + 5'(tx_tag_bytes);
      h1_next.hdr = hdr_down;
    end else begin
      h1_next.shift = 7'd0 - 7'd8 - (keep_tags ? 7'd0 : rx_tag_bytes);
      h1_next.hdr_len = 5'd14 + {1'b0, kept_tags, 2'd0};
      h1_next.hdr = hdr_up;
    end
  end

  logic [BUILD_W-1:0]      h1_bits;
  logic [BUILD_GROUPS-1:0] h1_gclk;
  logic                    h1_valid;
  build_t                  h1;

  for (genvar g = 0; g < BUILD_GROUPS; g++) begin : g_h1
    localparam int LO = g * GROUP_W;
    localparam int W = (BUILD_W - LO < GROUP_W) ? BUILD_W - LO : GROUP_W;
    logic [W-1:0] part;

    eru_icg u_gate (
      .clk     (clk),
      .en      (stage_en),
      .test_en (scan_en),
      .gclk    (h1_gclk[g])
    );

    always_ff @(posedge h1_gclk[g]) begin
      part <= h1_next[LO +: W];
    end

    assign h1_bits[LO +: W] = part;
  end

  always_ff @(posedge h1_gclk[0]) begin
    if (rst) begin
      h1_valid <= 1'b0;
    end else begin
      h1_valid <= in_slot.seg.valid;
    end
  end

  assign h1 = h1_bits;

  // STAGE 2: OUTCOME AND FRAME ATTRIBUTES
  logic [3:0]  reason;
  logic        host;
  logic        first;
  logic [3:0]  frame_reason;
  logic [10:0] frame_ctx;
  logic [6:0]  frame_shift;
  logic [3:0]  reason_now;
  logic [10:0] ctx_now;
  logic [6:0]  shift_now;
  logic [4:0]  hdr_len_now;

  always_comb begin
    if (h1.too_short) begin
      reason = REASON_TOO_SHORT;
    end else if (h1.fixed_bad) begin
      reason = REASON_FIXED_FIELD;
    end else if (h1.non_ip) begin
      reason = REASON_NON_IP;
    end else if (h1.table_error) begin
      reason = REASON_TABLE_ECC;
    end else if (h1.unknown) begin
      reason = REASON_UNKNOWN_SESSION;
    end else if (h1.disabled) begin
      reason = REASON_DISABLED;
    end else if (h1.mtu_over) begin
      reason = REASON_MTU;
    end else begin
      reason = REASON_NONE;
    end
  end

  // An upstream frame takes its outcome from the shared rewrite condition, which also decides
  // the context stage's credit return.
  assign host = h1.dir ? (h1.too_short | h1.fixed_bad | h1.non_ip | h1.table_error | h1.disabled | h1.mtu_over)
                       : ~h1.rewrite_up;
  assign first = h1_valid & h1.sop;

  // Later segments of a frame repeat the attributes of its first segment.
  always_comb begin
    if (h1.sop) begin
      reason_now = reason;
      ctx_now = h1.dir ? h1.in_ctx : (host ? 11'd0 : h1.key_ctx);
      shift_now = host ? 7'd0 : h1.shift;
      hdr_len_now = host ? 5'd0 : h1.hdr_len;
    end else begin
      reason_now = frame_reason;
      ctx_now = frame_ctx;
      shift_now = frame_shift;
      hdr_len_now = 5'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & first) begin
      frame_reason <= reason;
      frame_ctx <= ctx_now;
      frame_shift <= shift_now;
    end
  end

  hdr_t                 h2_next;
  logic [$bits(hdr_t)-1:0] h2_bits;
  localparam int HDR_W = $bits(hdr_t);
  localparam int HDR_GROUPS = (HDR_W - 1 + GROUP_W - 1) / GROUP_W;
  logic [HDR_GROUPS-1:0] h2_gclk;
  logic                  h2_valid;

  always_comb begin
    h2_next.slot.seg.valid = h1_valid;
    h2_next.slot.seg.sop = h1.sop;
    h2_next.slot.seg.eop = h1.eop;
    h2_next.slot.seg.empty = h1.empty;
    h2_next.slot.seg.data = h1.data;
    h2_next.slot.spill_flag = h1.spill_flag;
    h2_next.slot.rx_bytes = h1.rx_bytes;
    h2_next.host = |reason_now;
    h2_next.reason = reason_now;
    h2_next.ctx_index = ctx_now;
    h2_next.shift = shift_now;
    h2_next.hdr_len = hdr_len_now;
    h2_next.hdr = h1.hdr;
  end

  // The valid bit is the top bit of the record and takes the reset; the rest is data.
  for (genvar g = 0; g < HDR_GROUPS; g++) begin : g_h2
    localparam int LO = g * GROUP_W;
    localparam int W = (HDR_W - 1 - LO < GROUP_W) ? HDR_W - 1 - LO : GROUP_W;
    logic [W-1:0] part;

    eru_icg u_gate (
      .clk     (clk),
      .en      (stage_en),
      .test_en (scan_en),
      .gclk    (h2_gclk[g])
    );

    always_ff @(posedge h2_gclk[g]) begin
      part <= h2_next[LO +: W];
    end

    assign h2_bits[LO +: W] = part;
  end

  always_ff @(posedge h2_gclk[HDR_GROUPS-1]) begin
    if (rst) begin
      h2_valid <= 1'b0;
    end else begin
      h2_valid <= h2_next.slot.seg.valid;
    end
  end

  assign h2_bits[HDR_W-1] = h2_valid;
  assign out_hdr = h2_bits;

endmodule
