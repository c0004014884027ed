// ============================================================================
// rbu_reset_tree.sv - core reset synchronizer and registered copies
// ============================================================================

module rbu_reset_tree
  import rbu_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  output logic               west_rst_n,
  output logic               centre_rst_n,
  output logic               east_rst_n,
  output logic [SLICES-1:0]  slice_rst_n
);

  logic sync_rst_n;

  rbu_reset_sync u_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (sync_rst_n)
  );

  // Spine copies
  // One register after the synchronizer, so the port handshakes reach their
  // reset value at the fourth rising edge after rst_n falls. The copies are
  // alike and kept apart in synthesis, which would merge them into one flop.
  (* keep *)
  always_ff @(posedge clk) begin
    west_rst_n   <= sync_rst_n;
    centre_rst_n <= sync_rst_n;
    east_rst_n   <= sync_rst_n;
  end

  // Slice copies at each column
  for (genvar s = 0; s < SLICES; s++) begin : g_slice_copy
    logic copy_n;

    (* keep *)
    always_ff @(posedge clk) begin
      if ((s % 4) < 2) begin
        copy_n <= west_rst_n;
      end else begin
        copy_n <= east_rst_n;
      end
    end

    assign slice_rst_n[s] = copy_n;
  end

endmodule
