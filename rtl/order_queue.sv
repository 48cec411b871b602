// ============================================================================
// order_queue.sv
// Posted, non-posted and completion queues with passing rules
// ============================================================================

module order_queue #(
  parameter int P_WIDTH = 48,
  parameter int N_WIDTH = 64,
  parameter int C_WIDTH = 5,
  parameter int P_DEPTH = 16,
  parameter int N_DEPTH = 8,
  parameter int C_DEPTH = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               p_push,
  input  logic [P_WIDTH-1:0] p_data,
  output logic               p_full,
  input  logic               n_push,
  input  logic [N_WIDTH-1:0] n_data,
  output logic               n_full,
  input  logic               n_expire,
  input  logic               c_push,
  input  logic [C_WIDTH-1:0] c_data,
  input  logic               c_ro,
  output logic               c_full,

  output logic               p_valid,
  output logic [P_WIDTH-1:0] p_head,
  input  logic               p_pop,
  output logic               n_valid,
  output logic [N_WIDTH-1:0] n_head,
  output logic               n_expired,
  input  logic               n_pop,
  output logic               c_valid,
  output logic [C_WIDTH-1:0] c_head,
  input  logic               c_pop,

  output logic               n_any,
  output logic [$clog2(N_DEPTH):0] n_used,
  output logic               empty
);

  localparam int P_BITS = $clog2(P_DEPTH);
  localparam int N_BITS = $clog2(N_DEPTH);
  localparam int C_BITS = $clog2(C_DEPTH);
  localparam int A_BITS = $clog2(P_DEPTH + 1);

  // Each class keeps its occupancy in a count register and its head position
  // one-hot. The valid flags and the count of posted entries ahead then leave
  // flip-flops, and the head is read through an AND-OR rather than a mux
  // whose binary select would load every bit of every entry. The next count
  // and flags are worked out for a push and for a pop beforehand, so the
  // late pop only selects among them.

  // ==========================================================================
  // Posted class
  // ==========================================================================
  logic [P_BITS:0]    p_count;
  logic [P_BITS:0]    p_count_up;
  logic [P_BITS:0]    p_count_down;
  logic               p_grow;
  logic               p_shrink;
  logic [P_BITS-1:0]  p_write;
  logic [P_DEPTH-1:0] p_first;
  logic               p_any;
  logic [P_WIDTH-1:0] p_store [P_DEPTH];
  logic               p_take;
  logic               p_leave;

  assign p_valid      = p_any;
  assign p_take       = p_push & ~p_full;
  assign p_leave      = p_pop & p_any;
  assign p_grow       = p_take & ~p_leave;
  assign p_shrink     = p_leave & ~p_take;
  assign p_count_up   = p_count + 1'b1;
  assign p_count_down = p_count - 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_count <= '0;
      p_write <= '0;
      p_first <= P_DEPTH'(1);
      p_any   <= 1'b0;
      p_full  <= 1'b0;
    end else begin
      if (p_take) begin
        p_write <= p_write + 1'b1;
      end
      if (p_leave) begin
        p_first <= {p_first[P_DEPTH-2:0], p_first[P_DEPTH-1]};
      end
      if (p_grow) begin
        p_count <= p_count_up;
        p_any   <= 1'b1;
        p_full  <= (p_count == (P_BITS + 1)'(P_DEPTH - 1));
      end else if (p_shrink) begin
        p_count <= p_count_down;
        p_any   <= (p_count != (P_BITS + 1)'(1));
        p_full  <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < P_DEPTH; i++) begin : gen_p_store
    logic               entry_clk;
    logic [P_WIDTH-1:0] entry;

    clk_gate u_gate (
      .clk         (clk),
      .enable      (p_take & (p_write == P_BITS'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= p_data;
    end

    assign p_store[i] = entry;
  end

  always_comb begin
    p_head = '0;
    for (int i = 0; i < P_DEPTH; i++) begin
      p_head = p_head | ({P_WIDTH{p_first[i]}} & p_store[i]);
    end
  end

  // Posted entries still ahead of a newcomer: those that stay this cycle.
  // One pushed in the same cycle counts as younger.
  logic [A_BITS-1:0] p_ahead_now;

  assign p_ahead_now = p_leave ? A_BITS'(p_count_down) : A_BITS'(p_count);

  // ==========================================================================
  // Non-posted class
  // ==========================================================================
  // A request may leave only when no posted entry older than it remains.
  // One that expired with its requester's reset is let go at once, because
  // it is only closed and sends nothing.
  logic [N_BITS:0]    n_count;
  logic               n_grow;
  logic               n_shrink;
  logic [N_BITS-1:0]  n_write;
  logic [N_DEPTH-1:0] n_first;
  logic [N_WIDTH-1:0] n_store [N_DEPTH];
  logic [N_DEPTH-1:0] n_clear;
  logic [N_DEPTH-1:0] n_stale;
  logic               n_take;
  logic               n_leave;
  logic               n_present;

  assign n_take       = n_push & ~n_full;
  assign n_leave      = n_pop & n_present;
  assign n_valid      = n_present & (((n_clear | n_stale) & n_first) != '0);
  assign n_expired    = (n_stale & n_first) != '0;
  assign n_any        = n_present;
  assign n_used       = n_count;
  assign n_grow       = n_take & ~n_leave;
  assign n_shrink     = n_leave & ~n_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n_count   <= '0;
      n_write   <= '0;
      n_first   <= N_DEPTH'(1);
      n_present <= 1'b0;
      n_full    <= 1'b0;
    end else begin
      if (n_take) begin
        n_write <= n_write + 1'b1;
      end
      if (n_leave) begin
        n_first <= {n_first[N_DEPTH-2:0], n_first[N_DEPTH-1]};
      end
      if (n_grow) begin
        n_count   <= n_count + 1'b1;
        n_present <= 1'b1;
        n_full    <= (n_count == (N_BITS + 1)'(N_DEPTH - 1));
      end else if (n_shrink) begin
        n_count   <= n_count - 1'b1;
        n_present <= (n_count != (N_BITS + 1)'(1));
        n_full    <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < N_DEPTH; i++) begin : gen_n_store
    logic               entry_clk;
    logic               load;
    logic [N_WIDTH-1:0] entry;
    logic [A_BITS-1:0]  ahead;
    logic               stale;

    assign load = n_take & (n_write == N_BITS'(i));

    clk_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= n_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ahead <= '0;
      end else if (load) begin
        ahead <= p_ahead_now;
      end else if (p_leave && ahead != '0) begin
        ahead <= ahead - 1'b1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stale <= 1'b0;
      end else if (load) begin
        stale <= n_expire;
      end else if (n_expire) begin
        stale <= 1'b1;
      end
    end

    assign n_store[i] = entry;
    assign n_clear[i] = (ahead == '0);
    assign n_stale[i] = stale;
  end

  always_comb begin
    n_head = '0;
    for (int i = 0; i < N_DEPTH; i++) begin
      n_head = n_head | ({N_WIDTH{n_first[i]}} & n_store[i]);
    end
  end

  // ==========================================================================
  // Completion class
  // ==========================================================================
  // A completion may leave when no older posted entry remains, or at once
  // if its relaxed-order bit is set.
  logic [C_BITS:0]    c_count;
  logic               c_grow;
  logic               c_shrink;
  logic [C_BITS-1:0]  c_write;
  logic [C_DEPTH-1:0] c_first;
  logic [C_WIDTH-1:0] c_store [C_DEPTH];
  logic [C_DEPTH-1:0] c_clear;
  logic [C_DEPTH-1:0] c_relaxed;
  logic               c_take;
  logic               c_leave;
  logic               c_present;

  assign c_take       = c_push & ~c_full;
  assign c_leave      = c_pop & c_present;
  assign c_valid      = c_present & (((c_relaxed | c_clear) & c_first) != '0);
  assign c_grow       = c_take & ~c_leave;
  assign c_shrink     = c_leave & ~c_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_count   <= '0;
      c_write   <= '0;
      c_first   <= C_DEPTH'(1);
      c_present <= 1'b0;
      c_full    <= 1'b0;
    end else begin
      if (c_take) begin
        c_write <= c_write + 1'b1;
      end
      if (c_leave) begin
        c_first <= {c_first[C_DEPTH-2:0], c_first[C_DEPTH-1]};
      end
      if (c_grow) begin
        c_count   <= c_count + 1'b1;
        c_present <= 1'b1;
        c_full    <= (c_count == (C_BITS + 1)'(C_DEPTH - 1));
      end else if (c_shrink) begin
        c_count   <= c_count - 1'b1;
        c_present <= (c_count != (C_BITS + 1)'(1));
        c_full    <= 1'b0;
      end
    end
  end

  for (genvar i = 0; i < C_DEPTH; i++) begin : gen_c_store
    logic               entry_clk;
    logic               load;
    logic [C_WIDTH-1:0] entry;
    logic               relaxed;
    logic [A_BITS-1:0]  ahead;

    assign load = c_take & (c_write == C_BITS'(i));

    clk_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry   <= c_data;
      relaxed <= c_ro;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ahead <= '0;
      end else if (load) begin
        ahead <= p_ahead_now;
      end else if (p_leave && ahead != '0) begin
        ahead <= ahead - 1'b1;
      end
    end

    assign c_store[i]   = entry;
    assign c_relaxed[i] = relaxed;
    assign c_clear[i]   = (ahead == '0);
  end

  always_comb begin
    c_head = '0;
    for (int i = 0; i < C_DEPTH; i++) begin
      c_head = c_head | ({C_WIDTH{c_first[i]}} & c_store[i]);
    end
  end

  assign empty = ~p_any & ~n_present & ~c_present;

endmodule
