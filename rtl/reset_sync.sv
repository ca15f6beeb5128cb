// ============================================================================
// reset_sync.sv : two-stage reset synchronizer with test bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n,
  output logic rst_n_sync
);

  logic stage1;
  logic stage2;

  // Both edges of the reset leave on a clock edge, so the flops take
  // rst_n on their data input and have no reset of their own
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign rst_n_sync = test_mode ? rst_n : stage2;

endmodule
