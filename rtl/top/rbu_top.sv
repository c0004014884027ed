// ============================================================================
// rbu_top.sv - ray batching unit: crossbar, fetch, lanes and registers
// ============================================================================

module rbu_top
  import rbu_pkg::*;
(
  input  logic                clk,
  input  logic                clk_reg,
  input  logic                rst_n,
  input  logic                rst_reg_n,

  // Ray input 0
  input  logic                ray_in0_valid,
  output logic                ray_in0_ready,
  input  logic [RAY_W-1:0]    ray_in0_ray,
  input  logic [INST_W-1:0]   ray_in0_inst,

  // Ray input 1
  input  logic                ray_in1_valid,
  output logic                ray_in1_ready,
  input  logic [RAY_W-1:0]    ray_in1_ray,
  input  logic [INST_W-1:0]   ray_in1_inst,

  // Ray output 0
  output logic                ray_out0_valid,
  input  logic                ray_out0_ready,
  output logic [RAY_W-1:0]    ray_out0_data,
  output logic                ray_out0_header,
  output logic                ray_out0_last,

  // Ray output 1
  output logic                ray_out1_valid,
  input  logic                ray_out1_ready,
  output logic [RAY_W-1:0]    ray_out1_data,
  output logic                ray_out1_header,
  output logic                ray_out1_last,

  // L1 descriptor fetch
  output logic                l1_req_valid,
  input  logic                l1_req_ready,
  output logic [ADDR_W-1:0]   l1_req_addr,
  input  logic                l1_rsp_valid,
  output logic                l1_rsp_ready,
  input  logic [RSP_W-1:0]    l1_rsp_data,

  // Register port
  input  logic                reg_req,
  output logic                reg_ack,
  input  logic                reg_write,
  input  logic [7:0]          reg_addr,
  input  logic [31:0]         reg_wdata,
  output logic [31:0]         reg_rdata,

  // Test
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [CHAINS-1:0]   scan_in,
  output logic [CHAINS-1:0]   scan_out
);

endmodule
