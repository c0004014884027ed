// ============================================================================
// rbu_slice_xprop_tb.sv - four-state reset check of rbu_slice
// ============================================================================

`timescale 1ns/1fs

module rbu_slice_xprop_tb;

  localparam real CLK_HALF      = 0.44444;
  localparam int  SLICE_RESET   = 8;
  localparam int  RUN_CYCLES    = 500;
  localparam int  QUEUE_CREDITS = 8;
  localparam real TIME_LIMIT_NS = 5000.0;

  // The reset copy changes just after an edge and the other inputs a little
  // later, so that the top model always sees the reset level of its cycle.
  localparam real RESET_DELAY   = 0.03;
  localparam real DRIVE_DELAY   = 0.05;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic           clk         = 1'b0;
  logic           rst_n       = 1'b0;
  logic           scan_en     = 1'b0;
  logic           test_mode   = 1'b0;
  logic [3:0]     scan_in     = '0;
  logic [3:0]     scan_out;

  logic           ray_valid   = 1'b0;
  logic [255:0]   ray_data    = '0;
  logic [23:0]    ray_inst    = '0;
  logic           ray_credit;

  logic           close_valid;
  logic [23:0]    close_inst;
  logic [1:0]     close_cause;
  logic           close_ack   = 1'b0;

  logic           desc_valid  = 1'b0;
  logic [447:0]   desc_data   = '0;
  logic           desc_credit;
  logic           desc_ready;

  logic           pkt_valid;
  logic [5:0]     pkt_rays;
  logic           out_credit  = 1'b0;
  logic           out_valid;
  logic [255:0]   out_data;
  logic           out_header;
  logic           out_last;

  logic           active;
  logic [14:0]    age_limit   = 15'd40;

  // age_limit is connected once the slice has the port
  rbu_slice dut (.*);

  initial begin
    forever #(CLK_HALF) clk = ~clk;
  end

  // ==========================================================================
  // Unknown-value monitor
  // ==========================================================================

  localparam int SIGNALS = 16;

  logic         armed = 1'b0;
  int           unknown_count [SIGNALS];
  longint       samples = 0;
  int           unknown_total = 0;

  initial begin
    for (int i = 0; i < SIGNALS; i++) begin
      unknown_count[i] = 0;
    end
  end

  // The first unknown of each signal is printed, the rest only counted
  task automatic check(input int index, input string name, input logic [255:0] value);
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
    if (armed) begin
      check(0,  "ray_credit",  ray_credit);
      check(1,  "close_valid", close_valid);
      check(2,  "desc_credit", desc_credit);
      check(3,  "desc_ready",  desc_ready);
      check(4,  "pkt_valid",   pkt_valid);
      check(5,  "out_valid",   out_valid);
      check(6,  "out_header",  out_header);
      check(7,  "out_last",    out_last);
      check(8,  "active",      active);
      if (close_valid === 1'b1) begin
        check(9,  "close_inst",  close_inst);
        check(10, "close_cause", close_cause);
      end
      if (pkt_valid === 1'b1) begin
        check(11, "pkt_rays", pkt_rays);
      end
      if (out_valid === 1'b1) begin
        check(12, "out_data", out_data);
      end
    end
  end

  // ==========================================================================
  // Top model
  // ==========================================================================

  // Outputs taken mid-cycle, for the drivers after the next edge
  logic          ray_credit_seen;
  logic          close_valid_seen;
  logic          desc_credit_seen;
  logic          desc_ready_seen;
  logic          pkt_valid_seen;
  logic [5:0]    pkt_rays_seen;
  logic          out_valid_seen;
  logic          out_last_seen;

  always @(negedge clk) begin
    ray_credit_seen  = ray_credit;
    close_valid_seen = close_valid;
    desc_credit_seen = desc_credit;
    desc_ready_seen  = desc_ready;
    pkt_valid_seen   = pkt_valid;
    pkt_rays_seen    = pkt_rays;
    out_valid_seen   = out_valid;
    out_last_seen    = out_last;
  end

  integer        seed = 11;
  longint        cycle = 0;
  longint        ray_serial = 0;
  logic          offering = 1'b0;
  logic          offer_now = 1'b0;
  int            phase = 0;

  int            credits;
  int            fetches;
  longint        fetch_due [32];
  int            fetch_head;
  logic          desc_held;
  int            beats_owed;

  localparam int PHASES = 4;

  int            rays_sent [PHASES];
  int            closes_taken [PHASES];
  int            descriptors_sent [PHASES];
  int            beats_seen [PHASES];
  int            packets_seen [PHASES];

  initial begin
    for (int i = 0; i < 32; i++) begin
      fetch_due[i] = 0;
    end
    for (int i = 0; i < PHASES; i++) begin
      rays_sent[i]        = 0;
      closes_taken[i]     = 0;
      descriptors_sent[i] = 0;
      beats_seen[i]       = 0;
      packets_seen[i]     = 0;
    end
  end

  // Twenty instances share the sixteen bins, so evictions come with the
  // fills and age closes
  function automatic logic [23:0] pick_instance();
    int k;
    k = $unsigned($random(seed)) % 20;
    if (k < 4) begin
      return 24'h0A0000 + 24'(k);
    end
    return 24'h0B0000 + 24'($unsigned($random(seed)) % 16);
  endfunction

  always @(posedge clk) begin
    #(DRIVE_DELAY);
    cycle++;

    // The top's side of every handshake is reset with the slice
    if (!rst_n) begin
      credits    = QUEUE_CREDITS;
      fetches    = 0;
      fetch_head = 0;
      desc_held  = 1'b0;
      beats_owed = 0;
      ray_valid  = 1'b0;
      close_ack  = 1'b0;
      desc_valid = 1'b0;
      out_credit = 1'b0;
    end else begin

      // Rays, one credit each
      if (ray_credit_seen === 1'b1) begin
        credits++;
      end
      ray_valid = 1'b0;
      if (credits > 0 && (offer_now || (offering && ($unsigned($random(seed)) % 3 != 0)))) begin
        ray_serial++;
        credits--;
        ray_valid = 1'b1;
        ray_inst  = pick_instance();
        ray_data  = {4{ray_inst, 8'h5A, ray_serial[31:0]}};
        rays_sent[phase]++;
      end
      offer_now = 1'b0;

      // Closes, at most one acknowledge every second cycle
      if (close_valid_seen === 1'b1 && !close_ack) begin
        close_ack = 1'b1;
        fetch_due[(fetch_head + fetches) % 32] = cycle + 10 + $unsigned($random(seed)) % 21;
        fetches++;
        closes_taken[phase]++;
      end else begin
        close_ack = 1'b0;
      end

      // Descriptors, with one credit
      if (desc_credit_seen === 1'b1) begin
        desc_held = 1'b0;
      end
      desc_valid = 1'b0;
      if (fetches > 0 && fetch_due[fetch_head] <= cycle && !desc_held && desc_ready_seen === 1'b1) begin
        desc_valid = 1'b1;
        desc_data  = {7{64'(cycle) ^ 64'hC3A5_9600_1234_0F0F}};
        desc_held  = 1'b1;
        fetch_head = (fetch_head + 1) % 32;
        fetches--;
        descriptors_sent[phase]++;
      end

      // Packet beats, one credit each with a gap now and then
      if (out_valid_seen === 1'b1) begin
        beats_seen[phase]++;
        if (out_last_seen === 1'b1) begin
          packets_seen[phase]++;
        end
      end
      if (beats_owed == 0 && pkt_valid_seen === 1'b1) begin
        beats_owed = int'(pkt_rays_seen) + 2;
      end
      out_credit = 1'b0;
      if (beats_owed > 0 && ($unsigned($random(seed)) % 6 != 0)) begin
        out_credit = 1'b1;
        beats_owed--;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic hold_reset();
    repeat (SLICE_RESET) @(posedge clk);
    #(RESET_DELAY);
    rst_n     = 1'b1;
    armed     = 1'b1;
    offer_now = 1'b1;
    $display("XPROP NOTE %0.3f ns rst_n released", $realtime);
  endtask

  initial begin
    #(TIME_LIMIT_NS);
    $display("XPROP FAIL simulation time limit of %0.0f ns reached", TIME_LIMIT_NS);
    $finish;
  end

  initial begin
    // Power-up
    phase = 1;
    hold_reset();
    offering = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk);

    // Reset in mid-traffic
    phase = 2;
    #(RESET_DELAY);
    rst_n = 1'b0;
    hold_reset();
    repeat (RUN_CYCLES) @(posedge clk);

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
      $display("XPROP PHASE %0d rays_in %0d closes %0d descriptors %0d beats_out %0d packets %0d",
               i, rays_sent[i], closes_taken[i], descriptors_sent[i], beats_seen[i], packets_seen[i]);
      if (rays_sent[i] == 0 || packets_seen[i] == 0) begin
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
