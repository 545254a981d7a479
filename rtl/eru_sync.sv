// Two-flop synchronizer for independent single-bit signals.
module eru_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Each bit crosses on its own. Bits that must be seen together need a handshake instead.
  logic [WIDTH-1:0] sync_meta;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_meta <= '0;
      data_out <= '0;
    end else begin
      sync_meta <= data_in;
      data_out <= sync_meta;
    end
  end

endmodule
