module eru_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // RUN SETTINGS
  localparam real CORE_PERIOD = 1.0;
  localparam real AHB_PERIOD = 2.5;
  localparam real AHB_PHASE = 0.3;
  localparam real CORE_RESET_NS = 20.0;       // 16 clk_core and 8 clk_ahb cycles
  localparam int  AHB_RESET_CYCLES = 2;
  localparam int  VALID_LOW_EDGES = 4;        // in_ready and out_valid low from this clk_core edge after the fall
  localparam int  KNOWN_AFTER_RESET = 0;      // clk_core cycles after both resets end before every output is known
  localparam int  INIT_CYCLES = 2048;
  localparam int  INIT_LATE_CYCLES = 2056;
  localparam int  RUN_CYCLES = 2300;          // clk_core cycles at most until the table initialization ends
  localparam int  BURST = 6;                  // frames of each kind behind marks
  localparam int  OFFER_CYCLES = 40;
  localparam int  SEGMENTS = 1 + 5 * BURST;
  localparam logic [511:0] FRAME_DATA = {48'hFFFF_FFFF_FFFF, 48'h0200_0000_0001, 16'h8864, 16'h1100, 16'h1234,
                                         16'h002A, 16'h0021, 16'h4500, 16'h0028, 304'd0};

  // DUT
  logic         clk_core = 0;
  logic         rst_core_n = 1;
  logic         clk_ahb = 0;
  logic         ahb_hresetn = 1;
  logic         in_valid = 0;
  logic         in_ready;
  logic         in_sop = 0;
  logic         in_eop = 0;
  logic [511:0] in_data = '0;
  logic         in_dir = 0;
  logic         out_valid;
  logic         out_sop;
  logic         out_eop;
  logic [5:0]   out_empty;
  logic [511:0] out_data;
  logic         out_host;
  logic [3:0]   out_reason;
  logic [10:0]  out_ctx;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [39:0]  scan_out;

  eru dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .clk_ahb       (clk_ahb),
    .ahb_hresetn   (ahb_hresetn),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_sop        (in_sop),
    .in_eop        (in_eop),
    .in_empty      (6'd0),
    .in_data       (in_data),
    .in_dir        (in_dir),
    .in_ctx        (11'd0),
    .out_valid     (out_valid),
    .out_ready     (1'b1),
    .out_sop       (out_sop),
    .out_eop       (out_eop),
    .out_empty     (out_empty),
    .out_data      (out_data),
    .out_host      (out_host),
    .out_reason    (out_reason),
    .out_ctx       (out_ctx),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (16'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (40'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  initial forever #(CORE_PERIOD / 2.0) clk_core = !clk_core;

  initial begin
    #(AHB_PHASE);
    forever #(AHB_PERIOD / 2.0) clk_ahb = !clk_ahb;
  end

  // CHECKS
  int  errors = 0;
  int  core_edges_since_fall = -1;   // -1 before the core reset falls
  int  core_edges_since_end = -1;    // -1 before both resets have ended
  int  ready_rise_cycle = -1;        // clk_core edges from the rise of rst_core_n to in_ready high
  bit  core_reset_released = 0;
  bit  ahb_reset_released = 0;
  bit  ahb_reset_seen = 0;           // a clk_ahb edge has sampled ahb_hresetn low
  int  segments_out = 0;
  int  frame_fields_unknown = 0;     // cycles before the first segment with out_host, out_reason or out_ctx unknown

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $error("%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic string control_text();
    return $sformatf("in_ready %b out_valid %b out_sop %b out_eop %b out_empty %b out_host %b out_reason %b out_ctx %b",
                     in_ready, out_valid, out_sop, out_eop, out_empty, out_host, out_reason, out_ctx);
  endfunction

  always @(posedge clk_core) begin
    if (core_edges_since_fall >= 0) core_edges_since_fall++;
    if (core_edges_since_end >= 0) core_edges_since_end++;
  end

  always @(posedge clk_ahb) if (!ahb_hresetn) ahb_reset_seen = 1;

  // The frame fields out_host, out_reason and out_ctx carry no reset, so they are judged with out_valid high
  // and from the first segment after the resets on.
  always @(negedge clk_core) begin
    if (core_reset_released && ready_rise_cycle < 0 && in_ready === 1'b1) ready_rise_cycle = core_edges_since_end + 1;
    if (core_edges_since_fall >= VALID_LOW_EDGES && ready_rise_cycle < 0 && (in_ready !== 1'b0 || out_valid !== 1'b0))
      fail($sformatf("%0d clk_core edges after rst_core_n fell, before the table initialization ended: %s",
                     core_edges_since_fall, control_text()));
    if (core_edges_since_end >= KNOWN_AFTER_RESET) begin
      if ($isunknown({in_ready, out_valid, out_sop, out_eop, out_empty}))
        fail($sformatf("%0d clk_core cycles after the resets ended: %s", core_edges_since_end, control_text()));
      else if ($isunknown({out_host, out_reason, out_ctx}) && (out_valid || segments_out > 0))
        fail($sformatf("%0d clk_core cycles after the resets ended, %0d segments out: %s", core_edges_since_end,
                       segments_out, control_text()));
      else if ($isunknown({out_host, out_reason, out_ctx}))
        frame_fields_unknown++;
      if (out_valid === 1'b1) segments_out++;
    end
  end

  always @(negedge clk_ahb) begin
    if (ahb_reset_seen && $isunknown({ahb_hreadyout, ahb_hresp}))
      fail($sformatf("ahb_hreadyout %b ahb_hresp %b %s", ahb_hreadyout, ahb_hresp,
                     ahb_reset_released ? "after the AHB reset" : "during the AHB reset"));
    if (ahb_reset_seen && ahb_hreadyout !== 1'b1)
      fail($sformatf("ahb_hreadyout %b %s", ahb_hreadyout,
                     ahb_reset_released ? "after the AHB reset with no transfer" : "during the AHB reset"));
  end

  // Offers one segment from just after an edge until an edge takes it, for OFFER_CYCLES at most.
  task automatic offer(logic dir, logic sop, logic eop);
    int cycles;
    in_valid = 1;
    in_dir = dir;
    in_sop = sop;
    in_eop = eop;
    in_data = FRAME_DATA;
    cycles = 0;
    do begin
      @(posedge clk_core);
      cycles++;
    end while (in_ready !== 1'b1 && cycles < OFFER_CYCLES);
    if (in_ready !== 1'b1) fail($sformatf("segment not taken in %0d clk_core cycles", OFFER_CYCLES));
    #0.1;
  endtask

  // RESETS FROM AN UNKNOWN STATE
  // Both resets fall together, the AHB reset in step with clk_ahb and the core reset just after that edge.
  initial begin
    repeat (3) @(posedge clk_ahb);
    #0.05;
    ahb_hresetn = 0;
    rst_core_n = 0;
    core_edges_since_fall = 0;
    fork
      begin
        repeat (AHB_RESET_CYCLES) @(posedge clk_ahb);
        #0.05;
        ahb_hresetn = 1;
        ahb_reset_released = 1;
      end
      begin
        #(CORE_RESET_NS);
        rst_core_n = 1;
        core_reset_released = 1;
      end
    join
    @(posedge clk_core);
    core_edges_since_end = 0;

    // once the table initialization has ended, an upstream frame of an unknown session, then two-segment upstream
    // frames of unknown sessions right behind marks. The first ones come before any context read, so their credit
    // return is decided beside context words that are still unknown; the later ones follow 64-byte downstream frames.
    while (ready_rise_cycle < 0 && core_edges_since_end < RUN_CYCLES) @(posedge clk_core);
    #0.1;
    offer(0, 1, 1);
    for (int i = 0; i < BURST; i++) begin
      offer(0, 1, 0);
      offer(0, 0, 1);
    end
    for (int i = 0; i < BURST; i++) begin
      offer(1, 1, 1);
      offer(0, 1, 0);
      offer(0, 0, 1);
    end
    in_valid = 0;
    in_sop = 0;
    in_eop = 0;
    in_data = '0;
    repeat (60) @(posedge clk_core);
    if (segments_out != SEGMENTS) fail($sformatf("%0d segments left for the %0d sent", segments_out, SEGMENTS));
    if (ready_rise_cycle < 0) fail($sformatf("in_ready still low %0d clk_core cycles after the resets", RUN_CYCLES));
    else if (ready_rise_cycle < INIT_CYCLES || ready_rise_cycle > INIT_LATE_CYCLES)
      fail($sformatf("in_ready rose %0d clk_core cycles after rst_core_n rose", ready_rise_cycle));
    $display("resets from an unknown state: rst_core_n low %0.1f ns, ahb_hresetn low %0d clk_ahb cycles, in_ready rose after %0d cycles",
             CORE_RESET_NS, AHB_RESET_CYCLES, ready_rise_cycle);
    $display("out_host, out_reason or out_ctx unknown with out_valid low in %0d cycles before the first segment",
             frame_fields_unknown);
    if (errors == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL");
    $finish;
  end

endmodule
