// ============================================================================
// l1p_reset_sync.sv  Reset synchronizer with test bypass
// ============================================================================

module l1p_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic released;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta     <= 1'b0;
      released <= 1'b0;
    end else begin
      meta     <= 1'b1;
      released <= meta;
    end
  end

  // Scan bypass
  assign rst_n_out = test_mode ? rst_n : released;

endmodule
