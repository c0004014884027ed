// ============================================================================
// rbu_slice_close_queue.sv - closed bins in close order
// ============================================================================

module rbu_slice_close_queue
  import rbu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // Close event from the tag stage
  input  logic                           close_event,
  input  logic [BIN_W-1:0]               close_bin,
  input  logic [1:0]                     close_cause,

  // Bin table
  input  logic [BINS-1:0][INST_W-1:0]    tags,
  input  logic [BINS-1:0][COUNT_W-1:0]   counts,
  input  logic [BINS-1:0]                bin_clear,

  // Fetch requests
  output logic                           fetch_valid,
  output logic [INST_W-1:0]              fetch_inst,
  output logic [1:0]                     fetch_cause,
  input  logic                           fetch_ack,

  // Bin being read
  input  logic                           read_issue,
  output logic                           read_ready,
  output logic [BIN_W-1:0]               read_bin,
  output logic [SLOT_W-1:0]              read_slot,

  // Next packet
  input  logic                           packet_start,
  output logic                           next_valid,
  output logic                           next_clear,
  output logic [BIN_W-1:0]               next_bin,
  output logic [INST_W-1:0]              next_inst,
  output logic [COUNT_W-1:0]             next_count,
  output logic [1:0]                     next_cause
);

  localparam int POINTER_W = BIN_W + 1;

  logic [BINS-1:0][BIN_W-1:0]    bin_q;
  logic [BINS-1:0][1:0]          cause_q;
  logic [POINTER_W-1:0]          tail_q;
  logic [POINTER_W-1:0]          fetch_q;
  logic [POINTER_W-1:0]          read_q;
  logic [POINTER_W-1:0]          packet_q;

  logic                          fetch_valid_q;
  logic [INST_W-1:0]             fetch_inst_q;
  logic [1:0]                    fetch_cause_q;

  logic                          read_valid_q;
  logic [BIN_W-1:0]              read_bin_q;
  logic [SLOT_W-1:0]             read_slot_q;
  logic [SLOT_W-1:0]             read_last_q;

  logic                          next_valid_q;
  logic [BIN_W-1:0]              next_bin_q;
  logic [INST_W-1:0]             next_inst_q;
  logic [COUNT_W-1:0]            next_count_q;
  logic [1:0]                    next_cause_q;

  logic [BIN_W-1:0]              fetch_entry;
  logic [BIN_W-1:0]              read_entry;
  logic [BIN_W-1:0]              packet_entry;
  logic                          fetch_load;
  logic                          read_load;
  logic                          next_load;
  logic                          read_end;
  logic [COUNT_W-1:0]            read_count;

  // Entries
  always_ff @(posedge clk) begin
    for (int i = 0; i < BINS; i++) begin
      if (close_event && tail_q[BIN_W-1:0] == BIN_W'(i)) begin
        bin_q[i] <= close_bin;
        cause_q[i] <= close_cause;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_q <= '0;
    end else if (close_event) begin
      tail_q <= tail_q + POINTER_W'(1);
    end
  end

  assign fetch_entry = bin_q[fetch_q[BIN_W-1:0]];
  assign read_entry = bin_q[read_q[BIN_W-1:0]];
  assign packet_entry = bin_q[packet_q[BIN_W-1:0]];

  // Fetch pointer. A close is shown until the cycle after its acknowledge,
  // and the next one a cycle later.
  assign fetch_load = !fetch_valid_q && fetch_q != tail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_q <= '0;
      fetch_valid_q <= 1'b0;
    end else if (fetch_valid_q && fetch_ack) begin
      fetch_q <= fetch_q + POINTER_W'(1);
      fetch_valid_q <= 1'b0;
    end else if (fetch_load) begin
      fetch_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_load) begin
      fetch_inst_q <= tags[fetch_entry];
      fetch_cause_q <= cause_q[fetch_q[BIN_W-1:0]];
    end
  end

  // Read pointer
  assign read_load = !read_valid_q && read_q != tail_q;
  assign read_end = read_issue && read_slot_q == read_last_q;
  assign read_count = counts[read_entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= '0;
      read_valid_q <= 1'b0;
    end else if (read_end) begin
      read_q <= read_q + POINTER_W'(1);
      read_valid_q <= 1'b0;
    end else if (read_load) begin
      read_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      read_bin_q <= read_entry;
      read_last_q <= SLOT_W'(read_count - COUNT_W'(1));
      read_slot_q <= '0;
    end else if (read_issue) begin
      read_slot_q <= read_slot_q + SLOT_W'(1);
    end
  end

  // Packet pointer, the oldest closed bin whose packet has not started
  assign next_load = !next_valid_q && packet_q != tail_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_q <= '0;
      next_valid_q <= 1'b0;
    end else if (packet_start) begin
      packet_q <= packet_q + POINTER_W'(1);
      next_valid_q <= 1'b0;
    end else if (next_load) begin
      next_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (next_load) begin
      next_bin_q <= packet_entry;
      next_inst_q <= tags[packet_entry];
      next_count_q <= counts[packet_entry];
      next_cause_q <= cause_q[packet_q[BIN_W-1:0]];
    end
  end

  // Outputs
  assign fetch_valid = fetch_valid_q;
  assign fetch_inst = fetch_inst_q;
  assign fetch_cause = fetch_cause_q;

  assign read_ready = read_valid_q && bin_clear[read_bin_q];
  assign read_bin = read_bin_q;
  assign read_slot = read_slot_q;

  assign next_valid = next_valid_q;
  assign next_clear = next_valid_q && bin_clear[next_bin_q];
  assign next_bin = next_bin_q;
  assign next_inst = next_inst_q;
  assign next_count = next_count_q;
  assign next_cause = next_cause_q;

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
  logic [POINTER_W-1:0] held;
  logic [POINTER_W-1:0] unfetched;
  logic [POINTER_W-1:0] unread;

  assign held = tail_q - packet_q;
  assign unfetched = tail_q - fetch_q;
  assign unread = tail_q - read_q;

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(close_event && held == POINTER_W'(BINS)));
  fetch_behind_tail: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) unfetched <= held);
  read_behind_tail: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) unread <= POINTER_W'(BINS));
  ack_with_valid: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !fetch_ack || fetch_valid_q);
  start_fetched: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !packet_start || (next_valid_q && unfetched < held));
  read_with_bin: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !read_issue || read_ready);
`endif

endmodule
