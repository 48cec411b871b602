// ============================================================================
// pcix_if.sv
// PCI-X target and initiator on pcix_clk
// ============================================================================

module pcix_if
  import gorse_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // bus, pad side
  input  logic [31:0] ad_in,
  output logic [31:0] ad_out,
  output logic        ad_oe,
  input  logic [3:0]  cbe_n_in,
  output logic [3:0]  cbe_n_out,
  output logic        cbe_n_oe,
  input  logic        par_in,
  output logic        par_out,
  output logic        par_oe,
  input  logic        frame_n_in,
  output logic        frame_n_out,
  output logic        frame_n_oe,
  input  logic        irdy_n_in,
  output logic        irdy_n_out,
  output logic        irdy_n_oe,
  input  logic        trdy_n_in,
  output logic        trdy_n_out,
  output logic        trdy_n_oe,
  input  logic        stop_n_in,
  output logic        stop_n_out,
  output logic        stop_n_oe,
  input  logic        devsel_n_in,
  output logic        devsel_n_out,
  output logic        devsel_n_oe,
  input  logic        perr_n_in,
  output logic        perr_n_out,
  output logic        perr_n_oe,
  output logic        serr_n_oe,
  input  logic        idsel_in,
  input  logic        gnt_n_in,
  output logic        req_n_out,
  output logic        inta_n_oe,

  // PCI-X to core FIFOs
  output logic        p2c_hdr_push,
  output p2c_hdr_t    p2c_hdr,
  input  logic        p2c_hdr_ready,
  output logic        p2c_data_push,
  output p2c_data_t   p2c_data,
  input  logic        p2c_data_ready,

  // core to PCI-X FIFOs
  input  logic        c2p_pw_valid,
  input  c2p_pw_t     c2p_pw,
  output logic        c2p_pw_pop,
  input  logic        c2p_pwd_valid,
  input  logic [31:0] c2p_pwd,
  output logic        c2p_pwd_pop,
  input  logic [5:0]  c2p_pwd_count,
  input  logic        c2p_rd_valid,
  input  c2p_rd_t     c2p_rd,
  output logic        c2p_rd_pop,
  input  logic        c2p_cpl_valid,
  input  c2p_cpl_t    c2p_cpl,
  output logic        c2p_cpl_pop,
  input  logic        c2p_cpld_valid,
  input  logic [31:0] c2p_cpld,
  output logic        c2p_cpld_pop,
  input  logic [5:0]  c2p_cpld_count,

  // from the core, asynchronous
  input  logic        core_up,
  input  logic        link_up,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic        bist_refused,
  input  logic [11:0] bist_fail,
  input  logic        intx,
  input  logic [4:0]  pwd_freed_gray,
  input  logic [3:0]  read_freed_gray,
  input  logic [15:0] disc_host_gray,
  input  logic [15:0] disc_dev_gray,
  input  logic [15:0] err_gray,

  // to the core
  output logic        link_disable,
  output logic        bme,
  output logic        bist_req,
  output logic [2:0]  gen_gray
);

  // ==========================================================================
  // Input sampling
  // ==========================================================================
  logic [31:0] ad_q;
  logic [3:0]  cbe_n_q;
  logic        par_q;
  logic        frame_q;
  logic        irdy_q;
  logic        trdy_q;
  logic        stop_q;
  logic        devsel_q;
  logic        perr_q;
  logic        idsel_q;
  logic        frame_before;
  logic        irdy_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ad_q         <= 32'd0;
      cbe_n_q      <= 4'hF;
      par_q        <= 1'b0;
      frame_q      <= 1'b0;
      irdy_q       <= 1'b0;
      trdy_q       <= 1'b0;
      stop_q       <= 1'b0;
      devsel_q     <= 1'b0;
      perr_q       <= 1'b0;
      idsel_q      <= 1'b0;
      frame_before <= 1'b0;
      irdy_before  <= 1'b0;
    end else begin
      ad_q         <= ad_in;
      cbe_n_q      <= cbe_n_in;
      par_q        <= par_in;
      frame_q      <= !frame_n_in;
      irdy_q       <= !irdy_n_in;
      trdy_q       <= !trdy_n_in;
      stop_q       <= !stop_n_in;
      devsel_q     <= !devsel_n_in;
      perr_q       <= !perr_n_in;
      idsel_q      <= idsel_in;
      frame_before <= frame_q;
      irdy_before  <= irdy_q;
    end
  end

  // ==========================================================================
  // Synchronizers
  // ==========================================================================
  localparam int STATUS_BITS = 19;
  localparam int COUNT_BITS  = 57;

  logic [STATUS_BITS-1:0] status_async;
  logic [STATUS_BITS-1:0] status_sync;
  logic [COUNT_BITS-1:0]  count_async;
  logic [COUNT_BITS-1:0]  count_sync;

  assign status_async = {bist_fail, intx, bist_refused, bist_pass, bist_done, bist_busy, link_up, core_up};
  assign count_async  = {read_freed_gray, err_gray, disc_dev_gray, disc_host_gray, pwd_freed_gray};

  for (genvar i = 0; i < STATUS_BITS; i++) begin : gen_status_sync
    sync_cell #(.STAGES(2)) u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (status_async[i]),
      .q     (status_sync[i])
    );
  end

  for (genvar i = 0; i < COUNT_BITS; i++) begin : gen_count_sync
    sync_cell #(.STAGES(2)) u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (count_async[i]),
      .q     (count_sync[i])
    );
  end

  logic        core_up_s;
  logic        link_up_s;
  logic        bist_busy_s;
  logic        bist_done_s;
  logic        bist_pass_s;
  logic        bist_refused_s;
  logic        intx_s;
  logic [11:0] bist_fail_s;
  logic [4:0]  pwd_freed_s;
  logic [15:0] disc_host_s;
  logic [15:0] disc_dev_s;
  logic [15:0] err_s;
  logic [3:0]  read_freed_s;

  assign core_up_s      = status_sync[0];
  assign link_up_s      = status_sync[1];
  assign bist_busy_s    = status_sync[2];
  assign bist_done_s    = status_sync[3];
  assign bist_pass_s    = status_sync[4];
  assign bist_refused_s = status_sync[5];
  assign intx_s         = status_sync[6];
  assign bist_fail_s    = status_sync[18:7];
  assign pwd_freed_s    = count_sync[4:0];
  assign disc_host_s    = count_sync[20:5];
  assign disc_dev_s     = count_sync[36:21];
  assign err_s          = count_sync[52:37];
  assign read_freed_s   = count_sync[56:53];

  // ==========================================================================
  // Core and link events
  // ==========================================================================
  logic       core_up_d;
  logic       link_up_d;
  logic       core_fall;
  logic       link_fall;
  logic       core_ready;
  logic [2:0] generation;

  assign core_fall  = core_up_d && !core_up_s;
  assign link_fall  = link_up_d && !link_up_s;
  assign core_ready = core_up_s && !bist_busy_s;

  // One Gray step per event clock, so the core never samples a jump.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_up_d  <= 1'b0;
      link_up_d  <= 1'b0;
      generation <= 3'd0;
      gen_gray   <= 3'd0;
    end else begin
      core_up_d <= core_up_s;
      link_up_d <= link_up_s;
      if (core_fall || link_fall) begin
        generation <= generation + 3'd1;
        gen_gray   <= (generation + 3'd1) ^ ((generation + 3'd1) >> 1);
      end
    end
  end

  // ==========================================================================
  // Posted slots towards the device
  // ==========================================================================
  // While this domain is in reset the core holds its freed count at minus the
  // slots still in use, so the taken count restarts from zero. A core reset
  // empties every slot, and the taken count follows the freed count then.
  logic [4:0] posted_taken_count;
  logic [4:0] posted_freed;
  logic [4:0] posted_in_use;
  logic       posted_slot_free;
  logic       posted_taken;

  for (genvar i = 0; i < 5; i++) begin : gen_freed_binary
    assign posted_freed[i] = ^pwd_freed_s[4:i];
  end

  assign posted_in_use    = posted_taken_count - posted_freed;
  assign posted_slot_free = posted_in_use < 5'd16;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      posted_taken_count <= 5'd0;
    end else if (!core_up_s) begin
      posted_taken_count <= posted_freed;
    end else if (posted_taken) begin
      posted_taken_count <= posted_taken_count + 5'd1;
    end
  end

  // ==========================================================================
  // Units
  // ==========================================================================
  logic        memory_enable;
  logic        parity_response;
  logic        serr_enable;
  logic        interrupt_disable;
  logic [7:0]  bar0;
  logic [7:0]  down_xlat;
  logic [7:0]  bus_number;
  logic [4:0]  device_number;
  logic [2:0]  max_outstanding;

  logic        config_write;
  logic [5:0]  config_index;
  logic [31:0] config_write_data;
  logic [3:0]  config_write_enable;
  logic [7:0]  config_bus;
  logic [4:0]  config_device;
  logic [31:0] config_read_data;

  logic        set_master_parity;
  logic        set_received_target_abort;
  logic        set_received_master_abort;
  logic        set_system_error;
  logic        set_parity_detected;
  logic        set_completion_discarded;
  logic        set_unexpected_completion;
  logic        set_completion_error_message;

  logic        target_idle;
  logic        target_closing;
  logic        target_ad_drive;
  logic [31:0] target_ad_data;
  logic        check_address;
  logic        check_data;
  logic        target_hdr_push;
  p2c_hdr_t    target_hdr;

  logic        initiator_active;
  logic        initiator_writing;
  logic        initiator_ad_drive;
  logic [31:0] initiator_ad_data;
  logic        initiator_cbe_drive;
  logic [3:0]  initiator_cbe_data;
  logic        initiator_hdr_push;
  p2c_hdr_t    initiator_hdr;

  logic                      record_full;
  logic [HS_BITS-1:0]        record_free_index;
  logic                      record_allocate;
  logic [15:0]               record_allocate_requester;
  logic [4:0]                record_allocate_tag;
  logic [12:0]               record_allocate_count;
  logic [6:0]                record_allocate_lower;
  logic [HS_BITS-1:0]        record_index;
  logic                      record_valid;
  logic                      record_discard;
  logic                      record_lost;
  logic [15:0]               record_requester;
  logic [4:0]                record_tag;
  logic [12:0]               record_count;
  logic [6:0]                record_lower;
  logic [HOST_SEQUENCES-1:0] record_owed;
  logic                      record_update;
  logic [12:0]               record_update_count;
  logic [6:0]                record_update_lower;
  logic                      record_retire;
  logic [HS_BITS-1:0]        record_retire_index;
  logic                      record_discard_set;
  logic                      record_message_sent;

  logic [4:0]                tag_lookup;
  logic [1:0]                tag_state;
  logic [ENTRY_BITS-1:0]     tag_entry;
  logic                      tag_retire;
  logic [4:0]                free_tag;
  logic                      any_free;
  logic [5:0]                outstanding;
  logic                      tag_allocate;
  logic [4:0]                tag_allocate_tag;
  logic [ENTRY_BITS-1:0]     tag_allocate_entry;
  logic                      tag_allocate_orphan;

  pcix_config u_config (
    .clk                          (clk),
    .rst_n                        (rst_n),
    .scan_en                      (scan_en),
    .write                        (config_write),
    .write_index                  (config_index),
    .write_data                   (config_write_data),
    .write_enable                 (config_write_enable),
    .capture_bus                  (config_bus),
    .capture_device               (config_device),
    .read_index                   (config_index),
    .read_data                    (config_read_data),
    .set_master_parity            (set_master_parity),
    .set_received_target_abort    (set_received_target_abort),
    .set_received_master_abort    (set_received_master_abort),
    .set_system_error             (set_system_error),
    .set_parity_detected          (set_parity_detected),
    .set_completion_discarded     (set_completion_discarded),
    .set_unexpected_completion    (set_unexpected_completion),
    .set_completion_error_message (set_completion_error_message),
    .core_up                      (core_up_s),
    .link_up                      (link_up_s),
    .bist_busy                    (bist_busy_s),
    .bist_done                    (bist_done_s),
    .bist_pass                    (bist_pass_s),
    .bist_refused                 (bist_refused_s),
    .bist_fail                    (bist_fail_s),
    .interrupt                    (intx_s),
    .discard_host_gray            (disc_host_s),
    .discard_device_gray          (disc_dev_s),
    .error_gray                   (err_s),
    .memory_enable                (memory_enable),
    .master_enable                (bme),
    .parity_response              (parity_response),
    .serr_enable                  (serr_enable),
    .interrupt_disable            (interrupt_disable),
    .bar0                         (bar0),
    .down_xlat                    (down_xlat),
    .bus_number                   (bus_number),
    .device_number                (device_number),
    .max_outstanding              (max_outstanding),
    .link_disable                 (link_disable),
    .bist_req                     (bist_req)
  );

  // ==========================================================================
  // Host reads towards the device
  // ==========================================================================
  // A read keeps its entry of the core's downstream non-posted queue until
  // its last piece is cut, which can be after its error message has freed
  // its record entry. Reads are therefore also counted here against the
  // queue's eight entries, restarting as the posted count does.
  logic [3:0] read_taken_count;
  logic [3:0] read_freed;
  logic [3:0] reads_queued;
  logic       read_queue_free;

  for (genvar i = 0; i < 4; i++) begin : gen_read_freed_binary
    assign read_freed[i] = ^read_freed_s[3:i];
  end

  assign reads_queued    = read_taken_count - read_freed;
  assign read_queue_free = reads_queued < 4'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_taken_count <= 4'd0;
    end else if (!core_up_s) begin
      read_taken_count <= read_freed;
    end else if (record_allocate) begin
      read_taken_count <= read_taken_count + 4'd1;
    end
  end

  pcix_target u_target (
    .clk                          (clk),
    .rst_n                        (rst_n),
    .scan_en                      (scan_en),
    .ad_q                         (ad_q),
    .cbe_n_q                      (cbe_n_q),
    .frame_q                      (frame_q),
    .irdy_q                       (irdy_q),
    .idsel_q                      (idsel_q),
    .idle_before                  (!frame_before && !irdy_before),
    .initiator_active             (initiator_active),
    .devsel_n_out                 (devsel_n_out),
    .devsel_n_oe                  (devsel_n_oe),
    .trdy_n_out                   (trdy_n_out),
    .trdy_n_oe                    (trdy_n_oe),
    .stop_n_out                   (stop_n_out),
    .stop_n_oe                    (stop_n_oe),
    .ad_drive                     (target_ad_drive),
    .ad_data                      (target_ad_data),
    .idle                         (target_idle),
    .closing                      (target_closing),
    .check_address                (check_address),
    .check_data                   (check_data),
    .memory_enable                (memory_enable),
    .bar0                         (bar0),
    .down_xlat                    (down_xlat),
    .bus_number                   (bus_number),
    .device_number                (device_number),
    .config_write                 (config_write),
    .config_index                 (config_index),
    .config_write_data            (config_write_data),
    .config_write_enable          (config_write_enable),
    .config_bus                   (config_bus),
    .config_device                (config_device),
    .config_read_data             (config_read_data),
    .core_up                      (core_up_s),
    .core_ready                   (core_ready),
    .posted_slot_free             (posted_slot_free),
    .posted_taken                 (posted_taken),
    .record_full                  (record_full),
    .read_queue_free              (read_queue_free),
    .record_free_index            (record_free_index),
    .record_allocate              (record_allocate),
    .record_requester             (record_allocate_requester),
    .record_tag                   (record_allocate_tag),
    .record_count                 (record_allocate_count),
    .record_lower                 (record_allocate_lower),
    .tag_lookup                   (tag_lookup),
    .tag_state                    (tag_state),
    .tag_entry                    (tag_entry),
    .tag_retire                   (tag_retire),
    .hdr_push                     (target_hdr_push),
    .hdr                          (target_hdr),
    .hdr_ready                    (p2c_hdr_ready),
    .data_push                    (p2c_data_push),
    .data                         (p2c_data),
    .data_ready                   (p2c_data_ready),
    .set_unexpected_completion    (set_unexpected_completion),
    .set_completion_error_message (set_completion_error_message)
  );

  pcix_initiator u_initiator (
    .clk                       (clk),
    .rst_n                     (rst_n),
    .scan_en                   (scan_en),
    .devsel_q                  (devsel_q),
    .trdy_q                    (trdy_q),
    .stop_q                    (stop_q),
    .target_idle               (target_idle),
    .target_closing            (target_closing),
    .frame_n_in                (frame_n_in),
    .irdy_n_in                 (irdy_n_in),
    .gnt_n_in                  (gnt_n_in),
    .trdy_n_in                 (trdy_n_in),
    .stop_n_in                 (stop_n_in),
    .frame_n_out               (frame_n_out),
    .frame_n_oe                (frame_n_oe),
    .irdy_n_out                (irdy_n_out),
    .irdy_n_oe                 (irdy_n_oe),
    .req_n_out                 (req_n_out),
    .ad_drive                  (initiator_ad_drive),
    .ad_data                   (initiator_ad_data),
    .cbe_drive                 (initiator_cbe_drive),
    .cbe_data                  (initiator_cbe_data),
    .active                    (initiator_active),
    .writing                   (initiator_writing),
    .c2p_pw_valid              (c2p_pw_valid),
    .c2p_pw                    (c2p_pw),
    .c2p_pw_pop                (c2p_pw_pop),
    .c2p_pwd_valid             (c2p_pwd_valid),
    .c2p_pwd                   (c2p_pwd),
    .c2p_pwd_pop               (c2p_pwd_pop),
    .c2p_pwd_count             (c2p_pwd_count),
    .c2p_rd_valid              (c2p_rd_valid),
    .c2p_rd                    (c2p_rd),
    .c2p_rd_pop                (c2p_rd_pop),
    .c2p_cpl_valid             (c2p_cpl_valid),
    .c2p_cpl                   (c2p_cpl),
    .c2p_cpl_pop               (c2p_cpl_pop),
    .c2p_cpld_valid            (c2p_cpld_valid),
    .c2p_cpld                  (c2p_cpld),
    .c2p_cpld_pop              (c2p_cpld_pop),
    .c2p_cpld_count            (c2p_cpld_count),
    .master_enable             (bme),
    .max_outstanding           (max_outstanding),
    .bus_number                (bus_number),
    .device_number             (device_number),
    .core_up                   (core_up_s),
    .core_fall                 (core_fall),
    .record_index              (record_index),
    .record_valid              (record_valid),
    .record_discard            (record_discard),
    .record_lost               (record_lost),
    .record_requester          (record_requester),
    .record_tag                (record_tag),
    .record_count              (record_count),
    .record_lower              (record_lower),
    .record_owed               (record_owed),
    .record_update             (record_update),
    .record_update_count       (record_update_count),
    .record_update_lower       (record_update_lower),
    .record_retire             (record_retire),
    .record_retire_index       (record_retire_index),
    .record_discard_set        (record_discard_set),
    .record_message_sent       (record_message_sent),
    .free_tag                  (free_tag),
    .any_free                  (any_free),
    .outstanding               (outstanding),
    .tag_allocate              (tag_allocate),
    .tag_allocate_tag          (tag_allocate_tag),
    .tag_allocate_entry        (tag_allocate_entry),
    .tag_allocate_orphan       (tag_allocate_orphan),
    .hdr_push                  (initiator_hdr_push),
    .hdr                       (initiator_hdr),
    .hdr_ready                 (p2c_hdr_ready),
    .set_received_master_abort (set_received_master_abort),
    .set_received_target_abort (set_received_target_abort),
    .set_completion_discarded  (set_completion_discarded)
  );

  pcix_record u_record (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .full               (record_full),
    .free_index         (record_free_index),
    .allocate           (record_allocate),
    .allocate_requester (record_allocate_requester),
    .allocate_tag       (record_allocate_tag),
    .allocate_count     (record_allocate_count),
    .allocate_lower     (record_allocate_lower),
    .update             (record_update),
    .update_index       (record_index),
    .update_count       (record_update_count),
    .update_lower       (record_update_lower),
    .retire             (record_retire),
    .retire_index       (record_retire_index),
    .discard            (record_discard_set),
    .discard_index      (record_index),
    .message_sent       (record_message_sent),
    .message_index      (record_index),
    .owe_all            (core_fall),
    .lose_all           (link_fall),
    .read_index         (record_index),
    .read_valid         (record_valid),
    .read_discard       (record_discard),
    .read_lost          (record_lost),
    .read_requester     (record_requester),
    .read_tag           (record_tag),
    .read_count         (record_count),
    .read_lower         (record_lower),
    .owed               (record_owed)
  );

  pcix_tags u_tags (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .free_tag        (free_tag),
    .any_free        (any_free),
    .outstanding     (outstanding),
    .allocate        (tag_allocate),
    .allocate_tag    (tag_allocate_tag),
    .allocate_entry  (tag_allocate_entry),
    .allocate_orphan (tag_allocate_orphan),
    .lookup_tag      (tag_lookup),
    .lookup_state    (tag_state),
    .lookup_entry    (tag_entry),
    .retire          (tag_retire),
    .retire_tag      (tag_lookup),
    .orphan_all      (core_fall)
  );

  // The initiator pushes only while the target is idle, so the two never push
  // in the same clock.
  assign p2c_hdr_push = target_hdr_push || initiator_hdr_push;
  assign p2c_hdr      = target_hdr_push ? target_hdr : initiator_hdr;

  // ==========================================================================
  // AD, C/BE# and PAR
  // ==========================================================================
  // A target drives AD only in read data phases, where the initiator holds
  // C/BE# high, so those four bits add nothing to PAR.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ad_out    <= 32'd0;
      ad_oe     <= 1'b0;
      cbe_n_out <= 4'hF;
      cbe_n_oe  <= 1'b0;
      par_out   <= 1'b0;
      par_oe    <= 1'b0;
    end else begin
      ad_out    <= target_ad_drive ? target_ad_data : initiator_ad_data;
      ad_oe     <= target_ad_drive || initiator_ad_drive;
      cbe_n_out <= initiator_cbe_data;
      cbe_n_oe  <= initiator_cbe_drive;
      par_out   <= ^ad_out ^ (cbe_n_oe ? ^cbe_n_out : 1'b0);
      par_oe    <= ad_oe;
    end
  end

  // ==========================================================================
  // Parity checks, PERR# and SERR#
  // ==========================================================================
  // PAR arrives a clock after its phase and is sampled a clock later, so
  // PERR# follows the bad data phase by three clocks.
  logic       check_address_d;
  logic       check_data_d;
  logic       parity_d;
  logic       address_error;
  logic       data_error;
  logic       perr_assert;
  logic       serr_assert;
  logic       perr_now;
  logic [2:0] perr_watch;

  assign address_error = check_address_d && (parity_d ^ par_q);
  assign data_error    = check_data_d && (parity_d ^ par_q);
  assign perr_assert   = data_error && parity_response;
  assign serr_assert   = address_error && parity_response && serr_enable;
  assign perr_now      = perr_n_oe && !perr_n_out;

  assign set_parity_detected = address_error || data_error;
  assign set_system_error    = serr_assert;
  assign set_master_parity   = perr_q && perr_watch != 3'd0 && parity_response;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_address_d <= 1'b0;
      check_data_d    <= 1'b0;
      parity_d        <= 1'b0;
      perr_n_out      <= 1'b1;
      perr_n_oe       <= 1'b0;
      serr_n_oe       <= 1'b0;
      perr_watch      <= 3'd0;
    end else begin
      check_address_d <= check_address;
      check_data_d    <= check_data;
      parity_d        <= ^{ad_q, cbe_n_q};
      perr_n_out      <= !perr_assert;
      perr_n_oe       <= perr_assert || perr_now;
      serr_n_oe       <= serr_assert;
      if (initiator_writing) begin
        perr_watch <= 3'd4;
      end else if (perr_watch != 3'd0) begin
        perr_watch <= perr_watch - 3'd1;
      end
    end
  end

  // ==========================================================================
  // Interrupt
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inta_n_oe <= 1'b0;
    end else begin
      inta_n_oe <= intx_s && !interrupt_disable;
    end
  end

endmodule
