// Core side of the table commands, and the table initialization after reset.
module eru_table
  import eru_pkg::*;
  import eru_secded_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // INITIALIZATION
  output logic                    init_busy,
  output logic                    init_active,
  output logic [10:0]             init_addr,

  // COMMAND TO THE PIPELINE
  output logic                    cmd_waiting,
  input  logic                    cmd_issued,
  output logic [1:0]              cmd_op,
  output logic [1:0]              cmd_way,
  output logic [10:0]             cmd_index,
  output logic [KEY_WORD_W-1:0]   key_wr_word,
  output logic [4*CTX_WORD_W-1:0] ctx_wr_words,
  input  logic                    key_rd_valid,
  input  logic [KEY_WORD_W-1:0]   key_rd_word,
  input  logic                    ctx_rd_valid,
  input  logic [4*CTX_WORD_W-1:0] ctx_rd_words,
  input  logic                    cmd_done,

  // CROSSING WITH THE AHB SLAVE
  input  logic                    cmd_toggle_xing,
  input  logic [1:0]              cmd_op_xing,
  input  logic                    cmd_raw_xing,
  input  logic [1:0]              cmd_way_xing,
  input  logic [10:0]             cmd_index_xing,
  input  logic [127:0]            cmd_wdata_xing,
  input  logic [27:0]             cmd_wcheck_xing,
  output logic                    ack_toggle_xing,
  output logic [127:0]            rdata_xing,
  output logic [27:0]             rcheck_xing,
  output logic                    ready_xing
);

  localparam int WORDS = 4;
  localparam int CTX_CHECK_FIELD_W = CTX_WORD_W - CTX_DATA_W;
  localparam int KEY_CHECK_FIELD_W = KEY_WORD_W - KEY_DATA_W;
  localparam logic [10:0] LAST_ADDRESS = 11'd2047;

  // INITIALIZATION
  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      init_active <= 1'b0;
      init_addr <= '0;
      ready_xing <= 1'b0;
    end else begin
      ready_xing <= ~init_busy;
      if (init_active) begin
        init_addr <= init_addr + 11'd1;
        if (init_addr == LAST_ADDRESS) begin
          init_active <= 1'b0;
          init_busy <= 1'b0;
        end
      end else if (init_busy) begin
        init_active <= 1'b1;
      end
    end
  end

  // COMMAND ARRIVAL
  // The fields have been held since the toggle flipped, so they are copied as it arrives.
  logic                  cmd_sync;
  logic                  cmd_seen;
  logic                  cmd_encode;
  logic                  cmd_running;
  logic                  cmd_arrived;
  logic                  cmd_raw;
  logic [127:0]          cmd_data;
  logic [27:0]           cmd_check;
  logic [27:0]           encoded_check;

  eru_sync u_cmd_sync (
    .clk      (clk),
    .rst      (rst),
    .data_in  (cmd_toggle_xing),
    .data_out (cmd_sync)
  );

  assign cmd_arrived = (cmd_sync != cmd_seen) & ~cmd_encode & ~cmd_waiting & ~cmd_running;

  // CHECK BITS
  // A key takes WCHECK[7:0], context word k WCHECK[7k+6:7k], as RCHECK shows them.
  logic [KEY_CHECK_W-1:0] key_check;
  logic [CTX_CHECK_W-1:0] ctx_check;

  always_comb begin
    encoded_check = '0;
    key_check = key_check_bits(cmd_data[KEY_DATA_W-1:0]);
    ctx_check = '0;
    if (cmd_op[1]) begin
      for (int k = 0; k < WORDS; k++) begin
        ctx_check = ctx_check_bits(cmd_data[k*CTX_DATA_W +: CTX_DATA_W]);
        encoded_check[k*CTX_CHECK_FIELD_W +: CTX_CHECK_FIELD_W] =
          {^{ctx_check, cmd_data[k*CTX_DATA_W +: CTX_DATA_W]}, ctx_check};
      end
    end else begin
      encoded_check[KEY_CHECK_FIELD_W-1:0] = {^{key_check, cmd_data[KEY_DATA_W-1:0]}, key_check};
    end
  end

  // COMMAND SEQUENCE
  // arrival, one cycle to encode, wait for a hole, wait for the hole to pass, acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_seen <= 1'b0;
      cmd_encode <= 1'b0;
      cmd_waiting <= 1'b0;
      cmd_running <= 1'b0;
      ack_toggle_xing <= 1'b0;
      cmd_op <= '0;
      cmd_raw <= 1'b0;
      cmd_way <= '0;
      cmd_index <= '0;
      cmd_data <= '0;
      cmd_check <= '0;
    end else begin
      if (cmd_arrived) begin
        cmd_seen <= cmd_sync;
        cmd_encode <= 1'b1;
        cmd_op <= cmd_op_xing;
        cmd_raw <= cmd_raw_xing;
        cmd_way <= cmd_way_xing;
        cmd_index <= cmd_index_xing;
        cmd_data <= cmd_wdata_xing;
        cmd_check <= cmd_wcheck_xing;
      end
      if (cmd_encode) begin
        cmd_encode <= 1'b0;
        cmd_waiting <= 1'b1;
        if (!cmd_raw) begin
          cmd_check <= encoded_check;
        end
      end
      if (cmd_waiting & cmd_issued) begin
        cmd_waiting <= 1'b0;
        cmd_running <= 1'b1;
      end
      if (cmd_running & cmd_done) begin
        cmd_running <= 1'b0;
        ack_toggle_xing <= ~ack_toggle_xing;
      end
    end
  end

  // WRITE WORDS
  assign key_wr_word = {cmd_check[KEY_CHECK_FIELD_W-1:0], cmd_data[KEY_DATA_W-1:0]};

  for (genvar k = 0; k < WORDS; k++) begin : g_ctx_word
    assign ctx_wr_words[k*CTX_WORD_W +: CTX_WORD_W] = {cmd_check[k*CTX_CHECK_FIELD_W +: CTX_CHECK_FIELD_W],
                                                       cmd_data[k*CTX_DATA_W +: CTX_DATA_W]};
  end

  // READ DATA
  // No reset here: a read that completed just before a core reset must still reach RDATA
  // unchanged, and the AHB side takes these only when a read command ends.
  always_ff @(posedge clk) begin
    if (key_rd_valid) begin
      rdata_xing <= {(128 - KEY_DATA_W)'(0), key_rd_word[KEY_DATA_W-1:0]};
      rcheck_xing <= {(28 - KEY_CHECK_FIELD_W)'(0), key_rd_word[KEY_WORD_W-1:KEY_DATA_W]};
    end else if (ctx_rd_valid) begin
      for (int k = 0; k < WORDS; k++) begin
        rdata_xing[k*CTX_DATA_W +: CTX_DATA_W] <= ctx_rd_words[k*CTX_WORD_W +: CTX_DATA_W];
        rcheck_xing[k*CTX_CHECK_FIELD_W +: CTX_CHECK_FIELD_W] <=
          ctx_rd_words[k*CTX_WORD_W + CTX_DATA_W +: CTX_CHECK_FIELD_W];
      end
    end
  end

endmodule
