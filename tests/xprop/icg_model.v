// ============================================================================
// icg_model.v - simulation model of the kit's ICGx2 clock gate
// ============================================================================

// Liberty function of ICGx2_ASAP7_75t_R: a latch open while CLK is low
// holds ENA | SE, and GCLK is CLK AND that latch.
module ICGx2_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  // An unknown enable passes no edge. The RTL flops would otherwise take a
  // 0 to X clock change as a rising edge and reset a slice whose gate is
  // not known to be open.
  assign GCLK = CLK & (enable_latch === 1'b1);

endmodule
