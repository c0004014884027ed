// ============================================================================
// rbu_reset_sync.sv - reset synchronizer with test bypass
// ============================================================================

module rbu_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // Kept off the scan chains; test_mode hands the pin straight through
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
