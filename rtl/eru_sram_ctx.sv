// Context SRAM of one context word, with its read capture buffer.
module eru_sram_ctx
  import eru_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  advance,
  input  logic                  read,        // read issued at this edge, as the slot enters the SRAM stage
  input  logic                  write,
  input  logic [10:0]           address,
  input  logic [CTX_WORD_W-1:0] write_word,
  output logic [CTX_WORD_W-1:0] stage_word   // data of the slot in the stage after the SRAM stage
);

  localparam int GROUP_W = 64;

  // MACRO
  logic [CTX_WORD_W-1:0] read_data;

  fakeram7_2048x39 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_word),
    .clk     (clk),
    .ce_in   (write | read)
  );

  // READ TRACKING
  logic pending;       // the macro output carries a read issued at the last edge
  logic held_read;     // the slot in the SRAM stage issued a read

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      held_read <= 1'b0;
    end else begin
      pending <= read;
      if (advance) begin
        held_read <= read;
      end
    end
  end

  // CAPTURE BUFFER
  // Read data is taken at the edge after the read whatever advance does. When the slot
  // stalls in the SRAM stage its word waits in the buffer entry, so a stall right after a
  // read neither loses it nor overwrites the word of the slot ahead.
  logic [CTX_WORD_W-1:0]      buffer_word;
  logic [1:0]                 entry_enable;
  logic [1:0][CTX_WORD_W-1:0] entry_d;
  logic [1:0][CTX_WORD_W-1:0] entry_q;

  assign entry_enable[0] = pending & ~advance;
  assign entry_enable[1] = advance & held_read;
  assign entry_d[0] = read_data;
  assign entry_d[1] = pending ? read_data : buffer_word;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    for (genvar group = 0; group < (CTX_WORD_W + GROUP_W - 1) / GROUP_W; group++) begin : g_group
      localparam int LOW = group * GROUP_W;
      localparam int WIDTH = (CTX_WORD_W - LOW < GROUP_W) ? CTX_WORD_W - LOW : GROUP_W;
      logic             gated_clk;
      logic [WIDTH-1:0] group_q;

      eru_icg u_gate (
        .clk     (clk),
        .en      (entry_enable[entry]),
        .test_en (scan_en),
        .gclk    (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        group_q <= entry_d[entry][LOW +: WIDTH];
      end

      assign entry_q[entry][LOW +: WIDTH] = group_q;
    end
  end

  assign buffer_word = entry_q[0];
  assign stage_word = entry_q[1];

endmodule
