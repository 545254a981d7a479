// Ingress port registers, skid entry, admission holes, spill credits and received byte count.
module eru_ingress
  import eru_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         advance,

  // INGRESS PORT
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [5:0]   in_empty,
  input  logic [511:0] in_data,
  input  logic         in_dir,
  input  logic [10:0]  in_ctx,

  // TABLE COMMANDS
  input  logic         init_busy,
  input  logic         cmd_waiting,
  output logic         cmd_issued,

  // SPILL CREDITS
  input  logic         spill_pass,
  input  logic         credit_return,
  input  logic [2:0]   queue_extra,

  // PIPELINE SLOT
  output dslot_t       slot,
  output logic         slot_dir,
  output logic [10:0]  slot_ctx,
  output logic         slot_cmd
);

  localparam int SPILL_CREDITS = 4;
  localparam int FORCE_GAP = 15;
  localparam int GROUP_W = 64;

  // A segment with its frame side information, as held in the slot and the skid entry.
  typedef struct packed {
    logic         sop;
    logic         eop;
    logic [5:0]   empty;
    logic [511:0] data;
    logic         spill_flag;
    logic [13:0]  rx_bytes;
    logic         dir;
    logic [10:0]  ctx;
  } entry_t;

  localparam int ENTRY_W = $bits(entry_t);
  localparam int GROUPS = (ENTRY_W + GROUP_W - 1) / GROUP_W;

  logic in_ready_q;
  logic accept;

  assign accept = in_valid & in_ready_q;

  // FRAME STATE
  logic       frame_dir;     // direction of the frame in progress
  logic [7:0] seg_count;     // full segments already received of that frame
  logic       seg_overflow;  // frame has passed 255 full segments
  logic [8:0] seg_count_inc;

  assign seg_count_inc = {1'b0, seg_count} + 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_dir <= 1'b0;
      seg_count <= 8'd0;
      seg_overflow <= 1'b0;
    end else if (accept) begin
      if (in_sop) begin
        frame_dir <= in_dir;
        seg_count <= 8'd1;
        seg_overflow <= 1'b0;
      end else begin
        seg_count <= seg_count_inc[8] ? 8'hff : seg_count_inc[7:0];
        seg_overflow <= seg_overflow | seg_count_inc[8];
      end
    end
  end

  // RECEIVED BYTE COUNT
  // The count is a multiple of 64 before the last segment, so the tail bytes only fill
  // the low six bits, except for a full last segment, which carries into the segment count.
  logic [7:0]  prior_segs;
  logic [8:0]  prior_segs_inc;
  logic        prior_over;
  logic        rx_saturate;
  logic [5:0]  tail_bytes;
  logic [13:0] arrival_rx_bytes;

  assign prior_segs = in_sop ? 8'd0 : seg_count;
  assign prior_segs_inc = in_sop ? 9'd1 : seg_count_inc;
  assign prior_over = ~in_sop & seg_overflow;
  assign tail_bytes = 6'd0 - in_empty;
  assign rx_saturate = prior_over | (~|in_empty & prior_segs_inc[8]);

  always_comb begin
    if (rx_saturate) begin
      arrival_rx_bytes = 14'h3fff;
    end else if (~|in_empty) begin
      arrival_rx_bytes = {prior_segs_inc[7:0], 6'd0};
    end else begin
      arrival_rx_bytes = {prior_segs, tail_bytes};
    end
  end

  // SPILL MARK
  // A last segment is marked when the frame could spill at the largest shift of its direction.
  logic arrival_dir;
  logic tail_over_48;
  logic tail_over_8;
  logic arrival_mark;

  assign arrival_dir = in_sop ? in_dir : frame_dir;
  assign tail_over_48 = ~|in_empty[5:4];
  assign tail_over_8 = ~&in_empty[5:3];
  assign arrival_mark = in_eop & (arrival_dir ? tail_over_48 : (~in_sop & tail_over_8));

  // SPILL CREDITS
  // A report and the queue's extra entries come in through registers, so a released credit and
  // the queue entry that its spill may have made are seen in the same cycle. A credit return
  // from the context stage is used in the cycle it arrives, and credit_spare_q says whether it
  // frees a credit then. Every take and hole decision reads the one credit_free net.
  logic       spill_pass_q;
  logic [2:0] queue_extra_q;
  logic [2:0] credits_used;
  logic       credit_free_q;
  logic       credit_spare_q;  // exactly SPILL_CREDITS in use, so a return frees one
  logic       credit_free;
  logic       credit_take;
  logic       arrival_hole;
  logic [2:0] credits_base;    // in use, less this cycle's report
  logic [2:0] credits_kept;    // also less this cycle's return
  logic [3:0] credits_sum;
  logic       credit_free_next;
  logic       credit_spare_next;

  assign credit_free = credit_free_q | (credit_return & credit_spare_q);
  assign credit_take = accept & arrival_mark & credit_free;
  assign arrival_hole = arrival_mark & ~credit_free;
  assign credits_base = credits_used - {2'b00, spill_pass_q};
  assign credits_kept = credits_base - {2'b00, credit_return};
  assign credits_sum = {1'b0, credits_base} + {1'b0, queue_extra_q};

  // The return arrives late from across the block, so it and the take only select among
  // compares made ahead of them.
  always_comb begin
    case ({credit_return, credit_take})
      2'b10: begin
        credit_free_next = credits_sum < 4'(SPILL_CREDITS + 1);
        credit_spare_next = credits_sum == 4'(SPILL_CREDITS + 1);
      end
      2'b01: begin
        credit_free_next = credits_sum < 4'(SPILL_CREDITS - 1);
        credit_spare_next = credits_sum == 4'(SPILL_CREDITS - 1);
      end
      default: begin
        credit_free_next = credits_sum < 4'(SPILL_CREDITS);
        credit_spare_next = credits_sum == 4'(SPILL_CREDITS);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spill_pass_q <= 1'b0;
      queue_extra_q <= 3'd0;
      credits_used <= 3'd0;
      credit_free_q <= 1'b0;
      credit_spare_q <= 1'b0;
    end else begin
      spill_pass_q <= spill_pass;
      queue_extra_q <= queue_extra;
      credits_used <= credits_kept + {2'b00, credit_take};
      credit_free_q <= credit_free_next;
      credit_spare_q <= credit_spare_next;
    end
  end

  // SLOT CONTROL
  logic       slot_valid_q;
  logic       slot_cmd_q;
  logic       slot_hole_q;   // a hole must follow the segment in the slot
  logic       skid_valid_q;
  logic       skid_pick_q;   // copy of skid_valid_q for the slot's data select
  logic       skid_hole_q;
  logic       force_q;       // a forced hole for the waiting command
  logic [3:0] gap_q;         // slots loaded since the last hole
  logic       cmd_issued_q;
  logic       hole_due;
  logic       fill;
  logic       hole_in;
  logic       cmd_ok;
  logic       skid_load;
  logic       skid_valid_next;
  logic       slot_hole_next;
  logic [3:0] gap_next;
  logic       force_next;

  // in_ready is low whenever the skid entry is full or a hole is due, so a segment arrives
  // only when the slot can take it at an advance edge. A forced hole waits for the skid
  // entry to move on, so the skid entry always empties at an advance edge.
  assign hole_due = slot_hole_q | (force_q & ~skid_valid_q);
  assign fill = ~hole_due & (skid_valid_q | accept);
  assign hole_in = advance & ~fill;
  assign cmd_ok = cmd_waiting & ~cmd_issued_q;
  assign skid_load = accept & ~advance;

  always_comb begin
    if (advance) begin
      skid_valid_next = 1'b0;
      slot_hole_next = fill & (skid_valid_q ? skid_hole_q : arrival_hole);
    end else begin
      skid_valid_next = skid_valid_q | accept;
      slot_hole_next = slot_hole_q;
    end
  end

  always_comb begin
    if (!advance) begin
      gap_next = gap_q;
    end else if (!fill) begin
      gap_next = 4'd0;
    end else if (gap_q == 4'(FORCE_GAP)) begin
      gap_next = gap_q;
    end else begin
      gap_next = gap_q + 4'd1;
    end
  end

  assign force_next = ~hole_in & (force_q | (cmd_ok & (gap_next == 4'(FORCE_GAP))));

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid_q <= 1'b0;
      skid_pick_q <= 1'b0;
      skid_hole_q <= 1'b0;
      slot_hole_q <= 1'b0;
      force_q <= 1'b0;
      gap_q <= 4'd0;
      cmd_issued_q <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      skid_valid_q <= skid_valid_next;
      skid_pick_q <= skid_valid_next;
      if (skid_load) begin
        skid_hole_q <= arrival_hole;
      end
      slot_hole_q <= slot_hole_next;
      force_q <= force_next;
      gap_q <= gap_next;
      cmd_issued_q <= hole_in & cmd_ok;
      in_ready_q <= ~init_busy & ~skid_valid_next & ~slot_hole_next & ~force_next;
    end
  end

  // ARRIVING ENTRY
  entry_t arrival;

  always_comb begin
    arrival.sop = in_sop;
    arrival.eop = in_eop;
    arrival.empty = in_empty;
    arrival.data = in_data;
    arrival.spill_flag = arrival_mark & credit_free;
    arrival.rx_bytes = arrival_rx_bytes;
    arrival.dir = in_dir;
    arrival.ctx = in_ctx;
  end

  // SKID ENTRY AND SLOT REGISTER
  logic [ENTRY_W-1:0] skid_q;
  logic [ENTRY_W-1:0] slot_q;
  logic [ENTRY_W-1:0] slot_next;
  logic               slot_en;
  logic [GROUPS-1:0]  slot_gclk;

  // The data select has its own copy of the skid valid bit, so that its fan-out of several
  // hundred loads stays off the in_ready path.
  assign slot_next = skid_pick_q ? skid_q : arrival;
  assign slot_en = advance | rst;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int LO = g * GROUP_W;
    localparam int W = (ENTRY_W - LO < GROUP_W) ? ENTRY_W - LO : GROUP_W;
    logic         skid_gclk;
    logic [W-1:0] skid_part;
    logic [W-1:0] slot_part;

    eru_icg u_skid_gate (
      .clk     (clk),
      .en      (skid_load),
      .test_en (scan_en),
      .gclk    (skid_gclk)
    );

    always_ff @(posedge skid_gclk) begin
      skid_part <= arrival[LO +: W];
    end

    eru_icg u_slot_gate (
      .clk     (clk),
      .en      (slot_en),
      .test_en (scan_en),
      .gclk    (slot_gclk[g])
    );

    always_ff @(posedge slot_gclk[g]) begin
      slot_part <= slot_next[LO +: W];
    end

    assign skid_q[LO +: W] = skid_part;
    assign slot_q[LO +: W] = slot_part;
  end

  always_ff @(posedge slot_gclk[0]) begin
    if (rst) begin
      slot_valid_q <= 1'b0;
      slot_cmd_q <= 1'b0;
    end else begin
      slot_valid_q <= fill;
      slot_cmd_q <= ~fill & cmd_ok;
    end
  end

  // OUTPUTS
  entry_t slot_entry;

  assign slot_entry = slot_q;
  assign in_ready = in_ready_q;
  assign cmd_issued = cmd_issued_q;
  assign slot.seg.valid = slot_valid_q;
  assign slot.seg.sop = slot_entry.sop;
  assign slot.seg.eop = slot_entry.eop;
  assign slot.seg.empty = slot_entry.empty;
  assign slot.seg.data = slot_entry.data;
  assign slot.spill_flag = slot_entry.spill_flag;
  assign slot.rx_bytes = slot_entry.rx_bytes;
  assign slot_dir = slot_entry.dir;
  assign slot_ctx = slot_entry.ctx;
  assign slot_cmd = slot_cmd_q;

endmodule
