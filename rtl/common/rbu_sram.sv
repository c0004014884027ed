// ============================================================================
// rbu_sram.sv - 256 x 256 bin store from four SRAM macros
// ============================================================================

module rbu_sram (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // Four macros side by side as one word
  for (genvar i = 0; i < 4; i++) begin : g_macro
    fakeram_256x64 u_ram (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (addr),
      .wd_in   (wdata[64*i +: 64]),
      .rd_out  (rdata[64*i +: 64])
    );
  end

endmodule
