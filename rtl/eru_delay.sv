// Delay line that holds the segments while their lookups run.
module eru_delay
  import eru_pkg::*;
#(
  parameter int DEPTH = 8
) (
  input  logic   clk,
  input  logic   rst,
  input  logic   scan_en,
  input  logic   advance,
  input  dslot_t in_slot,
  output dslot_t out_slot,
  output logic   behind_eop       // eop of the slot one stage behind out_slot
);

  localparam int GROUP_W = 64;
  localparam int SLOT_W = $bits(dslot_t);
  localparam int GROUPS = (SLOT_W - 1 + GROUP_W - 1) / GROUP_W;

  logic stage_en;

  assign stage_en = advance | rst;

  // The valid bit is the top bit of a slot and takes the reset; the rest is data.
  logic [SLOT_W-1:0] stage_bits [DEPTH + 1];

  assign stage_bits[0] = in_slot;

  for (genvar s = 0; s < DEPTH; s++) begin : g_stage
    logic [GROUPS-1:0] gclk;
    logic              valid;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      localparam int LO = g * GROUP_W;
      localparam int W = (SLOT_W - 1 - LO < GROUP_W) ? SLOT_W - 1 - LO : GROUP_W;
      logic [W-1:0] part;

      eru_icg u_gate (
        .clk     (clk),
        .en      (stage_en),
        .test_en (scan_en),
        .gclk    (gclk[g])
      );

      always_ff @(posedge gclk[g]) begin
        part <= stage_bits[s][LO +: W];
      end

      assign stage_bits[s + 1][LO +: W] = part;
    end

    always_ff @(posedge gclk[GROUPS-1]) begin
      if (rst) begin
        valid <= 1'b0;
      end else begin
        valid <= stage_bits[s][SLOT_W-1];
      end
    end

    assign stage_bits[s + 1][SLOT_W-1] = valid;
  end

  assign out_slot = stage_bits[DEPTH];

  /* verilator lint_off UNUSEDSIGNAL */
  dslot_t behind_slot;
  /* verilator lint_on UNUSEDSIGNAL */

  assign behind_slot = stage_bits[DEPTH - 1];
  assign behind_eop = behind_slot.seg.eop;

endmodule
