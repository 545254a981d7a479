module eru_scan_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // RUN SETTINGS
  localparam int  CHAINS = 40;
  localparam int  AHB_CHAIN = 39;
  localparam int  MAX_LENGTH = 512;
  localparam int  CHECK_BITS = 256;          // bits compared per chain once it has filled
  localparam int  STEPS = MAX_LENGTH + CHECK_BITS;
  localparam real CORE_PERIOD = 1.0;
  localparam real AHB_PERIOD = 2.5;
  localparam real AHB_PHASE = 0.3;

  int core_flops = -1;                       // scan flops behind clk_core in the netlist
  int ahb_flops = -1;                        // scan flops behind clk_ahb in the netlist
  int seed = 1;

  // DUT
  logic         clk_core = 1;               // both clocks start high, so that the first edge falls
  logic         clk_ahb = 1;
  logic [39:0]  scan_in = '0;
  wire  [39:0]  scan_out;
  wire          in_ready;
  wire          out_valid;
  wire          out_sop;
  wire          out_eop;
  wire  [5:0]   out_empty;
  wire  [511:0] out_data;
  wire          out_host;
  wire  [3:0]   out_reason;
  wire  [10:0]  out_ctx;
  wire          ahb_hreadyout;
  wire          ahb_hresp;
  wire  [31:0]  ahb_hrdata;

  eru dut (
    .clk_core      (clk_core),
    .rst_core_n    (1'b1),
    .clk_ahb       (clk_ahb),
    .ahb_hresetn   (1'b1),
    .in_valid      (1'b0),
    .in_ready      (in_ready),
    .in_sop        (1'b0),
    .in_eop        (1'b0),
    .in_empty      (6'd0),
    .in_data       (512'd0),
    .in_dir        (1'b0),
    .in_ctx        (11'd0),
    .out_valid     (out_valid),
    .out_ready     (1'b0),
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
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SHIFT
  // Each chain takes a new bit and shows its output at the falling edge of its own clock, so bit t that goes in
  // comes out as sample t + length. The polarity is taken from the stream itself: every stage drives the next
  // from QN, so it is expected to invert for chains of odd length, and the report shows it.
  bit   pattern [CHAINS][STEPS];
  logic observed [CHAINS][STEPS];
  int   core_step = 0;
  int   ahb_step = 0;

  initial forever #(CORE_PERIOD / 2.0) clk_core = !clk_core;

  initial begin
    #(AHB_PHASE);
    forever #(AHB_PERIOD / 2.0) clk_ahb = !clk_ahb;
  end

  always @(negedge clk_core)
    if (core_step < STEPS) begin
      for (int k = 0; k < CHAINS; k++)
        if (k != AHB_CHAIN) begin
          observed[k][core_step] = scan_out[k];
          scan_in[k] = pattern[k][core_step];
        end
      core_step++;
    end

  always @(negedge clk_ahb)
    if (ahb_step < STEPS) begin
      observed[AHB_CHAIN][ahb_step] = scan_out[AHB_CHAIN];
      scan_in[AHB_CHAIN] = pattern[AHB_CHAIN][ahb_step];
      ahb_step++;
    end

  // CHECKS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  // The length is the one delay at which every compared bit follows the pattern with a single polarity.
  function automatic void find_chain(int k, output int length, output bit inverted, output int fits);
    bit polarity;
    bit good;
    length = -1;
    inverted = 0;
    fits = 0;
    for (int delay = 1; delay <= MAX_LENGTH; delay++) begin
      if ($isunknown(observed[k][delay])) continue;
      polarity = observed[k][delay] ^ pattern[k][0];
      good = 1;
      for (int t = delay; t < delay + CHECK_BITS && good; t++)
        good = observed[k][t] === (pattern[k][t - delay] ^ polarity);
      if (good) begin
        fits++;
        if (length < 0) begin
          length = delay;
          inverted = polarity;
        end
      end
    end
  endfunction

  initial begin
    int length [CHAINS];
    bit inverted [CHAINS];
    int fits;
    int core_total;
    int unknown_after;

    void'($value$plusargs("core_flops=%d", core_flops));
    void'($value$plusargs("ahb_flops=%d", ahb_flops));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int k = 0; k < CHAINS; k++)
      for (int t = 0; t < STEPS; t++) pattern[k][t] = 1'($urandom());

    wait (core_step == STEPS && ahb_step == STEPS);
    #(AHB_PERIOD);

    if (core_flops < 0 || ahb_flops < 0) fail("the netlist's flop counts (+core_flops, +ahb_flops) are missing");
    core_total = 0;
    for (int k = 0; k < CHAINS; k++) begin
      find_chain(k, length[k], inverted[k], fits);
      if (length[k] < 0) begin
        unknown_after = 0;
        for (int t = MAX_LENGTH; t < STEPS; t++) unknown_after += $isunknown(observed[k][t]);
        fail($sformatf("chain %0d: scan_out never follows scan_in within %0d flops (%0d of the last %0d samples unknown)",
                       k, MAX_LENGTH, unknown_after, CHECK_BITS));
        continue;
      end
      if (fits != 1) fail($sformatf("chain %0d: %0d lengths fit the stream", k, fits));
      for (int t = 0; t < length[k]; t++)
        if (!$isunknown(observed[k][t])) begin
          fail($sformatf("chain %0d: sample %0d is known before the first bit can arrive after %0d flops", k, t,
                         length[k]));
          break;
        end
      $display("chain %2d: %0d flops, %0sinverting", k, length[k], inverted[k] ? "" : "not ");
      if (k != AHB_CHAIN) core_total += length[k];
    end
    if (core_total != core_flops)
      fail($sformatf("chains 0 to 38 hold %0d flops, the netlist has %0d clk_core scan flops", core_total, core_flops));
    if (length[AHB_CHAIN] != ahb_flops)
      fail($sformatf("chain 39 holds %0d flops, the netlist has %0d clk_ahb scan flops", length[AHB_CHAIN], ahb_flops));
    if (errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
