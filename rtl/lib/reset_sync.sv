// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic reset_in_n,
  input  logic test_mode,
  input  logic test_reset_n,
  output logic reset_out_n
);

  logic meta_q;
  logic sync_q;

  // clear at once, follow reset_in_n two edges late
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= reset_in_n;
      sync_q <= meta_q;
    end
  end

  // Take the reset straight from the ports in test mode, so that scan
  // shift and capture never depend on the synchronizer flops.
  assign reset_out_n = test_mode ? test_reset_n : sync_q;

endmodule
