// PPPoE encapsulation and decapsulation rewrite slice for one 400GbE port group.
module eru
  import eru_pkg::*;
#(
  parameter int SHIFT_SPAN = 16
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_ahb,
  input  logic         ahb_hresetn,

  // INGRESS
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_sop,
  input  logic         in_eop,
  input  logic [5:0]   in_empty,
  input  logic [511:0] in_data,
  input  logic         in_dir,
  input  logic [10:0]  in_ctx,

  // EGRESS AND HOST
  output logic         out_valid,
  input  logic         out_ready,
  output logic         out_sop,
  output logic         out_eop,
  output logic [5:0]   out_empty,
  output logic [511:0] out_data,
  output logic         out_host,
  output logic [3:0]   out_reason,
  output logic [10:0]  out_ctx,

  // AHB-LITE SLAVE
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // TEST
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // RESETS
  logic rst_core;      // core reset, synchronous to clk_core, active high
  logic core_rst_ahb;  // core reset as seen in the clk_ahb domain

  eru_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out   (rst_core)
  );

  eru_reset_sync u_core_reset_ahb (
    .clk       (clk_ahb),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out   (core_rst_ahb)
  );

  // STAGE ENABLE AND CREDITS
  logic       advance;
  logic       spill_pass;
  logic       credit_return;
  logic [2:0] queue_extra;

  // TABLE CONTROL
  logic          init_busy;
  logic          init_active;
  logic [10:0]   init_addr;
  logic          cmd_waiting;
  logic          cmd_issued;
  logic [1:0]    cmd_op;
  logic [1:0]    cmd_way;
  logic [10:0]   cmd_index;
  logic [107:0]  key_wr_word;
  logic [155:0]  ctx_wr_words;
  logic          key_rd_valid;
  logic [107:0]  key_rd_word;
  logic          ctx_rd_valid;
  logic [155:0]  ctx_rd_words;
  logic          cmd_done;

  // AHB TO CORE CROSSING
  logic          cmd_toggle_xing;
  logic [1:0]    cmd_op_xing;
  logic          cmd_raw_xing;
  logic [1:0]    cmd_way_xing;
  logic [10:0]   cmd_index_xing;
  logic [127:0]  cmd_wdata_xing;
  logic [27:0]   cmd_wcheck_xing;
  logic          ack_toggle_xing;
  logic [127:0]  rdata_xing;
  logic [27:0]   rcheck_xing;
  logic          ready_xing;

  // PIPELINE
  dslot_t ing_slot;
  logic   ing_dir;
  logic [10:0] ing_ctx;
  logic   ing_cmd;
  dslot_t par_slot;
  look_t  par_look;
  look_t  hash_look;
  look_t  key_look;
  look_t  ctx_look;
  dslot_t dly_slot;
  logic   dly_behind_eop;
  hdr_t   hdr_slot;
  out_t   xb_out [2];

  eru_ingress u_ingress (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .advance      (advance),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_sop       (in_sop),
    .in_eop       (in_eop),
    .in_empty     (in_empty),
    .in_data      (in_data),
    .in_dir       (in_dir),
    .in_ctx       (in_ctx),
    .init_busy    (init_busy),
    .cmd_waiting  (cmd_waiting),
    .cmd_issued   (cmd_issued),
    .spill_pass   (spill_pass),
    .credit_return (credit_return),
    .queue_extra  (queue_extra),
    .slot         (ing_slot),
    .slot_dir     (ing_dir),
    .slot_ctx     (ing_ctx),
    .slot_cmd     (ing_cmd)
  );

  eru_parser u_parser (
    .clk       (clk_core),
    .rst       (rst_core),
    .scan_en   (scan_en),
    .advance   (advance),
    .in_slot   (ing_slot),
    .in_dir    (ing_dir),
    .in_ctx    (ing_ctx),
    .in_cmd    (ing_cmd),
    .out_slot  (par_slot),
    .out_look  (par_look)
  );

  eru_hash u_hash (
    .clk       (clk_core),
    .rst       (rst_core),
    .scan_en   (scan_en),
    .advance   (advance),
    .in_look   (par_look),
    .out_look  (hash_look)
  );

  eru_key_lookup u_key (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .advance      (advance),
    .in_look      (hash_look),
    .out_look     (key_look),
    .init_active  (init_active),
    .init_addr    (init_addr),
    .cmd_op       (cmd_op),
    .cmd_way      (cmd_way),
    .cmd_index    (cmd_index),
    .key_wr_word  (key_wr_word),
    .key_rd_valid (key_rd_valid),
    .key_rd_word  (key_rd_word)
  );

  eru_ctx_lookup u_ctx (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .advance      (advance),
    .in_look      (key_look),
    .out_look     (ctx_look),
    .capture_eop  (dly_behind_eop),
    .ahead_valid  (dly_slot.seg.valid),
    .ahead_spill_flag (dly_slot.spill_flag),
    .credit_return (credit_return),
    .init_active  (init_active),
    .init_addr    (init_addr),
    .cmd_op       (cmd_op),
    .cmd_index    (cmd_index),
    .ctx_wr_words (ctx_wr_words),
    .ctx_rd_valid (ctx_rd_valid),
    .ctx_rd_words (ctx_rd_words),
    .cmd_done     (cmd_done)
  );

  eru_delay #(
    .DEPTH (8)
  ) u_delay (
    .clk       (clk_core),
    .rst       (rst_core),
    .scan_en   (scan_en),
    .advance   (advance),
    .in_slot   (par_slot),
    .out_slot  (dly_slot),
    .behind_eop (dly_behind_eop)
  );

  eru_header u_header (
    .clk       (clk_core),
    .rst       (rst_core),
    .scan_en   (scan_en),
    .advance   (advance),
    .in_slot   (dly_slot),
    .in_look   (ctx_look),
    .out_hdr   (hdr_slot)
  );

  eru_xbar #(
    .SHIFT_SPAN (SHIFT_SPAN)
  ) u_xbar (
    .clk        (clk_core),
    .rst        (rst_core),
    .scan_en    (scan_en),
    .advance    (advance),
    .in_hdr     (hdr_slot),
    .out_seg    (xb_out),
    .spill_pass (spill_pass)
  );

  eru_egress u_egress (
    .clk         (clk_core),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .in_seg      (xb_out),
    .advance     (advance),
    .queue_extra (queue_extra),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_sop     (out_sop),
    .out_eop     (out_eop),
    .out_empty   (out_empty),
    .out_data    (out_data),
    .out_host    (out_host),
    .out_reason  (out_reason),
    .out_ctx     (out_ctx)
  );

  // TABLES
  eru_table u_table (
    .clk             (clk_core),
    .rst             (rst_core),
    .init_busy       (init_busy),
    .init_active     (init_active),
    .init_addr       (init_addr),
    .cmd_waiting     (cmd_waiting),
    .cmd_issued      (cmd_issued),
    .cmd_op          (cmd_op),
    .cmd_way         (cmd_way),
    .cmd_index       (cmd_index),
    .key_wr_word     (key_wr_word),
    .ctx_wr_words    (ctx_wr_words),
    .key_rd_valid    (key_rd_valid),
    .key_rd_word     (key_rd_word),
    .ctx_rd_valid    (ctx_rd_valid),
    .ctx_rd_words    (ctx_rd_words),
    .cmd_done        (cmd_done),
    .cmd_toggle_xing (cmd_toggle_xing),
    .cmd_op_xing     (cmd_op_xing),
    .cmd_raw_xing    (cmd_raw_xing),
    .cmd_way_xing    (cmd_way_xing),
    .cmd_index_xing  (cmd_index_xing),
    .cmd_wdata_xing  (cmd_wdata_xing),
    .cmd_wcheck_xing (cmd_wcheck_xing),
    .ack_toggle_xing (ack_toggle_xing),
    .rdata_xing      (rdata_xing),
    .rcheck_xing     (rcheck_xing),
    .ready_xing      (ready_xing)
  );

  eru_ahb u_ahb (
    .clk             (clk_ahb),
    .hresetn         (ahb_hresetn),
    .core_rst        (core_rst_ahb),
    .hsel            (ahb_hsel),
    .haddr           (ahb_haddr),
    .htrans          (ahb_htrans),
    .hwrite          (ahb_hwrite),
    .hsize           (ahb_hsize),
    .hwdata          (ahb_hwdata),
    .hready          (ahb_hready),
    .hreadyout       (ahb_hreadyout),
    .hresp           (ahb_hresp),
    .hrdata          (ahb_hrdata),
    .cmd_toggle_xing (cmd_toggle_xing),
    .cmd_op_xing     (cmd_op_xing),
    .cmd_raw_xing    (cmd_raw_xing),
    .cmd_way_xing    (cmd_way_xing),
    .cmd_index_xing  (cmd_index_xing),
    .cmd_wdata_xing  (cmd_wdata_xing),
    .cmd_wcheck_xing (cmd_wcheck_xing),
    .ack_toggle_xing (ack_toggle_xing),
    .rdata_xing      (rdata_xing),
    .rcheck_xing     (rcheck_xing),
    .ready_xing      (ready_xing)
  );

  // CREDIT RETURN CHECK
`ifndef SYNTHESIS
  // Simulation only. Each return must drop the report of its mark at the crossbar three advance
  // edges later, and each dropped report must have had a return.
  logic [2:0] returned;  // strip in the correct stage, header stage 1 and stage 2 returned a credit
  logic       dropped;

  assign dropped = u_xbar.mark_pend & u_xbar.in_valid & ~u_xbar.emit;

  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      returned <= 3'b000;
    end else if (advance) begin
      if (returned[2] != dropped) begin
        $error("credit return and dropped report disagree: returned %b, dropped %b", returned[2], dropped);
      end
      returned <= {returned[1], returned[0] | credit_return, 1'b0};
    end else begin
      returned[0] <= returned[0] | credit_return;
    end
  end
`endif

  // SCAN
  // The chains are stitched after placement; until then the outputs are tied low.
  assign scan_out = '0;

endmodule
