// Two-stage parser of the first segment: tags, PPPoE header, L3 length, checks and key fields.
module eru_parser
  import eru_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         advance,
  input  dslot_t       in_slot,
  input  logic         in_dir,
  input  logic [10:0]  in_ctx,
  input  logic         in_cmd,
  output dslot_t       out_slot,
  output look_t        out_look
);

  localparam int GROUP_W = 64;
  localparam logic [15:0] TPID_C = 16'h8100;
  localparam logic [15:0] TPID_S = 16'h88a8;
  localparam logic [15:0] ETH_PPPOE = 16'h8864;
  localparam logic [15:0] ETH_IPV4 = 16'h0800;
  localparam logic [15:0] ETH_IPV6 = 16'h86dd;
  localparam logic [15:0] PPP_IPV4 = 16'h0021;
  localparam logic [15:0] PPP_IPV6 = 16'h0057;

  logic stage_en;

  assign stage_en = advance | rst;

  // Byte k of the segment, first on the wire at k = 0.
  function automatic logic [7:0] byte_at(input logic [511:0] data, input int k);
    return data[511 - 8 * k -: 8];
  endfunction

  function automatic logic [15:0] word_at(input logic [511:0] data, input int k);
    return {byte_at(data, k), byte_at(data, k + 1)};
  endfunction

  // VID of the tag whose TCI starts at byte k.
  function automatic logic [11:0] vid_at(input logic [511:0] data, input int k);
    return 12'(word_at(data, k));
  endfunction

  // STAGE 1: TAGS AND FIELD SELECTION
  typedef struct packed {
    logic         sop;
    logic         eop;
    logic [5:0]   empty;
    logic [511:0] data;
    logic         spill_flag;
    logic [13:0]  rx_bytes;
    logic         dir;
    logic [10:0]  ctx;
    logic [1:0]   tag_count;
    logic [15:0]  ether_type;
    logic [7:0]   version;
    logic [7:0]   code;
    logic [15:0]  session;
    logic [15:0]  protocol;
    logic [15:0]  length_v4;     // IPv4 total length field
    logic [15:0]  length_v6;     // IPv6 payload length field
    logic [47:0]  src_mac;
    logic [11:0]  outer_vid;
    logic [11:0]  inner_vid;
  } parse_t;

  localparam int PARSE_W = $bits(parse_t);
  localparam int PARSE_GROUPS = (PARSE_W + GROUP_W - 1) / GROUP_W;

  logic [511:0] d;
  logic [15:0]  type_12;
  logic [15:0]  type_16;
  logic         tag_1;
  logic         tag_2;
  parse_t       p1_next;

  assign d = in_slot.seg.data;
  assign type_12 = word_at(d, 12);
  assign type_16 = word_at(d, 16);
  assign tag_1 = (type_12 == TPID_C) | (type_12 == TPID_S);
  assign tag_2 = tag_1 & ((type_16 == TPID_C) | (type_16 == TPID_S));

  always_comb begin
    p1_next.sop = in_slot.seg.sop;
    p1_next.eop = in_slot.seg.eop;
    p1_next.empty = in_slot.seg.empty;
    p1_next.data = d;
    p1_next.spill_flag = in_slot.spill_flag;
    p1_next.rx_bytes = in_slot.rx_bytes;
    p1_next.dir = in_dir;
    p1_next.ctx = in_ctx;
    p1_next.src_mac = {word_at(d, 6), word_at(d, 8), word_at(d, 10)};
    p1_next.outer_vid = tag_1 ? vid_at(d, 14) : 12'd0;
    p1_next.inner_vid = tag_2 ? vid_at(d, 18) : 12'd0;

    // Fields behind n tags: the PPPoE header starts at 14 + 4n, the L3 packet at
    // 22 + 4n upstream and 14 + 4n downstream.
    if (tag_2) begin
      p1_next.tag_count = 2'd2;
      p1_next.ether_type = word_at(d, 20);
      p1_next.version = byte_at(d, 22);
      p1_next.code = byte_at(d, 23);
      p1_next.session = word_at(d, 24);
      p1_next.protocol = word_at(d, 28);
      p1_next.length_v4 = in_dir ? word_at(d, 24) : word_at(d, 32);
      p1_next.length_v6 = in_dir ? word_at(d, 26) : word_at(d, 34);
    end else if (tag_1) begin
      p1_next.tag_count = 2'd1;
      p1_next.ether_type = word_at(d, 16);
      p1_next.version = byte_at(d, 18);
      p1_next.code = byte_at(d, 19);
      p1_next.session = word_at(d, 20);
      p1_next.protocol = word_at(d, 24);
      p1_next.length_v4 = in_dir ? word_at(d, 20) : word_at(d, 28);
      p1_next.length_v6 = in_dir ? word_at(d, 22) : word_at(d, 30);
    end else begin
      p1_next.tag_count = 2'd0;
      p1_next.ether_type = word_at(d, 12);
      p1_next.version = byte_at(d, 14);
      p1_next.code = byte_at(d, 15);
      p1_next.session = word_at(d, 16);
      p1_next.protocol = word_at(d, 20);
      p1_next.length_v4 = in_dir ? word_at(d, 16) : word_at(d, 24);
      p1_next.length_v6 = in_dir ? word_at(d, 18) : word_at(d, 26);
    end
  end

  logic [PARSE_W-1:0] p1_bits;
  logic               p1_valid;
  logic               p1_cmd;
  logic [PARSE_GROUPS-1:0] p1_gclk;
  parse_t             p1;

  for (genvar g = 0; g < PARSE_GROUPS; g++) begin : g_p1
    localparam int LO = g * GROUP_W;
    localparam int W = (PARSE_W - LO < GROUP_W) ? PARSE_W - LO : GROUP_W;
    logic [W-1:0] part;

    eru_icg u_gate (
      .clk     (clk),
      .en      (stage_en),
      .test_en (scan_en),
      .gclk    (p1_gclk[g])
    );

    always_ff @(posedge p1_gclk[g]) begin
      part <= p1_next[LO +: W];
    end

    assign p1_bits[LO +: W] = part;
  end

  always_ff @(posedge p1_gclk[0]) begin
    if (rst) begin
      p1_valid <= 1'b0;
      p1_cmd <= 1'b0;
    end else begin
      p1_valid <= in_slot.seg.valid;
      p1_cmd <= ~in_slot.seg.valid & in_cmd;
    end
  end

  assign p1 = p1_bits;

  // STAGE 2: CHECKS, REQUIRED LENGTH AND L3 LENGTH
  logic        upstream;
  logic        is_pppoe;
  logic        fixed_ok;
  logic        ppp_v4;
  logic        ppp_v6;
  logic        eth_v4;
  logic        eth_v6;
  logic        ip_v4;
  logic        ip_v6;
  logic [5:0]  required;
  logic [5:0]  tag_bytes;
  logic [6:0]  frame_bytes;
  logic        too_short;
  logic [16:0] l3_length;

  assign upstream = ~p1.dir;
  assign is_pppoe = p1.ether_type == ETH_PPPOE;
  assign fixed_ok = is_pppoe & (p1.version == 8'h11) & (p1.code == 8'h00);
  assign ppp_v4 = p1.protocol == PPP_IPV4;
  assign ppp_v6 = p1.protocol == PPP_IPV6;
  assign eth_v4 = p1.ether_type == ETH_IPV4;
  assign eth_v6 = p1.ether_type == ETH_IPV6;
  assign ip_v4 = upstream ? (is_pppoe & ppp_v4) : eth_v4;
  assign ip_v6 = upstream ? (is_pppoe & ppp_v6) : eth_v6;
  assign tag_bytes = {2'b00, p1.tag_count, 2'b00};

  // Required length: the end of the last field read, after 4 bytes per tag.
  always_comb begin
    if (upstream & ip_v6) begin
      required = tag_bytes + 6'd28;
    end else if (upstream & ip_v4) begin
      required = tag_bytes + 6'd26;
    end else if (upstream & is_pppoe) begin
      required = tag_bytes + 6'd22;
    end else if (ip_v6) begin
      required = tag_bytes + 6'd20;
    end else if (ip_v4) begin
      required = tag_bytes + 6'd18;
    end else begin
      required = tag_bytes + 6'd14;
    end
  end

  assign frame_bytes = 7'd64 - {1'b0, p1.empty};
  assign too_short = p1.sop & p1.eop & (frame_bytes < {1'b0, required});
  assign l3_length = ip_v6 ? {1'b0, p1.length_v6} + 17'd40 : {1'b0, p1.length_v4};

  // Only the look fields that the parser fills are registered; the rest stay zero.
  typedef struct packed {
    logic         sop;
    logic         eop;
    logic [5:0]   empty;
    logic [511:0] data;
    logic         spill_flag;
    logic [13:0]  rx_bytes;
    logic         dir;
    logic [10:0]  in_ctx;
    logic [47:0]  src_mac;
    logic [15:0]  session;
    logic [11:0]  outer_vid;
    logic [11:0]  inner_vid;
    logic [1:0]   tag_count;
    logic         too_short;
    logic         fixed_bad;
    logic         non_ip;
    logic         ipv6;
    logic [16:0]  l3_length;
  } stage2_t;

  localparam int STAGE2_W = $bits(stage2_t);
  localparam int STAGE2_GROUPS = (STAGE2_W + GROUP_W - 1) / GROUP_W;

  stage2_t p2_next;
  stage2_t p2;
  logic [STAGE2_W-1:0] p2_bits;
  logic [STAGE2_GROUPS-1:0] p2_gclk;
  logic    p2_valid;
  logic    p2_first;
  logic    p2_cmd;

  always_comb begin
    p2_next.sop = p1.sop;
    p2_next.eop = p1.eop;
    p2_next.empty = p1.empty;
    p2_next.data = p1.data;
    p2_next.spill_flag = p1.spill_flag;
    p2_next.rx_bytes = p1.rx_bytes;
    p2_next.dir = p1.dir;
    p2_next.in_ctx = p1.ctx;
    p2_next.src_mac = p1.src_mac;
    p2_next.session = p1.session;
    p2_next.outer_vid = p1.outer_vid;
    p2_next.inner_vid = p1.inner_vid;
    p2_next.tag_count = p1.tag_count;
    p2_next.too_short = too_short;
    p2_next.fixed_bad = upstream & ~fixed_ok;
    p2_next.non_ip = upstream ? ~(ppp_v4 | ppp_v6) : ~(eth_v4 | eth_v6);
    p2_next.ipv6 = ip_v6;
    p2_next.l3_length = l3_length;
  end

  for (genvar g = 0; g < STAGE2_GROUPS; g++) begin : g_p2
    localparam int LO = g * GROUP_W;
    localparam int W = (STAGE2_W - LO < GROUP_W) ? STAGE2_W - LO : GROUP_W;
    logic [W-1:0] part;

    eru_icg u_gate (
      .clk     (clk),
      .en      (stage_en),
      .test_en (scan_en),
      .gclk    (p2_gclk[g])
    );

    always_ff @(posedge p2_gclk[g]) begin
      part <= p2_next[LO +: W];
    end

    assign p2_bits[LO +: W] = part;
  end

  always_ff @(posedge p2_gclk[0]) begin
    if (rst) begin
      p2_valid <= 1'b0;
      p2_first <= 1'b0;
      p2_cmd <= 1'b0;
    end else begin
      p2_valid <= p1_valid;
      p2_first <= p1_valid & p1.sop;
      p2_cmd <= p1_cmd;
    end
  end

  assign p2 = p2_bits;

  // OUTPUTS
  always_comb begin
    out_slot.seg.valid = p2_valid;
    out_slot.seg.sop = p2.sop;
    out_slot.seg.eop = p2.eop;
    out_slot.seg.empty = p2.empty;
    out_slot.seg.data = p2.data;
    out_slot.spill_flag = p2.spill_flag;
    out_slot.rx_bytes = p2.rx_bytes;
  end

  always_comb begin
    out_look = '0;
    out_look.first = p2_first;
    out_look.cmd = p2_cmd;
    out_look.dir = p2.dir;
    out_look.in_ctx = p2.in_ctx;
    out_look.src_mac = p2.src_mac;
    out_look.session = p2.session;
    out_look.outer_vid = p2.outer_vid;
    out_look.inner_vid = p2.inner_vid;
    out_look.tag_count = p2.tag_count;
    out_look.too_short = p2.too_short;
    out_look.fixed_bad = p2.fixed_bad;
    out_look.non_ip = p2.non_ip;
    out_look.ipv6 = p2.ipv6;
    out_look.l3_length = p2.l3_length;
  end

endmodule
