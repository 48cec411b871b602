// ============================================================================
// gorse_core.sv
// Bridge core: clock domains, crossings and transaction engine
// ============================================================================

module gorse_core
  import gorse_pkg::*;
(
  input  logic        core_clk,
  input  logic        pcix_clk,
  input  logic        lnk_rx_clk,
  input  logic        rst_n,
  input  logic        pcix_rst_n,
  input  logic        lnk_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  // PCI-X bus, pad side
  input  logic [31:0] pcix_ad_in,
  output logic [31:0] pcix_ad_out,
  output logic        pcix_ad_oe,
  input  logic [3:0]  pcix_cbe_n_in,
  output logic [3:0]  pcix_cbe_n_out,
  output logic        pcix_cbe_n_oe,
  input  logic        pcix_par_in,
  output logic        pcix_par_out,
  output logic        pcix_par_oe,
  input  logic        pcix_frame_n_in,
  output logic        pcix_frame_n_out,
  output logic        pcix_frame_n_oe,
  input  logic        pcix_irdy_n_in,
  output logic        pcix_irdy_n_out,
  output logic        pcix_irdy_n_oe,
  input  logic        pcix_trdy_n_in,
  output logic        pcix_trdy_n_out,
  output logic        pcix_trdy_n_oe,
  input  logic        pcix_stop_n_in,
  output logic        pcix_stop_n_out,
  output logic        pcix_stop_n_oe,
  input  logic        pcix_devsel_n_in,
  output logic        pcix_devsel_n_out,
  output logic        pcix_devsel_n_oe,
  input  logic        pcix_perr_n_in,
  output logic        pcix_perr_n_out,
  output logic        pcix_perr_n_oe,
  output logic        pcix_serr_n_oe,
  input  logic        pcix_idsel_in,
  input  logic        pcix_gnt_n_in,
  output logic        pcix_req_n_out,
  output logic        pcix_inta_n_oe,

  // link
  input  logic [7:0]  lnk_rx_data_in,
  input  logic        lnk_rx_frame_in,
  output logic [7:0]  lnk_tx_data_out,
  output logic        lnk_tx_frame_out,
  output logic        lnk_tx_clk_out
);

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================
  // The two domain resets are also sampled by core-side synchronizers.
  logic core_rst_n;
  /* verilator lint_off SYNCASYNCNET */
  logic pcix_domain_rst_n;
  logic link_domain_rst_n;
  /* verilator lint_on SYNCASYNCNET */
  logic link_reset_in_n;
  logic pcix_link_disable;

  rst_sync u_rst_core (
    .clk       (core_clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  rst_sync u_rst_pcix (
    .clk       (pcix_clk),
    .rst_in_n  (pcix_rst_n),
    .test_mode (test_mode),
    .rst_out_n (pcix_domain_rst_n)
  );

  // The link is held in reset by the core reset and by the link-disable bit.
  // Under test mode only the pads reset it, so no scan flop drives a reset.
  assign link_reset_in_n = rst_n & lnk_rst_n & (~pcix_link_disable | test_mode);

  rst_sync u_rst_link (
    .clk       (lnk_rx_clk),
    .rst_in_n  (link_reset_in_n),
    .test_mode (test_mode),
    .rst_out_n (link_domain_rst_n)
  );

  // core-domain copies of the other two domains' resets
  logic pcix_alive;
  logic link_alive;
  logic pcix_down;
  logic link_down;

  sync_cell u_sync_pcix_alive (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (pcix_domain_rst_n),
    .q     (pcix_alive)
  );

  sync_cell u_sync_link_alive (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (link_domain_rst_n),
    .q     (link_alive)
  );

  assign pcix_down = ~pcix_alive;
  assign link_down = ~link_alive;

  // ==========================================================================
  // Crossing signals
  // ==========================================================================
  logic        p2c_hdr_push;
  p2c_hdr_t    p2c_hdr_w;
  logic        p2c_hdr_ready;
  logic        p2c_hdr_valid;
  p2c_hdr_t    p2c_hdr_r;
  logic        p2c_hdr_pop;

  logic        p2c_data_push;
  p2c_data_t   p2c_data_w;
  logic        p2c_data_ready;
  logic        p2c_data_valid;
  p2c_data_t   p2c_data_r;
  logic        p2c_data_pop;

  logic        c2p_pw_push;
  c2p_pw_t     c2p_pw_w;
  logic        c2p_pw_ready;
  logic        c2p_pw_valid;
  c2p_pw_t     c2p_pw_r;
  logic        c2p_pw_pop;

  logic        c2p_pwd_push;
  logic [31:0] c2p_pwd_w;
  logic        c2p_pwd_ready;
  logic        c2p_pwd_valid;
  logic [31:0] c2p_pwd_r;
  logic        c2p_pwd_pop;
  logic [5:0]  c2p_pwd_count;

  logic        c2p_rd_push;
  c2p_rd_t     c2p_rd_w;
  logic        c2p_rd_ready;
  logic        c2p_rd_valid;
  c2p_rd_t     c2p_rd_r;
  logic        c2p_rd_pop;

  logic        c2p_cpl_push;
  c2p_cpl_t    c2p_cpl_w;
  logic        c2p_cpl_ready;
  logic        c2p_cpl_valid;
  c2p_cpl_t    c2p_cpl_r;
  logic        c2p_cpl_pop;

  logic        c2p_cpld_push;
  logic [31:0] c2p_cpld_w;
  logic        c2p_cpld_ready;
  logic        c2p_cpld_valid;
  logic [31:0] c2p_cpld_r;
  logic        c2p_cpld_pop;
  logic [5:0]  c2p_cpld_count;

  logic        lnk_rx_push;
  lnk_word_t   lnk_rx_w;
  logic        lnk_rx_ready;
  logic        lnk_rx_valid;
  lnk_word_t   lnk_rx_r;
  logic        lnk_rx_pop;

  logic        lnk_tx_push;
  lnk_word_t   lnk_tx_w;
  logic        lnk_tx_ready;
  logic        lnk_tx_valid;
  lnk_word_t   lnk_tx_r;
  logic        lnk_tx_pop;

  // status to pcix_if and quasi-static bits from it
  logic        core_up;
  logic        link_up_status;
  logic        bist_busy;
  logic        bist_done;
  logic        bist_pass;
  logic        bist_refused;
  logic [11:0] bist_fail;
  logic        intx;
  logic [4:0]  pwd_freed_gray;
  logic [3:0]  read_freed_gray;
  logic [15:0] disc_host_gray;
  logic [15:0] disc_dev_gray;
  logic [15:0] err_gray;
  logic        pcix_bme;
  logic        pcix_bist_req;
  logic [2:0]  pcix_gen_gray;

  logic        lnk_rx_error;

  // ==========================================================================
  // PCI-X interface
  // ==========================================================================
  pcix_if u_pcix_if (
    .clk             (pcix_clk),
    .rst_n           (pcix_domain_rst_n),
    .scan_en         (scan_en),
    .ad_in           (pcix_ad_in),
    .ad_out          (pcix_ad_out),
    .ad_oe           (pcix_ad_oe),
    .cbe_n_in        (pcix_cbe_n_in),
    .cbe_n_out       (pcix_cbe_n_out),
    .cbe_n_oe        (pcix_cbe_n_oe),
    .par_in          (pcix_par_in),
    .par_out         (pcix_par_out),
    .par_oe          (pcix_par_oe),
    .frame_n_in      (pcix_frame_n_in),
    .frame_n_out     (pcix_frame_n_out),
    .frame_n_oe      (pcix_frame_n_oe),
    .irdy_n_in       (pcix_irdy_n_in),
    .irdy_n_out      (pcix_irdy_n_out),
    .irdy_n_oe       (pcix_irdy_n_oe),
    .trdy_n_in       (pcix_trdy_n_in),
    .trdy_n_out      (pcix_trdy_n_out),
    .trdy_n_oe       (pcix_trdy_n_oe),
    .stop_n_in       (pcix_stop_n_in),
    .stop_n_out      (pcix_stop_n_out),
    .stop_n_oe       (pcix_stop_n_oe),
    .devsel_n_in     (pcix_devsel_n_in),
    .devsel_n_out    (pcix_devsel_n_out),
    .devsel_n_oe     (pcix_devsel_n_oe),
    .perr_n_in       (pcix_perr_n_in),
    .perr_n_out      (pcix_perr_n_out),
    .perr_n_oe       (pcix_perr_n_oe),
    .serr_n_oe       (pcix_serr_n_oe),
    .idsel_in        (pcix_idsel_in),
    .gnt_n_in        (pcix_gnt_n_in),
    .req_n_out       (pcix_req_n_out),
    .inta_n_oe       (pcix_inta_n_oe),
    .p2c_hdr_push    (p2c_hdr_push),
    .p2c_hdr         (p2c_hdr_w),
    .p2c_hdr_ready   (p2c_hdr_ready),
    .p2c_data_push   (p2c_data_push),
    .p2c_data        (p2c_data_w),
    .p2c_data_ready  (p2c_data_ready),
    .c2p_pw_valid    (c2p_pw_valid),
    .c2p_pw          (c2p_pw_r),
    .c2p_pw_pop      (c2p_pw_pop),
    .c2p_pwd_valid   (c2p_pwd_valid),
    .c2p_pwd         (c2p_pwd_r),
    .c2p_pwd_pop     (c2p_pwd_pop),
    .c2p_pwd_count   (c2p_pwd_count),
    .c2p_rd_valid    (c2p_rd_valid),
    .c2p_rd          (c2p_rd_r),
    .c2p_rd_pop      (c2p_rd_pop),
    .c2p_cpl_valid   (c2p_cpl_valid),
    .c2p_cpl         (c2p_cpl_r),
    .c2p_cpl_pop     (c2p_cpl_pop),
    .c2p_cpld_valid  (c2p_cpld_valid),
    .c2p_cpld        (c2p_cpld_r),
    .c2p_cpld_pop    (c2p_cpld_pop),
    .c2p_cpld_count  (c2p_cpld_count),
    .core_up         (core_up),
    .link_up         (link_up_status),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_pass       (bist_pass),
    .bist_refused    (bist_refused),
    .bist_fail       (bist_fail),
    .intx            (intx),
    .pwd_freed_gray  (pwd_freed_gray),
    .read_freed_gray (read_freed_gray),
    .disc_host_gray  (disc_host_gray),
    .disc_dev_gray   (disc_dev_gray),
    .err_gray        (err_gray),
    .link_disable    (pcix_link_disable),
    .bme             (pcix_bme),
    .bist_req        (pcix_bist_req),
    .gen_gray        (pcix_gen_gray)
  );

  // ==========================================================================
  // Link interface
  // ==========================================================================
  lnk_if u_lnk_if (
    .clk      (lnk_rx_clk),
    .rst_n    (link_domain_rst_n),
    .scan_en  (scan_en),
    .rx_data  (lnk_rx_data_in),
    .rx_frame (lnk_rx_frame_in),
    .tx_data  (lnk_tx_data_out),
    .tx_frame (lnk_tx_frame_out),
    .tx_clk   (lnk_tx_clk_out),
    .rx_push  (lnk_rx_push),
    .rx_word  (lnk_rx_w),
    .rx_ready (lnk_rx_ready),
    .tx_valid (lnk_tx_valid),
    .tx_word  (lnk_tx_r),
    .tx_pop   (lnk_tx_pop),
    .rx_error (lnk_rx_error)
  );

  // Receive faults are pulses on the link clock, so a toggle carries them over.
  logic link_error_toggle;
  logic link_error_seen;
  logic link_error_last;
  logic link_error_event;

  always_ff @(posedge lnk_rx_clk or negedge link_domain_rst_n) begin
    if (!link_domain_rst_n) begin
      link_error_toggle <= 1'b0;
    end else if (lnk_rx_error) begin
      link_error_toggle <= ~link_error_toggle;
    end
  end

  sync_cell u_sync_link_error (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (link_error_toggle),
    .q     (link_error_seen)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_error_last <= 1'b0;
    end else begin
      link_error_last <= link_error_seen;
    end
  end

  assign link_error_event = (link_error_seen ^ link_error_last) & ~link_down;

  // ==========================================================================
  // Crossing FIFOs
  // ==========================================================================
  async_fifo #(
    .WIDTH      ($bits(p2c_hdr_t)),
    .DEPTH_LOG2 (2)
  ) u_fifo_p2c_hdr (
    .test_enable (scan_en),
    .wclk        (pcix_clk),
    .wrst_n      (pcix_domain_rst_n),
    .wpush       (p2c_hdr_push),
    .wdata       (p2c_hdr_w),
    .wready      (p2c_hdr_ready),
    .rclk        (core_clk),
    .rrst_n      (core_rst_n),
    .rpop        (p2c_hdr_pop),
    .rdata       (p2c_hdr_r),
    .rvalid      (p2c_hdr_valid),
    /* verilator lint_off PINCONNECTEMPTY */
    .rcount      ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  async_fifo #(
    .WIDTH      ($bits(p2c_data_t)),
    .DEPTH_LOG2 (4)
  ) u_fifo_p2c_data (
    .test_enable (scan_en),
    .wclk        (pcix_clk),
    .wrst_n      (pcix_domain_rst_n),
    .wpush       (p2c_data_push),
    .wdata       (p2c_data_w),
    .wready      (p2c_data_ready),
    .rclk        (core_clk),
    .rrst_n      (core_rst_n),
    .rpop        (p2c_data_pop),
    .rdata       (p2c_data_r),
    .rvalid      (p2c_data_valid),
    /* verilator lint_off PINCONNECTEMPTY */
    .rcount      ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  async_fifo #(
    .WIDTH      ($bits(c2p_pw_t)),
    .DEPTH_LOG2 (2)
  ) u_fifo_c2p_pw (
    .test_enable (scan_en),
    .wclk        (core_clk),
    .wrst_n      (core_rst_n),
    .wpush       (c2p_pw_push),
    .wdata       (c2p_pw_w),
    .wready      (c2p_pw_ready),
    .rclk        (pcix_clk),
    .rrst_n      (pcix_domain_rst_n),
    .rpop        (c2p_pw_pop),
    .rdata       (c2p_pw_r),
    .rvalid      (c2p_pw_valid),
    /* verilator lint_off PINCONNECTEMPTY */
    .rcount      ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  async_fifo #(
    .WIDTH      (32),
    .DEPTH_LOG2 (5)
  ) u_fifo_c2p_pwd (
    .test_enable (scan_en),
    .wclk        (core_clk),
    .wrst_n      (core_rst_n),
    .wpush       (c2p_pwd_push),
    .wdata       (c2p_pwd_w),
    .wready      (c2p_pwd_ready),
    .rclk        (pcix_clk),
    .rrst_n      (pcix_domain_rst_n),
    .rpop        (c2p_pwd_pop),
    .rdata       (c2p_pwd_r),
    .rvalid      (c2p_pwd_valid),
    .rcount      (c2p_pwd_count)
  );

  async_fifo #(
    .WIDTH      ($bits(c2p_rd_t)),
    .DEPTH_LOG2 (2)
  ) u_fifo_c2p_rd (
    .test_enable (scan_en),
    .wclk        (core_clk),
    .wrst_n      (core_rst_n),
    .wpush       (c2p_rd_push),
    .wdata       (c2p_rd_w),
    .wready      (c2p_rd_ready),
    .rclk        (pcix_clk),
    .rrst_n      (pcix_domain_rst_n),
    .rpop        (c2p_rd_pop),
    .rdata       (c2p_rd_r),
    .rvalid      (c2p_rd_valid),
    /* verilator lint_off PINCONNECTEMPTY */
    .rcount      ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  async_fifo #(
    .WIDTH      ($bits(c2p_cpl_t)),
    .DEPTH_LOG2 (2)
  ) u_fifo_c2p_cpl (
    .test_enable (scan_en),
    .wclk        (core_clk),
    .wrst_n      (core_rst_n),
    .wpush       (c2p_cpl_push),
    .wdata       (c2p_cpl_w),
    .wready      (c2p_cpl_ready),
    .rclk        (pcix_clk),
    .rrst_n      (pcix_domain_rst_n),
    .rpop        (c2p_cpl_pop),
    .rdata       (c2p_cpl_r),
    .rvalid      (c2p_cpl_valid),
    /* verilator lint_off PINCONNECTEMPTY */
    .rcount      ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  async_fifo #(
    .WIDTH      (32),
    .DEPTH_LOG2 (5)
  ) u_fifo_c2p_cpld (
    .test_enable (scan_en),
    .wclk        (core_clk),
    .wrst_n      (core_rst_n),
    .wpush       (c2p_cpld_push),
    .wdata       (c2p_cpld_w),
    .wready      (c2p_cpld_ready),
    .rclk        (pcix_clk),
    .rrst_n      (pcix_domain_rst_n),
    .rpop        (c2p_cpld_pop),
    .rdata       (c2p_cpld_r),
    .rvalid      (c2p_cpld_valid),
    .rcount      (c2p_cpld_count)
  );

  async_fifo #(
    .WIDTH      ($bits(lnk_word_t)),
    .DEPTH_LOG2 (3)
  ) u_fifo_lnk_rx (
    .test_enable (scan_en),
    .wclk        (lnk_rx_clk),
    .wrst_n      (link_domain_rst_n),
    .wpush       (lnk_rx_push),
    .wdata       (lnk_rx_w),
    .wready      (lnk_rx_ready),
    .rclk        (core_clk),
    .rrst_n      (core_rst_n),
    .rpop        (lnk_rx_pop),
    .rdata       (lnk_rx_r),
    .rvalid      (lnk_rx_valid),
    /* verilator lint_off PINCONNECTEMPTY */
    .rcount      ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  async_fifo #(
    .WIDTH      ($bits(lnk_word_t)),
    .DEPTH_LOG2 (3)
  ) u_fifo_lnk_tx (
    .test_enable (scan_en),
    .wclk        (core_clk),
    .wrst_n      (core_rst_n),
    .wpush       (lnk_tx_push),
    .wdata       (lnk_tx_w),
    .wready      (lnk_tx_ready),
    .rclk        (lnk_rx_clk),
    .rrst_n      (link_domain_rst_n),
    .rpop        (lnk_tx_pop),
    .rdata       (lnk_tx_r),
    .rvalid      (lnk_tx_valid),
    /* verilator lint_off PINCONNECTEMPTY */
    .rcount      ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // ==========================================================================
  // Core-domain signals
  // ==========================================================================
  logic        bme;
  logic [2:0]  generation;
  logic        link_up;
  logic        init_sent;
  logic        init_start;

  // flow control from tlp_rx to tlp_tx
  logic        fc_valid;
  logic [1:0]  fc_class;
  logic [7:0]  fc_header;
  logic [11:0] fc_data;
  logic        fc_init;

  // credits freed
  logic        rx_posted_return;
  logic [8:0]  rx_posted_data;
  logic        rx_np_return;
  logic        slot_posted_return;
  logic [5:0]  slot_posted_data;

  // lookup and table updates
  logic                  lookup_valid;
  logic [4:0]            lookup_tag;
  logic                  lookup_hit;
  logic [ENTRY_BITS-1:0] lookup_entry;
  logic [6:0]            lookup_pointer;
  logic [7:0]            lookup_pending;
  logic                  lnk_update_valid;
  logic [ENTRY_BITS-1:0] lnk_update_entry;
  logic [6:0]            lnk_update_pointer;
  logic [7:0]            lnk_update_pending;
  logic                  lnk_update_release;
  logic                  lnk_done_valid;
  logic [ENTRY_BITS-1:0] lnk_done_entry;
  logic                  lnk_done_fail;
  logic                  lnk_tag_return;
  logic [ENTRY_BITS-1:0] pcx_read_entry;
  logic [6:0]            pcx_read_pointer;
  logic                  pcx_update_valid;
  logic [ENTRY_BITS-1:0] pcx_update_entry;
  logic [6:0]            pcx_update_pointer;
  logic                  pcx_done_valid;
  logic [ENTRY_BITS-1:0] pcx_done_entry;
  logic [1:0]            pcx_done_status;

  // buffer writes and rings
  logic        lnk_wr_valid;
  logic        lnk_wr_posted;
  logic [4:0]  lnk_wr_slot;
  logic [6:0]  lnk_wr_dword;
  logic [31:0] lnk_wr_data;
  logic        lnk_wr_flush;
  logic        pcx_wr_valid;
  logic        pcx_wr_posted;
  logic [4:0]  pcx_wr_slot;
  logic [6:0]  pcx_wr_dword;
  logic [31:0] pcx_wr_data;
  logic        pcx_wr_flush;
  logic        pwd_commit;
  logic        pwd_release;
  logic [3:0]  pwd_head;
  logic [3:0]  pwd_tail;
  logic [4:0]  pwd_count;
  logic        pwu_commit;
  logic        pwu_release;
  logic [3:0]  pwu_head;
  logic [3:0]  pwu_tail;
  logic [4:0]  pwu_count;

  // bank reads
  logic        lnk_job_valid;
  logic        lnk_job_ready;
  logic        lnk_job_posted;
  logic [4:0]  lnk_job_slot;
  logic [6:0]  lnk_job_dword;
  logic [7:0]  lnk_job_count;
  logic        lnk_flush;
  logic        lnk_rd_valid;
  logic [31:0] lnk_rd_data;
  logic        lnk_rd_last;
  logic        lnk_rd_ready;
  logic        cpl_job_valid;
  logic        cpl_job_ready;
  logic [4:0]  cpl_job_slot;
  logic [6:0]  cpl_job_dword;
  logic [7:0]  cpl_job_count;
  logic        cpl_job_done;
  logic        pw_job_valid;
  logic        pw_job_ready;
  logic [3:0]  pw_job_slot;
  logic [6:0]  pw_job_dword;
  logic [7:0]  pw_job_count;
  logic        pw_job_done;
  logic        pcx_flush;

  // queues
  logic                  down_p_push;
  c2p_pw_t               down_p_data;
  logic                  down_p_valid;
  c2p_pw_t               down_p_head;
  logic                  down_p_pop;
  logic                  down_n_push;
  logic [31:0]           down_n_addr;
  logic [12:0]           down_n_bytes;
  logic                  down_n_dword;
  logic [3:0]            down_n_be;
  logic [2:0]            down_n_hs;
  logic                  down_n_ro;
  logic                  down_n_ns;
  logic                  down_n_full;
  logic                  down_n_valid;
  logic                  down_n_expired;
  logic                  down_n_pop;
  logic [3:0]            down_n_used;
  logic                  down_c_push;
  logic [ENTRY_BITS-1:0] down_c_entry;
  logic                  down_c_ro;
  logic                  down_c_full;
  logic                  down_c_valid;
  logic [ENTRY_BITS-1:0] down_c_head;
  logic                  down_c_pop;
  logic                  down_empty;

  logic                  up_p_push;
  c2p_pw_t               up_p_data;
  logic                  up_p_valid;
  c2p_pw_t               up_p_head;
  logic                  up_p_pop;
  logic                  up_n_push;
  logic [31:0]           up_n_addr;
  logic [12:0]           up_n_bytes;
  logic                  up_n_dword;
  logic [3:0]            up_n_be;
  logic [23:0]           up_n_requester;
  logic                  up_n_ro;
  logic                  up_n_ns;
  logic                  up_n_ur;
  logic                  up_n_full;
  logic                  up_n_valid;
  logic                  up_n_expired;
  logic                  up_n_pop;
  logic                  up_n_any;
  logic                  up_n_return;
  logic                  up_c_push;
  logic [ENTRY_BITS-1:0] up_c_entry;
  logic                  up_c_ro;
  logic                  up_c_full;
  logic                  up_c_valid;
  logic [ENTRY_BITS-1:0] up_c_head;
  logic                  up_c_pop;
  logic                  up_empty;

  // read pieces
  logic                  down_piece_valid;
  logic [4:0]            down_piece_tag;
  logic [31:0]           down_piece_addr;
  logic [1:0]            down_piece_size_low;
  logic [7:0]            down_piece_dwords;
  logic                  down_piece_dword;
  logic [3:0]            down_piece_be;
  logic                  down_piece_ro;
  logic                  down_piece_ns;
  logic                  down_piece_accept;
  logic                  up_piece_valid;
  logic [ENTRY_BITS-1:0] up_piece_entry;
  logic [31:0]           up_piece_addr;
  logic [9:0]            up_piece_bytes;
  logic                  up_piece_dword;
  logic [3:0]            up_piece_be;
  logic                  up_piece_ro;
  logic                  up_piece_ns;
  logic                  up_piece_accept;

  // drain port
  logic                  host_drain_read;
  logic [ENTRY_BITS-1:0] host_drain_entry;
  logic                  host_drain_ack;
  logic                  device_drain_read;
  logic [ENTRY_BITS-1:0] device_drain_entry;
  logic                  device_drain_ack;
  logic [23:0]           drain_requester;
  logic [8:0]            drain_start;
  logic [12:0]           drain_remaining;
  logic [7:0]            drain_dwords;
  logic                  drain_ro;
  logic                  drain_ns;
  logic [1:0]            drain_outcome;
  logic                  drain_silent;
  logic                  drain_more;
  logic                  host_drained_valid;
  logic [ENTRY_BITS-1:0] host_drained_entry;
  logic                  device_drained_valid;
  logic [ENTRY_BITS-1:0] device_drained_entry;
  logic                  seq_idle;

  // events
  logic        intx_assert;
  logic        intx_deassert;
  logic [1:0]  rx_error_count;
  logic        host_discard_rx;
  logic        host_discard_tx;
  logic        device_discard_rx;
  logic        device_discard_tx;

  // BIST
  logic        buf_idle;
  logic        bist_start;
  logic        mbist_busy;
  logic        mbist_done;
  logic        mbist_pass;
  logic [11:0] mbist_fail;
  logic        bist_enable;
  logic        bist_access;
  logic        bist_write;
  logic [8:0]  bist_addr;
  logic        bist_value;
  logic        bist_check;
  logic        bist_clear;
  logic [11:0] bank_fail;

  // ==========================================================================
  // Link receive and transmit
  // ==========================================================================
  tlp_rx u_tlp_rx (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .link_down          (link_down),
    .pcix_down          (pcix_down),
    .bme                (bme),
    .generation         (generation),
    .rx_valid           (lnk_rx_valid),
    .rx_word            (lnk_rx_r),
    .rx_pop             (lnk_rx_pop),
    .init_sent          (init_sent),
    .link_up            (link_up),
    .fc_valid           (fc_valid),
    .fc_class           (fc_class),
    .fc_header          (fc_header),
    .fc_data            (fc_data),
    .fc_init            (fc_init),
    .lookup_valid       (lookup_valid),
    .lookup_tag         (lookup_tag),
    .lookup_hit         (lookup_hit),
    .lookup_entry       (lookup_entry),
    .lookup_pointer     (lookup_pointer),
    .lookup_pending     (lookup_pending),
    .update_valid       (lnk_update_valid),
    .update_entry       (lnk_update_entry),
    .update_pointer     (lnk_update_pointer),
    .update_pending     (lnk_update_pending),
    .update_release     (lnk_update_release),
    .done_valid         (lnk_done_valid),
    .done_entry         (lnk_done_entry),
    .done_fail          (lnk_done_fail),
    .tag_return         (lnk_tag_return),
    .wr_valid           (lnk_wr_valid),
    .wr_posted          (lnk_wr_posted),
    .wr_slot            (lnk_wr_slot),
    .wr_dword           (lnk_wr_dword),
    .wr_data            (lnk_wr_data),
    .wr_flush           (lnk_wr_flush),
    .pwu_head           (pwu_head),
    .pwu_count          (pwu_count),
    .pwu_commit         (pwu_commit),
    .p_push             (up_p_push),
    .p_data             (up_p_data),
    .n_push             (up_n_push),
    .n_addr             (up_n_addr),
    .n_bytes            (up_n_bytes),
    .n_dword            (up_n_dword),
    .n_be               (up_n_be),
    .n_requester        (up_n_requester),
    .n_ro               (up_n_ro),
    .n_ns               (up_n_ns),
    .n_ur               (up_n_ur),
    .n_full             (up_n_full),
    .posted_return      (rx_posted_return),
    .posted_return_data (rx_posted_data),
    .np_return          (rx_np_return),
    .intx_assert        (intx_assert),
    .intx_deassert      (intx_deassert),
    .error_count        (rx_error_count),
    .discard_event      (host_discard_rx)
  );

  // The link starts only once every posted slot for the host is free and no
  // device read waits, because INIT hands out the full receive credit again.
  assign init_start = ~link_down & (pwu_count == 5'd0) & ~up_n_any;

  // A device read that expired with a link reset returns no credit, because
  // the INIT packets of the new session grant it again.
  assign up_n_return = up_n_pop & ~up_n_expired;

  tlp_tx u_tlp_tx (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .link_down          (link_down),
    .init_start         (init_start),
    .init_sent          (init_sent),
    .link_up            (link_up),
    .generation         (generation),
    .tx_push            (lnk_tx_push),
    .tx_word            (lnk_tx_w),
    .tx_ready           (lnk_tx_ready),
    .fc_valid           (fc_valid),
    .fc_class           (fc_class),
    .fc_header          (fc_header),
    .fc_data            (fc_data),
    .fc_init            (fc_init),
    .rx_posted_return   (rx_posted_return),
    .rx_posted_data     (rx_posted_data),
    .slot_posted_return (slot_posted_return),
    .slot_posted_data   (slot_posted_data),
    .np_return          (up_n_return),
    .rx_np_return       (rx_np_return),
    .p_valid            (down_p_valid),
    .p_head             (down_p_head),
    .p_pop              (down_p_pop),
    .pwd_tail           (pwd_tail),
    .pwd_release        (pwd_release),
    .c_valid            (down_c_valid),
    .c_entry            (down_c_head),
    .c_pop              (down_c_pop),
    .drain_read         (device_drain_read),
    .drain_entry        (device_drain_entry),
    .drain_ack          (device_drain_ack),
    .drain_requester    (drain_requester),
    .drain_start        (drain_start),
    .drain_byte_count   (drain_remaining[11:0]),
    .drain_dwords       (drain_dwords),
    .drain_ro           (drain_ro),
    .drain_ns           (drain_ns),
    .drain_outcome      (drain_outcome),
    .drain_silent       (drain_silent),
    .drained_valid      (device_drained_valid),
    .drained_entry      (device_drained_entry),
    .piece_valid        (down_piece_valid),
    .piece_tag          (down_piece_tag),
    .piece_addr         (down_piece_addr),
    .piece_size_low     (down_piece_size_low),
    .piece_dwords       (down_piece_dwords),
    .piece_dword        (down_piece_dword),
    .piece_be           (down_piece_be),
    .piece_ro           (down_piece_ro),
    .piece_ns           (down_piece_ns),
    .piece_accept       (down_piece_accept),
    .job_valid          (lnk_job_valid),
    .job_posted         (lnk_job_posted),
    .job_slot           (lnk_job_slot),
    .job_dword          (lnk_job_dword),
    .job_count          (lnk_job_count),
    .job_ready          (lnk_job_ready),
    .rd_valid           (lnk_rd_valid),
    .rd_data            (lnk_rd_data),
    .rd_last            (lnk_rd_last),
    .rd_ready           (lnk_rd_ready),
    .flush              (lnk_flush),
    .discard_event      (device_discard_tx)
  );

  // ==========================================================================
  // PCI-X side intake and egress
  // ==========================================================================
  core_pcix_rx u_pcix_rx (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .pcix_down      (pcix_down),
    .hdr_valid      (p2c_hdr_valid),
    .hdr            (p2c_hdr_r),
    .hdr_pop        (p2c_hdr_pop),
    .data_valid     (p2c_data_valid),
    .data           (p2c_data_r),
    .data_pop       (p2c_data_pop),
    .wr_valid       (pcx_wr_valid),
    .wr_posted      (pcx_wr_posted),
    .wr_slot        (pcx_wr_slot),
    .wr_dword       (pcx_wr_dword),
    .wr_data        (pcx_wr_data),
    .wr_flush       (pcx_wr_flush),
    .pwd_head       (pwd_head),
    .pwd_commit     (pwd_commit),
    .p_push         (down_p_push),
    .p_data         (down_p_data),
    .n_push         (down_n_push),
    .n_addr         (down_n_addr),
    .n_bytes        (down_n_bytes),
    .n_dword        (down_n_dword),
    .n_be           (down_n_be),
    .n_hs           (down_n_hs),
    .n_ro           (down_n_ro),
    .n_ns           (down_n_ns),
    .read_entry     (pcx_read_entry),
    .read_pointer   (pcx_read_pointer),
    .update_valid   (pcx_update_valid),
    .update_entry   (pcx_update_entry),
    .update_pointer (pcx_update_pointer),
    .done_valid     (pcx_done_valid),
    .done_entry     (pcx_done_entry),
    .done_status    (pcx_done_status),
    .discard_event  (device_discard_rx)
  );

  core_pcix_tx u_pcix_tx (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .pcix_down          (pcix_down),
    .bme                (bme),
    .p_valid            (up_p_valid),
    .p_head             (up_p_head),
    .p_pop              (up_p_pop),
    .pwu_tail           (pwu_tail),
    .pwu_release        (pwu_release),
    .slot_posted_return (slot_posted_return),
    .slot_posted_data   (slot_posted_data),
    .pw_job_valid       (pw_job_valid),
    .pw_job_slot        (pw_job_slot),
    .pw_job_dword       (pw_job_dword),
    .pw_job_count       (pw_job_count),
    .pw_job_ready       (pw_job_ready),
    .pw_job_done        (pw_job_done),
    .c2p_pw_push        (c2p_pw_push),
    .c2p_pw             (c2p_pw_w),
    .c2p_pw_ready       (c2p_pw_ready),
    .c_valid            (up_c_valid),
    .c_entry            (up_c_head),
    .c_pop              (up_c_pop),
    .drain_read         (host_drain_read),
    .drain_entry        (host_drain_entry),
    .drain_ack          (host_drain_ack),
    .drain_hs           (drain_requester[2:0]),
    .drain_start        (drain_start),
    .drain_remaining    (drain_remaining),
    .drain_dwords       (drain_dwords),
    .drain_ro           (drain_ro),
    .drain_outcome      (drain_outcome),
    .drain_silent       (drain_silent),
    .drain_more         (drain_more),
    .drained_valid      (host_drained_valid),
    .drained_entry      (host_drained_entry),
    .cpl_job_valid      (cpl_job_valid),
    .cpl_job_slot       (cpl_job_slot),
    .cpl_job_dword      (cpl_job_dword),
    .cpl_job_count      (cpl_job_count),
    .cpl_job_ready      (cpl_job_ready),
    .cpl_job_done       (cpl_job_done),
    .c2p_cpl_push       (c2p_cpl_push),
    .c2p_cpl            (c2p_cpl_w),
    .c2p_cpl_ready      (c2p_cpl_ready),
    .piece_valid        (up_piece_valid),
    .piece_entry        (up_piece_entry),
    .piece_addr         (up_piece_addr),
    .piece_bytes        (up_piece_bytes),
    .piece_dword        (up_piece_dword),
    .piece_be           (up_piece_be),
    .piece_ro           (up_piece_ro),
    .piece_ns           (up_piece_ns),
    .piece_accept       (up_piece_accept),
    .c2p_rd_push        (c2p_rd_push),
    .c2p_rd             (c2p_rd_w),
    .c2p_rd_ready       (c2p_rd_ready),
    .flush              (pcx_flush),
    .discard_event      (host_discard_tx)
  );

  // ==========================================================================
  // Ordering queues
  // ==========================================================================
  localparam int DOWN_N_WIDTH = 32 + 13 + 1 + 4 + 3 + 1 + 1;
  localparam int UP_N_WIDTH   = 32 + 13 + 1 + 4 + 24 + 1 + 1 + 1;

  logic [DOWN_N_WIDTH-1:0] down_n_data;
  logic [DOWN_N_WIDTH-1:0] down_n_head;
  logic [UP_N_WIDTH-1:0]   up_n_data;
  logic [UP_N_WIDTH-1:0]   up_n_head;

  assign down_n_data = {down_n_addr, down_n_bytes, down_n_dword, down_n_be, down_n_hs,
                        down_n_ro, down_n_ns};
  assign up_n_data   = {up_n_addr, up_n_bytes, up_n_dword, up_n_be, up_n_requester,
                        up_n_ro, up_n_ns, up_n_ur};

  order_queue #(
    .P_WIDTH ($bits(c2p_pw_t)),
    .N_WIDTH (DOWN_N_WIDTH),
    .C_WIDTH (ENTRY_BITS)
  ) u_order_down (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .p_push    (down_p_push),
    .p_data    (down_p_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .p_full    (),
    .n_any     (),
    /* verilator lint_on PINCONNECTEMPTY */
    .n_push    (down_n_push),
    .n_data    (down_n_data),
    .n_full    (down_n_full),
    .n_expire  (pcix_down),
    .c_push    (down_c_push),
    .c_data    (down_c_entry),
    .c_ro      (down_c_ro),
    .c_full    (down_c_full),
    .p_valid   (down_p_valid),
    .p_head    (down_p_head),
    .p_pop     (down_p_pop),
    .n_valid   (down_n_valid),
    .n_head    (down_n_head),
    .n_expired (down_n_expired),
    .n_pop     (down_n_pop),
    .n_used    (down_n_used),
    .c_valid   (down_c_valid),
    .c_head    (down_c_head),
    .c_pop     (down_c_pop),
    .empty     (down_empty)
  );

  order_queue #(
    .P_WIDTH ($bits(c2p_pw_t)),
    .N_WIDTH (UP_N_WIDTH),
    .C_WIDTH (ENTRY_BITS)
  ) u_order_up (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .p_push    (up_p_push),
    .p_data    (up_p_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .p_full    (),
    .n_used    (),
    /* verilator lint_on PINCONNECTEMPTY */
    .n_push    (up_n_push),
    .n_data    (up_n_data),
    .n_full    (up_n_full),
    .n_expire  (link_down),
    .c_push    (up_c_push),
    .c_data    (up_c_entry),
    .c_ro      (up_c_ro),
    .c_full    (up_c_full),
    .p_valid   (up_p_valid),
    .p_head    (up_p_head),
    .p_pop     (up_p_pop),
    .n_valid   (up_n_valid),
    .n_head    (up_n_head),
    .n_expired (up_n_expired),
    .n_pop     (up_n_pop),
    .c_valid   (up_c_valid),
    .c_head    (up_c_head),
    .c_pop     (up_c_pop),
    .n_any     (up_n_any),
    .empty     (up_empty)
  );

  // ==========================================================================
  // Sequence table
  // ==========================================================================
  seq_table u_seq_table (
    .clk                  (core_clk),
    .rst_n                (core_rst_n),
    .scan_en              (scan_en),
    .link_down_in         (link_down),
    .pcix_down_in         (pcix_down),
    .bme_in               (bme),
    .down_req_valid       (down_n_valid),
    .down_req_addr        (down_n_head[DOWN_N_WIDTH-1 -: 32]),
    .down_req_bytes       (down_n_head[DOWN_N_WIDTH-33 -: 13]),
    .down_req_dword       (down_n_head[9]),
    .down_req_be          (down_n_head[8:5]),
    .down_req_hs          (down_n_head[4:2]),
    .down_req_ro          (down_n_head[1]),
    .down_req_ns          (down_n_head[0]),
    .down_req_expired     (down_n_expired),
    .down_req_pop         (down_n_pop),
    .down_piece_valid     (down_piece_valid),
    .down_piece_tag       (down_piece_tag),
    .down_piece_addr      (down_piece_addr),
    .down_piece_size_low  (down_piece_size_low),
    .down_piece_dwords    (down_piece_dwords),
    .down_piece_dword     (down_piece_dword),
    .down_piece_be        (down_piece_be),
    .down_piece_ro        (down_piece_ro),
    .down_piece_ns        (down_piece_ns),
    .down_piece_accept    (down_piece_accept),
    .up_req_valid         (up_n_valid),
    .up_req_addr          (up_n_head[UP_N_WIDTH-1 -: 32]),
    .up_req_bytes         (up_n_head[UP_N_WIDTH-33 -: 13]),
    .up_req_dword         (up_n_head[31]),
    .up_req_be            (up_n_head[30:27]),
    .up_req_requester     (up_n_head[26:3]),
    .up_req_ro            (up_n_head[2]),
    .up_req_ns            (up_n_head[1]),
    .up_req_ur            (up_n_head[0]),
    .up_req_expired       (up_n_expired),
    .up_req_pop           (up_n_pop),
    .up_piece_valid       (up_piece_valid),
    .up_piece_entry       (up_piece_entry),
    .up_piece_addr        (up_piece_addr),
    .up_piece_bytes       (up_piece_bytes),
    .up_piece_dword       (up_piece_dword),
    .up_piece_be          (up_piece_be),
    .up_piece_ro          (up_piece_ro),
    .up_piece_ns          (up_piece_ns),
    .up_piece_accept      (up_piece_accept),
    .lookup_valid         (lookup_valid),
    .lookup_tag           (lookup_tag),
    .lookup_hit           (lookup_hit),
    .lookup_entry         (lookup_entry),
    .lookup_pointer       (lookup_pointer),
    .lookup_pending       (lookup_pending),
    .lnk_update_valid     (lnk_update_valid),
    .lnk_update_entry     (lnk_update_entry),
    .lnk_update_pointer   (lnk_update_pointer),
    .lnk_update_pending   (lnk_update_pending),
    .lnk_update_release   (lnk_update_release),
    .lnk_done_valid       (lnk_done_valid),
    .lnk_done_entry       (lnk_done_entry),
    .lnk_done_fail        (lnk_done_fail),
    .lnk_tag_return       (lnk_tag_return),
    .pcx_read_entry       (pcx_read_entry),
    .pcx_read_pointer     (pcx_read_pointer),
    .pcx_update_valid     (pcx_update_valid),
    .pcx_update_entry     (pcx_update_entry),
    .pcx_update_pointer   (pcx_update_pointer),
    .pcx_done_valid       (pcx_done_valid),
    .pcx_done_entry       (pcx_done_entry),
    .pcx_done_status      (pcx_done_status),
    .up_cpl_push          (up_c_push),
    .up_cpl_entry         (up_c_entry),
    .up_cpl_ro            (up_c_ro),
    .up_cpl_full          (up_c_full),
    .down_cpl_push        (down_c_push),
    .down_cpl_entry       (down_c_entry),
    .down_cpl_ro          (down_c_ro),
    .down_cpl_full        (down_c_full),
    .host_drain_read      (host_drain_read),
    .host_drain_entry     (host_drain_entry),
    .host_drain_ack       (host_drain_ack),
    .device_drain_read    (device_drain_read),
    .device_drain_entry   (device_drain_entry),
    .device_drain_ack     (device_drain_ack),
    .drain_requester      (drain_requester),
    .drain_start          (drain_start),
    .drain_remaining      (drain_remaining),
    .drain_dwords         (drain_dwords),
    .drain_ro             (drain_ro),
    .drain_ns             (drain_ns),
    .drain_outcome        (drain_outcome),
    .drain_silent         (drain_silent),
    .drain_more           (drain_more),
    .host_drained_valid   (host_drained_valid),
    .host_drained_entry   (host_drained_entry),
    .device_drained_valid (device_drained_valid),
    .device_drained_entry (device_drained_entry),
    .idle                 (seq_idle)
  );

  // ==========================================================================
  // Buffer manager
  // ==========================================================================
  logic others_idle;

  assign others_idle = seq_idle & down_empty & up_empty & ~p2c_hdr_valid & ~p2c_data_valid;

  buf_mgr u_buf_mgr (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .lnk_wr_valid   (lnk_wr_valid),
    .lnk_wr_posted  (lnk_wr_posted),
    .lnk_wr_slot    (lnk_wr_slot),
    .lnk_wr_dword   (lnk_wr_dword),
    .lnk_wr_data    (lnk_wr_data),
    .lnk_wr_flush   (lnk_wr_flush),
    .pcx_wr_valid   (pcx_wr_valid),
    .pcx_wr_posted  (pcx_wr_posted),
    .pcx_wr_slot    (pcx_wr_slot),
    .pcx_wr_dword   (pcx_wr_dword),
    .pcx_wr_data    (pcx_wr_data),
    .pcx_wr_flush   (pcx_wr_flush),
    .lnk_job_valid  (lnk_job_valid),
    .lnk_job_ready  (lnk_job_ready),
    .lnk_job_posted (lnk_job_posted),
    .lnk_job_slot   (lnk_job_slot),
    .lnk_job_dword  (lnk_job_dword),
    .lnk_job_count  (lnk_job_count),
    .lnk_flush      (lnk_flush),
    .lnk_rd_valid   (lnk_rd_valid),
    .lnk_rd_data    (lnk_rd_data),
    .lnk_rd_last    (lnk_rd_last),
    .lnk_rd_ready   (lnk_rd_ready),
    .cpl_job_valid  (cpl_job_valid),
    .cpl_job_ready  (cpl_job_ready),
    .cpl_job_slot   (cpl_job_slot),
    .cpl_job_dword  (cpl_job_dword),
    .cpl_job_count  (cpl_job_count),
    .cpl_job_done   (cpl_job_done),
    .cpl_rd_valid   (c2p_cpld_push),
    .cpl_rd_data    (c2p_cpld_w),
    .cpl_rd_ready   (c2p_cpld_ready),
    .pw_job_valid   (pw_job_valid),
    .pw_job_ready   (pw_job_ready),
    .pw_job_slot    (pw_job_slot),
    .pw_job_dword   (pw_job_dword),
    .pw_job_count   (pw_job_count),
    .pw_job_done    (pw_job_done),
    .pw_rd_valid    (c2p_pwd_push),
    .pw_rd_data     (c2p_pwd_w),
    .pw_rd_ready    (c2p_pwd_ready),
    .pcx_flush      (pcx_flush),
    .pwd_commit     (pwd_commit),
    .pwd_release    (pwd_release),
    .pwd_head       (pwd_head),
    .pwd_tail       (pwd_tail),
    .pwd_count      (pwd_count),
    .pwu_commit     (pwu_commit),
    .pwu_release    (pwu_release),
    .pwu_head       (pwu_head),
    .pwu_tail       (pwu_tail),
    .pwu_count      (pwu_count),
    .others_idle    (others_idle),
    .idle           (buf_idle),
    .bist_enable    (bist_enable),
    .bist_access    (bist_access),
    .bist_write     (bist_write),
    .bist_addr      (bist_addr),
    .bist_value     (bist_value),
    .bist_check     (bist_check),
    .bist_clear     (bist_clear),
    .bank_fail      (bank_fail)
  );

  // ==========================================================================
  // Configuration, status and BIST
  // ==========================================================================
  cfg_core u_cfg_core (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .link_disable_in   (pcix_link_disable),
    .bme_in            (pcix_bme),
    .bist_req_in       (pcix_bist_req),
    .gen_gray_in       (pcix_gen_gray),
    .bme               (bme),
    .link_up_in        (link_up),
    .generation        (generation),
    .buf_idle          (buf_idle),
    .bist_start        (bist_start),
    .mbist_busy        (mbist_busy),
    .mbist_done        (mbist_done),
    .mbist_pass        (mbist_pass),
    .mbist_fail        (mbist_fail),
    .link_down         (link_down),
    .intx_assert       (intx_assert),
    .intx_deassert     (intx_deassert),
    .pcix_down         (pcix_down),
    .pwd_release       (pwd_release),
    .pwd_count         (pwd_count),
    .read_release      (down_n_pop),
    .read_count        (down_n_used),
    .host_discard_rx   (host_discard_rx),
    .host_discard_tx   (host_discard_tx),
    .device_discard_rx (device_discard_rx),
    .device_discard_tx (device_discard_tx),
    .error_rx          (rx_error_count),
    .error_link        (link_error_event),
    .core_up           (core_up),
    .link_up           (link_up_status),
    .bist_busy         (bist_busy),
    .bist_done         (bist_done),
    .bist_pass         (bist_pass),
    .bist_refused      (bist_refused),
    .bist_fail         (bist_fail),
    .intx              (intx),
    .pwd_freed_gray    (pwd_freed_gray),
    .read_freed_gray   (read_freed_gray),
    .disc_host_gray    (disc_host_gray),
    .disc_dev_gray     (disc_dev_gray),
    .err_gray          (err_gray)
  );

  mbist u_mbist (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .start       (bist_start),
    .busy        (mbist_busy),
    .done        (mbist_done),
    .pass        (mbist_pass),
    .fail_mask   (mbist_fail),
    .bist_enable (bist_enable),
    .bist_access (bist_access),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_value  (bist_value),
    .bist_check  (bist_check),
    .bist_clear  (bist_clear),
    .bank_fail   (bank_fail)
  );

endmodule
