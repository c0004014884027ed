// ============================================================================
// rbu_tb.sv - self-checking testbench of rbu_top
// ============================================================================

module rbu_tb;

  import rbu_pkg::*;
  import rbu_tb_pkg::*;
  import rbu_tb_agents_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  // Rays in a slice's input queue
  localparam int SLICE_QUEUE = 8;

  // Full load: warm-up, window and balance. The first live instances start
  // together and retire in waves about 2,600 cycles apart, which move the
  // rate until about 16,000 rays have entered. After that, over seeds 1 to
  // 100, a window of 40,000 cycles gives a rate with a standard deviation of
  // 1.0% and holds the rays in the unit to within 0.95% of the rays sent.
  localparam int  FULL_WARM_RAYS    = 16000;
  localparam int  FULL_WINDOW       = 40000;
  localparam real FULL_BALANCE      = 0.02;

  // Quarter run: its window, and how far its rate may stray from a quarter
  // of the full-load rate, as a share of that quarter
  localparam int  QUARTER_WINDOW    = 8000;
  localparam real QUARTER_TOLERANCE = 0.03;

  string  test_name       = "workload";
  int     seed            = 1;
  real    clk_period      = 0.88888;
  longint watchdog_cycles = 60000;
  bit     bench_ready     = 0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk     = 1'b0;
  logic clk_reg = 1'b0;

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", clk_period));
    high = $floor(clk_period * 500.0 + 0.5) / 1000.0;
    #0.3;
    forever begin
      clk = 1'b1;
      #(high);
      clk = 1'b0;
      #(clk_period - high);
    end
  end

  // Register clock at 5 ns with an offset unrelated to clk
  initial begin
    #1.7320508;
    forever begin
      clk_reg = 1'b1;
      #2.5;
      clk_reg = 1'b0;
      #2.5;
    end
  end

  // ==========================================================================
  // Unit
  // ==========================================================================

  logic                rst_n           = 1'b0;
  logic                rst_reg_n       = 1'b0;

  logic                ray_in0_valid   = 1'b0;
  logic                ray_in0_ready;
  logic [RAY_W-1:0]    ray_in0_ray     = '0;
  logic [INST_W-1:0]   ray_in0_inst    = '0;
  logic                ray_in1_valid   = 1'b0;
  logic                ray_in1_ready;
  logic [RAY_W-1:0]    ray_in1_ray     = '0;
  logic [INST_W-1:0]   ray_in1_inst    = '0;

  logic                ray_out0_valid;
  logic                ray_out0_ready  = 1'b0;
  logic [RAY_W-1:0]    ray_out0_data;
  logic                ray_out0_header;
  logic                ray_out0_last;
  logic                ray_out1_valid;
  logic                ray_out1_ready  = 1'b0;
  logic [RAY_W-1:0]    ray_out1_data;
  logic                ray_out1_header;
  logic                ray_out1_last;

  logic                l1_req_valid;
  logic                l1_req_ready    = 1'b0;
  logic [ADDR_W-1:0]   l1_req_addr;
  logic                l1_rsp_valid    = 1'b0;
  logic                l1_rsp_ready;
  logic [RSP_W-1:0]    l1_rsp_data     = '0;

  logic                reg_req         = 1'b0;
  logic                reg_ack;
  logic                reg_write       = 1'b0;
  logic [7:0]          reg_addr        = '0;
  logic [31:0]         reg_wdata       = '0;
  logic [31:0]         reg_rdata;

  logic                scan_en         = 1'b0;
  logic                test_mode       = 1'b0;
  logic [CHAINS-1:0]   scan_in         = '0;
  logic [CHAINS-1:0]   scan_out;

  rbu_top dut (
    .clk             (clk),
    .clk_reg         (clk_reg),
    .rst_n           (rst_n),
    .rst_reg_n       (rst_reg_n),
    .ray_in0_valid   (ray_in0_valid),
    .ray_in0_ready   (ray_in0_ready),
    .ray_in0_ray     (ray_in0_ray),
    .ray_in0_inst    (ray_in0_inst),
    .ray_in1_valid   (ray_in1_valid),
    .ray_in1_ready   (ray_in1_ready),
    .ray_in1_ray     (ray_in1_ray),
    .ray_in1_inst    (ray_in1_inst),
    .ray_out0_valid  (ray_out0_valid),
    .ray_out0_ready  (ray_out0_ready),
    .ray_out0_data   (ray_out0_data),
    .ray_out0_header (ray_out0_header),
    .ray_out0_last   (ray_out0_last),
    .ray_out1_valid  (ray_out1_valid),
    .ray_out1_ready  (ray_out1_ready),
    .ray_out1_data   (ray_out1_data),
    .ray_out1_header (ray_out1_header),
    .ray_out1_last   (ray_out1_last),
    .l1_req_valid    (l1_req_valid),
    .l1_req_ready    (l1_req_ready),
    .l1_req_addr     (l1_req_addr),
    .l1_rsp_valid    (l1_rsp_valid),
    .l1_rsp_ready    (l1_rsp_ready),
    .l1_rsp_data     (l1_rsp_data),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  Random        rng;
  Random        ready_rng;
  Random        host_rng;
  Random        name_rng;
  Random        l1_rng;
  Random        port0_rng;
  Random        port1_rng;
  InstancePool  pool;
  Scoreboard    sb;
  L1Model       l1;
  InputDriver   driver[2];
  OutputMonitor monitor[2];
  Workload      workload;

  // Reset edges, counted at rising edges
  int     core_low_edges  = 0;
  int     core_high_edges = 0;
  int     reg_low_edges   = 0;
  int     reg_high_edges  = 0;
  bit     powered         = 0;

  // The core holds no control set until the next commit
  bit     core_waits      = 1;

  // Register block model
  logic [14:0]       model_age       = AGE_RESET;
  logic [ADDR_W-1:0] model_base      = '0;
  bit                reg_committed   = 0;
  control_set_t      committed_set   = '0;
  logic [31:0]       snap_model[COUNTERS];
  bit                snap_known      = 1;
  longint            commit_raised   = -1;
  longint            snapshot_raised = -1;

  // Register port monitor
  int          hold_percent      = 0;
  bit          ack_last          = 0;
  logic [31:0] rdata_last        = '0;
  int          ack_after_release = 0;
  bit          reg_reset_seen    = 0;

  // Throughput window
  bit     window_on      = 0;
  longint window_start   = 0;
  longint window_end     = 0;
  longint lane_rays      = 0;
  longint lane_headers   = 0;
  longint lane_stalled   = 0;
  longint lane_waiting   = 0;
  longint lane_empty     = 0;
  longint input_stalls   = 0;
  longint window_rays_in = 0;
  longint window_offers  = 0;
  longint window_slice_access[SLICES];
  real    window_rate    = 0.0;

  // Edges from an L1 response to its header beat 0 with a port free
  longint header_deadlines    = 0;
  longint header_latency_most = 0;

  // Port events behind the case counts
  longint last_request_edge  = -100;
  bit     snapshot_busy      = 0;
  bit     reset_cut_snapshot = 0;
  longint response_offered[SLICES];
  int     taken_slices[$];
  bit     taken_at_once[$];

  event clk_step;

  // ==========================================================================
  // Reset edge counts
  // ==========================================================================

  always @(posedge clk) begin
    cycle_now = cycle_now + 1;
    if (!rst_n) begin
      core_low_edges  = core_low_edges + 1;
      core_high_edges = 0;
      if (core_low_edges == 1)
        core_reset_started();
    end
    else begin
      if (core_low_edges > 0)
        core_reset_ended(core_low_edges);
      core_high_edges = core_high_edges + 1;
      core_low_edges  = 0;
    end
    if (cycle_now > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end

    // A run that has failed this often has nothing more to show
    if (error_count >= 20)
      finish_run();
  end

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      reg_low_edges  = reg_low_edges + 1;
      reg_high_edges = 0;
      if (reg_low_edges == 1)
        register_reset_started();
    end
    else begin
      if (reg_low_edges == 8)
        note_case("register_reset_minimum_length");
      reg_high_edges = reg_high_edges + 1;
      reg_low_edges  = 0;
      if (reg_high_edges == 1 && reg_req)
        note_case("register_access_first_cycle_after_register_reset");
    end
  end

  // ==========================================================================
  // Reset cases, judged at the first edge of each reset and after it
  // ==========================================================================

  function automatic void core_reset_started();
    longint since_request;
    if (!powered)
      return;
    since_request = cycle_now - last_request_edge - 1;
    if (!rst_reg_n)
      note_case("both_resets_together");
    else if (sb.held.size() > 0)
      note_case("core_reset_alone_mid_traffic");
    if (rst_reg_n && since_request >= 0 && since_request <= 3)
      note_case($sformatf("core_reset_%0d_cycles_after_request", since_request));
    reset_cut_snapshot = snapshot_busy;
  endfunction

  function automatic void core_reset_ended(int edges);
    if (edges == 32)
      note_case("core_reset_minimum_length");
    if (edges == 32 && reset_cut_snapshot)
      note_case("minimum_core_reset_during_snapshot");
    reset_cut_snapshot = 0;
    if (powered && (ray_in0_valid || ray_in1_valid))
      note_case("ray_offered_first_cycle_after_core_reset");
  endfunction

  function automatic void register_reset_started();
    if (!powered)
      return;
    if (!rst_n)
      note_case("both_resets_together");
    else if (sb.held.size() > 0)
      note_case("register_reset_alone_mid_traffic");
  endfunction

  // ==========================================================================
  // Core clock: sample at the falling edge, drive for the next rising edge
  // ==========================================================================

  // Outputs are judged from the fifth edge of a core reset, and while the
  // core waits for its first control set
  function automatic bit core_quiet_window();
    if (!rst_n)
      return core_low_edges >= 5;
    return core_high_edges <= 2 || core_waits;
  endfunction

  function automatic void check_quiet_ports();
    string names;
    names = "";
    if (ray_in0_ready)  names = {names, " ray_in0_ready"};
    if (ray_in1_ready)  names = {names, " ray_in1_ready"};
    if (l1_rsp_ready)   names = {names, " l1_rsp_ready"};
    if (l1_req_valid)   names = {names, " l1_req_valid"};
    if (ray_out0_valid) names = {names, " ray_out0_valid"};
    if (ray_out1_valid) names = {names, " ray_out1_valid"};
    if (names != "")
      fail($sformatf("high while the core is in reset or holds no control set:%s", names));
  endfunction

  function automatic void deadlines_step();
    Deadline deadline;
    Request  entry;
    bit      done;
    int      index;

    index = 0;
    while (index < sb.deadlines.size()) begin
      deadline = sb.deadlines[index];
      done     = 0;

      if (!sb.requests.exists(deadline.serial)) begin
        done = 1;
      end
      else begin
        entry = sb.requests[deadline.serial];
        if (entry.header_seen >= 0) begin
          done = 1;
          if ((deadline.port_free[0] || deadline.port_free[1]) && !deadline.previous_blocked) begin
            header_deadlines++;
            if (entry.header_seen - deadline.handshake > header_latency_most)
              header_latency_most = entry.header_seen - deadline.handshake;
          end
        end
        else begin
          if (monitor[0].ready)
            deadline.beside_held = 0;

          // A free port carries no other packet and keeps ready high
          for (int port = 0; port < 2; port++) begin
            if (monitor[port].presented && monitor[port].presented_serial != deadline.serial)
              deadline.port_free[port] = 0;
            if (!monitor[port].ready)
              deadline.port_free[port] = 0;
          end

          // The slice's previous packet must be able to leave
          if (deadline.has_previous && sb.requests.exists(deadline.previous) &&
              !sb.finished.exists(deadline.previous)) begin
            for (int port = 0; port < 2; port++)
              if (monitor[port].carries(deadline.previous) ||
                  (monitor[port].presented && monitor[port].presented_serial == deadline.previous)) begin
                deadline.previous_seen = 1;
                if (!monitor[port].ready)
                  deadline.previous_blocked = 1;
              end
          end
          else begin
            deadline.previous_seen = 1;
          end

          if (cycle_now >= deadline.handshake + 9) begin
            done = 1;
            if (deadline.previous_seen && !deadline.previous_blocked &&
                (deadline.port_free[0] || deadline.port_free[1]))
              fail($sformatf("header beat 0 of instance %h not on a free port by the 9th edge after its L1 response",
                             entry.inst));
          end
        end
      end

      if (done && deadline.beside_held && deadline.port_free[1])
        note_case("lone_packet_beside_held_port");

      if (done)
        sb.deadlines.delete(index);
      else
        index++;
    end
  endfunction

  // Port 0 held near the end of its packet and port 1 free, with no other
  // header to come. Eight beats left at the port are the six of its FIFO
  // and two that the unit has still to load.
  function automatic bit beside_held_port(int unsigned serial);
    int left;
    if (monitor[0].state != 2 || monitor[0].ready || sb.deadlines.size() != 0)
      return 0;
    if (monitor[1].in_progress() || monitor[1].presented || !monitor[1].ready)
      return 0;
    if (!sb.requests.exists(serial) || sb.requests[serial].slice == slice_of(monitor[0].packet.inst))
      return 0;
    left = monitor[0].packet.count + 1 - monitor[0].beat;
    return left <= 8;
  endfunction

  // Three responses of one slice then another's, each offered by the L1 as
  // soon as the one before was taken
  function automatic void response_sequence(int slice, bit at_once);
    int last;
    taken_slices.push_back(slice);
    taken_at_once.push_back(at_once);
    if (taken_slices.size() > 4) begin
      void'(taken_slices.pop_front());
      void'(taken_at_once.pop_front());
    end
    last = taken_slices.size() - 1;
    if (last >= 1 && taken_slices[last] == taken_slices[last - 1] && at_once)
      note_case("two_returns_one_slice");
    if (last == 3 && taken_slices[0] == taken_slices[1] && taken_slices[1] == taken_slices[2] &&
        taken_slices[3] != taken_slices[0] && taken_at_once[1] && taken_at_once[2] && taken_at_once[3])
      note_case("three_closes_one_slice_then_another");
  endfunction

  function automatic void back_pressure_cases();
    bit valid[2];
    valid[0] = ray_out0_valid;
    valid[1] = ray_out1_valid;
    if (l1_req_valid && !l1.req_ready)
      note_case("l1_request_held");
    if (l1.rsp_valid && !l1_rsp_ready)
      note_case("l1_response_held_by_unit");
    for (int port = 0; port < 2; port++) begin
      if (valid[port] && !monitor[port].ready)
        note_case("output_port_held");
      if (monitor[port].word_taken && monitor[port].packet.count == 1 && monitor[port].held_after_beat0 &&
          response_offered[slice_of(monitor[port].packet.inst)] >= monitor[port].beat0_cycle)
        note_case("one_ray_packet_held_with_next_response");
    end
  endfunction

  function automatic void figures_step(longint cycle);
    bit valid[2];
    bit header[2];
    valid[0]  = ray_out0_valid;
    valid[1]  = ray_out1_valid;
    header[0] = ray_out0_header;
    header[1] = ray_out1_header;

    if (!window_on || cycle <= window_start || cycle > window_end)
      return;

    for (int port = 0; port < 2; port++) begin
      if (valid[port] && monitor[port].ready) begin
        if (header[port]) begin
          lane_headers++;
        end
        else begin
          lane_rays++;
          if (monitor[port].packet != null)
            window_slice_access[slice_of(monitor[port].packet.inst)]++;
        end
      end
      else if (valid[port]) begin
        lane_stalled++;
      end
      else if (sb.unstarted > 0) begin
        lane_waiting++;
      end
      else begin
        lane_empty++;
      end

      if (driver[port].fresh)
        window_offers++;

      if (driver[port].transfer) begin
        window_rays_in++;
        window_slice_access[slice_of(driver[port].inst)]++;
      end
      else if (driver[port].drive_valid) begin
        input_stalls++;
      end
    end
  endfunction

  always @(negedge clk) begin
    longint cycle;
    bit     judge;
    bit     free[2];
    bit     beside;

    if (bench_ready) begin
      cycle  = cycle_now + 1;
      judge = rst_n && powered;

      if (core_quiet_window())
        check_quiet_ports();

      if (!judge) begin
        sb.discard();
        l1.reset();
      end

      // Output ports
      for (int port = 0; port < 2; port++)
        monitor[port].decide_ready(ready_rng, cycle);
      monitor[0].observe(ray_out0_valid, ray_out0_data, ray_out0_header, ray_out0_last, judge, cycle);
      monitor[1].observe(ray_out1_valid, ray_out1_data, ray_out1_header, ray_out1_last, judge, cycle);

      // L1
      if (judge) begin
        l1.step(l1_req_valid, l1_req_addr, l1_rsp_ready, judge, cycle);
        if (l1.req_taken)
          last_request_edge = cycle;
        if (l1.rsp_valid && sb.requests.exists(l1.offered_serial))
          response_offered[sb.requests[l1.offered_serial].slice] = cycle;
        if (l1.rsp_taken) begin
          for (int port = 0; port < 2; port++)
            free[port] = !monitor[port].in_progress() && monitor[port].ready;
          if (sb.requests.exists(l1.rsp_serial))
            response_sequence(sb.requests[l1.rsp_serial].slice, l1.taken_at_once);
          beside = beside_held_port(l1.rsp_serial);
          sb.response(l1.rsp_serial, cycle, free[0], free[1]);
          if (beside && sb.deadlines.size() == 1)
            sb.deadlines[0].beside_held = 1;
        end
        back_pressure_cases();
      end

      // Ray inputs
      driver[0].step(ray_in0_ready, judge, cycle);
      driver[1].step(ray_in1_ready, judge, cycle);

      deadlines_step();
      figures_step(cycle);

      // Drive for the next edge
      ray_out0_ready <= monitor[0].ready;
      ray_out1_ready <= monitor[1].ready;
      l1_req_ready   <= judge && l1.req_ready;
      l1_rsp_valid   <= judge && l1.rsp_valid;
      l1_rsp_data    <= l1.drive_data();
      ray_in0_valid  <= driver[0].drive_valid;
      ray_in0_ray    <= driver[0].drive_ray;
      ray_in0_inst   <= driver[0].drive_inst;
      ray_in1_valid  <= driver[1].drive_valid;
      ray_in1_ray    <= driver[1].drive_ray;
      ray_in1_inst   <= driver[1].drive_inst;
    end
    -> clk_step;
  end

  // The L1 is reset with rst_n and drops its outputs at once
  always @(negedge rst_n) begin
    l1_req_ready <= 1'b0;
    l1_rsp_valid <= 1'b0;
  end

  // ==========================================================================
  // Register port monitor
  // ==========================================================================

  always @(negedge clk_reg) begin
    bit in_reset;
    if (bench_ready) begin
      in_reset = !rst_reg_n || reg_high_edges <= 2;

      if ((!rst_reg_n && reg_low_edges >= 4) || (rst_reg_n && reg_high_edges <= 2))
        if (reg_ack)
          fail("reg_ack high while the register block is in reset");

      if (in_reset) begin
        reg_reset_seen = 1;
      end
      else begin
        if (reg_ack && !ack_last && !reg_req)
          fail("reg_ack rose while reg_req was low");
        if (!reg_ack && ack_last && reg_req && !reg_reset_seen)
          fail("reg_ack fell while reg_req was high");
        if (reg_ack && ack_last && !reg_write && reg_req && reg_rdata != rdata_last)
          fail("reg_rdata changed while reg_ack was high");
        if (reg_ack && !reg_req)
          ack_after_release++;
        else
          ack_after_release = 0;
        if (ack_after_release > 8)
          fail("reg_ack still high 8 cycles after reg_req fell");
        if (!reg_req && !reg_ack)
          reg_reset_seen = 0;
      end

      ack_last   = reg_ack;
      rdata_last = reg_rdata;
    end
  end

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic step(int cycles = 1);
    repeat (cycles) @(clk_step);
  endtask

  task automatic finish_run();
    report_cases();
    $display("FIGURE header_deadlines %0d", header_deadlines);
    $display("FIGURE header_latency_max %0d", header_latency_most);
    $display("FIGURE cycles %0d", cycle_now);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  function automatic logic [ADDR_W-1:0] random_base();
    logic [ADDR_W-1:0] base;
    base       = {rng.word(), rng.word()};
    base[5:0]  = '0;
    base[63]   = 1'b0;
    base[40]   = 1'b1;
    return base;
  endfunction

  task automatic send(int port, logic [INST_W-1:0] inst, int count = 1,
                      longint start = -1, int gap = 0);
    item_t  item;
    longint at;
    at = start < 0 ? cycle_now + 1 : start;
    for (int i = 0; i < count; i++) begin
      item.inst     = inst;
      item.earliest = at;
      driver[port].items.push_back(item);
      at = at + gap + 1;
    end
  endtask

  function automatic bit unit_idle();
    return sb.quiet() && driver[0].idle() && driver[1].idle() && l1.unanswered() == 0 &&
           !monitor[0].in_progress() && !monitor[1].in_progress();
  endfunction

  task automatic wait_quiet(string where, int limit = 3000);
    int waited;
    waited = 0;
    while (!unit_idle() && waited < limit) begin
      step();
      waited++;
    end
    if (!unit_idle())
      fail($sformatf("%s: unit not drained after %0d cycles (%0d rays held, %0d requests open)",
                     where, limit, sb.held.size(), sb.requests.size()));
    step(4);
  endtask

  task automatic wait_inputs_ready(string where, int limit = 400);
    int waited;
    waited = 0;
    while (!(ray_in0_ready && ray_in1_ready) && waited < limit) begin
      step();
      waited++;
    end
    if (!(ray_in0_ready && ray_in1_ready))
      fail($sformatf("%s: input ports not ready %0d cycles after the control set was sent", where, limit));
  endtask

  task automatic streams(int percent);
    driver[0].workload       = workload;
    driver[1].workload       = workload;
    driver[0].stream_percent = percent;
    driver[1].stream_percent = percent;
    driver[0].stream_rate    = 0.0;
    driver[1].stream_rate    = 0.0;
  endtask

  // Half the rate on each port, the ports half a period apart
  task automatic stream_rate(real rate);
    streams(0);
    driver[0].stream_rate   = rate / 2.0;
    driver[1].stream_rate   = rate / 2.0;
    driver[0].stream_credit = 0.0;
    driver[1].stream_credit = 0.5;
  endtask

  function automatic int find_packets(logic [INST_W-1:0] inst, output summary_t found[$]);
    found.delete();
    foreach (sb.history[i])
      if (sb.history[i].inst == inst)
        found.push_back(sb.history[i]);
    return found.size();
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset(int edges = 32);
    step();
    core_waits = core_waits || !reg_committed;
    sb.core_set_reset(reg_committed);
    rst_n = 1'b0;
    while (core_low_edges < edges)
      step();
    rst_n = 1'b1;
  endtask

  task automatic reg_reset(int edges = 8);
    @(negedge clk_reg);
    #0.7;
    rst_reg_n       = 1'b0;

    // Used only where the core stays in reset past the register reset, so
    // that no resend can reach it
    if (!rst_n) begin
      core_waits = 1;
      sb.core_set_reset(0);
    end

    model_age       = AGE_RESET;
    model_base      = '0;
    reg_committed   = 0;
    snap_known      = 1;
    foreach (snap_model[i])
      snap_model[i] = '0;

    // Counted at falling edges, clear of the counter's own rising edge
    while (reg_low_edges < edges)
      @(negedge clk_reg);
    #0.7;
    rst_reg_n = 1'b1;
  endtask

  task automatic power_up(int core_edges, int reg_edges);
    fork
      begin
        while (core_low_edges < core_edges)
          step();
        rst_n = 1'b1;
      end
      begin
        while (reg_low_edges < reg_edges)
          @(negedge clk_reg);
        #0.7;
        rst_reg_n = 1'b1;
      end
    join
    powered = 1;
    step(4);
  endtask

  // ==========================================================================
  // Register host
  // ==========================================================================

  function automatic void expected_read(logic [7:0] addr, output logic [31:0] value,
                                        output logic [31:0] mask);
    logic [7:0] word;
    word  = {addr[7:2], 2'b00};
    mask  = '1;
    value = '0;
    case (word)
      REG_ID:           value = ID_VALUE;
      REG_AGE_LIMIT:    value = {17'd0, model_age};
      REG_DESC_BASE_LO: value = {model_base[31:6], 6'd0};
      REG_DESC_BASE_HI: value = model_base[63:32];
      REG_COMMIT: begin
        value = {31'd0, reg_committed};
        if (reg_committed)
          mask = 32'hFFFF_FFFD;
      end
      REG_SNAPSHOT:     mask  = 32'hFFFF_FFFE;
      REG_RAYS_IN, REG_RAYS_OUT, REG_PACKETS, REG_CLOSE_FULL, REG_CLOSE_AGE, REG_CLOSE_EVICT: begin
        value = snap_model[(word - REG_RAYS_IN) / 4];
        if (!snap_known)
          mask = '0;
      end
      default:          value = '0;
    endcase
  endfunction

  function automatic void commit_model();
    reg_committed     = 1;
    committed_set.base = model_base;
    committed_set.age  = model_age;
    sb.commit(committed_set);
    core_waits    = 0;
    commit_raised = cycle_now;
  endfunction

  task automatic register_access(bit write, logic [7:0] addr, logic [31:0] wdata,
                            output logic [31:0] rdata, input bit now = 0, input bit check = 1);
    int          waited;
    bit          reset_before_ack;
    bit          reset_after_ack;
    logic [7:0]  word;
    logic [31:0] value;
    logic [31:0] mask;

    // Drive just after the falling edge, so that the port monitor, which
    // samples at that edge, sees the values of the last rising edge
    word = {addr[7:2], 2'b00};
    if (!now) begin
      @(negedge clk_reg);
      #0.1;
    end
    reg_req   = 1'b1;
    reg_write = write;
    reg_addr  = {addr[7:2], 2'(host_rng.below(4))};
    reg_wdata = wdata;
    reset_before_ack = 0;
    reset_after_ack  = 0;
    if (write && word == REG_COMMIT && wdata[0])
      commit_model();
    if (write && word == REG_SNAPSHOT && wdata[0]) begin
      snap_known      = 0;
      snapshot_raised = cycle_now;
      snapshot_busy   = 1;
    end

    // Acknowledge, waiting afresh after a register reset
    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (!rst_reg_n || reg_high_edges <= 2) begin
        waited           = 0;
        reset_before_ack = 1;
        continue;
      end
      if (reg_ack)
        break;
      waited++;
      if (waited > 64) begin
        fail($sformatf("no reg_ack for the access to %h", addr));
        break;
      end
    end
    rdata = reg_rdata;
    if (powered && rst_n && sb.held.size() > 0)
      note_case(write ? "register_write_during_traffic" : "register_read_during_traffic");

    // The host may keep its request up after the acknowledge
    if (host_rng.chance(hold_percent)) begin
      repeat (host_rng.range(1, 3))
        @(negedge clk_reg);
      note_case("register_request_held_after_ack");
    end

    #0.1;
    reg_req   = 1'b0;
    reg_write = host_rng.chance(50);
    reg_addr  = host_rng.word();
    reg_wdata = host_rng.word();

    waited = 0;
    forever begin
      @(negedge clk_reg);
      if (!rst_reg_n)
        reset_after_ack = 1;
      if (!reg_ack)
        break;
      waited++;
      if (waited > 16) begin
        fail($sformatf("reg_ack stays high after the access to %h", addr));
        break;
      end
    end

    // Register model. A write cut by a register reset after its acknowledge
    // is lost, and one answered after the reset is done then.
    if (reset_after_ack) begin
      if (write && word == REG_SNAPSHOT && wdata[0])
        snap_known = 0;
    end
    else if (write) begin
      case (word)
        REG_AGE_LIMIT:    model_age         = wdata[14:0];
        REG_DESC_BASE_LO: model_base[31:6]  = wdata[31:6];
        REG_DESC_BASE_HI: model_base[63:32] = wdata;
        REG_COMMIT:       if (wdata[0] && reset_before_ack) commit_model();
        REG_SNAPSHOT:     if (wdata[0] && reset_before_ack) snap_known = 0;
        default: ;
      endcase
    end
    else if (check) begin
      expected_read(addr, value, mask);
      if ((rdata & mask) != (value & mask))
        fail($sformatf("register %h reads %h, expected %h (mask %h)", word, rdata, value, mask));
    end
  endtask

  task automatic write_register(logic [7:0] addr, logic [31:0] wdata, input bit now = 0);
    logic [31:0] unused;
    register_access(1, addr, wdata, unused, now);
  endtask

  task automatic read_register(logic [7:0] addr, output logic [31:0] rdata, input bit now = 0,
                         input bit check = 1);
    register_access(0, addr, '0, rdata, now, check);
  endtask

  task automatic check_register(logic [7:0] addr);
    logic [31:0] unused;
    register_access(0, addr, '0, unused);
  endtask

  task automatic wait_delivered(string where);
    logic [31:0] value;
    int          polls;
    polls = 0;
    value = '0;
    while (!value[1] && polls < 40) begin
      read_register(REG_COMMIT, value);
      polls++;
    end
    if (!value[1])
      fail($sformatf("%s: DELIVERED not set 40 reads after COMMIT", where));
    else
      sb.settle();
  endtask

  task automatic commit(int age, logic [ADDR_W-1:0] base, string where);
    write_register(REG_AGE_LIMIT, age);
    write_register(REG_DESC_BASE_LO, base[31:0]);
    write_register(REG_DESC_BASE_HI, base[63:32]);
    write_register(REG_COMMIT, 32'h1);
    wait_delivered(where);
  endtask

  task automatic configure(int age, logic [ADDR_W-1:0] base, string where);
    commit(age, base, where);
    wait_inputs_ready(where);
  endtask

  task automatic busy_clear(string where);
    logic [31:0] status;
    int          polls;
    polls  = 0;
    status = 32'h1;
    while (status[0] && polls < 40) begin
      read_register(REG_SNAPSHOT, status);
      polls++;
    end
    if (status[0])
      fail($sformatf("%s: BUSY still set 40 reads after SNAPSHOT", where));
    snapshot_busy = 0;
  endtask

  task automatic snapshot(output logic [31:0] value[COUNTERS], input string where);
    write_register(REG_SNAPSHOT, 32'h1);
    busy_clear(where);
    for (int i = 0; i < COUNTERS; i++)
      read_register(REG_RAYS_IN + 8'(4 * i), value[i]);
  endtask

  // Counters after traffic has stopped equal the bench's own counts
  task automatic counters_check(string where);
    longint      expected[COUNTERS];
    logic [31:0] value[COUNTERS];
    string       names[COUNTERS];
    names = '{"RAYS_IN", "RAYS_OUT", "PACKETS", "CLOSE_FULL", "CLOSE_AGE", "CLOSE_EVICT"};
    snapshot(value, where);
    sb.counts(expected);
    for (int i = 0; i < COUNTERS; i++) begin
      if (value[i] != expected[i][31:0])
        fail($sformatf("%s: %s reads %0d, bench counted %0d", where, names[i], value[i], expected[i]));
      snap_model[i] = value[i];
    end
    snap_known = 1;
  endtask

  task automatic reset_values_check();
    check_register(REG_ID);
    check_register(REG_AGE_LIMIT);
    check_register(REG_DESC_BASE_LO);
    check_register(REG_DESC_BASE_HI);
    check_register(REG_COMMIT);
    check_register(REG_SNAPSHOT);
    for (int i = 0; i < COUNTERS; i++)
      check_register(REG_RAYS_IN + 8'(4 * i));
    check_register(8'h18);
    check_register(8'hFC);
  endtask

  // ==========================================================================
  // Probe: one ray to a fresh instance closes by age with the expected set
  // ==========================================================================

  // The contract bounds an age close from below only, so a probe tells
  // limits apart only where the wrong one is the lower. The callers pick
  // their limits above the reset value of AGE_LIMIT for that reason, and
  // tell sets apart by DESC_BASE.
  task automatic probe_send(string where, output summary_t result, output bit sent);
    logic [INST_W-1:0] inst;
    summary_t          found[$];
    inst = pool.fresh(rng.below(SLICES));
    send(rng.below(2), inst);
    wait_quiet(where);
    sent = find_packets(inst, found) == 1;
    if (!sent) begin
      fail($sformatf("%s: probe instance %h left in %0d packets", where, inst, found.size()));
      return;
    end
    result = found[0];
    if (result.cause != CAUSE_AGE)
      fail($sformatf("%s: probe closed with cause %0d", where, result.cause));
  endtask

  task automatic probe(logic [ADDR_W-1:0] base, int age, string where);
    summary_t result;
    bit       sent;
    longint   open_time;
    probe_send(where, result, sent);
    if (!sent)
      return;
    open_time = result.requested - result.first_taken;
    if (result.base != base)
      fail($sformatf("%s: fetch used DESC_BASE %h, expected %h", where, result.base, base));
    if (open_time < age)
      fail($sformatf("%s: probe fetched %0d cycles after its ray, AGE_LIMIT %0d", where, open_time, age));
  endtask

  // ==========================================================================
  // Sustained streams: workload, quarter rate and crowded
  // ==========================================================================

  task automatic print_window(string name);
    real    cycles;
    real    fraction;
    longint busiest;
    cycles  = real'(window_end - window_start);
    busiest = 0;
    foreach (window_slice_access[s])
      if (window_slice_access[s] > busiest)
        busiest = window_slice_access[s];
    window_rate = real'(lane_rays) / cycles;

    $display("FIGURE %s_start_ns %0.1f", name, real'(window_start) * clk_period);
    $display("FIGURE %s_end_ns %0.1f", name, real'(window_end) * clk_period);
    if (name == "workload")
      $display("FIGURE rays_per_cycle %0.3f", window_rate);
    else
      $display("FIGURE %s_rays_per_cycle %0.3f", name, window_rate);
    $display("FIGURE %s_offered_per_cycle %0.3f", name, real'(window_offers) / cycles);
    $display("FIGURE %s_rays_in_per_cycle %0.3f", name, real'(window_rays_in) / cycles);
    $display("FIGURE %s_lane_ray_cycles %0d", name, lane_rays);
    $display("FIGURE %s_lane_header_cycles %0d", name, lane_headers);
    $display("FIGURE %s_lane_idle_waiting_cycles %0d", name, lane_waiting);
    $display("FIGURE %s_lane_idle_empty_cycles %0d", name, lane_empty);
    $display("FIGURE %s_lane_stalled_cycles %0d", name, lane_stalled);
    $display("FIGURE %s_input_stall_cycles %0d", name, input_stalls);

    // Derived, not measured. Every ray is written once and read once, and a
    // slice enables its SRAMs only in a cycle with one of those accesses.
    fraction = 0.0;
    foreach (window_slice_access[s])
      fraction += real'(window_slice_access[s]) / cycles / real'(SLICES);
    $display("FIGURE %s_sram_enable_fraction %0.3f", name, fraction);
    $display("FIGURE %s_sram_enable_fraction_max %0.3f", name, real'(busiest) / cycles);
  endtask

  task automatic open_window(int cycles);
    lane_rays      = 0;
    lane_headers   = 0;
    lane_stalled   = 0;
    lane_waiting   = 0;
    lane_empty     = 0;
    input_stalls   = 0;
    window_rays_in = 0;
    window_offers  = 0;
    foreach (window_slice_access[s])
      window_slice_access[s] = 0;
    window_start = cycle_now;
    window_end   = cycle_now + cycles;
    window_on    = 1;
  endtask

  // Live instances at a rate in rays a cycle, where 2.0 offers a ray on
  // both ports in every cycle. The window opens once warm_rays rays have
  // entered, and the unit then drains with a short age limit.
  task automatic sustain(string name, int live, real rate, logic [ADDR_W-1:0] base,
                         int warm_rays = 2000, int window = 2000);
    int     waited;
    longint taken_before;
    longint closes_before[3];

    l1.latency_min = 10;
    l1.latency_max = 30;
    workload = new(pool, live, 4 * DEPTH);
    if (rate >= 2.0)
      streams(100);
    else
      stream_rate(rate);
    closes_before = '{sb.close_full, sb.close_age, sb.close_evict};

    taken_before = driver[0].taken + driver[1].taken;
    waited = 0;
    while (driver[0].taken + driver[1].taken - taken_before < warm_rays && waited < 20000) begin
      step();
      waited++;
    end
    if (waited >= 20000)
      fail($sformatf("%s: %0d rays not taken after %0d cycles", name, warm_rays, waited));
    open_window(window);
    step(window);
    window_on = 0;
    print_window(name);

    // Drain with a short age limit
    streams(0);
    commit(64, base, name);
    wait_quiet(name);
    sb.drained_check(name);
    counters_check(name);
    $display("FIGURE %s_close_full %0d", name, sb.close_full - closes_before[0]);
    $display("FIGURE %s_close_age %0d", name, sb.close_age - closes_before[1]);
    $display("FIGURE %s_close_evict %0d", name, sb.close_evict - closes_before[2]);
  endtask

  // A full-load window that still fills or drains the unit is not yet steady
  function automatic void balance_check(string name);
    longint change;
    change = window_rays_in - lane_rays;
    $display("FIGURE %s_held_change %0d", name, change);
    if (lane_rays == 0 || real'(change) > FULL_BALANCE * real'(lane_rays) ||
        real'(change) < -FULL_BALANCE * real'(lane_rays))
      fail($sformatf("%s: the unit holds %0d more rays at the window's end than at its start, not within %0.0f%% of the %0d sent",
                     name, change, 100.0 * FULL_BALANCE, lane_rays));
  endfunction

  task automatic run_sustained(string name, int live, int warm_rays, int window);
    logic [ADDR_W-1:0] base;
    power_up(40, 10);
    reset_values_check();
    base = random_base();
    configure(1024, base, name);
    sustain(name, live, 2.0, base, warm_rays, window);
  endtask

  // Full load first, then a quarter of the rate that it reached
  task automatic run_quarter();
    logic [ADDR_W-1:0] base;
    real               full;
    real               share;
    power_up(40, 10);
    reset_values_check();
    base = random_base();
    configure(1024, base, "full");
    sustain("full", BINS / 2, 2.0, base, FULL_WARM_RAYS, FULL_WINDOW);
    balance_check("full");
    full = window_rate;

    configure(1024, base, "quarter");
    sustain("quarter", BINS / 2, full / 4.0, base, 2000, QUARTER_WINDOW);
    share = window_rate / full;
    $display("FIGURE quarter_share_of_full %0.3f", share);
    if (share < 0.25 * (1.0 - QUARTER_TOLERANCE) || share > 0.25 * (1.0 + QUARTER_TOLERANCE))
      fail($sformatf("quarter: %0.3f rays a cycle is %0.3f of the %0.3f reached at full load, not within %0.0f%% of 0.25",
                     window_rate, share, full, 100.0 * QUARTER_TOLERANCE));
  endtask

  task automatic run_idle();
    power_up(40, 10);
    configure(1024, random_base(), "idle");
    step(100);
    open_window(2000);
    step(2000);
    window_on = 0;
    print_window("idle");
    if (!(ray_in0_ready && ray_in1_ready))
      fail("idle: input ports not ready");
    counters_check("idle");
  endtask

  // ==========================================================================
  // Directed cases
  // ==========================================================================

  task automatic run_directed();
    logic [ADDR_W-1:0] base;
    logic [INST_W-1:0] inst[4];
    logic [INST_W-1:0] names[$];
    summary_t          found[$];
    longint            start;
    int                age;
    int                evicted;
    int                closed;
    longint            taken;
    int                fills;
    bit                joined;
    bit                was_joined;
    bit                was_full;

    power_up(40, 10);
    base = random_base();
    configure(400, base, "directed");
    l1.latency_min = 2;
    l1.latency_max = 2;

    // Three fills on consecutive cycles in one slice, then another slice.
    // The other slice fills late enough that its request follows all three,
    // and the L1 holds its answers until all four are asked for, so that it
    // then offers one in every cycle.
    for (int k = 0; k < 3; k++)
      inst[k] = pool.fresh(3);
    inst[3] = pool.fresh(5);
    start = cycle_now + 4;
    for (int i = 0; i < 15; i++)
      for (int k = 0; k < 3; k++)
        send(0, inst[k], 1, start + 3 * i + k);
    send(1, inst[3], 15, start);
    for (int k = 0; k < 3; k++)
      send(0, inst[k], 1, start + 60 + k);
    send(1, inst[3], 1, start + 72);
    l1.present_percent = 0;
    for (int waited = 0; waited < 400 && l1.unanswered() < 4; waited++)
      step();
    l1.present_percent = 100;
    wait_quiet("three fills");
    for (int k = 0; k < 4; k++)
      if (find_packets(inst[k], found) != 1 || found[0].cause != CAUSE_FULL)
        fail($sformatf("three fills: instance %h not sent as one full bin", inst[k]));

    // Two fills in one slice from both ports, responses back to back
    inst[0] = pool.fresh(2);
    inst[1] = pool.fresh(2);
    start   = cycle_now + 4;
    send(0, inst[0], DEPTH, start);
    send(1, inst[1], DEPTH, start);
    wait_quiet("two fills");

    // Three age closes on consecutive cycles, then another slice
    commit(48, base, "directed");
    age = 48;
    for (int k = 0; k < 3; k++)
      inst[k] = pool.fresh(6);
    inst[3] = pool.fresh(1);
    start = cycle_now + 80;
    for (int k = 0; k < 3; k++)
      send(0, inst[k], 1, start + k);
    send(1, inst[3], 1, start + 3);
    wait_quiet("three age closes");

    // Age expiry with a hit in the same cycle. The hit is swept one cycle
    // at a time across the close: it joins the bin before and opens a new
    // bin after, so the cycle at which the outcome turns is the one where
    // hit and close met.
    was_joined = 0;
    for (int offset = -2; offset <= 8; offset++) begin
      inst[0] = pool.fresh(rng.below(SLICES));
      start   = cycle_now + 80;
      send(0, inst[0], 1, start);
      send(0, inst[0], 1, start + age + offset);
      wait_quiet($sformatf("hit at age expiry %0d", offset));
      fills  = find_packets(inst[0], found);
      joined = fills == 1 && found[0].count == 2;
      if (!joined && !(fills == 2 && found[0].count == 1 && found[1].count == 1))
        fail($sformatf("hit at age expiry %0d: instance left in %0d packets", offset, fills));
      if (was_joined && !joined)
        note_case("age_expiry_with_hit");
      if (offset == -2 && !joined)
        fail("hit at age expiry: the hit two cycles before the limit opened a new bin");
      was_joined = joined;
    end

    // Fill around age expiry. A fill in the same cycle as the expiry closes
    // as full, so the last full outcome of the sweep is the fill that met
    // the expiry and the one before it came a cycle early.
    was_full = 0;
    fills    = 0;
    for (int offset = -2; offset <= 8; offset++) begin
      inst[0] = pool.fresh(rng.below(SLICES));
      start   = cycle_now + 80;
      send(0, inst[0], DEPTH - 1, start);
      send(0, inst[0], 1, start + age + offset);
      wait_quiet($sformatf("fill at age expiry %0d", offset));
      void'(find_packets(inst[0], found));
      foreach (found[i])
        if (found[i].count == DEPTH && found[i].cause != CAUSE_FULL)
          fail("full bin closed by another cause");
      joined = found.size() == 1 && found[0].count == DEPTH;
      if (!joined && !(found.size() == 2 && found[0].cause == CAUSE_AGE &&
                       found[0].count == DEPTH - 1 && found[1].count == 1))
        fail($sformatf("fill at age expiry %0d: instance left in %0d packets", offset, found.size()));
      if (joined)
        fills++;
      if (was_full && !joined && fills >= 2) begin
        note_case("fill_at_age_expiry");
        note_case("fill_before_age_expiry");
      end
      was_full = joined;
    end

    // One bin filled back to back, the next ray opens another
    inst[0] = pool.fresh(rng.below(SLICES));
    send(0, inst[0], DEPTH + 1);
    wait_quiet("back-to-back fill");
    if (find_packets(inst[0], found) != 2 || found[0].cause != CAUSE_FULL || found[1].count != 1)
      fail("back-to-back fill: expected one full bin and one single ray");

    // A 48-ray burst to one instance
    inst[0] = pool.fresh(rng.below(SLICES));
    start   = cycle_now + 4;
    send(0, inst[0], 3 * DEPTH / 2, start);
    send(1, inst[0], 3 * DEPTH / 2, start);
    wait_quiet("48-ray burst");
    if (find_packets(inst[0], found) != 3)
      fail($sformatf("48-ray burst left in %0d packets", found.size()));
    else if (found[0].cause == CAUSE_FULL && found[1].cause == CAUSE_FULL && found[2].cause == CAUSE_FULL &&
             found[2].last_taken - found[0].first_taken <= 6 * DEPTH)
      note_case("burst_48_rays_one_instance");

    // A full bin drains while another bin of the slice fills back to back,
    // so that the reads hold back its writes until the input queue holds
    // nothing else. Single-ray bins opened first move the filling bin to
    // every bin number but the first.
    for (int fillers = 0; fillers < BINS - 1; fillers++)
      for (int offset = 0; offset <= 12; offset += 6) begin
        names.delete();
        for (int k = 0; k < fillers + 2; k++)
          names.push_back(pool.fresh(1));
        start = cycle_now + 4;
        for (int k = 0; k < fillers; k++)
          send(0, names[k], 1, start + k);
        start = start + fillers + 4;
        send(0, names[fillers], DEPTH, start);
        send(1, names[fillers + 1], DEPTH, start + DEPTH + offset);
        wait_quiet("fill behind a drain");
        if (find_packets(names[fillers + 1], found) != 1 || found[0].cause != CAUSE_FULL)
          fail("fill behind a drain: the filling bin was not sent as one full bin");
        else
          note_case("fill_behind_drain");
      end

    // Eviction after a hit: every bin of a slice open, the oldest hit, then
    // a new instance. The age limit is raised so that only eviction closes.
    commit(2000, base, "directed");
    for (int pass = 0; pass < 2; pass++) begin
      names.delete();
      for (int k = 0; k <= BINS; k++)
        names.push_back(pool.fresh(4));
      start = cycle_now + 4;
      for (int k = 0; k < BINS; k++)
        send(0, names[k], 1, start + 2 * k);
      start = start + 2 * BINS + 20;
      send(0, names[0], 1, start);
      send(pass, names[BINS], 1, start + 1 - pass);
      step(300);

      // On one port the hit comes first, from two ports either ray may
      if (find_packets(names[0], found) < 1 || found[0].cause != CAUSE_EVICT)
        fail($sformatf("eviction after a hit: oldest instance %h not evicted", names[0]));
      else if (pass == 0 && (found.size() != 1 || found[0].count != 2))
        fail($sformatf("eviction after a hit: instance %h not sent once with both rays", names[0]));
      else if (found[0].count == 2)
        note_case("eviction_after_hit");
      evicted = 0;
      for (int k = 1; k <= BINS; k++)
        evicted += find_packets(names[k], found);
      if (evicted > pass)
        fail($sformatf("eviction after a hit: %0d more bins closed", evicted));
      commit(48, base, "directed");
      wait_quiet("eviction after a hit");
      commit(2000, base, "directed");
    end
    commit(48, base, "directed");

    // Evictions close the oldest open bin each time: sixteen new instances
    // behind sixteen open bins evict those bins in the order they opened
    commit(2000, base, "directed");
    names.delete();
    for (int k = 0; k < 2 * BINS; k++)
      names.push_back(pool.fresh(6));
    start = cycle_now + 4;
    for (int k = 0; k < BINS; k++)
      send(0, names[k], 1, start + 3 * k);
    for (int k = BINS; k < 2 * BINS; k++)
      send(0, names[k], 1, start + 3 * BINS + 20);
    step(3 * BINS + 20);
    for (int waited = 0; waited < 3000 && driver[0].items.size() > 0; waited++)
      step();

    // Each eviction waits for the bin freed by the one before, so the last
    // one can come long after the port has drained. The age limit is cut
    // only once the youngest bin has left, or its bin would close by age.
    for (int waited = 0; waited < 3000 && find_packets(names[BINS - 1], found) == 0; waited++)
      step();
    step(100);
    commit(48, base, "directed");
    wait_quiet("eviction order");
    evicted = 0;
    for (int k = 0; k < BINS; k++) begin
      if (find_packets(names[k], found) != 1 || found[0].cause != CAUSE_EVICT) begin
        fail($sformatf("eviction order: instance %h of bin opened %0d not evicted once", names[k], k));
      end
      else begin
        if (found[0].serial < evicted)
          fail($sformatf("eviction order: the bin opened %0d was evicted before an older one", k));
        evicted = found[0].serial;
      end
    end
    note_case("eviction_order");

    // One-ray packet stalled after a header beat while the next response
    // for the same slice arrives
    for (int variant = 0; variant < 6; variant++) begin
      inst[0] = pool.fresh(7);
      inst[1] = pool.fresh(7);
      for (int port = 0; port < 2; port++) begin
        monitor[port].stall_inst   = inst[0];
        monitor[port].stall_beat   = variant % 2;
        monitor[port].stall_length = 40;
        monitor[port].stall_armed  = 1;
      end
      start = cycle_now + 4;
      send(0, inst[0], 1, start);
      send(1, inst[1], 1, start + variant / 2 * 2);
      wait_quiet($sformatf("stalled one-ray packet %0d", variant));
      monitor[0].stall_armed = 0;
      monitor[1].stall_armed = 0;
      if (find_packets(inst[0], found) != 1 || found[0].count != 1)
        fail("stalled one-ray packet: first instance not sent as one ray");
    end

    // Lone packet beside a held port. Port 0 is held at seven points around
    // the end of its full bin, from two beats still to load to all beats
    // loaded and waiting in its FIFO, and the L1 keeps the other slice's
    // response back until the stall has settled.
    for (int left = -4; left <= 2; left++) begin
      inst[0] = pool.fresh(2);
      inst[1] = pool.fresh(5);
      monitor[0].stall_inst   = inst[0];
      monitor[0].stall_beat   = DEPTH - 5 - left;
      monitor[0].stall_length = 60;
      monitor[0].stall_armed  = 1;
      l1.present_percent      = 0;
      start = cycle_now + 4;
      send(0, inst[0], DEPTH, start);
      send(1, inst[1], DEPTH, start + DEPTH + 4);

      // First response only
      for (int waited = 0; waited < 400 && l1.unanswered() == 0; waited++)
        step();
      l1.present_percent = 100;
      for (int waited = 0; waited < 400 && l1.unanswered() > 0; waited++)
        step();
      l1.present_percent = 0;

      for (int waited = 0; waited < 400 && (monitor[0].stall_armed || l1.unanswered() == 0); waited++)
        step();
      while (cycle_now < monitor[0].stall_until - 54)
        step();
      if (monitor[0].stall_armed || l1.unanswered() != 1 || cycle_now > monitor[0].stall_until - 30)
        fail($sformatf("lone packet beside a held port %0d: stall and response not in place", left));
      l1.present_percent = 100;
      wait_quiet($sformatf("lone packet beside a held port %0d", left));
      monitor[0].stall_armed = 0;
    end

    // Every bin of every slice opens without an eviction, twice, so that
    // each bin has been freed once in between
    for (int round = 0; round < 2; round++) begin
      commit(400, base, "directed");
      names.delete();
      for (int s = 0; s < SLICES; s++)
        for (int k = 0; k < BINS; k++)
          names.push_back(pool.fresh(s));
      closed = sb.history.size();
      start  = cycle_now + 4;
      foreach (names[i])
        send(i % 2, names[i], 1, start + i / 2);
      step(SLICES * BINS / 2 + 80);
      if (sb.history.size() != closed)
        fail($sformatf("all bins open: %0d bins closed before their age limit", sb.history.size() - closed));
      commit(48, base, "directed");
      wait_quiet("all bins open");
      foreach (names[i])
        if (find_packets(names[i], found) != 1 || found[0].cause != CAUSE_AGE)
          fail($sformatf("all bins open: instance %h not closed once by age", names[i]));
    end

    // A slice that waits for a free bin keeps taking rays on either port
    // until its input queue is full. The queue holds SLICE_QUEUE rays, the
    // waiting one among them, and the L1 holds the evicted bin's descriptor
    // so that the wait lasts.
    for (int port = 0; port < 2; port++) begin
      commit(2000, base, "directed");
      names.delete();
      for (int k = 0; k <= BINS; k++)
        names.push_back(pool.fresh(4));
      start = cycle_now + 4;
      for (int k = 0; k < BINS; k++)
        send(port, names[k], 1, start + 2 * k);
      step(2 * BINS + 20);
      l1.present_percent = 0;
      taken = driver[port].taken;
      send(port, names[BINS], 1);
      for (int k = 1; k < BINS; k++)
        send(port, names[k], 1);
      step(150);
      taken = driver[port].taken - taken;
      if (taken < SLICE_QUEUE)
        fail($sformatf("a slice waiting for a free bin took %0d rays on port %0d, its input queue holds %0d",
                       taken, port, SLICE_QUEUE));
      else
        note_case("input_queue_filled_while_waiting");
      l1.present_percent = 100;
      commit(48, base, "directed");
      wait_quiet("input queue while waiting");
    end

    sb.drained_check("directed");
    counters_check("directed");
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic run_resets();
    logic [ADDR_W-1:0] base;
    logic [ADDR_W-1:0] half;
    logic [31:0]       value;
    longint            requests;
    int                age;

    // Minimum lengths from the start state. The age limit stays above its
    // reset value, so that a core that fell back to it closes too early.
    power_up(32, 8);
    reset_values_check();
    base = random_base();
    age  = AGE_RESET + 44;
    configure(age, base, "resets");
    l1.latency_min = 4;
    l1.latency_max = 12;
    workload = new(pool, 4, 4 * DEPTH);

    // Core reset alone in mid-traffic. The streams keep offering, so a ray
    // waits at each input in the first cycle after the reset.
    streams(60);
    step(300);
    core_reset(32);
    step(250);
    streams(0);
    wait_quiet("core reset alone");
    check_register(REG_AGE_LIMIT);
    check_register(REG_DESC_BASE_LO);
    check_register(REG_DESC_BASE_HI);
    check_register(REG_COMMIT);
    counters_check("core reset alone");
    probe(base, age, "after core reset");

    // A base written in halves without COMMIT is never sent, neither by the
    // resends nor by the resend after a core reset
    half = random_base();
    write_register(REG_DESC_BASE_LO, half[31:0]);
    probe(base, age, "low half written");
    core_reset(32);
    wait_inputs_ready("core reset with the low half written");
    probe(base, age, "core reset with the low half written");
    write_register(REG_DESC_BASE_HI, half[63:32]);
    probe(base, age, "both halves written");
    note_case("half_written_base_unused");

    // Register reset alone in mid-traffic, with a read in its first cycle.
    // The core keeps the committed base, and the scoreboard holds every
    // L1 request after the reset to it.
    streams(60);
    step(200);
    requests = l1.requests;
    reg_reset(8);
    read_register(REG_ID, value, 1);
    reset_values_check();
    step(200);
    streams(0);
    wait_quiet("register reset alone");
    probe(base, age, "after register reset");
    note_case("l1_request_after_register_reset", int'(l1.requests - requests));

    // Core reset with nothing committed, after which the core waits for a set
    core_reset(32);
    inst_offer_check();
    base = random_base();
    commit(90, base, "commit after waiting");
    wait_inputs_ready("commit after waiting");
    wait_quiet("commit after waiting");
    probe(base, 90, "set committed after waiting");

    // Both resets at their minimum lengths, in either order, mid-traffic
    for (int order = 0; order < 2; order++) begin
      streams(60);
      step(150);
      fork
        begin
          if (order == 1)
            step(6);
          core_reset(32);
        end
        begin
          if (order == 0)
            step(6);
          reg_reset(8);
        end
      join
      streams(0);
      step(100);
      reset_values_check();
      base = random_base();
      configure(age, base, "both resets");
      wait_quiet("both resets");
      counters_check("both resets");
      probe(base, age, "after both resets");
    end

    // Core reset within three cycles of an L1 request. The L1 takes no
    // further request before the reset, so that the request stays the last.
    for (int delay = 0; delay <= 3; delay++) begin
      streams(40);
      requests = l1.requests;
      for (int waited = 0; waited < 2000 && l1.requests == requests; waited++)
        step();
      l1.ready_percent = 0;
      step(delay);
      core_reset(32);
      l1.ready_percent = 100;
      step(200);
      streams(0);
      wait_quiet("core reset after a request");
    end
    probe(base, age, "after core resets near requests");

    // Register requests made during a register reset are answered after it
    for (int access = 0; access < 2; access++)
      fork
        reg_reset(8);
        begin
          while (reg_low_edges < 4)
            @(posedge clk_reg);
          if (access == 0)
            write_register(REG_AGE_LIMIT, 32'h55);
          else
            read_register(REG_ID, value);
          check_register(REG_AGE_LIMIT);
        end
      join

    // Registers answer while the core is in reset
    fork
      core_reset(64);
      begin
        step(8);
        check_register(REG_AGE_LIMIT);
        check_register(REG_ID);
      end
    join

    base = random_base();
    configure(70, base, "end of resets");
    wait_quiet("end of resets");
    counters_check("end of resets");
  endtask

  // A ray offered to a core without a control set stays untaken
  task automatic inst_offer_check();
    longint taken;
    taken = driver[0].taken;
    send(0, pool.fresh(0));
    step(300);
    if (driver[0].taken != taken)
      fail("a ray was taken while the core held no control set");
  endtask

  // ==========================================================================
  // Resets across clock-crossing transfers
  // ==========================================================================

  // Counter sets after a snapshot cut by a reset are old, new or all zero
  function automatic void snapshot_consistent(logic [31:0] value[COUNTERS], logic [31:0] old[COUNTERS],
                                              longint current[COUNTERS], string where);
    bit is_old;
    bit is_new;
    bit is_zero;
    is_old  = 1;
    is_new  = 1;
    is_zero = 1;
    for (int i = 0; i < COUNTERS; i++) begin
      if (value[i] != old[i])
        is_old = 0;
      if (value[i] != current[i][31:0])
        is_new = 0;
      if (value[i] != 0)
        is_zero = 0;
    end
    if (!is_old && !is_new && !is_zero)
      fail($sformatf("%s: snapshot mixes sets (RAYS_IN %0d RAYS_OUT %0d PACKETS %0d)",
                     where, value[0], value[1], value[2]));
  endfunction

  task automatic run_sweep();
    logic [ADDR_W-1:0] base;
    logic [ADDR_W-1:0] next_base;
    int                age;
    int                next_age;
    int                delay;
    logic [31:0]       old[COUNTERS];
    logic [31:0]       value[COUNTERS];
    longint            current[COUNTERS];
    summary_t          result;
    bit                sent;
    longint            open_time;
    bit                matched;

    power_up(32, 8);
    base = random_base();
    age  = 20;
    configure(age, base, "sweep");
    l1.latency_min = 2;
    l1.latency_max = 4;

    // Core reset at each cycle of a commit. The register side resends the
    // set back to back, and 40 cycles span more than one whole transfer.
    for (delay = 0; delay < 40; delay++) begin
      next_base = random_base();
      next_age  = age == 20 ? 50 : 20;
      write_register(REG_AGE_LIMIT, next_age);
      write_register(REG_DESC_BASE_LO, next_base[31:0]);
      write_register(REG_DESC_BASE_HI, next_base[63:32]);
      commit_raised = -1;
      fork
        write_register(REG_COMMIT, 32'h1);
        begin
          while (commit_raised < 0)
            step();
          step(delay);
          core_reset(32);
        end
      join
      note_case("core_reset_across_commit");
      wait_inputs_ready("core reset across a commit");
      wait_delivered("core reset across a commit");
      base = next_base;
      age  = next_age;
      probe(base, age, $sformatf("core reset %0d cycles into a commit", delay));
    end

    // Core reset at each cycle of a snapshot
    counters_check("before snapshot sweep");
    for (delay = 0; delay < 44; delay++) begin
      send(rng.below(2), pool.fresh(rng.below(SLICES)), 1 + delay % 3);
      wait_quiet("snapshot sweep traffic");
      foreach (old[i])
        old[i] = snap_model[i];
      sb.counts(current);
      snapshot_raised = -1;
      fork
        begin
          write_register(REG_SNAPSHOT, 32'h1);
          busy_clear("core reset during a snapshot");
        end
        begin
          while (snapshot_raised < 0)
            step();
          step(delay);
          core_reset(32);
        end
      join
      note_case("core_reset_across_snapshot");
      for (int i = 0; i < COUNTERS; i++)
        read_register(REG_RAYS_IN + 8'(4 * i), value[i], 0, 0);
      snapshot_consistent(value, old, current, $sformatf("core reset %0d cycles into a snapshot", delay));
      foreach (value[i])
        snap_model[i] = value[i];
      snap_known = 1;
      wait_inputs_ready("snapshot sweep");
      counters_check("after snapshot sweep step");
    end

    // Register reset at each clk_reg cycle of a commit, each cycle twice so
    // that the new age limit is once above and once below the old. The
    // core keeps the old set or takes the new one whole. A COMMIT write
    // that the reset cut before its acknowledge is done after the reset and
    // commits the reset values.
    for (int round = 0; round < 16; round++) begin
      delay     = round / 2;
      next_base = random_base();
      next_age  = age == 20 ? 50 : 20;
      write_register(REG_AGE_LIMIT, next_age);
      write_register(REG_DESC_BASE_LO, next_base[31:0]);
      write_register(REG_DESC_BASE_HI, next_base[63:32]);
      commit_raised = -1;
      fork
        write_register(REG_COMMIT, 32'h1);
        begin
          while (commit_raised < 0)
            step();
          repeat (delay)
            @(negedge clk_reg);
          reg_reset(8);
        end
      join
      note_case("register_reset_across_commit");
      step(40);
      probe_send("register reset across a commit", result, sent);
      if (sent) begin
        open_time = result.requested - result.first_taken;
        matched   = 0;
        if (result.base == base && open_time >= age)
          matched = 1;
        if (result.base == next_base && open_time >= next_age)
          matched = 1;
        if (reg_committed && result.base == committed_set.base && open_time >= committed_set.age)
          matched = 1;
        if (!matched)
          fail($sformatf("register reset %0d clk_reg cycles into a commit: DESC_BASE %h fetched %0d cycles after its ray is no whole set",
                         delay, result.base, open_time));
      end
      base = random_base();
      age  = next_age;
      commit(age, base, "register reset across a commit");
    end

    // Register reset at each clk_reg cycle of a snapshot
    for (delay = 0; delay < 8; delay++) begin
      send(rng.below(2), pool.fresh(rng.below(SLICES)), 2);
      wait_quiet("register reset snapshot traffic");
      sb.counts(current);
      snapshot_raised = -1;
      fork
        begin
          logic [31:0] unused;
          register_access(1, REG_SNAPSHOT, 32'h1, unused);
        end
        begin
          while (snapshot_raised < 0)
            step();
          repeat (delay)
            @(negedge clk_reg);
          reg_reset(8);
        end
      join
      note_case("register_reset_across_snapshot");
      busy_clear("register reset during a snapshot");
      foreach (old[i])
        old[i] = '0;
      for (int i = 0; i < COUNTERS; i++)
        read_register(REG_RAYS_IN + 8'(4 * i), value[i], 0, 0);
      snapshot_consistent(value, old, current, $sformatf("register reset %0d clk_reg cycles into a snapshot", delay));
      counters_check("after register reset snapshot step");
      base = random_base();
      commit(age, base, "register reset snapshot step");
    end

    wait_quiet("end of sweep");
    counters_check("end of sweep");
  endtask

  // ==========================================================================
  // Register traffic with back-pressure everywhere
  // ==========================================================================

  task automatic snapshot_bounds();
    longint      counted_before[COUNTERS];
    longint      counted_after[COUNTERS];
    longint      fetches_before;
    longint      headers_after;
    logic [31:0] value[COUNTERS];
    sb.counts(counted_before);
    fetches_before = sb.fetches;
    snapshot(value, "snapshot during traffic");
    sb.counts(counted_after);
    headers_after = sb.headers;
    if (value[0] + 8 < counted_before[0] || value[0] > counted_after[0])
      fail($sformatf("RAYS_IN %0d outside %0d to %0d", value[0], counted_before[0], counted_after[0]));
    if (value[1] + 8 < counted_before[1] || value[1] > counted_after[1])
      fail($sformatf("RAYS_OUT %0d outside %0d to %0d", value[1], counted_before[1], counted_after[1]));
    if (value[2] + 2 < counted_before[2] || value[2] > headers_after)
      fail($sformatf("PACKETS %0d outside %0d to %0d", value[2], counted_before[2], headers_after));
    if (longint'(value[3]) + value[4] + value[5] < fetches_before)
      fail($sformatf("%0d closes counted, %0d fetches seen", value[3] + value[4] + value[5], fetches_before));
    if (value[1] > value[0] || value[2] > value[3] + value[4] + value[5])
      fail("snapshot counters disagree with each other");
    foreach (value[i])
      snap_model[i] = value[i];
    snap_known = 1;
  endtask

  task automatic run_traffic();
    logic [ADDR_W-1:0] base;
    logic [7:0]        addresses[$];
    logic [7:0]        addr;
    logic [31:0]       value;
    bit                running;
    int                choice;

    power_up(40, 10);
    base = random_base();
    configure(300, base, "traffic");
    l1.latency_min      = 5;
    l1.latency_max      = 40;
    l1.ready_percent    = 60;
    l1.present_percent  = 80;
    monitor[0].ready_percent = 70;
    monitor[1].ready_percent = 70;
    hold_percent             = 30;
    workload = new(pool, 6, 4 * DEPTH);
    streams(70);
    addresses = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C,
                  8'h20, 8'h24, 8'h28, 8'h2C, 8'h30, 8'h34, 8'h38, 8'h3C, 8'h80, 8'hFC};

    running = 1;
    fork
      begin
        step(4000);
        running = 0;
      end
      while (running) begin
        choice = host_rng.below(100);
        addr   = addresses[host_rng.below(addresses.size())];
        if (choice < 40) begin
          check_register(addr);
        end
        else if (choice < 55) begin
          case (host_rng.below(3))
            0: write_register(REG_AGE_LIMIT, host_rng.range(150, 600) | (host_rng.word() & 32'hFFFF_8000));
            1: write_register(REG_DESC_BASE_LO, host_rng.word());
            default: write_register(REG_DESC_BASE_HI, host_rng.word() | 32'h100);
          endcase
        end
        else if (choice < 65) begin
          // Read-only and unnamed addresses ignore writes
          if (addr != REG_AGE_LIMIT && addr != REG_DESC_BASE_LO && addr != REG_DESC_BASE_HI &&
              addr != REG_COMMIT && addr != REG_SNAPSHOT) begin
            write_register(addr, host_rng.word());
            check_register(addr);
          end
        end
        else if (choice < 75) begin
          write_register(REG_COMMIT, 32'h1);
          wait_delivered("commit during traffic");
        end
        else if (choice < 85) begin
          snapshot_bounds();
        end
        else begin
          repeat (host_rng.range(1, 20))
            @(negedge clk_reg);
        end
      end
    join

    streams(0);
    l1.ready_percent         = 100;
    l1.present_percent       = 100;
    monitor[0].ready_percent = 100;
    monitor[1].ready_percent = 100;
    commit(64, model_base, "traffic drain");
    wait_quiet("traffic");
    sb.drained_check("traffic");
    counters_check("traffic");
  endtask

  // ==========================================================================
  // Tracker full with a long L1 latency and many short bins
  // ==========================================================================

  task automatic run_tracker();
    logic [ADDR_W-1:0] base;

    power_up(40, 10);
    base = random_base();
    configure(30, base, "tracker");
    l1.latency_min = 90;
    l1.latency_max = 120;
    workload = new(pool, BINS / 2, 4 * DEPTH);
    streams(50);
    step(1500);
    streams(0);
    wait_quiet("tracker");
    sb.drained_check("tracker");
    counters_check("tracker");
    $display("FIGURE tracker_most_outstanding %0d", l1.most_pending);
    if (l1.most_pending < TRACKER)
      fail($sformatf("tracker run reached only %0d outstanding requests", l1.most_pending));
  endtask

  // ==========================================================================
  // Cases that each run must show
  // ==========================================================================

  function automatic void want_cases(string name);
    string names[$];
    case (name)
      "directed": names = '{"three_closes_one_slice_then_another", "two_returns_one_slice",
                            "eviction_after_hit", "age_expiry_with_hit", "fill_before_age_expiry",
                            "fill_at_age_expiry", "bin_filled_back_to_back", "burst_48_rays_one_instance",
                            "one_ray_packet_held_with_next_response", "output_port_held",
                            "input_queue_filled_while_waiting", "fill_behind_drain", "eviction_order",
                            "lone_packet_beside_held_port"};
      "resets":   names = '{"random_start", "both_resets_together", "core_reset_minimum_length",
                            "register_reset_minimum_length", "core_reset_alone_mid_traffic",
                            "register_reset_alone_mid_traffic", "ray_offered_first_cycle_after_core_reset",
                            "register_access_first_cycle_after_register_reset",
                            "core_reset_0_cycles_after_request", "core_reset_1_cycles_after_request",
                            "core_reset_2_cycles_after_request", "core_reset_3_cycles_after_request",
                            "half_written_base_unused", "l1_request_after_register_reset"};
      "sweep":    names = '{"random_start", "core_reset_across_commit", "core_reset_across_snapshot",
                            "register_reset_across_commit", "register_reset_across_snapshot",
                            "minimum_core_reset_during_snapshot"};
      "traffic":  names = '{"register_read_during_traffic", "register_write_during_traffic",
                            "l1_request_held", "output_port_held", "l1_response_held_by_unit",
                            "register_request_held_after_ack"};
      default: ;
    endcase
    foreach (names[i])
      want_case(names[i]);
  endfunction

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));

    rng        = new(seed);
    ready_rng  = new(seed + 101);
    host_rng   = new(seed + 202);
    name_rng   = new(seed + 303);
    l1_rng     = new(seed + 404);
    port0_rng  = new(seed + 505);
    port1_rng  = new(seed + 606);
    pool       = new(name_rng);
    sb         = new();
    l1         = new(l1_rng, sb);
    driver[0]  = new(0, port0_rng, sb);
    driver[1]  = new(1, port1_rng, sb);
    monitor[0] = new(0, sb);
    monitor[1] = new(1, sb);
    foreach (snap_model[i])
      snap_model[i] = '0;
    foreach (window_slice_access[s])
      window_slice_access[s] = 0;
    sb.discard();
    l1.reset();

    case (test_name)
      "workload": watchdog_cycles = 70000;
      "quarter":  watchdog_cycles = 90000;
      "crowded":  watchdog_cycles = 16000;
      "idle":     watchdog_cycles = 5000;
      "directed": watchdog_cycles = 30000;
      "resets":   watchdog_cycles = 30000;
      "sweep":    watchdog_cycles = 70000;
      "traffic":  watchdog_cycles = 15000;
      "tracker":  watchdog_cycles = 10000;
      default:    watchdog_cycles = 1000;
    endcase
    want_cases(test_name);
    if ($test$plusargs("verilator+rand+reset+2"))
      note_case("random_start");
    bench_ready = 1;

    case (test_name)
      "workload": begin
        run_sustained("workload", BINS / 2, FULL_WARM_RAYS, FULL_WINDOW);
        balance_check("workload");
      end
      "quarter":  run_quarter();
      "crowded":  run_sustained("crowded", BINS + BINS / 2, 2000, 2000);
      "idle":     run_idle();
      "directed": run_directed();
      "resets":   run_resets();
      "sweep":    run_sweep();
      "traffic":  run_traffic();
      "tracker":  run_tracker();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
