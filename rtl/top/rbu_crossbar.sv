// ============================================================================
// rbu_crossbar.sv - ray inputs, slice credits and spine buses
// ============================================================================

module rbu_crossbar
  import rbu_pkg::*;
(
  input  logic                            clk,
  input  logic                            west_rst_n,
  input  logic                            east_rst_n,
  input  logic                            check_rst_n,
  input  logic                            set_valid,

  // Ray input 0
  input  logic                            ray_in0_valid,
  output logic                            ray_in0_ready,
  input  logic [RAY_W-1:0]                ray_in0_ray,
  input  logic [INST_W-1:0]               ray_in0_inst,

  // Ray input 1
  input  logic                            ray_in1_valid,
  output logic                            ray_in1_ready,
  input  logic [RAY_W-1:0]                ray_in1_ray,
  input  logic [INST_W-1:0]               ray_in1_inst,

  // Slices
  output logic [SLICES-1:0]               slice_ray_valid,
  output logic [SLICES-1:0][RAY_W-1:0]    slice_ray_data,
  output logic [SLICES-1:0][INST_W-1:0]   slice_ray_inst,
  input  logic [SLICES-1:0]               slice_ray_credit,

  // Input handshakes for RAYS_IN
  output logic [1:0]                      rays_taken
);

  localparam int CREDIT_W = $clog2(IN_QUEUE + 1);

  logic                            accept;
  logic [1:0]                      head_valid;
  logic [1:0][RAY_W-1:0]           head_ray;
  logic [1:0][INST_W-1:0]          head_inst;
  logic [1:0][SLICE_W-1:0]         head_slice;
  logic [1:0]                      want;
  logic [1:0]                      pop;
  logic                            conflict;
  logic                            turn;
  logic [SLICES-1:0]               spend;
  logic [SLICES-1:0]               credit_return;
  logic [SLICES-1:0][CREDIT_W-1:0] credit;

  // Spine stages, one bus per input port, one stage per half
  logic [1:0]                      west_valid;
  logic [1:0][SLICE_W-1:0]         west_slice;
  logic [1:0][RAY_W-1:0]           west_ray;
  logic [1:0][INST_W-1:0]          west_inst;
  logic [1:0]                      east_load;
  logic [1:0][RAY_W-1:0]           east_ray;
  logic [1:0][INST_W-1:0]          east_inst;

  // Slice inputs
  logic [SLICES-1:0]               arrive;
  logic [SLICES-1:0]               from_bus1;
  logic [SLICES-1:0]               select_bus1;

  // Control set present
  always_ff @(posedge clk) begin
    if (!west_rst_n) begin
      accept <= 1'b0;
    end else begin
      accept <= set_valid;
    end
  end

  // Input skid registers
  rbu_in_skid u_skid_0 (
    .clk         (clk),
    .rst_n       (west_rst_n),
    .check_rst_n (check_rst_n),
    .enable      (accept),
    .in_valid    (ray_in0_valid),
    .in_ready    (ray_in0_ready),
    .in_ray      (ray_in0_ray),
    .in_inst     (ray_in0_inst),
    .head_valid  (head_valid[0]),
    .head_ray    (head_ray[0]),
    .head_inst   (head_inst[0]),
    .head_slice  (head_slice[0]),
    .pop         (pop[0])
  );

  rbu_in_skid u_skid_1 (
    .clk         (clk),
    .rst_n       (west_rst_n),
    .check_rst_n (check_rst_n),
    .enable      (accept),
    .in_valid    (ray_in1_valid),
    .in_ready    (ray_in1_ready),
    .in_ray      (ray_in1_ray),
    .in_inst     (ray_in1_inst),
    .head_valid  (head_valid[1]),
    .head_ray    (head_ray[1]),
    .head_inst   (head_inst[1]),
    .head_slice  (head_slice[1]),
    .pop         (pop[1])
  );

  // Input handshakes
  always_ff @(posedge clk) begin
    if (!west_rst_n) begin
      rays_taken <= 2'b00;
    end else begin
      rays_taken[0] <= ray_in0_valid & ray_in0_ready;
      rays_taken[1] <= ray_in1_valid & ray_in1_ready;
    end
  end

  // Dispatch
  // Both heads wanting one slice is settled by turn, which then passes to
  // the port that lost, so neither port can be starved.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      want[p] = head_valid[p] & (credit[head_slice[p]] != '0);
    end
    conflict = want[0] & want[1] & (head_slice[0] == head_slice[1]);
    pop[0]   = want[0] & (~conflict | ~turn);
    pop[1]   = want[1] & (~conflict | turn);
  end

  always_ff @(posedge clk) begin
    if (!west_rst_n) begin
      turn <= 1'b0;
    end else if (conflict) begin
      turn <= ~turn;
    end
  end

  // Slice credits
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      spend[s] = (pop[0] & (head_slice[0] == SLICE_W'(s)))
               | (pop[1] & (head_slice[1] == SLICE_W'(s)));
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (!west_rst_n) begin
        credit[s] <= CREDIT_W'(IN_QUEUE);
      end else if (spend[s] && !credit_return[s]) begin
        credit[s] <= credit[s] - 1'b1;
      end else if (credit_return[s] && !spend[s]) begin
        credit[s] <= credit[s] + 1'b1;
      end
    end
  end

  // Credit returns
  // The east half is three hops from the west end and the west half one, so
  // the return pipes differ in length. Each slice keeps its own count.
  for (genvar s = 0; s < SLICES; s++) begin : g_return
    if ((s % 4) < 2) begin : g_west
      logic half;

      always_ff @(posedge clk) begin
        if (!west_rst_n) begin
          half <= 1'b0;
        end else begin
          half <= slice_ray_credit[s];
        end
      end

      assign credit_return[s] = half;
    end else begin : g_east
      logic half;
      logic centre;
      logic west;

      always_ff @(posedge clk) begin
        if (!east_rst_n) begin
          half   <= 1'b0;
          centre <= 1'b0;
        end else begin
          half   <= slice_ray_credit[s];
          centre <= half;
        end
      end

      always_ff @(posedge clk) begin
        if (!west_rst_n) begin
          west <= 1'b0;
        end else begin
          west <= centre;
        end
      end

      assign credit_return[s] = west;
    end
  end

  // West stage
  always_ff @(posedge clk) begin
    if (!west_rst_n) begin
      west_valid <= 2'b00;
    end else begin
      west_valid <= pop;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (pop[b]) begin
        west_slice[b] <= head_slice[b];
        west_ray[b]   <= head_ray[b];
        west_inst[b]  <= head_inst[b];
      end
    end
  end

  // East stage, columns 2 and 3
  assign east_load[0] = west_valid[0] & west_slice[0][1];
  assign east_load[1] = west_valid[1] & west_slice[1][1];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      if (east_load[b]) begin
        east_ray[b]  <= west_ray[b];
        east_inst[b] <= west_inst[b];
      end
    end
  end

  // Slice valids and bus selects
  // These load at the same edge as the stage that feeds their slice, so a
  // slice input is a flop or a 2:1 select of two stage flops.
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      if ((s % 4) < 2) begin
        arrive[s]    = spend[s];
        from_bus1[s] = pop[1] & (head_slice[1] == SLICE_W'(s));
      end else begin
        arrive[s]    = (west_valid[0] & (west_slice[0] == SLICE_W'(s)))
                     | (west_valid[1] & (west_slice[1] == SLICE_W'(s)));
        from_bus1[s] = west_valid[1] & (west_slice[1] == SLICE_W'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if ((s % 4) < 2) begin
        if (!west_rst_n) begin
          slice_ray_valid[s] <= 1'b0;
        end else begin
          slice_ray_valid[s] <= arrive[s];
        end
      end else begin
        if (!east_rst_n) begin
          slice_ray_valid[s] <= 1'b0;
        end else begin
          slice_ray_valid[s] <= arrive[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (arrive[s]) begin
        select_bus1[s] <= from_bus1[s];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      if ((s % 4) < 2) begin
        slice_ray_data[s] = select_bus1[s] ? west_ray[1]  : west_ray[0];
        slice_ray_inst[s] = select_bus1[s] ? west_inst[1] : west_inst[0];
      end else begin
        slice_ray_data[s] = select_bus1[s] ? east_ray[1]  : east_ray[0];
        slice_ray_inst[s] = select_bus1[s] ? east_inst[1] : east_inst[0];
      end
    end
  end

  // Checks
  // Held off by the core reset pin as well, because the reset copies hold
  // no value until the first reset has passed through them.
  for (genvar s = 0; s < SLICES; s++) begin : g_check
    a_credit_underflow: assert property (@(posedge clk) disable iff (!west_rst_n || !check_rst_n)
      !spend[s] || (credit[s] != '0));
    a_credit_overflow: assert property (@(posedge clk) disable iff (!west_rst_n || !check_rst_n)
      !credit_return[s] || spend[s] || (credit[s] != CREDIT_W'(IN_QUEUE)));
    a_credit_range: assert property (@(posedge clk) disable iff (!west_rst_n || !check_rst_n)
      credit[s] <= CREDIT_W'(IN_QUEUE));
  end

  a_one_ray_per_slice: assert property (@(posedge clk) disable iff (!west_rst_n || !check_rst_n)
    !(pop[0] && pop[1] && (head_slice[0] == head_slice[1])));

endmodule
