// ============================================================================
// rbu_core_regs.sv - core copy of the control set and counters
// ============================================================================

module rbu_core_regs
  import rbu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Control set from the register block
  input  logic                 set_req,
  output logic                 set_ack,
  input  logic [AGE_W-1:0]     send_age,
  input  logic [ADDR_W-1:6]    send_base,

  // Control set in force
  output logic                 set_valid,
  output logic [AGE_W-1:0]     age_limit,
  output logic [ADDR_W-1:0]    desc_base,

  // Status snapshot
  input  logic                 snap_req,
  output logic                 snap_ack,
  output logic [5:0][31:0]     snap_counts,

  // Counted events
  input  logic [1:0]           rays_taken,
  input  logic [1:0]           ray_beats,
  input  logic [1:0]           packets,
  input  logic [2:0]           closes
);

  localparam logic [AGE_W-1:0] AGE_RESET = AGE_W'(32'h0000_0100);

  logic                set_req_sync;
  logic                set_capture;
  logic                set_load;
  logic [ADDR_W-1:6]   base;
  logic                snap_req_sync;
  logic                snap_take;
  logic [1:0]          rays_taken_seen;
  logic [1:0]          ray_beats_seen;
  logic [1:0]          packets_seen;
  logic [2:0]          closes_seen;
  logic [5:0][1:0]     increment;
  logic [5:0][31:0]    counter;

  // Control set capture
  // The set is taken whenever the request is high and not yet acknowledged,
  // which also picks up a request left standing across a core reset.
  rbu_sync u_set_req_sync (
    .clk (clk),
    .d   (set_req),
    .q   (set_req_sync)
  );

  assign set_capture = set_req_sync & ~set_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_ack   <= 1'b0;
      set_valid <= 1'b0;
    end else if (set_capture) begin
      set_ack   <= 1'b1;
      set_valid <= 1'b1;
    end else if (!set_req_sync) begin
      set_ack <= 1'b0;
    end
  end

  // Core copy
  // Reset is folded into the load enable here and in the counters, so that
  // synthesis gates these registers like the data registers.
  assign set_load = ~rst_n | set_capture;

  always_ff @(posedge clk) begin
    if (set_load) begin
      age_limit <= rst_n ? send_age  : AGE_RESET;
      base      <= rst_n ? send_base : '0;
    end
  end

  assign desc_base = {base, 6'b0};

  // Event registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rays_taken_seen <= '0;
      ray_beats_seen  <= '0;
      packets_seen    <= '0;
      closes_seen     <= '0;
    end else begin
      rays_taken_seen <= rays_taken;
      ray_beats_seen  <= ray_beats;
      packets_seen    <= packets;
      closes_seen     <= closes;
    end
  end

  // Counters
  assign increment[0] = 2'(rays_taken_seen[0]) + 2'(rays_taken_seen[1]);
  assign increment[1] = 2'(ray_beats_seen[0]) + 2'(ray_beats_seen[1]);
  assign increment[2] = 2'(packets_seen[0]) + 2'(packets_seen[1]);
  assign increment[3] = 2'(closes_seen[0]);
  assign increment[4] = 2'(closes_seen[1]);
  assign increment[5] = 2'(closes_seen[2]);

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      if (!rst_n || (increment[i] != '0)) begin
        counter[i] <= rst_n ? counter[i] + 32'(increment[i]) : '0;
      end
    end
  end

  // Snapshot
  rbu_sync u_snap_req_sync (
    .clk (clk),
    .d   (snap_req),
    .q   (snap_req_sync)
  );

  assign snap_take = snap_req_sync & ~snap_ack;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_ack <= 1'b0;
    end else if (snap_take) begin
      snap_ack <= 1'b1;
    end else if (!snap_req_sync) begin
      snap_ack <= 1'b0;
    end
  end

  // Snapshot registers, no reset
  always_ff @(posedge clk) begin
    if (snap_take && rst_n) begin
      snap_counts <= counter;
    end
  end

endmodule
