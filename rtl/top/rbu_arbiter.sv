// ============================================================================
// rbu_arbiter.sv - round-robin pick among the slices
// ============================================================================

module rbu_arbiter
  import rbu_pkg::*;
#(
  parameter bit HIGH_FIRST = 1'b0
) (
  input  logic [SLICES-1:0]   request,
  input  logic [SLICES-1:0]   mask,
  output logic [SLICES-1:0]   grant,
  output logic [SLICE_W-1:0]  index,
  output logic [SLICES-1:0]   next_mask
);

  logic [SLICES-1:0] ordered_request;
  logic [SLICES-1:0] ordered_mask;
  logic [SLICES-1:0] upper;
  logic [SLICES-1:0] pool;
  logic [SLICES-1:0] ordered_grant;
  logic [SLICES-1:0] ordered_next;
  logic              granted_below;
  logic              granted_at_or_below;

  // Search order
  // With HIGH_FIRST the vectors are reversed, so a second arbiter over the
  // same requests starts from the other end.
  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      ordered_request[i] = HIGH_FIRST ? request[SLICES-1-i] : request[i];
      ordered_mask[i]    = HIGH_FIRST ? mask[SLICES-1-i]    : mask[i];
    end
  end

  // Lowest request above the last grant, else the lowest of all
  always_comb begin
    upper = ordered_request & ordered_mask;
    pool  = (upper != '0) ? upper : ordered_request;
    granted_below = 1'b0;
    for (int i = 0; i < SLICES; i++) begin
      ordered_grant[i] = pool[i] & ~granted_below;
      granted_below    = granted_below | pool[i];
    end
  end

  // Bits above the grant
  always_comb begin
    granted_at_or_below = 1'b0;
    for (int i = 0; i < SLICES; i++) begin
      ordered_next[i]     = granted_at_or_below;
      granted_at_or_below = granted_at_or_below | ordered_grant[i];
    end
  end

  // Back to slice order
  always_comb begin
    index = '0;
    for (int i = 0; i < SLICES; i++) begin
      grant[i]     = HIGH_FIRST ? ordered_grant[SLICES-1-i] : ordered_grant[i];
      next_mask[i] = HIGH_FIRST ? ordered_next[SLICES-1-i]  : ordered_next[i];
    end
    for (int i = 0; i < SLICES; i++) begin
      if (grant[i]) begin
        index = SLICE_W'(i);
      end
    end
  end

endmodule
