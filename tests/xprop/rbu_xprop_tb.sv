// ============================================================================
// rbu_xprop_tb.sv - four-state reset check of rbu_top
// ============================================================================

`timescale 1ns/1fs

module rbu_xprop_tb;

  localparam real CLK_HALF      = 0.44444;
  localparam real CLK_REG_HALF  = 2.5;
  localparam int  CORE_RESET    = 32;
  localparam int  REG_RESET     = 8;
  localparam int  RUN_CYCLES    = 400;
  localparam int  ACK_WAIT      = 64;
  localparam real TIME_LIMIT_NS = 20000.0;

  // Resets change just after an edge and the other inputs a little later, so
  // that a driver always sees the reset level of its own cycle.
  localparam real RESET_DELAY   = 0.03;
  localparam real DRIVE_DELAY   = 0.05;

  // Register offsets
  localparam logic [7:0] ID           = 8'h00;
  localparam logic [7:0] AGE_LIMIT    = 8'h04;
  localparam logic [7:0] DESC_BASE_LO = 8'h08;
  localparam logic [7:0] DESC_BASE_HI = 8'h0C;
  localparam logic [7:0] COMMIT       = 8'h10;
  localparam logic [7:0] SNAPSHOT     = 8'h14;
  localparam logic [7:0] RAYS_IN      = 8'h20;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic           clk       = 1'b0;
  logic           clk_reg   = 1'b0;
  logic           rst_n     = 1'b0;
  logic           rst_reg_n = 1'b0;

  logic           ray_in0_valid;
  logic           ray_in0_ready;
  logic [255:0]   ray_in0_ray;
  logic [23:0]    ray_in0_inst;
  logic           ray_in1_valid;
  logic           ray_in1_ready;
  logic [255:0]   ray_in1_ray;
  logic [23:0]    ray_in1_inst;

  logic           ray_out0_valid;
  logic           ray_out0_ready;
  logic [255:0]   ray_out0_data;
  logic           ray_out0_header;
  logic           ray_out0_last;
  logic           ray_out1_valid;
  logic           ray_out1_ready;
  logic [255:0]   ray_out1_data;
  logic           ray_out1_header;
  logic           ray_out1_last;

  logic           l1_req_valid;
  logic           l1_req_ready     = 1'b1;
  logic [63:0]    l1_req_addr;
  logic           l1_rsp_valid     = 1'b0;
  logic           l1_rsp_ready;
  logic [511:0]   l1_rsp_data      = '0;

  logic           reg_req          = 1'b0;
  logic           reg_ack;
  logic           reg_write        = 1'b0;
  logic [7:0]     reg_addr         = '0;
  logic [31:0]    reg_wdata        = '0;
  logic [31:0]    reg_rdata;

  logic           scan_en          = 1'b0;
  logic           test_mode        = 1'b0;
  logic [39:0]    scan_in          = '0;
  logic [39:0]    scan_out;

  rbu_top dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real clk_reg_phase = 1.7;

  initial begin
    void'($value$plusargs("clk_reg_phase_ns=%f", clk_reg_phase));
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    #(clk_reg_phase);
    forever #(CLK_REG_HALF) clk_reg = ~clk_reg;
  end

  // ==========================================================================
  // Unknown-value monitor
  // ==========================================================================

  localparam int SIGNALS = 15;

  logic         core_armed    = 1'b0;
  logic         reg_armed     = 1'b0;
  logic         read_pending  = 1'b0;
  int           unknown_count [SIGNALS];
  int           unknown_total = 0;
  longint       samples       = 0;

  initial begin
    for (int i = 0; i < SIGNALS; i++) begin
      unknown_count[i] = 0;
    end
  end

  // The first unknown of each signal is printed, the rest only counted
  task automatic check(input int index, input string name, input logic [511:0] value);
    samples++;
    if ($isunknown(value)) begin
      if (unknown_count[index] == 0) begin
        $display("XPROP X %0.3f ns %s = %0h", $realtime, name, value);
      end
      unknown_count[index]++;
      unknown_total++;
    end
  endtask

  always @(negedge clk) begin
    if (core_armed) begin
      check(0,  "ray_in0_ready",   ray_in0_ready);
      check(1,  "ray_in1_ready",   ray_in1_ready);
      check(2,  "ray_out0_valid",  ray_out0_valid);
      check(3,  "ray_out0_header", ray_out0_header);
      check(4,  "ray_out0_last",   ray_out0_last);
      check(5,  "ray_out1_valid",  ray_out1_valid);
      check(6,  "ray_out1_header", ray_out1_header);
      check(7,  "ray_out1_last",   ray_out1_last);
      check(8,  "l1_req_valid",    l1_req_valid);
      check(9,  "l1_rsp_ready",    l1_rsp_ready);
      if (l1_req_valid === 1'b1) begin
        check(10, "l1_req_addr", l1_req_addr);
      end
      if (ray_out0_valid === 1'b1) begin
        check(11, "ray_out0_data", ray_out0_data);
      end
      if (ray_out1_valid === 1'b1) begin
        check(12, "ray_out1_data", ray_out1_data);
      end
    end
  end

  always @(negedge clk_reg) begin
    if (reg_armed) begin
      check(13, "reg_ack", reg_ack);
      if (reg_ack === 1'b1 && read_pending) begin
        check(14, "reg_rdata", reg_rdata);
      end
    end
  end

  // ==========================================================================
  // Sampled outputs
  // ==========================================================================

  // Taken mid-cycle, so the drivers after each edge use the values that the
  // design showed at that edge
  logic [1:0]   in_ready_seen;
  logic [1:0]   out_valid_seen;
  logic [1:0]   out_last_seen;
  logic         l1_req_valid_seen;
  logic [63:0]  l1_req_addr_seen;
  logic         l1_rsp_ready_seen;
  logic         reg_ack_seen;
  logic [31:0]  reg_rdata_seen;

  always @(negedge clk) begin
    in_ready_seen     = {ray_in1_ready, ray_in0_ready};
    out_valid_seen    = {ray_out1_valid, ray_out0_valid};
    out_last_seen     = {ray_out1_last, ray_out0_last};
    l1_req_valid_seen = l1_req_valid;
    l1_req_addr_seen  = l1_req_addr;
    l1_rsp_ready_seen = l1_rsp_ready;
  end

  always @(negedge clk_reg) begin
    reg_ack_seen   = reg_ack;
    reg_rdata_seen = reg_rdata;
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  integer       seed = 7;
  longint       cycle = 0;
  logic         offering = 1'b0;
  logic         offer_now = 1'b0;
  int           phase = 0;

  // Activity per step of the sequence
  localparam int PHASES = 6;

  int           rays_taken [PHASES];
  int           beats_sent [PHASES];
  int           packets_sent [PHASES];
  int           requests_taken [PHASES];
  int           responses_taken [PHASES];

  logic [1:0]          in_valid = '0;
  logic [1:0][255:0]   in_ray   = '0;
  logic [1:0][23:0]    in_inst  = '0;
  logic [1:0]          out_ready = 2'b11;
  longint              ray_serial = 0;

  assign ray_in0_valid  = in_valid[0];
  assign ray_in0_ray    = in_ray[0];
  assign ray_in0_inst   = in_inst[0];
  assign ray_in1_valid  = in_valid[1];
  assign ray_in1_ray    = in_ray[1];
  assign ray_in1_inst   = in_inst[1];
  assign ray_out0_ready = out_ready[0];
  assign ray_out1_ready = out_ready[1];

  // L1 request queue
  localparam int L1_SLOTS = 64;

  logic [63:0]  l1_addr [L1_SLOTS];
  longint       l1_due  [L1_SLOTS];
  int           l1_head  = 0;
  int           l1_count = 0;

  initial begin
    for (int i = 0; i < L1_SLOTS; i++) begin
      l1_addr[i] = '0;
      l1_due[i]  = 0;
    end
    for (int i = 0; i < PHASES; i++) begin
      rays_taken[i]      = 0;
      beats_sent[i]      = 0;
      packets_sent[i]    = 0;
      requests_taken[i]  = 0;
      responses_taken[i] = 0;
    end
  end

  // Instance mix
  // A quarter of the rays go to four hot instances that fill their bins, a
  // quarter to 24 instances that all hash to slice 2 and force evictions,
  // and the rest to 64 instances spread over every slice.
  function automatic logic [23:0] pick_instance();
    int choice;
    int k;
    choice = $unsigned($random(seed)) % 4;
    k      = $unsigned($random(seed)) % 64;
    case (choice)
      0:       return 24'h000100 + 24'(k % 4);
      1:       return {15'h0051, 3'((k % 24) >> 3), 3'(k), 3'(k) ^ 3'((k % 24) >> 3)};
      default: return {8'h3C, 8'h00, 8'(k)};
    endcase
  endfunction

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    cycle++;

    // Ray inputs
    for (int p = 0; p < 2; p++) begin
      if (in_valid[p] && in_ready_seen[p] === 1'b1) begin
        rays_taken[phase]++;
        in_valid[p] = 1'b0;
      end
      if (!in_valid[p] && (offer_now || (offering && ($unsigned($random(seed)) % 4 != 0)))) begin
        ray_serial++;
        in_valid[p] = 1'b1;
        in_inst[p]  = pick_instance();
        in_ray[p]   = {4{in_inst[p], 8'(p), ray_serial[31:0]}};
      end
    end
    offer_now = 1'b0;

    // Ray outputs
    for (int p = 0; p < 2; p++) begin
      if (out_valid_seen[p] === 1'b1 && out_ready[p]) begin
        beats_sent[phase]++;
        if (out_last_seen[p] === 1'b1) begin
          packets_sent[phase]++;
        end
      end
      out_ready[p] = ($unsigned($random(seed)) % 8 != 0);
    end

    // L1, reset with rst_n
    if (!rst_n) begin
      l1_head      = 0;
      l1_count     = 0;
      l1_rsp_valid = 1'b0;
    end else begin
      if (l1_req_valid_seen === 1'b1 && l1_req_ready) begin
        l1_addr[(l1_head + l1_count) % L1_SLOTS] = l1_req_addr_seen;
        l1_due[(l1_head + l1_count) % L1_SLOTS]  = cycle + 10 + $unsigned($random(seed)) % 21;
        l1_count++;
        requests_taken[phase]++;
      end
      if (l1_rsp_valid && l1_rsp_ready_seen === 1'b1) begin
        l1_head = (l1_head + 1) % L1_SLOTS;
        l1_count--;
        responses_taken[phase]++;
      end
      l1_rsp_valid = (l1_count > 0) && (l1_due[l1_head] <= cycle);
      l1_rsp_data  = {8{l1_addr[l1_head] ^ 64'h0F1E_2D3C_4B5A_6978}};
    end
    l1_req_ready = ($unsigned($random(seed)) % 4 != 0);
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic hold_core_reset();
    repeat (CORE_RESET) @(posedge clk);
    #(RESET_DELAY);
    rst_n      = 1'b1;
    core_armed = 1'b1;
    offer_now  = 1'b1;
    $display("XPROP NOTE %0.3f ns rst_n released", $realtime);
  endtask

  task automatic core_reset();
    @(posedge clk);
    #(RESET_DELAY);
    rst_n = 1'b0;
    hold_core_reset();
  endtask

  task automatic hold_reg_reset();
    repeat (REG_RESET) @(posedge clk_reg);
    #(RESET_DELAY);
    rst_reg_n = 1'b1;
    reg_armed = 1'b1;
    $display("XPROP NOTE %0.3f ns rst_reg_n released", $realtime);
  endtask

  task automatic reg_reset();
    @(posedge clk_reg);
    #(RESET_DELAY);
    rst_reg_n = 1'b0;
    hold_reg_reset();
  endtask

  // ==========================================================================
  // Register host
  // ==========================================================================

  // Starts in the cycle in which it is called, so a call straight after a
  // reset task makes the request in the first cycle after that reset
  task automatic reg_access(input logic write, input logic [7:0] addr,
                            input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    #(DRIVE_DELAY - RESET_DELAY);
    reg_req      = 1'b1;
    reg_write    = write;
    reg_addr     = addr;
    reg_wdata    = wdata;
    read_pending = !write;
    waited       = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (waited > ACK_WAIT) begin
        $display("XPROP FAIL time-out waiting for reg_ack high at %0.3f ns", $realtime);
        $finish;
      end
    end while (reg_ack_seen !== 1'b1);
    rdata = reg_rdata_seen;
    #(RESET_DELAY);
    reg_req = 1'b0;
    waited  = 0;
    do begin
      @(posedge clk_reg);
      waited++;
      if (waited > ACK_WAIT) begin
        $display("XPROP FAIL time-out waiting for reg_ack low at %0.3f ns", $realtime);
        $finish;
      end
    end while (reg_ack_seen !== 1'b0);
    read_pending = 1'b0;
    #(RESET_DELAY);
  endtask

  task automatic program_set(input logic [14:0] age, input logic [63:0] base);
    logic [31:0] value;
    int          polls;
    reg_access(1'b1, AGE_LIMIT,    32'(age),     value);
    reg_access(1'b1, DESC_BASE_LO, base[31:0],   value);
    reg_access(1'b1, DESC_BASE_HI, base[63:32],  value);
    reg_access(1'b1, COMMIT,       32'h1,        value);
    polls = 0;
    do begin
      reg_access(1'b0, COMMIT, 32'h0, value);
      polls++;
      if (polls > 32) begin
        $display("XPROP FAIL control set not delivered by %0.3f ns", $realtime);
        $finish;
      end
    end while (value[1] !== 1'b1);
    reg_access(1'b0, ID,       32'h0, value);
    reg_access(1'b1, SNAPSHOT, 32'h1, value);
    reg_access(1'b0, SNAPSHOT, 32'h0, value);
    reg_access(1'b0, RAYS_IN,  32'h0, value);
  endtask

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    #(TIME_LIMIT_NS);
    $display("XPROP FAIL simulation time limit of %0.0f ns reached", TIME_LIMIT_NS);
    $finish;
  end

  initial begin
    logic [31:0] value;

    // Power-up, both resets from time 0
    phase = 1;
    fork
      hold_core_reset();
      begin
        hold_reg_reset();
        program_set(15'd48, 64'h0000_0012_8000_0000);
      end
    join
    offering = 1'b1;
    run(RUN_CYCLES);

    // Core reset alone
    phase = 2;
    core_reset();
    run(RUN_CYCLES);

    // Register reset alone
    phase = 3;
    reg_reset();
    program_set(15'd64, 64'h0000_0034_4000_0000);
    run(RUN_CYCLES);

    // Both, register reset first and core reset ending last
    phase = 4;
    fork
      begin
        reg_reset();
        program_set(15'd40, 64'h0000_0056_2000_0000);
      end
      begin
        run(20);
        core_reset();
      end
    join
    run(RUN_CYCLES);

    // Both, ending within a cycle, with a read left standing through them
    phase = 5;
    fork
      reg_reset();
      begin
        repeat (3) @(posedge clk_reg);
        #(RESET_DELAY);
        reg_access(1'b0, ID, 32'h0, value);
        program_set(15'd56, 64'h0000_0078_1000_0000);
      end
      begin
        run(13);
        core_reset();
      end
    join
    run(RUN_CYCLES);

    report();
    $finish;
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  task automatic report();
    int quiet;
    quiet = 0;
    for (int i = 1; i <= phase; i++) begin
      $display("XPROP PHASE %0d rays_in %0d beats_out %0d packets %0d l1_requests %0d l1_responses %0d",
               i, rays_taken[i], beats_sent[i], packets_sent[i], requests_taken[i], responses_taken[i]);
      if (rays_taken[i] == 0 || packets_sent[i] == 0) begin
        quiet++;
      end
    end
    $display("XPROP SAMPLES %0d", samples);
    if (unknown_total != 0) begin
      $display("XPROP FAIL %0d unknown samples", unknown_total);
    end else if (quiet != 0) begin
      $display("XPROP FAIL %0d phases without rays in and packets out", quiet);
    end else begin
      $display("XPROP PASS");
    end
  endtask

endmodule
