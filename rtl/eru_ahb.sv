// AHB-Lite slave with the table command registers and status.
module eru_ahb (
  input  logic         clk,
  input  logic         hresetn,
  input  logic         core_rst,        // core reset as seen in this domain

  // AHB-LITE
  input  logic         hsel,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  haddr,           // bits 1:0 ignored
  input  logic [1:0]   htrans,          // bit 0 tells SEQ from NONSEQ, both taken alike
  // verilator lint_on UNUSEDSIGNAL
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  // CROSSING WITH THE CORE
  output logic         cmd_toggle_xing,
  output logic [1:0]   cmd_op_xing,
  output logic         cmd_raw_xing,
  output logic [1:0]   cmd_way_xing,
  output logic [10:0]  cmd_index_xing,
  output logic [127:0] cmd_wdata_xing,
  output logic [27:0]  cmd_wcheck_xing,
  input  logic         ack_toggle_xing,
  input  logic [127:0] rdata_xing,
  input  logic [27:0]  rcheck_xing,
  input  logic         ready_xing
);

  // REGISTER MAP (word offsets)
  localparam logic [4:0] WORD_STATUS = 5'h00;
  localparam logic [4:0] WORD_COMMAND = 5'h01;
  localparam logic [4:0] WORD_WDATA0 = 5'h04;
  localparam logic [4:0] WORD_WDATA3 = 5'h07;
  localparam logic [4:0] WORD_WCHECK = 5'h08;
  localparam logic [4:0] WORD_RDATA0 = 5'h0C;
  localparam logic [4:0] WORD_RDATA3 = 5'h0F;
  localparam logic [4:0] WORD_RCHECK = 5'h10;
  localparam logic [2:0] SIZE_WORD = 3'd2;

  // CROSSING FROM THE CORE
  // The acknowledge passes one flop more than the core reset does, so that a reset which
  // clears the core's toggle is seen here before that change could look like completion.
  // Completion is also held off during an AHB reset and for three cycles after it, the time
  // a core reset asserted with it takes to arrive, so that both together drop the command.
  logic       ack_sync;
  logic       ack_seen;
  logic       ready_sync;
  logic       pending;
  logic       ready;
  logic       ack_arrived;
  logic [1:0] reset_hold;      // cycles left since an AHB reset
  logic       bus_quiet;

  eru_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk      (clk),
    .rst      (core_rst),
    .data_in  ({ack_toggle_xing, ready_xing}),
    .data_out ({ack_sync, ready_sync})
  );

  assign bus_quiet = hresetn & (reset_hold == 2'd0);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ack_seen <= 1'b0;
    end else if (bus_quiet) begin
      ack_seen <= ack_sync;
    end
  end

  assign pending = cmd_toggle_xing ^ ack_seen;
  assign ready = ready_sync & ~core_rst;
  assign ack_arrived = ack_sync ^ ack_seen;

  // ADDRESS AND DATA PHASE
  // A command write is refused in its address phase, from the state it then finds.
  logic       transfer;
  logic       size_ok;
  logic       mapped;
  logic [4:0] word;
  logic       command_write;
  logic       refuse;
  logic       error_start;
  logic       data_read;
  logic       data_write;
  logic [4:0] data_word;
  logic       command_phase;   // data phase of an accepted command write
  logic       error_first;
  logic       error_second;

  assign transfer = hsel & htrans[1] & hready;
  assign size_ok = hsize == SIZE_WORD;
  assign mapped = haddr[15:7] == '0;
  assign word = haddr[6:2];
  assign command_write = transfer & size_ok & hwrite & mapped & (word == WORD_COMMAND);
  assign refuse = command_write & ~(ready & ~pending & ~command_phase);
  assign error_start = (transfer & ~size_ok) | refuse;

  always_ff @(posedge clk) begin
    if (!hresetn) begin
      data_read <= 1'b0;
      data_write <= 1'b0;
      data_word <= '0;
      command_phase <= 1'b0;
      error_first <= 1'b0;
      error_second <= 1'b0;
    end else begin
      data_read <= transfer & size_ok & ~hwrite & mapped;
      data_write <= transfer & size_ok & hwrite & mapped & (word != WORD_COMMAND);
      data_word <= word;
      command_phase <= command_write & ~refuse;
      error_first <= error_start;
      error_second <= error_first;
    end
  end

  // ERROR takes two cycles, the first with hreadyout low.
  assign hreadyout = ~error_first;
  assign hresp = error_first | error_second;

  // WRITE DATA AND CHECK
  logic [3:0][31:0] wdata;
  logic [27:0]      wcheck;

  always_ff @(posedge clk) begin
    if (!hresetn) begin
      wdata <= '0;
      wcheck <= '0;
    end else if (data_write) begin
      if (data_word >= WORD_WDATA0 && data_word <= WORD_WDATA3) begin
        wdata[data_word[1:0]] <= hwdata;
      end
      if (data_word == WORD_WCHECK) begin
        wcheck <= hwdata[27:0];
      end
    end
  end

  // STATUS
  // A core reset that comes with an AHB reset acts as if it came first, so it sets no
  // ABORTED within three cycles of an AHB reset.
  logic       aborted;
  logic       refused;
  logic       status_write;
  logic       abort_event;

  assign status_write = data_write & (data_word == WORD_STATUS);
  assign abort_event = core_rst & (pending | command_phase) & bus_quiet;

  always_ff @(posedge clk) begin
    if (!hresetn) begin
      aborted <= 1'b0;
      refused <= 1'b0;
      reset_hold <= 2'd3;
    end else begin
      if (reset_hold != 2'd0) begin
        reset_hold <= reset_hold - 2'd1;
      end
      if (abort_event) begin
        aborted <= 1'b1;
      end else if (status_write & hwdata[2]) begin
        aborted <= 1'b0;
      end
      if (refuse) begin
        refused <= 1'b1;
      end else if (status_write & hwdata[3]) begin
        refused <= 1'b0;
      end
    end
  end

  // COMMAND CROSSING
  // These registers belong to the handshake, so only the core reset clears them. They are
  // copied at an accepted command write and held while it is pending.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      cmd_toggle_xing <= 1'b0;
      cmd_op_xing <= '0;
      cmd_raw_xing <= 1'b0;
      cmd_way_xing <= '0;
      cmd_index_xing <= '0;
      cmd_wdata_xing <= '0;
      cmd_wcheck_xing <= '0;
    end else if (command_phase & hresetn) begin
      cmd_toggle_xing <= ~cmd_toggle_xing;
      cmd_op_xing <= hwdata[1:0];
      cmd_raw_xing <= hwdata[2];
      cmd_way_xing <= hwdata[5:4];
      cmd_index_xing <= hwdata[26:16];
      cmd_wdata_xing <= wdata;
      cmd_wcheck_xing <= wcheck;
    end
  end

  // READ DATA
  logic [3:0][31:0] rdata;
  logic [27:0]      rcheck;
  logic             read_done;

  assign read_done = ack_arrived & bus_quiet & ~core_rst & cmd_op_xing[0];

  always_ff @(posedge clk) begin
    if (!hresetn) begin
      rdata <= '0;
      rcheck <= '0;
    end else if (read_done) begin
      rdata <= rdata_xing;
      rcheck <= rcheck_xing;
    end
  end

  // READ MUX
  logic [31:0] register_value;

  always_comb begin
    register_value = '0;
    if (data_word == WORD_STATUS) begin
      register_value = {28'd0, refused, aborted, pending, ready};
    end
    if (data_word >= WORD_WDATA0 && data_word <= WORD_WDATA3) begin
      register_value = wdata[data_word[1:0]];
    end
    if (data_word == WORD_WCHECK) begin
      register_value = {4'd0, wcheck};
    end
    if (data_word >= WORD_RDATA0 && data_word <= WORD_RDATA3) begin
      register_value = rdata[data_word[1:0]];
    end
    if (data_word == WORD_RCHECK) begin
      register_value = {4'd0, rcheck};
    end
  end

  assign hrdata = data_read ? register_value : '0;

endmodule
