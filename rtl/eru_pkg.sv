// Types and constants shared by the units of the PPPoE rewrite slice.
package eru_pkg;

  // BUS AND TABLE SIZES
  localparam int SEG_BYTES = 64;
  localparam int SEG_BITS = 512;
  localparam int CTX_INDEX_W = 11;
  localparam int BUCKET_W = 9;
  localparam int KEY_DATA_W = 100;
  localparam int KEY_WORD_W = 108;
  localparam int CTX_DATA_W = 32;
  localparam int CTX_WORD_W = 39;
  localparam int SCAN_CHAINS = 40;

  // REASON CODES
  localparam logic [3:0] REASON_NONE = 4'd0;
  localparam logic [3:0] REASON_UNKNOWN_SESSION = 4'd1;
  localparam logic [3:0] REASON_NON_IP = 4'd2;
  localparam logic [3:0] REASON_MTU = 4'd3;
  localparam logic [3:0] REASON_FIXED_FIELD = 4'd4;
  localparam logic [3:0] REASON_TOO_SHORT = 4'd5;
  localparam logic [3:0] REASON_TABLE_ECC = 4'd6;
  localparam logic [3:0] REASON_DISABLED = 4'd7;

  // TABLE COMMAND OPCODES
  localparam logic [1:0] OP_KEY_WRITE = 2'd0;
  localparam logic [1:0] OP_KEY_READ = 2'd1;
  localparam logic [1:0] OP_CTX_WRITE = 2'd2;
  localparam logic [1:0] OP_CTX_READ = 2'd3;

  // One pipeline slot of the data path: a segment, or a hole when valid is low.
  typedef struct packed {
    logic         valid;
    logic         sop;
    logic         eop;
    logic [5:0]   empty;
    logic [511:0] data;
  } seg_t;

  // Lookup request and results, one per slot, meaningful when first is set.
  typedef struct packed {
    logic         first;         // slot holds a frame's first segment
    logic         cmd;           // hole that carries the table command
    logic         dir;           // 0 upstream, 1 downstream
    logic [10:0]  in_ctx;        // downstream context index
    logic [47:0]  src_mac;
    logic [15:0]  session;
    logic [11:0]  outer_vid;     // 0 when the frame has no tag
    logic [11:0]  inner_vid;     // 0 when the frame has fewer than two tags
    logic [1:0]   tag_count;
    logic         too_short;
    logic         fixed_bad;
    logic         non_ip;
    logic         ipv6;
    logic [16:0]  l3_length;     // IPv4 total length, or IPv6 payload length plus 40
    logic [8:0]   bucket;
    logic         key_hit;
    logic         key_ecc_bad;
    logic [10:0]  ctx_index;     // context used: key's for upstream, in_ctx for downstream
    logic         ctx_ecc_bad;
    logic [127:0] ctx_data;      // corrected context, bit map in the interface specification
  } look_t;

  // Data path slot with the frame's side information.
  typedef struct packed {
    seg_t         seg;
    logic         spill_flag;    // end segment charged to the spill credits
    logic [13:0]  rx_bytes;      // received bytes of the frame, valid with eop
  } dslot_t;

  // Header builder to crossbar: the slot and, with sop, the frame's rewrite.
  typedef struct packed {
    dslot_t       slot;
    logic         host;
    logic [3:0]   reason;
    logic [10:0]  ctx_index;
    logic [6:0]   shift;         // signed bytes the frame moves, positive when it grows
    logic [4:0]   hdr_len;       // bytes of new header at the frame start
    logic [239:0] hdr;           // new header, byte 0 in bits 239:232
  } hdr_t;

  // Crossbar to egress: one output segment with its frame attributes.
  typedef struct packed {
    seg_t         seg;
    logic         host;
    logic [3:0]   reason;
    logic [10:0]  ctx_index;
  } out_t;

  // UPSTREAM OUTCOME
  // An upstream frame is rewritten, with a negative shift, exactly when this holds. The context
  // stage's credit return and the header builder both use it, so that they cannot disagree.
  function automatic logic upstream_rewrite(
    input logic key_hit,
    input logic key_ecc_bad,
    input logic too_short,
    input logic fixed_bad,
    input logic non_ip,
    input logic ctx_ecc_bad,     // any context word uncorrectable
    input logic ctx_forward      // corrected context bit 10
  );
    return key_hit & ~key_ecc_bad & ~too_short & ~fixed_bad & ~non_ip & ~ctx_ecc_bad & ctx_forward;
  endfunction

endpackage
