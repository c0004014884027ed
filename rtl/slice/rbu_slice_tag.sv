// ============================================================================
// rbu_slice_tag.sv - tag stage: bin match, pick and close
// ============================================================================

module rbu_slice_tag
  import rbu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Ray queue
  input  logic                           stage_ready,
  input  logic [INST_W-1:0]              stage_inst,
  output logic                           stage_load,
  output logic                           accept,
  output logic [BINS-1:0]                accept_bins,
  output logic [BIN_W-1:0]               accept_bin,
  output logic [SLOT_W-1:0]              accept_slot,

  // Age unit
  input  logic [BINS-1:0]                oldest,
  input  logic [BINS-1:0]                expired,
  output logic [BINS-1:0]                allocate,
  output logic [BINS-1:0]                bin_open,

  // Close event, one cycle after the close
  output logic                           close_event,
  output logic [BIN_W-1:0]               close_bin,
  output logic [1:0]                     close_cause,

  // Drain side
  input  logic [BINS-1:0]                bin_start,
  input  logic [BINS-1:0]                bin_done,
  output logic [BINS-1:0][INST_W-1:0]    tags,
  output logic [BINS-1:0][COUNT_W-1:0]   counts,

  // Occupancy
  output logic                           bins_busy
);

  localparam logic [1:0] FREE     = 2'd0;
  localparam logic [1:0] OPEN     = 2'd1;
  localparam logic [1:0] CLOSED   = 2'd2;
  localparam logic [1:0] DRAINING = 2'd3;

  logic [BINS-1:0][1:0]          state_q;
  logic [BINS-1:0][INST_W-1:0]   tag_q;
  logic [BINS-1:0][COUNT_W-1:0]  count_q;

  logic                          stage_valid_q;
  logic [INST_W-1:0]             stage_inst_q;
  logic                          evict_done_q;

  logic                          close_event_q;
  logic [BIN_W-1:0]              close_bin_q;
  logic [1:0]                    close_cause_q;

  logic [BINS-1:0]               bin_free;
  logic [BINS-1:0]               almost_full;
  logic [BINS-1:0]               match;
  logic [BINS-1:0]               free_pick;
  logic                          hit;
  logic                          free_any;
  logic [BINS-1:0]               join_bins;
  logic [BINS-1:0]               full_bins;
  logic                          full_close;
  logic [BINS-1:0]               age_bins;
  logic                          age_close;
  logic [BINS-1:0]               evict_bins;
  logic                          evict_want;
  logic                          evict_close;
  logic                          evict_absorbed;
  logic [BINS-1:0]               close_bins;
  logic                          close_any;
  logic [BIN_W-1:0]              match_index;
  logic [BIN_W-1:0]              pick_index;
  logic [BIN_W-1:0]              close_index;
  logic [COUNT_W-1:0]            match_count;

  // Per-bin decode, all from registers
  always_comb begin
    for (int i = 0; i < BINS; i++) begin
      bin_open[i] = state_q[i] == OPEN;
      bin_free[i] = state_q[i] == FREE;
      almost_full[i] = count_q[i] == COUNT_W'(DEPTH - 1);
    end
  end

  // Lowest free bin
  always_comb begin
    for (int i = 0; i < BINS; i++) begin
      free_pick[i] = bin_free[i] && !(|(bin_free & ((BINS'(1) << i) - BINS'(1))));
    end
  end

  assign free_any = |bin_free;

  // Tag match
  always_comb begin
    for (int i = 0; i < BINS; i++) begin
      match[i] = bin_open[i] && tag_q[i] == stage_inst_q;
    end
  end

  assign hit = |match;

  // Join or allocate
  assign accept = stage_valid_q && (hit || free_any);
  assign join_bins = match & {BINS{stage_valid_q}};
  assign allocate = free_pick & {BINS{stage_valid_q && !hit}};

  // Close causes, one close a cycle: full, then age, then eviction
  assign full_bins = join_bins & almost_full;
  assign full_close = |full_bins;

  assign age_bins = expired & bin_open;
  assign age_close = |age_bins && !full_close;

  // The oldest-bin register is a cycle old, so only a bin still open may be
  // evicted. An age close of that same bin counts as the ray's eviction.
  assign evict_bins = oldest & bin_open;
  assign evict_want = stage_valid_q && !hit && !free_any && !evict_done_q;
  assign evict_close = evict_want && |evict_bins && !age_close;
  assign evict_absorbed = evict_want && age_close && |(age_bins & evict_bins);

  assign close_bins = full_bins | (age_bins & {BINS{age_close}}) | (evict_bins & {BINS{evict_close}});
  assign close_any = full_close || age_close || evict_close;

  // Bin indices
  always_comb begin
    match_index = '0;
    pick_index = '0;
    close_index = '0;
    match_count = '0;
    for (int i = 0; i < BINS; i++) begin
      if (match[i]) begin
        match_index = match_index | BIN_W'(i);
        match_count = match_count | count_q[i];
      end
      if (free_pick[i]) begin
        pick_index = pick_index | BIN_W'(i);
      end
      if (close_bins[i]) begin
        close_index = close_index | BIN_W'(i);
      end
    end
  end

  // Stage register, instance ID only: the ray stays in the queue
  assign stage_load = stage_ready && (!stage_valid_q || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else if (stage_load || accept) begin
      stage_valid_q <= stage_load;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_inst_q <= stage_inst;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evict_done_q <= 1'b0;
    end else if (accept) begin
      evict_done_q <= 1'b0;
    end else if (evict_close || evict_absorbed) begin
      evict_done_q <= 1'b1;
    end
  end

  // Bin state
  always_ff @(posedge clk) begin
    for (int i = 0; i < BINS; i++) begin
      if (!rst_n) begin
        state_q[i] <= FREE;
      end else if (allocate[i]) begin
        state_q[i] <= OPEN;
      end else if (close_bins[i]) begin
        state_q[i] <= CLOSED;
      end else if (bin_start[i]) begin
        state_q[i] <= DRAINING;
      end else if (bin_done[i]) begin
        state_q[i] <= FREE;
      end
    end
  end

  // Tags are written into the picked free bin whether or not the ray hits,
  // which keeps the tag enables out of the match path. A free bin's tag is
  // never read.
  always_ff @(posedge clk) begin
    for (int i = 0; i < BINS; i++) begin
      if (stage_valid_q && free_pick[i]) begin
        tag_q[i] <= stage_inst_q;
      end
    end
  end

  // Ray counts
  always_ff @(posedge clk) begin
    for (int i = 0; i < BINS; i++) begin
      if (allocate[i]) begin
        count_q[i] <= COUNT_W'(1);
      end else if (join_bins[i]) begin
        count_q[i] <= count_q[i] + COUNT_W'(1);
      end
    end
  end

  // Close event
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      close_event_q <= 1'b0;
    end else begin
      close_event_q <= close_any;
    end
  end

  always_ff @(posedge clk) begin
    if (close_any) begin
      close_bin_q <= close_index;
      if (full_close) begin
        close_cause_q <= CAUSE_FULL;
      end else if (age_close) begin
        close_cause_q <= CAUSE_AGE;
      end else begin
        close_cause_q <= CAUSE_EVICT;
      end
    end
  end

  // Outputs
  assign accept_bins = join_bins | allocate;
  assign accept_bin = hit ? match_index : pick_index;
  assign accept_slot = match_count[SLOT_W-1:0];

  assign close_event = close_event_q;
  assign close_bin = close_bin_q;
  assign close_cause = close_cause_q;

  assign tags = tag_q;
  assign counts = count_q;

  assign bins_busy = !(&bin_free);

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
  logic [BINS-1:0] illegal_close;
  logic [BINS-1:0] illegal_allocate;
  logic [BINS-1:0] illegal_start;
  logic [BINS-1:0] illegal_done;
  logic [BINS-1:0] double_open;

  always_comb begin
    for (int i = 0; i < BINS; i++) begin
      illegal_close[i] = close_bins[i] && state_q[i] != OPEN;
      illegal_allocate[i] = allocate[i] && state_q[i] != FREE;
      illegal_start[i] = bin_start[i] && state_q[i] != CLOSED;
      illegal_done[i] = bin_done[i] && state_q[i] != DRAINING;
      double_open[i] = 1'b0;
      for (int j = 0; j < BINS; j++) begin
        if (j != i && bin_open[i] && bin_open[j] && tag_q[i] == tag_q[j]) begin
          double_open[i] = 1'b1;
        end
      end
    end
  end

  close_once: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) illegal_close == '0);
  allocate_free: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) illegal_allocate == '0);
  start_closed: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) illegal_start == '0);
  done_draining: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) illegal_done == '0);
  one_open_bin: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) double_open == '0);
  one_close: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) (close_bins & (close_bins - BINS'(1))) == '0);
`endif

endmodule
