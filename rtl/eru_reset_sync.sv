// Reset synchronizer with asynchronous assertion and a clocked output.
module eru_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out
);

  // RELEASE
  // These two flops stay off the scan chains.
  logic release_meta;
  logic release_sync;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      release_meta <= 1'b0;
      release_sync <= 1'b0;
    end else begin
      release_meta <= 1'b1;
      release_sync <= release_meta;
    end
  end

  // CLOCKED ASSERTION
  // Two plain flops follow, so that the logic behind sees assertion on a clock edge too.
  // Scan mode takes the reset port straight to them.
  logic reset_next;
  logic reset_delay;

  assign reset_next = scan_mode ? ~rst_in_n : ~release_sync;

  always_ff @(posedge clk) begin
    reset_delay <= reset_next;
    rst_out <= reset_delay;
  end

endmodule
