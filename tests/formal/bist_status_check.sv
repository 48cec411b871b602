// ============================================================================
// bist_status_check.sv
// BIST result from the engine to the BRIDGE_STATUS read data
// ============================================================================

module bist_status_check (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        pcix_clk,
  input  logic        pcix_rst_n,
  input  logic        start,
  input  logic        finish,
  input  logic [11:0] bank_fail
);

  localparam logic [5:0] BRIDGE_STATUS = 6'd25;
  localparam int         RUN_SAMPLES   = 8;

  // ==========================================================================
  // Engine
  // ==========================================================================
  // The result registers of mbist as cfg_core sees them: a start clears done,
  // pass and the fail mask, and the end of a run sets all three on one edge.
  // A run ends only after the PCI-X domain has sampled the core status at
  // RUN_SAMPLES edges in a row with this run under way and nothing changing,
  // because a real run lasts 43.6 us. run_parity tells the runs apart.
  logic        busy;
  logic        done;
  logic        pass;
  logic [11:0] fail_mask;
  logic        run_parity = 1'b0;
  logic        run_seen;
  logic        run_end;

  assign run_end = busy && finish && run_seen;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy      <= 1'b0;
      done      <= 1'b0;
      pass      <= 1'b0;
      fail_mask <= '0;
    end else if (!busy && start) begin
      busy      <= 1'b1;
      done      <= 1'b0;
      pass      <= 1'b0;
      fail_mask <= '0;
    end else if (run_end) begin
      busy      <= 1'b0;
      done      <= 1'b1;
      pass      <= bank_fail == '0;
      fail_mask <= bank_fail;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_n && !busy && start) begin
      run_parity <= !run_parity;
    end
  end

  // The result the engine last held with done set. A core reset clears the
  // engine but not this copy, since a read may still show that result.
  logic        result_pass;
  logic [11:0] result_fail;

  always_ff @(posedge core_clk) begin
    if (run_end) begin
      result_pass <= bank_fail == '0;
      result_fail <= bank_fail;
    end
  end

  // ==========================================================================
  // Core status, its synchronizers and the register read
  // ==========================================================================
  logic        core_up;
  logic        link_up;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_pass;
  logic        bist_refused;
  logic [11:0] bist_fail;
  logic        intx;

  cfg_core u_cfg_core (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .link_disable_in   (),
    .bme_in            (),
    .bist_req_in       (),
    .gen_gray_in       (),
    .bme               (),
    .link_up_in        (),
    .generation        (),
    .buf_idle          (),
    .bist_start        (),
    .mbist_busy        (busy),
    .mbist_done        (done),
    .mbist_pass        (pass),
    .mbist_fail        (fail_mask),
    .link_down         (),
    .intx_assert       (),
    .intx_deassert     (),
    .pcix_down         (),
    .pwd_release       (),
    .pwd_count         (),
    .host_discard_rx   (),
    .host_discard_tx   (),
    .device_discard_rx (),
    .device_discard_tx (),
    .error_rx          (),
    .error_link        (),
    .core_up           (core_up),
    .link_up           (link_up),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .bist_refused      (bist_refused),
    .bist_fail         (bist_fail),
    .intx              (intx),
    .pwd_freed_gray    (),
    .disc_host_gray    (),
    .disc_dev_gray     (),
    .err_gray          ()
  );

  // wired as in pcix_if
  localparam int STATUS_BITS = 19;

  logic [STATUS_BITS-1:0] status_async;
  logic [STATUS_BITS-1:0] status_sync;

  assign status_async = {bist_fail, intx, bist_refused, bist_pass, bist_done, bist_busy, link_up, core_up};

  for (genvar i = 0; i < STATUS_BITS; i++) begin : gen_status_sync
    sync_cell #(.STAGES(2)) u_sync (
      .clk   (pcix_clk),
      .rst_n (pcix_rst_n),
      .d     (status_async[i]),
      .q     (status_sync[i])
    );
  end

  logic [31:0] read_data;

  pcix_config u_config (
    .clk                          (pcix_clk),
    .rst_n                        (pcix_rst_n),
    .scan_en                      (1'b0),
    .write                        (),
    .write_index                  (),
    .write_data                   (),
    .write_enable                 (),
    .capture_bus                  (),
    .capture_device               (),
    .read_index                   (BRIDGE_STATUS),
    .read_data                    (read_data),
    .set_master_parity            (),
    .set_received_target_abort    (),
    .set_received_master_abort    (),
    .set_system_error             (),
    .set_parity_detected          (),
    .set_completion_discarded     (),
    .set_unexpected_completion    (),
    .set_completion_error_message (),
    .core_up                      (status_sync[0]),
    .link_up                      (status_sync[1]),
    .bist_busy                    (status_sync[2]),
    .bist_done                    (status_sync[3]),
    .bist_pass                    (status_sync[4]),
    .bist_refused                 (status_sync[5]),
    .bist_fail                    (status_sync[18:7]),
    .interrupt                    (status_sync[6]),
    .discard_host_gray            (16'd0),
    .discard_device_gray          (16'd0),
    .error_gray                   (16'd0),
    .memory_enable                (),
    .master_enable                (),
    .parity_response              (),
    .serr_enable                  (),
    .interrupt_disable            (),
    .bar0                         (),
    .down_xlat                    (),
    .bus_number                   (),
    .device_number                (),
    .max_outstanding              (),
    .link_disable                 (),
    .bist_req                     ()
  );

  // ==========================================================================
  // Run length, counted in PCI-X samples
  // ==========================================================================
  // Link up and the interrupt may change during a run, so they are left out.
  logic [16:0] core_status;
  logic [16:0] core_status_seen;
  logic        run_parity_seen;
  logic [3:0]  steady_samples = 4'd0;

  assign core_status = {bist_fail, bist_refused, bist_pass, bist_done, bist_busy, core_up};
  assign run_seen    = steady_samples >= 4'(RUN_SAMPLES) && run_parity == run_parity_seen;

  always_ff @(posedge pcix_clk) begin
    core_status_seen <= core_status;
    run_parity_seen  <= run_parity;
    if (core_status != core_status_seen || run_parity != run_parity_seen || !bist_busy || bist_done) begin
      steady_samples <= 4'd0;
    end else if (steady_samples < 4'(RUN_SAMPLES)) begin
      steady_samples <= steady_samples + 4'd1;
    end
  end

  // ==========================================================================
  // Start from both resets
  // ==========================================================================
  logic core_reset_seen = 1'b0;
  logic pcix_reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge pcix_clk) begin
    if (!pcix_rst_n) begin
      pcix_reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!core_reset_seen) begin
      assume (!core_rst_n);
    end
    if (!pcix_reset_seen) begin
      assume (!pcix_rst_n);
    end
  end

  // ==========================================================================
  // The claim: a read that shows BIST done shows the pass bit and fail mask
  // of the result the engine held with done set, and never BIST busy.
  // ==========================================================================
  always_comb begin
    if (core_reset_seen && pcix_reset_seen && read_data[3]) begin
      assert (read_data[4] == result_pass);
      assert (read_data[27:16] == result_fail);
      assert (!read_data[2]);
    end
  end

endmodule
