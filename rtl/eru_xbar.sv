// Two-stage byte crossbar: rotation by the frame's shift, header overlay and residue.
module eru_xbar
  import eru_pkg::*;
#(
  parameter int SHIFT_SPAN = 24
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic advance,
  input  hdr_t in_hdr,
  output out_t out_seg [2],
  output logic spill_pass
);

  localparam int GROUP_W = 64;
  localparam int CHOICES = 2 * SHIFT_SPAN + 1;
  localparam int LANES = 8;          // output byte groups with their own select copies
  localparam int HDR_BYTES = 30;

  logic stage_en;

  assign stage_en = advance | rst;

  // RESIDUE LOOP
  // Within a frame the residue always holds the shift modulo 64 bytes, so the loop keeps
  // only the pending spill and whether the frame's first output segment is still due.
  logic       in_valid;
  logic       in_sop;
  logic       in_eop;
  logic [7:0] start;         // bytes ahead of the segment's byte 0 in the output segment
  logic [5:0] tail;          // empty count of the output that takes the segment's end
  logic       spills;
  logic       emit;
  logic       spill_pend;
  logic       sop_pend;
  logic       mark_pend;
  logic [5:0] spill_empty;
  logic       spill_host;
  logic [3:0] spill_reason;
  logic [10:0] spill_ctx;

  assign in_valid = in_hdr.slot.seg.valid;
  assign in_sop = in_hdr.slot.seg.sop;
  assign in_eop = in_hdr.slot.seg.eop;
  assign start = in_sop ? {in_hdr.shift[6], in_hdr.shift} : {2'b00, in_hdr.shift[5:0]};
  assign tail = in_hdr.slot.seg.empty - start[5:0];
  assign spills = in_eop & ($signed(start) > $signed({2'b00, in_hdr.slot.seg.empty}));
  assign emit = in_valid & (~in_sop | in_eop | ~in_hdr.shift[6]);

  always_ff @(posedge clk) begin
    if (rst) begin
      spill_pend <= 1'b0;
      sop_pend <= 1'b0;
      mark_pend <= 1'b0;
    end else if (advance) begin
      spill_pend <= in_valid & spills;
      mark_pend <= in_valid & in_eop & in_hdr.slot.spill_flag;
      if (in_valid) begin
        sop_pend <= ~emit & (in_sop | sop_pend);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance & in_valid & spills) begin
      spill_empty <= tail;
      spill_host <= in_hdr.host;
      spill_reason <= in_hdr.reason;
      spill_ctx <= in_hdr.ctx_index;
    end
  end

  // BYTE SELECTS
  logic [CHOICES-1:0] rotate_one_hot;
  logic [63:0]        take_residue;
  logic [HDR_BYTES-1:0] take_header;
  logic [HDR_BYTES-1:0] keep_header;
  logic [6:0]         rotate_index;

  assign rotate_index = in_hdr.shift + 7'(SHIFT_SPAN);
  assign rotate_one_hot = CHOICES'(1) << rotate_index;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      take_residue[j] = spill_pend | (~in_sop & (j < int'(in_hdr.shift[5:0])));
    end
    for (int j = 0; j < HDR_BYTES; j++) begin
      take_header[j] = in_sop & (j < int'(in_hdr.hdr_len));
      keep_header[j] = in_sop & (j < int'(in_hdr.hdr_len)) & ~emit;
    end
  end

  // STAGE 1 REGISTER
  typedef struct packed {
    logic [511:0] data;
    logic [239:0] hdr;
    logic         host;
    logic [3:0]   reason;
    logic [10:0]  ctx;
    logic         out_sop;
    logic         out_eop;
    logic [5:0]   out_empty;
    logic [5:0]   spill_empty;
    logic         spill_host;
    logic [3:0]   spill_reason;
    logic [10:0]  spill_ctx;
    logic [LANES*CHOICES-1:0] rotate;
    logic [63:0]  take_residue;
    logic [HDR_BYTES-1:0] take_header;
    logic [HDR_BYTES-1:0] keep_header;
  } stage1_t;

  localparam int S1_W = $bits(stage1_t);
  localparam int S1_GROUPS = (S1_W + GROUP_W - 1) / GROUP_W;

  stage1_t s1_next;
  stage1_t s1;
  logic [S1_W-1:0] s1_bits;
  logic [S1_GROUPS-1:0] s1_gclk;
  logic s1_valid;
  logic s1_emit;
  logic s1_spill;
  logic s1_mark;

  always_comb begin
    s1_next.data = in_hdr.slot.seg.data;
    s1_next.hdr = in_hdr.hdr;
    s1_next.host = in_hdr.host;
    s1_next.reason = in_hdr.reason;
    s1_next.ctx = in_hdr.ctx_index;
    s1_next.out_sop = in_sop | sop_pend;
    s1_next.out_eop = in_eop & ~spills;
    s1_next.out_empty = (in_eop & ~spills) ? tail : 6'd0;
    s1_next.spill_empty = spill_empty;
    s1_next.spill_host = spill_host;
    s1_next.spill_reason = spill_reason;
    s1_next.spill_ctx = spill_ctx;
    s1_next.rotate = {LANES{rotate_one_hot}};
    s1_next.take_residue = take_residue;
    s1_next.take_header = take_header;
    s1_next.keep_header = keep_header;
  end

  for (genvar g = 0; g < S1_GROUPS; g++) begin : g_s1
    localparam int LO = g * GROUP_W;
    localparam int W = (S1_W - LO < GROUP_W) ? S1_W - LO : GROUP_W;
    logic [W-1:0] part;

    eru_icg u_gate (
      .clk     (clk),
      .en      (stage_en),
      .test_en (scan_en),
      .gclk    (s1_gclk[g])
    );

    always_ff @(posedge s1_gclk[g]) begin
      part <= s1_next[LO +: W];
    end

    assign s1_bits[LO +: W] = part;
  end

  // A valid slot that emits nothing is a strip. It has already returned the credit of the
  // mark right ahead of it, so that mark is not reported.
  always_ff @(posedge s1_gclk[0]) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_emit <= 1'b0;
      s1_spill <= 1'b0;
      s1_mark <= 1'b0;
    end else begin
      s1_valid <= in_valid;
      s1_emit <= emit;
      s1_spill <= spill_pend;
      s1_mark <= mark_pend & ~(in_valid & ~emit);
    end
  end

  assign s1 = s1_bits;

  // ROTATION AND OVERLAY
  logic [7:0] in_byte [64];
  logic [7:0] hdr_byte [HDR_BYTES];
  logic [7:0] rotated [64];
  logic [7:0] merged [64];
  logic [7:0] residue_next [64];
  logic [7:0] residue [64];
  logic [7:0] older [64];

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      in_byte[j] = s1.data[511 - 8 * j -: 8];
    end
    for (int j = 0; j < HDR_BYTES; j++) begin
      hdr_byte[j] = s1.hdr[239 - 8 * j -: 8];
    end
  end

  // Output byte j of lane j / 8 takes input byte (j - shift) mod 64 for shift k - SHIFT_SPAN.
  for (genvar j = 0; j < 64; j++) begin : g_rotate
    always_comb begin
      rotated[j] = 8'd0;
      for (int k = 0; k < CHOICES; k++) begin
        if (s1.rotate[(j / 8) * CHOICES + k]) begin
          rotated[j] = rotated[j] | in_byte[(j - k + SHIFT_SPAN + 128) % 64];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      merged[j] = rotated[j];
      residue_next[j] = rotated[j];
      if (j < HDR_BYTES) begin
        if (s1.take_header[j]) begin
          merged[j] = hdr_byte[j];
        end
        if (s1.keep_header[j]) begin
          residue_next[j] = hdr_byte[j];
        end
      end
      older[j] = s1.take_residue[j] ? residue[j] : merged[j];
    end
  end

  // RESIDUE REGISTER
  logic residue_en;

  assign residue_en = (advance & s1_valid) | rst;

  for (genvar g = 0; g < LANES; g++) begin : g_residue
    logic       gclk;
    logic [7:0] part [8];

    eru_icg u_gate (
      .clk     (clk),
      .en      (residue_en),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      for (int b = 0; b < 8; b++) begin
        part[b] <= residue_next[8 * g + b];
      end
    end

    for (genvar b = 0; b < 8; b++) begin : g_byte
      assign residue[8 * g + b] = part[b];
    end
  end

  // STAGE 2 REGISTER
  typedef struct packed {
    logic [511:0] data;
    logic         sop;
    logic         eop;
    logic [5:0]   empty;
    logic         host;
    logic [3:0]   reason;
    logic [10:0]  ctx;
  } lane_t;

  localparam int LANE_W = $bits(lane_t);
  localparam int S2_W = 2 * LANE_W;
  localparam int S2_GROUPS = (S2_W + GROUP_W - 1) / GROUP_W;

  lane_t older_next;
  lane_t newer_next;
  logic [S2_W-1:0] s2_next;
  logic [S2_W-1:0] s2_bits;
  logic [S2_GROUPS-1:0] s2_gclk;
  logic s2_older_valid;
  logic s2_newer_valid;
  logic s2_mark;
  logic spill_pass_q;
  lane_t older_q;
  lane_t newer_q;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      older_next.data[511 - 8 * j -: 8] = older[j];
      newer_next.data[511 - 8 * j -: 8] = merged[j];
    end
    if (s1_spill) begin
      older_next.sop = 1'b0;
      older_next.eop = 1'b1;
      older_next.empty = s1.spill_empty;
      older_next.host = s1.spill_host;
      older_next.reason = s1.spill_reason;
      older_next.ctx = s1.spill_ctx;
    end else begin
      older_next.sop = s1.out_sop;
      older_next.eop = s1.out_eop;
      older_next.empty = s1.out_empty;
      older_next.host = s1.host;
      older_next.reason = s1.reason;
      older_next.ctx = s1.ctx;
    end
    newer_next.sop = s1.out_sop;
    newer_next.eop = s1.out_eop;
    newer_next.empty = s1.out_empty;
    newer_next.host = s1.host;
    newer_next.reason = s1.reason;
    newer_next.ctx = s1.ctx;
  end

  assign s2_next = {older_next, newer_next};

  for (genvar g = 0; g < S2_GROUPS; g++) begin : g_s2
    localparam int LO = g * GROUP_W;
    localparam int W = (S2_W - LO < GROUP_W) ? S2_W - LO : GROUP_W;
    logic [W-1:0] part;

    eru_icg u_gate (
      .clk     (clk),
      .en      (stage_en),
      .test_en (scan_en),
      .gclk    (s2_gclk[g])
    );

    always_ff @(posedge s2_gclk[g]) begin
      part <= s2_next[LO +: W];
    end

    assign s2_bits[LO +: W] = part;
  end

  always_ff @(posedge s2_gclk[0]) begin
    if (rst) begin
      s2_older_valid <= 1'b0;
      s2_newer_valid <= 1'b0;
      s2_mark <= 1'b0;
    end else begin
      s2_older_valid <= s1_spill | s1_emit;
      s2_newer_valid <= s1_spill & s1_emit;
      s2_mark <= s1_mark;
    end
  end

  // A marked segment is reported when the slot behind it leaves for the output queue,
  // together with any extra entry that its spill makes there.
  always_ff @(posedge clk) begin
    if (rst) begin
      spill_pass_q <= 1'b0;
    end else begin
      spill_pass_q <= advance & s2_mark;
    end
  end

  assign {older_q, newer_q} = s2_bits;

  // OUTPUTS
  always_comb begin
    out_seg[0].seg.valid = s2_older_valid;
    out_seg[0].seg.sop = older_q.sop;
    out_seg[0].seg.eop = older_q.eop;
    out_seg[0].seg.empty = older_q.empty;
    out_seg[0].seg.data = older_q.data;
    out_seg[0].host = older_q.host;
    out_seg[0].reason = older_q.reason;
    out_seg[0].ctx_index = older_q.ctx;
    out_seg[1].seg.valid = s2_newer_valid;
    out_seg[1].seg.sop = newer_q.sop;
    out_seg[1].seg.eop = newer_q.eop;
    out_seg[1].seg.empty = newer_q.empty;
    out_seg[1].seg.data = newer_q.data;
    out_seg[1].host = newer_q.host;
    out_seg[1].reason = newer_q.reason;
    out_seg[1].ctx_index = newer_q.ctx;
  end

  assign spill_pass = spill_pass_q;

endmodule
