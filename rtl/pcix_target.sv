// ============================================================================
// pcix_target.sv
// PCI-X target decode, responses and core transfers
// ============================================================================

module pcix_target
  import gorse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // sampled bus, asserted = 1
  input  logic [31:0]           ad_q,
  input  logic [3:0]            cbe_n_q,
  input  logic                  frame_q,
  input  logic                  irdy_q,
  input  logic                  idsel_q,
  input  logic                  idle_before,
  input  logic                  initiator_active,

  // response pins
  output logic                  devsel_n_out,
  output logic                  devsel_n_oe,
  output logic                  trdy_n_out,
  output logic                  trdy_n_oe,
  output logic                  stop_n_out,
  output logic                  stop_n_oe,
  output logic                  ad_drive,
  output logic [31:0]           ad_data,

  output logic                  idle,
  output logic                  closing,
  output logic                  check_address,
  output logic                  check_data,

  // configuration space
  input  logic                  memory_enable,
  input  logic [7:0]            bar0,
  input  logic [7:0]            down_xlat,
  input  logic [7:0]            bus_number,
  input  logic [4:0]            device_number,
  output logic                  config_write,
  output logic [5:0]            config_index,
  output logic [31:0]           config_write_data,
  output logic [3:0]            config_write_enable,
  output logic [7:0]            config_bus,
  output logic [4:0]            config_device,
  input  logic [31:0]           config_read_data,

  // admission
  input  logic                  core_up,
  input  logic                  core_ready,
  input  logic                  posted_slot_free,
  output logic                  posted_taken,

  // record of host sequences
  input  logic                  record_full,
  input  logic                  read_queue_free,
  input  logic [HS_BITS-1:0]    record_free_index,
  output logic                  record_allocate,
  output logic [15:0]           record_requester,
  output logic [4:0]            record_tag,
  output logic [12:0]           record_count,
  output logic [6:0]            record_lower,

  // own tags
  output logic [4:0]            tag_lookup,
  input  logic [1:0]            tag_state,
  input  logic [ENTRY_BITS-1:0] tag_entry,
  output logic                  tag_retire,

  // to the core
  output logic                  hdr_push,
  output p2c_hdr_t              hdr,
  input  logic                  hdr_ready,
  output logic                  data_push,
  output p2c_data_t             data,
  input  logic                  data_ready,

  output logic                  set_unexpected_completion,
  output logic                  set_completion_error_message
);

  localparam logic [1:0] TAG_FREE = 2'd0;
  localparam logic [1:0] TAG_LIVE = 2'd1;

  typedef enum logic [1:0] {
    T_IDLE,
    T_ATTR,
    T_DATA,
    T_END
  } state_t;

  typedef enum logic [2:0] {
    SINK_NONE,
    SINK_POSTED,
    SINK_WRITE_DWORD,
    SINK_CONFIG,
    SINK_COMPLETION,
    SINK_DROP
  } sink_t;

  // ==========================================================================
  // Address phase
  // ==========================================================================
  state_t      state;
  state_t      next_state;
  logic [28:0] address;
  logic [3:0]  command;
  logic        hit_memory;
  logic        hit_config;
  logic        hit_completion;
  logic        address_phase;

  assign address_phase = state == T_IDLE && frame_q && idle_before && !initiator_active;

  logic address_clk;

  clk_gate u_address_gate (
    .clk         (clk),
    .enable      (address_phase),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      address        <= 29'd0;
      command        <= 4'd0;
      hit_memory     <= 1'b0;
      hit_config     <= 1'b0;
      hit_completion <= 1'b0;
    end else begin
      address        <= ad_q[28:0];
      command        <= cbe_n_q;
      hit_memory     <= memory_enable && ad_q[31:24] == bar0 &&
                        (cbe_n_q == CMD_MEM_READ_DWORD || cbe_n_q == CMD_MEM_WRITE ||
                         cbe_n_q == CMD_MEM_READ_BLOCK || cbe_n_q == CMD_MEM_WRITE_BLOCK);
      hit_config     <= idsel_q && ad_q[1:0] == 2'b00 && ad_q[10:8] == 3'd0 &&
                        (cbe_n_q == CMD_CFG_READ || cbe_n_q == CMD_CFG_WRITE);
      hit_completion <= cbe_n_q == CMD_SPLIT_COMPL && ad_q[23:16] == bus_number &&
                        ad_q[15:11] == device_number && ad_q[10:8] == 3'd0;
    end
  end

  // ==========================================================================
  // Attribute phase
  // ==========================================================================
  logic        is_write;
  logic        is_dword;
  logic [12:0] byte_count;
  logic [10:0] total_phases;
  logic [7:0]  boundary_phases;
  logic        crosses;
  logic [10:0] burst_phases;
  logic [12:0] piece_bytes;
  logic        completion_message;
  logic [31:0] pcie_address;

  assign is_write           = command == CMD_MEM_WRITE || command == CMD_MEM_WRITE_BLOCK;
  assign is_dword           = command == CMD_MEM_READ_DWORD || command == CMD_MEM_WRITE;
  assign byte_count         = {cbe_n_q, ad_q[7:0]} == 12'd0 ? 13'd4096 : {1'b0, cbe_n_q, ad_q[7:0]};
  assign total_phases       = 11'((14'(address[1:0]) + 14'(byte_count) + 14'd3) >> 2);
  assign boundary_phases    = 8'd128 - {1'b0, address[8:2]};
  assign crosses            = total_phases > 11'(boundary_phases);
  assign burst_phases       = crosses ? 11'(boundary_phases) : total_phases;
  assign piece_bytes        = crosses ? 13'd512 - 13'(address[8:0]) : byte_count;
  assign completion_message = ad_q[30] | ad_q[29];
  assign pcie_address       = {down_xlat, address[23:0]};

  assign tag_lookup = address[28:24];

  // ==========================================================================
  // Data phases
  // ==========================================================================
  sink_t       sink;
  logic [10:0] remaining;
  logic        disconnect;
  logic        phase_before;
  logic        last_before;
  logic        moved;
  logic        moved_last;
  logic        attribute_ro;
  logic        attribute_ns;
  logic [7:0]  attribute_bus;

  assign moved      = phase_before && irdy_q;
  assign moved_last = moved && (last_before || !frame_q);

  // A core reset clears the header of the transaction on the bus. The rest
  // of its data is dropped, also once the FIFOs are back, because words
  // without their header would stay in p2c_data and block it.
  logic core_lost;
  logic discard;

  assign discard = core_lost || !core_up;

  // ==========================================================================
  // Decisions
  // ==========================================================================
  logic        respond;
  logic        assert_devsel;
  logic        assert_trdy;
  logic        assert_stop;
  sink_t       next_sink;
  logic [10:0] next_remaining;
  logic        next_disconnect;
  p2c_hdr_t    header;

  always_comb begin
    next_state      = state;
    respond         = 1'b0;
    assert_devsel   = 1'b0;
    assert_trdy     = 1'b0;
    assert_stop     = 1'b0;
    next_sink       = sink;
    next_remaining  = remaining;
    next_disconnect = disconnect;
    ad_drive        = 1'b0;
    ad_data         = 32'd0;

    hdr_push        = 1'b0;
    header          = '0;
    posted_taken    = 1'b0;
    record_allocate = 1'b0;
    tag_retire      = 1'b0;
    config_write    = 1'b0;
    data_push       = 1'b0;

    set_unexpected_completion    = 1'b0;
    set_completion_error_message = 1'b0;

    unique case (state)
      T_IDLE: begin
        if (address_phase) begin
          next_state = T_ATTR;
        end
      end

      T_ATTR: begin
        next_state      = T_DATA;
        respond         = 1'b1;
        next_sink       = SINK_NONE;
        next_remaining  = 11'd0;
        next_disconnect = 1'b0;

        if (hit_config) begin
          // configuration cycle, Disconnect on its data phase
          assert_devsel = 1'b1;
          assert_trdy   = 1'b1;
          assert_stop   = 1'b1;
          next_sink     = SINK_CONFIG;
          ad_drive      = command == CMD_CFG_READ;
          ad_data       = config_read_data;

        end else if (hit_memory && is_write) begin
          if (core_ready && posted_slot_free && hdr_ready && data_ready) begin
            assert_devsel = 1'b1;
            assert_trdy   = 1'b1;
            if (is_dword) begin
              assert_stop = 1'b1;
              next_sink   = SINK_WRITE_DWORD;
            end else begin
              assert_stop         = crosses && burst_phases == 11'd1;
              next_sink           = SINK_POSTED;
              next_remaining      = burst_phases - 11'd1;
              next_disconnect     = crosses;
              hdr_push            = 1'b1;
              posted_taken        = 1'b1;
              header.kind         = P2C_MWR;
              header.addr         = pcie_address;
              header.byte_count   = piece_bytes;
              header.be           = 4'hF;
              header.ro           = ad_q[29];
              header.ns           = ad_q[30];
            end
          end else begin
            assert_devsel = 1'b1;
            assert_stop   = 1'b1;
          end

        end else if (hit_memory) begin
          if (core_ready && !record_full && read_queue_free && hdr_ready) begin
            // Split Response
            assert_trdy       = 1'b1;
            hdr_push          = 1'b1;
            record_allocate   = 1'b1;
            header.kind       = P2C_MRD;
            header.addr       = is_dword ? {pcie_address[31:2], 2'b00} : pcie_address;
            header.byte_count = is_dword ? 13'd4 : byte_count;
            header.be         = is_dword ? ~cbe_n_q : 4'hF;
            header.dword      = is_dword;
            header.hs         = record_free_index;
            header.ro         = ad_q[29];
            header.ns         = ad_q[30];
          end else begin
            assert_devsel = 1'b1;
            assert_stop   = 1'b1;
          end

        end else if (hit_completion) begin
          if (tag_state == TAG_LIVE && !(core_ready && hdr_ready && (completion_message || data_ready))) begin
            assert_devsel = 1'b1;
            assert_stop   = 1'b1;
          end else begin
            assert_devsel   = 1'b1;
            assert_trdy     = 1'b1;
            next_sink       = SINK_DROP;
            next_remaining  = completion_message ? 11'd0 : total_phases - 11'd1;
            tag_retire      = tag_state != TAG_FREE;
            set_unexpected_completion = tag_state == TAG_FREE;
            if (tag_state == TAG_LIVE) begin
              hdr_push     = 1'b1;
              header.entry = tag_entry;
              if (completion_message) begin
                header.kind   = P2C_SCERR;
                header.status = STATUS_CA;
                set_completion_error_message = 1'b1;
              end else begin
                header.kind = P2C_SCPL;
                header.last = 1'b1;
                next_sink   = SINK_COMPLETION;
              end
            end
          end

        end else begin
          next_state = T_IDLE;
          respond    = 1'b0;
        end
      end

      T_DATA: begin
        respond        = 1'b1;
        next_remaining = remaining - 11'd1;
        if (remaining == 11'd0 || (moved && !frame_q)) begin
          next_state = T_END;
        end else begin
          assert_devsel = 1'b1;
          assert_trdy   = 1'b1;
          assert_stop   = disconnect && remaining == 11'd1;
        end
      end

      T_END: begin
        next_state = T_IDLE;
        respond    = 1'b0;
      end

      default: begin
        next_state = T_IDLE;
      end
    endcase

    // Memory Write header waits for its data phase and its enables.
    if (state == T_END && moved && sink == SINK_WRITE_DWORD && !discard) begin
      hdr_push          = 1'b1;
      posted_taken      = 1'b1;
      header.kind       = P2C_MWR;
      header.addr       = {pcie_address[31:2], 2'b00};
      header.byte_count = 13'd4;
      header.be         = ~cbe_n_q;
      header.dword      = 1'b1;
      header.ro         = attribute_ro;
      header.ns         = attribute_ns;
    end

    if (state == T_END && moved && sink == SINK_CONFIG && command == CMD_CFG_WRITE) begin
      config_write = 1'b1;
    end

    // The FIFO's room is tested only at the attribute phase. The core drains
    // it faster than data phases fill it, and never stops while it is up.
    if (moved && !discard && (sink == SINK_POSTED || sink == SINK_COMPLETION || sink == SINK_WRITE_DWORD)) begin
      data_push = data_ready;
    end
  end

  assign hdr = header;

  assign data.last = moved_last || sink == SINK_WRITE_DWORD;
  assign data.data = ad_q;

  assign record_requester = ad_q[23:8];
  assign record_tag       = ad_q[28:24];
  assign record_count     = is_dword ? 13'd4 : byte_count;
  assign record_lower     = is_dword ? {address[6:2], 2'b00} : address[6:0];

  assign config_index        = address[7:2];
  assign config_write_data   = ad_q;
  assign config_write_enable = ~cbe_n_q;
  assign config_bus          = attribute_bus;
  assign config_device       = address[15:11];

  // ==========================================================================
  // Registers
  // ==========================================================================
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= T_IDLE;
      sink         <= SINK_NONE;
      remaining    <= 11'd0;
      disconnect   <= 1'b0;
      phase_before <= 1'b0;
      last_before  <= 1'b0;
      core_lost    <= 1'b0;
    end else begin
      state        <= next_state;
      sink         <= next_sink;
      remaining    <= next_remaining;
      disconnect   <= next_disconnect;
      phase_before <= !devsel_n_out && !trdy_n_out;
      last_before  <= !devsel_n_out && !trdy_n_out && remaining == 11'd0;
      core_lost    <= state == T_DATA && discard;
    end
  end

  logic attribute_clk;

  clk_gate u_attribute_gate (
    .clk         (clk),
    .enable      (state == T_ATTR),
    .test_enable (scan_en),
    .gated_clk   (attribute_clk)
  );

  always_ff @(posedge attribute_clk or negedge rst_n) begin
    if (!rst_n) begin
      attribute_ro  <= 1'b0;
      attribute_ns  <= 1'b0;
      attribute_bus <= 8'd0;
    end else begin
      attribute_ro  <= ad_q[29];
      attribute_ns  <= ad_q[30];
      attribute_bus <= ad_q[23:16];
    end
  end

  // Driven high for one clock after the last response, then released
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      devsel_n_out <= 1'b1;
      trdy_n_out   <= 1'b1;
      stop_n_out   <= 1'b1;
      devsel_n_oe  <= 1'b0;
      trdy_n_oe    <= 1'b0;
      stop_n_oe    <= 1'b0;
    end else begin
      devsel_n_out <= !assert_devsel;
      trdy_n_out   <= !assert_trdy;
      stop_n_out   <= !assert_stop;
      devsel_n_oe  <= respond;
      trdy_n_oe    <= respond;
      stop_n_oe    <= respond;
    end
  end

  // ==========================================================================
  // Parity checks and state
  // ==========================================================================
  assign idle          = state == T_IDLE;
  assign closing       = state == T_END;
  assign check_address = address_phase || state == T_ATTR;
  assign check_data    = moved && (sink == SINK_POSTED || sink == SINK_WRITE_DWORD ||
                                   sink == SINK_COMPLETION || sink == SINK_DROP ||
                                   (sink == SINK_CONFIG && command == CMD_CFG_WRITE));

endmodule
