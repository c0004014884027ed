// ============================================================================
// rbu_fifo_ref.sv - port FIFO before the head change, for its proof
// ============================================================================
// rtl/top/rbu_fifo.sv of commit 6f17b3d with the module renamed, kept as
// the reference that tests/equiv/fifo_head.sh proves the current RTL against.

module rbu_fifo_ref #(
  parameter int ENTRIES = 6,
  parameter int WIDTH   = 258,
  parameter int FLAGS   = 0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              check_rst_n,

  input  logic              in_valid,
  input  logic [WIDTH-1:0]  in_data,

  output logic              out_valid,
  output logic [WIDTH-1:0]  out_data,
  input  logic              out_ready
);

  localparam int STORE   = ENTRIES - 1;
  localparam int STORE_W = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int COUNT_W = $clog2(STORE + 1);

  logic [WIDTH-1:0]    store [STORE];
  logic [WIDTH-1:0]    store_head;
  logic [WIDTH-1:0]    head_next;
  logic [STORE_W-1:0]  write_pointer;
  logic [STORE-1:0]    read_select;
  logic [COUNT_W-1:0]  stored;
  logic                store_empty;
  logic                pop;
  logic                head_free;
  logic                head_load;
  logic                store_write;
  logic                store_read;
  logic [COUNT_W-1:0]  stored_if_pop;
  logic [COUNT_W-1:0]  stored_if_hold;
  logic                empty_if_pop;
  logic                empty_if_hold;

  // Moves
  // The store holds entries only behind a valid head. Each outcome of the
  // late pop is formed ahead, and out_ready only selects.
  assign pop         = out_valid & out_ready;
  assign head_free   = ~out_valid | pop;
  assign head_load   = head_free & (~store_empty | in_valid);
  assign store_read  = pop & ~store_empty;
  assign store_write = pop ? (in_valid & ~store_empty) : (in_valid & out_valid);
  assign head_next   = store_empty ? in_data : store_head;

  assign stored_if_pop  = store_empty ? '0 : (in_valid ? stored : stored - 1'b1);
  assign stored_if_hold = (in_valid & out_valid) ? stored + 1'b1 : stored;
  assign empty_if_pop   = store_empty | ((stored == COUNT_W'(1)) & ~in_valid);
  assign empty_if_hold  = store_empty & ~(in_valid & out_valid);

  // Store read
  // A one-hot read select and a registered empty flag keep the wide head
  // select shallow.
  always_comb begin
    store_head = '0;
    for (int i = 0; i < STORE; i++) begin
      store_head = store_head | (store[i] & {WIDTH{read_select[i]}});
    end
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid     <= 1'b0;
      write_pointer <= '0;
      read_select   <= STORE'(1);
      stored        <= '0;
      store_empty   <= 1'b1;
    end else begin
      out_valid   <= head_free ? (~store_empty | in_valid) : 1'b1;
      stored      <= pop ? stored_if_pop : stored_if_hold;
      store_empty <= pop ? empty_if_pop : empty_if_hold;
      if (store_write) begin
        write_pointer <= (write_pointer == STORE_W'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (store_read) begin
        read_select <= {read_select[STORE-2:0], read_select[STORE-1]};
      end
    end
  end

  // Head
  // The top FLAGS bits of the head are reset, so flags that leave the unit
  // from the head are known from reset on.
  if (FLAGS > 0) begin : g_flags
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_data[WIDTH-1 -: FLAGS] <= '0;
      end else if (head_load) begin
        out_data[WIDTH-1 -: FLAGS] <= head_next[WIDTH-1 -: FLAGS];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      out_data[WIDTH-FLAGS-1:0] <= head_next[WIDTH-FLAGS-1:0];
    end
  end

  // Store
  // The entry at the write pointer takes every incoming beat, and only a
  // beat that stays in the store moves the pointer on, so the entry enables
  // never wait for out_ready.
  always_ff @(posedge clk) begin
    for (int i = 0; i < STORE; i++) begin
      if (in_valid && (write_pointer == STORE_W'(i))) begin
        store[i] <= in_data;
      end
    end
  end

  // Checks
  // Held off by the core reset pin as well, because the reset copies hold
  // no value until the first reset has passed through them.
  a_no_overflow: assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n)
    !store_write || store_read || (stored != COUNT_W'(STORE)));
  a_store_behind_head: assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n)
    out_valid || store_empty);
  a_empty_flag: assert property (@(posedge clk) disable iff (!rst_n || !check_rst_n)
    store_empty == (stored == '0));

endmodule
