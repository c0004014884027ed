// ============================================================================
// rbu_slice_sram_port.sv - bin store port: drain reads before writes
// ============================================================================

module rbu_slice_sram_port
  import rbu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Read side
  input  logic                  read_ready,
  input  logic [BIN_W-1:0]      read_bin,
  input  logic [SLOT_W-1:0]     read_slot,
  input  logic                  room,
  output logic                  read_issue,

  // Write side
  input  logic                  write_valid,
  input  logic [BIN_W-1:0]      write_bin,
  input  logic [SLOT_W-1:0]     write_slot,
  input  logic [RAY_W-1:0]      write_data,
  output logic                  write_issue,

  // Read data
  output logic                  capture,
  output logic [RAY_W-1:0]      read_data
);

  logic                         enable_q;
  logic                         write_q;
  logic [BIN_W+SLOT_W-1:0]      address_q;
  logic                         capture_q;

  // Arbiter
  assign read_issue = read_ready && room;
  assign write_issue = write_valid && !read_issue;

  // Registered command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= read_issue || write_issue;
      write_q <= write_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      address_q <= {read_bin, read_slot};
    end else if (write_issue) begin
      address_q <= {write_bin, write_slot};
    end
  end

  // The macro model drives its output only in the cycle after a read, so
  // the drain buffer takes it in exactly that cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
    end else begin
      capture_q <= enable_q && !write_q;
    end
  end

  // Bin store
  rbu_sram u_sram (
    .clk   (clk),
    .enable(enable_q),
    .write (write_q),
    .addr  (address_q),
    .wdata (write_data),
    .rdata (read_data)
  );

  assign capture = capture_q;

`ifndef SYNTHESIS
  // Checks start after a real reset of at least 8 edges, because at a
  // random start the reset copy can pulse low before the top is reset
  logic       checks_on;
  logic [3:0] reset_edges;

  initial checks_on = 1'b0;
  initial reset_edges = '0;

  always @(posedge clk) begin
    if (rst_n) begin
      reset_edges <= '0;
    end else if (reset_edges != 4'd8) begin
      reset_edges <= reset_edges + 4'd1;
    end
    if (!rst_n && reset_edges == 4'd7) begin
      checks_on <= 1'b1;
    end
  end

  // Assertions
  logic issued_q;

  always_ff @(posedge clk) begin
    issued_q <= read_issue || write_issue;
  end

  enable_with_access: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !enable_q || issued_q);
  write_enabled: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !write_q || enable_q);
`endif

endmodule
