// Key SRAM column of one way, two macros deep, with its read capture buffer.
module eru_sram_key
  import eru_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  advance,
  input  logic                  read,        // read issued at this edge, as the slot enters the SRAM stage
  input  logic                  read_row,
  input  logic [1:0]            write,       // write enable of each macro
  input  logic [7:0]            address,
  input  logic [KEY_WORD_W-1:0] write_word,
  output logic [KEY_WORD_W-1:0] stage_word   // data of the slot in the stage after the SRAM stage
);

  localparam int GROUP_W = 64;
  localparam int MACRO_W = 128;

  // MACROS
  // verilator lint_off UNUSEDSIGNAL
  logic [1:0][MACRO_W-1:0] read_data;
  // verilator lint_on UNUSEDSIGNAL

  for (genvar row = 0; row < 2; row++) begin : g_row
    logic enable;

    assign enable = write[row] | (read & (read_row == 1'(row)));

    fakeram_256x128 u_macro (
      .rd_out  (read_data[row]),
      .addr_in (address),
      .we_in   (write[row]),
      .wd_in   ({(MACRO_W - KEY_WORD_W)'(0), write_word}),
      .clk     (clk),
      .ce_in   (enable)
    );
  end

  // READ TRACKING
  logic pending;       // the macro outputs carry a read issued at the last edge
  logic pending_row;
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

  always_ff @(posedge clk) begin
    if (read) begin
      pending_row <= read_row;
    end
  end

  // CAPTURE BUFFER
  // Read data is taken at the edge after the read whatever advance does. When the slot
  // stalls in the SRAM stage its word waits in the buffer entry, so a stall right after a
  // read neither loses it nor overwrites the word of the slot ahead.
  logic [KEY_WORD_W-1:0]      captured;
  logic [KEY_WORD_W-1:0]      buffer_word;
  logic [1:0]                 entry_enable;
  logic [1:0][KEY_WORD_W-1:0] entry_d;
  logic [1:0][KEY_WORD_W-1:0] entry_q;

  assign captured = pending_row ? read_data[1][KEY_WORD_W-1:0] : read_data[0][KEY_WORD_W-1:0];
  assign entry_enable[0] = pending & ~advance;
  assign entry_enable[1] = advance & held_read;
  assign entry_d[0] = captured;
  assign entry_d[1] = pending ? captured : buffer_word;

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    for (genvar group = 0; group < (KEY_WORD_W + GROUP_W - 1) / GROUP_W; group++) begin : g_group
      localparam int LOW = group * GROUP_W;
      localparam int WIDTH = (KEY_WORD_W - LOW < GROUP_W) ? KEY_WORD_W - LOW : GROUP_W;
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
