// ============================================================================
// bist_fail_miter.sv
// Two BIST engines, each with one collar: the RTL's sram_bank and a variant of
// it, on the same inputs and the same macro read data. The assertion holds
// when every output of the pair is equal in every cycle after the first reset.
// ============================================================================

module bist_fail_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        scan_en,
  input  logic        req,
  input  logic        write,
  input  logic [8:0]  addr,
  input  logic [63:0] wdata,
  input  logic [7:0]  wbe
);

  typedef struct packed {
    logic        busy;
    logic        done;
    logic        pass;
    logic [11:0] fail_mask;
    logic        bist_enable;
    logic        bist_access;
    logic        bist_write;
    logic [8:0]  bist_addr;
    logic        bist_value;
    logic        bist_check;
    logic        bist_clear;
    logic [63:0] rdata;
  } view_t;

  view_t rtl_view;
  view_t variant_view;
  logic  rtl_fail;
  logic  variant_fail;

  mbist u_mbist_rtl (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .busy        (rtl_view.busy),
    .done        (rtl_view.done),
    .pass        (rtl_view.pass),
    .fail_mask   (rtl_view.fail_mask),
    .bist_enable (rtl_view.bist_enable),
    .bist_access (rtl_view.bist_access),
    .bist_write  (rtl_view.bist_write),
    .bist_addr   (rtl_view.bist_addr),
    .bist_value  (rtl_view.bist_value),
    .bist_check  (rtl_view.bist_check),
    .bist_clear  (rtl_view.bist_clear),
    .bank_fail   ({11'd0, rtl_fail})
  );

  sram_bank u_bank_rtl (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .req         (req),
    .write       (write),
    .addr        (addr),
    .wdata       (wdata),
    .wbe         (wbe),
    .rdata       (rtl_view.rdata),
    .bist_enable (rtl_view.bist_enable),
    .bist_access (rtl_view.bist_access),
    .bist_write  (rtl_view.bist_write),
    .bist_addr   (rtl_view.bist_addr),
    .bist_value  (rtl_view.bist_value),
    .bist_check  (rtl_view.bist_check),
    .bist_clear  (rtl_view.bist_clear),
    .bist_fail   (rtl_fail)
  );

  mbist u_mbist_variant (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start),
    .busy        (variant_view.busy),
    .done        (variant_view.done),
    .pass        (variant_view.pass),
    .fail_mask   (variant_view.fail_mask),
    .bist_enable (variant_view.bist_enable),
    .bist_access (variant_view.bist_access),
    .bist_write  (variant_view.bist_write),
    .bist_addr   (variant_view.bist_addr),
    .bist_value  (variant_view.bist_value),
    .bist_check  (variant_view.bist_check),
    .bist_clear  (variant_view.bist_clear),
    .bank_fail   ({11'd0, variant_fail})
  );

  sram_bank_variant u_bank_variant (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .req         (req),
    .write       (write),
    .addr        (addr),
    .wdata       (wdata),
    .wbe         (wbe),
    .rdata       (variant_view.rdata),
    .bist_enable (variant_view.bist_enable),
    .bist_access (variant_view.bist_access),
    .bist_write  (variant_view.bist_write),
    .bist_addr   (variant_view.bist_addr),
    .bist_value  (variant_view.bist_value),
    .bist_check  (variant_view.bist_check),
    .bist_clear  (variant_view.bist_clear),
    .bist_fail   (variant_fail)
  );

  // The first cycle resets both pairs; their outputs are compared from then on.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  // --------------------------------------------------------------------------
  // The claim: every output of the pair, and every input of the bank macro
  // (which the shared read data stands behind), is equal.
  // --------------------------------------------------------------------------
  always_comb begin
    if (reset_seen) begin
      assert (rtl_view == variant_view);
      assert (u_bank_rtl.func_select  == u_bank_variant.func_select);
      assert (u_bank_rtl.bist_mode    == u_bank_variant.bist_mode);
      assert (u_bank_rtl.bist_select  == u_bank_variant.bist_select);
      assert (u_bank_rtl.bist_write_q == u_bank_variant.bist_write_q);
      assert (u_bank_rtl.bist_addr_q  == u_bank_variant.bist_addr_q);
      assert (u_bank_rtl.bist_value_q == u_bank_variant.bist_value_q);
      assert (u_bank_rtl.read_done    == u_bank_variant.read_done);
    end
  end

  // --------------------------------------------------------------------------
  // Invariants for the induction, each proved with the claim
  // --------------------------------------------------------------------------
  // Both engines hold the same state, and the collars the same state but for
  // their fail flags.
  always_comb begin
    if (reset_seen) begin
      assert (u_mbist_rtl.state      == u_mbist_variant.state);
      assert (u_mbist_rtl.wait_count == u_mbist_variant.wait_count);
      assert (u_mbist_rtl.element    == u_mbist_variant.element);
      assert (u_mbist_rtl.address    == u_mbist_variant.address);
      assert (u_mbist_rtl.second_op  == u_mbist_variant.second_op);
      assert (u_bank_rtl.bist_enable_q  == u_bank_variant.bist_enable_q);
      assert (u_bank_rtl.bist_access_q  == u_bank_variant.bist_access_q);
      assert (u_bank_rtl.bist_check_q   == u_bank_variant.bist_check_q);
      assert (u_bank_rtl.bist_clear_q   == u_bank_variant.bist_clear_q);
      assert (u_bank_rtl.bist_mode_last == u_bank_variant.bist_mode_last);
      assert (u_bank_rtl.check_1 == u_bank_variant.check_1);
      assert (u_bank_rtl.check_2 == u_bank_variant.check_2);
      assert (u_bank_rtl.value_1 == u_bank_variant.value_1);
      assert (u_bank_rtl.value_2 == u_bank_variant.value_2);
    end
  end

  // A start raises bist_clear with the guard count at 4; the collar takes it
  // at 3 and clears its flag at 2, and the engine's copy of the flag follows
  // at 1. The flags, and the engine's copies, can differ only before that.
  logic in_idle;
  logic in_enter;
  logic [2:0] guard;

  // The engine's state codes in the order of its enum: ST_IDLE 0, ST_ENTER 1.
  assign in_idle  = 3'(u_mbist_rtl.state) == 3'd0;
  assign in_enter = 3'(u_mbist_rtl.state) == 3'd1;
  assign guard    = u_mbist_rtl.wait_count;

  always_comb begin
    if (reset_seen) begin
      if (in_enter) begin
        assert (guard >= 3'd1 && guard <= 3'd4);
      end
      if (in_enter && guard == 3'd4) begin
        assert (u_mbist_rtl.bist_clear);
      end
      if (in_enter && guard == 3'd3) begin
        assert (u_bank_rtl.bist_clear_q);
      end
      if (rtl_fail != variant_fail) begin
        assert (in_idle || (in_enter && guard >= 3'd3));
      end
      if (u_mbist_rtl.bank_fail_q != u_mbist_variant.bank_fail_q) begin
        assert (in_idle || (in_enter && guard >= 3'd2));
      end
    end
  end

endmodule
