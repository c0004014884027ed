// ============================================================================
// rbu_slice.sv - one slice: tag table, bin store and drain
// ============================================================================

module rbu_slice
  import rbu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Test
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out,

  // Rays from the crossbar
  input  logic                ray_valid,
  input  logic [RAY_W-1:0]    ray_data,
  input  logic [INST_W-1:0]   ray_inst,
  output logic                ray_credit,

  // Closes to the fetch arbiter
  output logic                close_valid,
  output logic [INST_W-1:0]   close_inst,
  output logic [1:0]          close_cause,
  input  logic                close_ack,

  // Descriptors from the L1 unit
  input  logic                desc_valid,
  input  logic [DESC_W-1:0]   desc_data,
  output logic                desc_credit,
  output logic                desc_ready,

  // Packets to the output lanes
  output logic                pkt_valid,
  output logic [COUNT_W-1:0]  pkt_rays,
  input  logic                out_credit,
  output logic                out_valid,
  output logic [RAY_W-1:0]    out_data,
  output logic                out_header,
  output logic                out_last,

  // Clock request
  output logic                active
);

endmodule
