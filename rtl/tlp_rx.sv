// ============================================================================
// tlp_rx.sv
// Link receive parser, checks and completion matching
// ============================================================================

module tlp_rx
  import gorse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  link_down,
  input  logic                  pcix_down,
  input  logic                  bme,
  input  logic [2:0]            generation,

  // receive FIFO
  input  logic                  rx_valid,
  input  lnk_word_t             rx_word,
  output logic                  rx_pop,

  // link start and flow control
  input  logic                  init_sent,
  output logic                  link_up,
  output logic                  fc_valid,
  output logic [1:0]            fc_class,
  output logic [7:0]            fc_header,
  output logic [11:0]           fc_data,
  output logic                  fc_init,

  // completion lookup
  output logic                  lookup_valid,
  output logic [4:0]            lookup_tag,
  input  logic                  lookup_hit,
  input  logic [ENTRY_BITS-1:0] lookup_entry,
  input  logic [6:0]            lookup_pointer,
  input  logic [7:0]            lookup_pending,
  output logic                  update_valid,
  output logic [ENTRY_BITS-1:0] update_entry,
  output logic [6:0]            update_pointer,
  output logic [7:0]            update_pending,
  output logic                  update_release,
  output logic                  done_valid,
  output logic [ENTRY_BITS-1:0] done_entry,
  output logic                  done_fail,
  output logic                  tag_return,

  // buffer writes
  output logic                  wr_valid,
  output logic                  wr_posted,
  output logic [4:0]            wr_slot,
  output logic [6:0]            wr_dword,
  output logic [31:0]           wr_data,
  output logic                  wr_flush,
  input  logic [3:0]            pwu_head,
  input  logic [4:0]            pwu_count,
  output logic                  pwu_commit,

  // upstream queue
  output logic                  p_push,
  output c2p_pw_t               p_data,
  output logic                  n_push,
  output logic [31:0]           n_addr,
  output logic [12:0]           n_bytes,
  output logic                  n_dword,
  output logic [3:0]            n_be,
  output logic [23:0]           n_requester,
  output logic                  n_ro,
  output logic                  n_ns,
  output logic                  n_ur,
  input  logic                  n_full,

  // credits of dropped TLPs, returned at once
  output logic                  posted_return,
  output logic [8:0]            posted_return_data,
  output logic                  np_return,

  output logic                  intx_assert,
  output logic                  intx_deassert,
  output logic [1:0]            error_count,
  output logic                  discard_event
);

  // ==========================================================================
  // Receive register
  // ==========================================================================
  logic      r1_valid;
  lnk_word_t r1_word;
  logic      r1_clk;

  assign rx_pop = rx_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_valid <= 1'b0;
    end else begin
      r1_valid <= rx_valid & ~link_down;
    end
  end

  clk_gate u_r1_gate (
    .clk         (clk),
    .enable      (rx_valid),
    .test_enable (scan_en),
    .gated_clk   (r1_clk)
  );

  always_ff @(posedge r1_clk or negedge rst_n) begin
    if (!rst_n) begin
      r1_word <= '0;
    end else begin
      r1_word <= rx_word;
    end
  end

  // ==========================================================================
  // Packet position
  // ==========================================================================
  logic [10:0] word_count;
  logic [10:0] index;
  logic        live_q;
  logic        live;
  logic        skip_q;
  logic        tlp_word;

  assign index    = r1_word.sop ? 11'd0 : word_count;
  assign tlp_word = r1_valid & (r1_word.kind != LNK_KIND_FC);

  // Only TLPs that start with the link up are parsed. The rest are discarded.
  assign live = tlp_word & (r1_word.sop ? (link_up & (r1_word.kind == LNK_KIND_TLP)) :
                                          (live_q & ~skip_q));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (link_down) begin
      word_count <= '0;
    end else if (r1_valid) begin
      if (r1_word.eop) begin
        word_count <= '0;
      end else if (index != 11'h7FF) begin
        word_count <= index + 11'd1;
      end
    end
  end

  // ==========================================================================
  // Header decode
  // ==========================================================================
  logic        dw0_has_data;
  logic        dw0_four;
  logic [4:0]  dw0_type;
  logic [10:0] dw0_length;

  logic        h_has_data;
  logic        h_four;
  logic        h_mem;
  logic        h_locked_read;
  logic        h_cpl;
  logic        h_cpl_locked;
  logic        h_msg;
  logic        h_request;
  logic        h_ep;
  logic        h_ro;
  logic        h_ns;
  logic [10:0] h_length;
  logic [10:0] h_last_index;
  logic [31:0] h_dw1;
  logic        h_upper;
  logic [29:0] h_address;

  assign dw0_has_data = r1_word.data[30];
  assign dw0_four     = r1_word.data[29];
  assign dw0_type     = r1_word.data[28:24];
  assign dw0_length   = (r1_word.data[9:0] == 10'd0) ? 11'd1024 : {1'b0, r1_word.data[9:0]};

  // non-posted types of PCIe: memory, locked, I/O and configuration reads,
  // I/O and configuration writes, and the three atomics
  logic known_request;

  always_comb begin
    case (dw0_type)
      5'b00000, 5'b00001:          known_request = ~dw0_has_data;
      5'b00010, 5'b00100, 5'b00101: known_request = 1'b1;
      5'b01100, 5'b01101, 5'b01110: known_request = dw0_has_data;
      default:                     known_request = 1'b0;
    endcase
  end

  logic header_0;
  logic header_1;
  logic upper_word;
  logic dw0_clk;
  logic dw1_clk;

  assign header_0   = live & (index == 11'd0);
  assign header_1   = live & (index == 11'd1);
  assign upper_word = live & h_four & (index == 11'd2);

  clk_gate u_dw0_gate (
    .clk         (clk),
    .enable      (header_0),
    .test_enable (scan_en),
    .gated_clk   (dw0_clk)
  );

  always_ff @(posedge dw0_clk or negedge rst_n) begin
    if (!rst_n) begin
      h_has_data    <= 1'b0;
      h_four        <= 1'b0;
      h_mem         <= 1'b0;
      h_locked_read <= 1'b0;
      h_cpl         <= 1'b0;
      h_cpl_locked  <= 1'b0;
      h_msg         <= 1'b0;
      h_request     <= 1'b0;
      h_ep          <= 1'b0;
      h_ro          <= 1'b0;
      h_ns          <= 1'b0;
      h_length      <= '0;
      h_last_index  <= '0;
    end else begin
      h_has_data    <= dw0_has_data;
      h_four        <= dw0_four;
      h_mem         <= (dw0_type == 5'b00000);
      h_locked_read <= (dw0_type == 5'b00001) & ~dw0_has_data;
      h_cpl         <= (dw0_type[4:1] == 4'b0101);
      h_cpl_locked  <= dw0_type[0];
      h_msg         <= (dw0_type[4:3] == 2'b10);
      h_request     <= known_request;
      h_ep          <= r1_word.data[14];
      h_ro          <= r1_word.data[13];
      h_ns          <= r1_word.data[12];
      h_length      <= dw0_length;
      h_last_index  <= (dw0_four ? 11'd3 : 11'd2) + (dw0_has_data ? dw0_length : 11'd0);
    end
  end

  clk_gate u_dw1_gate (
    .clk         (clk),
    .enable      (header_1),
    .test_enable (scan_en),
    .gated_clk   (dw1_clk)
  );

  always_ff @(posedge dw1_clk or negedge rst_n) begin
    if (!rst_n) begin
      h_dw1 <= '0;
    end else begin
      h_dw1 <= r1_word.data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      h_upper <= 1'b0;
    end else if (header_0) begin
      h_upper <= 1'b0;
    end else if (upper_word) begin
      h_upper <= (r1_word.data != 32'd0);
    end
  end

  // ==========================================================================
  // Word roles
  // ==========================================================================
  logic h_mwr;
  logic h_mrd;
  logic h_posted;
  logic address_word;
  logic data_word;
  logic first_data;
  logic early_end;
  logic late_end;
  logic packet_end;
  logic broken;
  logic mwr_writable;

  assign h_mwr    = h_mem & h_has_data;
  assign h_mrd    = h_mem & ~h_has_data;
  assign h_posted = h_mwr | h_msg;

  assign address_word = live & (index == (h_four ? 11'd3 : 11'd2));
  assign data_word    = live & h_has_data & (index > (h_four ? 11'd3 : 11'd2)) & (index <= h_last_index) &
                        (r1_word.kind == LNK_KIND_TLP);
  assign first_data   = data_word & (index == (h_four ? 11'd4 : 11'd3));

  // lnk_if closes a faulty packet with a word of kind OTHER and counts the
  // fault itself.
  assign broken     = live & (index != 11'd0) & (r1_word.kind == LNK_KIND_OTHER);
  assign early_end  = live & (index != 11'd0) & r1_word.eop & (index < h_last_index);
  assign late_end   = live & (index != 11'd0) & ~r1_word.eop & (index == h_last_index);
  assign packet_end = live & (index != 11'd0) & (r1_word.eop | late_end);

  // runt packets end on their first word
  logic runt;

  assign runt = live & (index == 11'd0) & r1_word.eop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_q <= 1'b0;
      skip_q <= 1'b0;
    end else if (link_down) begin
      live_q <= 1'b0;
      skip_q <= 1'b0;
    end else if (r1_valid && tlp_word) begin
      live_q <= live & ~r1_word.eop;
      skip_q <= (skip_q | late_end) & ~r1_word.eop;
    end
  end

  // ==========================================================================
  // Posted write fields
  // ==========================================================================
  // Writes land in the head slot before they are checked. A dropped write is
  // simply not committed, and the slot is written again by the next one.
  logic       mwr_too_long;
  logic [6:0] mwr_pointer;

  assign mwr_too_long = (h_length > 11'd128);
  assign mwr_writable = h_mwr & ~mwr_too_long & (pwu_count != 5'd16);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mwr_pointer <= '0;
    end else if (address_word) begin
      mwr_pointer <= r1_word.data[8:2];
    end else if (data_word) begin
      mwr_pointer <= mwr_pointer + 7'd1;
    end
  end

  logic address_clk;

  clk_gate u_address_gate (
    .clk         (clk),
    .enable      (address_word),
    .test_enable (scan_en),
    .gated_clk   (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      h_address <= '0;
    end else begin
      h_address <= r1_word.data[31:2];
    end
  end

  // ==========================================================================
  // Read request fields
  // ==========================================================================
  logic [3:0]  first_be;
  logic [3:0]  last_be;
  logic [1:0]  first_low;
  logic [1:0]  first_high;
  logic [1:0]  last_high;
  logic        first_contiguous;
  logic [12:0] read_bytes;
  logic        read_single;

  assign first_be    = h_dw1[3:0];
  assign last_be     = h_dw1[7:4];
  assign read_single = (h_length == 11'd1);

  always_comb begin
    first_low = 2'd0;
    if (!first_be[0]) begin
      first_low = first_be[1] ? 2'd1 : (first_be[2] ? 2'd2 : (first_be[3] ? 2'd3 : 2'd0));
    end
    first_high = first_be[3] ? 2'd3 : (first_be[2] ? 2'd2 : (first_be[1] ? 2'd1 : 2'd0));
    last_high  = last_be[3] ? 2'd3 : (last_be[2] ? 2'd2 : (last_be[1] ? 2'd1 : 2'd0));
  end

  always_comb begin
    case (first_be)
      4'b0001, 4'b0010, 4'b0100, 4'b1000,
      4'b0011, 4'b0110, 4'b1100,
      4'b0111, 4'b1110, 4'b1111: first_contiguous = 1'b1;
      default:                   first_contiguous = 1'b0;
    endcase
  end

  // PCIe byte count of the whole request, first enabled byte to last
  always_comb begin
    if (read_single) begin
      read_bytes = {11'd0, first_high} - {11'd0, first_low} + 13'd1;
    end else begin
      read_bytes = {h_length, 2'b00} - {11'd0, first_low} - {11'd0, ~last_high};
    end
  end

  // ==========================================================================
  // End-of-packet checks
  // ==========================================================================
  logic       end_ok;
  logic       bad_length;
  logic       mwr_error;
  logic       mwr_discard;
  logic       msg_intx;
  logic       request;
  logic       unknown;
  logic [8:0] data_credits;
  logic       commit_now;
  logic       push_now;
  logic       packet_error;

  assign bad_length  = early_end | late_end;
  assign end_ok      = packet_end & ~bad_length & ~broken;
  assign mwr_error   = mwr_too_long | h_upper | h_ep | (pwu_count == 5'd16);
  assign mwr_discard = ~bme | pcix_down;
  assign msg_intx    = ~h_has_data & (h_dw1[7:3] == 5'b00100);
  assign request     = h_request;
  assign unknown     = ~h_posted & ~h_cpl & ~h_request;

  assign data_credits = h_has_data ? (h_length[10:2] + {8'd0, h_length[1:0] != 2'b00}) : 9'd0;

  assign commit_now = end_ok & h_mwr & ~mwr_error & ~mwr_discard;
  assign push_now   = end_ok & request & ~n_full;

  assign packet_error = runt |
                        (packet_end & bad_length & ~broken) |
                        (end_ok & h_mwr & mwr_error) |
                        (end_ok & h_msg & ~msg_intx) |
                        (end_ok & request & n_full) |
                        (end_ok & unknown);

  // ==========================================================================
  // Credits spent by the companion
  // ==========================================================================
  // A request that finds the non-posted queue full, or a posted TLP that
  // finds every posted slot taken, was sent without credit, since the queue
  // holds exactly the advertised requests and every posted credit holds a
  // slot. Nothing is returned for it. Every other TLP that is not kept,
  // malformed ones included, returns the credit of its class at once. A
  // runt is classed by its only header word.
  logic       posted_overrun;
  logic       np_overrun;
  logic       runt_posted;
  logic       runt_request;
  logic       runt_unknown;
  logic [8:0] runt_credits;
  logic       posted_give;
  logic       np_give;

  assign posted_overrun = (pwu_count == 5'd16);
  assign np_overrun     = n_full;

  assign runt_posted  = ((dw0_type == 5'b00000) & dw0_has_data) | (dw0_type[4:3] == 2'b10);
  assign runt_request = known_request;
  assign runt_unknown = ~runt_posted & (dw0_type[4:1] != 4'b0101) & ~known_request;
  assign runt_credits = dw0_has_data ? (dw0_length[10:2] + {8'd0, dw0_length[1:0] != 2'b00}) : 9'd0;

  assign posted_give = ((packet_end & h_posted & ~commit_now) | (runt & runt_posted)) & ~posted_overrun;
  assign np_give     = (packet_end & h_request & ~end_ok & ~np_overrun) |
                       (packet_end & unknown) |
                       (runt & ((runt_request & ~np_overrun) | runt_unknown));

  // ==========================================================================
  // Immediate actions
  // ==========================================================================
  logic fc_error;
  logic r2_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      n_push             <= 1'b0;
      intx_assert        <= 1'b0;
      intx_deassert      <= 1'b0;
      discard_event      <= 1'b0;
      posted_return      <= 1'b0;
      posted_return_data <= '0;
      np_return          <= 1'b0;
      r2_error           <= 1'b0;
    end else begin
      n_push             <= push_now;
      intx_assert        <= end_ok & h_msg & msg_intx & ~h_dw1[2];
      intx_deassert      <= end_ok & h_msg & msg_intx & h_dw1[2];
      discard_event      <= end_ok & h_mwr & ~mwr_error & mwr_discard;
      posted_return      <= posted_give;
      posted_return_data <= runt ? runt_credits : data_credits;
      np_return          <= np_give;
      r2_error           <= packet_error | fc_error;
    end
  end

  // The address word ends the header of a read, so its fields are taken
  // from the receive register directly.
  logic        np_clk;
  logic        read_nonmemory;

  assign read_nonmemory = ~(h_mem | h_locked_read);

  clk_gate u_np_gate (
    .clk         (clk),
    .enable      (push_now),
    .test_enable (scan_en),
    .gated_clk   (np_clk)
  );

  always_ff @(posedge np_clk or negedge rst_n) begin
    if (!rst_n) begin
      n_addr      <= '0;
      n_bytes     <= '0;
      n_dword     <= 1'b0;
      n_be        <= '0;
      n_requester <= '0;
      n_ro        <= 1'b0;
      n_ns        <= 1'b0;
      n_ur        <= 1'b0;
    end else begin
      n_addr      <= read_nonmemory ? 32'd0 : {r1_word.data[31:2], first_low};
      n_bytes     <= read_nonmemory ? 13'd4 : read_bytes;
      n_dword     <= read_single & ~first_contiguous;
      n_be        <= first_be;
      n_requester <= h_dw1[31:8];
      n_ro        <= h_ro;
      n_ns        <= h_ns;
      n_ur        <= ~h_mrd | h_upper;
    end
  end

  // posted record, held from the end of the write until its commit
  logic    p_record_clk;
  c2p_pw_t p_record;

  clk_gate u_p_record_gate (
    .clk         (clk),
    .enable      (commit_now),
    .test_enable (scan_en),
    .gated_clk   (p_record_clk)
  );

  always_ff @(posedge p_record_clk or negedge rst_n) begin
    if (!rst_n) begin
      p_record <= '0;
    end else begin
      p_record.addr     <= {h_address, 2'b00};
      p_record.dw_count <= h_length[7:0];
      p_record.first_be <= first_be;
      p_record.last_be  <= read_single ? 4'b0000 : last_be;
      p_record.ro       <= h_ro;
      p_record.ns       <= h_ns;
    end
  end

  assign p_data = p_record;

  // ==========================================================================
  // Flow control packets and link start
  // ==========================================================================
  logic       fc_word;
  logic [1:0] word_class;
  logic       word_init;
  logic [2:0] init_seen;

  assign fc_word    = r1_valid & (r1_word.kind == LNK_KIND_FC) & r1_word.sop;
  assign word_class = r1_word.data[31:30];
  assign word_init  = r1_word.flags[0];
  assign fc_error   = fc_word & ((word_class == 2'd3) | (word_init & link_up));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fc_valid  <= 1'b0;
      fc_class  <= '0;
      fc_header <= '0;
      fc_data   <= '0;
      fc_init   <= 1'b0;
    end else begin
      fc_valid  <= fc_word & (word_class != 2'd3) &
                   (word_init ? ~link_up : init_seen[word_class]);
      fc_class  <= word_class;
      fc_header <= r1_word.data[27:20];
      fc_data   <= r1_word.data[11:0];
      fc_init   <= word_init;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_seen <= '0;
      link_up   <= 1'b0;
    end else if (link_down) begin
      init_seen <= '0;
      link_up   <= 1'b0;
    end else begin
      if (fc_word && word_init && !link_up && word_class != 2'd3) begin
        init_seen[word_class] <= 1'b1;
      end
      if (init_seen == 3'b111 && init_sent) begin
        link_up <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Completion lookup pipeline
  // ==========================================================================
  // Stage 2 offers the tag, seq_table registers its one-hot match for stage
  // 3, and stage 4 holds the selected entry. Fields that stage 4 needs ride
  // along, because the next packet's header overwrites the h_ registers.
  //
  // A completion with Successful status and data does not end its request
  // even when it fails, so its Length counts against the piece as a good
  // one would. One with another status, without data, or longer than its
  // piece still owes is the last of its piece.
  logic       lookup_word;
  logic       header_counts;
  logic       header_good;
  logic [7:0] cpl_length;

  assign lookup_word   = live & h_cpl & (index == 11'd2);
  assign header_counts = (h_dw1[15:13] == 3'b000) & h_has_data & (h_length <= 11'd128);
  assign header_good   = header_counts & ~h_ep & ~h_cpl_locked & ~r1_word.eop;
  assign cpl_length    = h_length[7:0];

  logic       look_counts_2;
  logic       look_good_2;
  logic [7:0] look_length_2;
  logic       look_valid_3;
  logic       look_counts_3;
  logic       look_good_3;
  logic [7:0] look_length_3;
  logic       look_gen_3;
  logic       look_gen_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid  <= 1'b0;
      lookup_tag    <= '0;
      look_counts_2 <= 1'b0;
      look_good_2   <= 1'b0;
      look_length_2 <= '0;
      look_gen_2    <= 1'b0;
      look_valid_3  <= 1'b0;
      look_counts_3 <= 1'b0;
      look_good_3   <= 1'b0;
      look_length_3 <= '0;
      look_gen_3    <= 1'b0;
    end else begin
      lookup_valid  <= lookup_word;
      lookup_tag    <= r1_word.data[12:8];
      look_counts_2 <= header_counts;
      look_good_2   <= header_good;
      look_length_2 <= cpl_length;
      look_gen_2    <= (r1_word.data[15:13] == generation);
      look_valid_3  <= lookup_valid;
      look_counts_3 <= look_counts_2;
      look_good_3   <= look_good_2;
      look_length_3 <= look_length_2;
      look_gen_3    <= look_gen_2;
    end
  end

  logic                  sel_valid;
  logic                  sel_hit;
  logic                  sel_counts;
  logic                  sel_good;
  logic [7:0]            sel_length;
  logic [ENTRY_BITS-1:0] sel_entry;
  logic [6:0]            sel_pointer;
  logic [7:0]            sel_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_valid   <= 1'b0;
      sel_hit     <= 1'b0;
      sel_counts  <= 1'b0;
      sel_good    <= 1'b0;
      sel_length  <= '0;
      sel_entry   <= '0;
      sel_pointer <= '0;
      sel_pending <= '0;
    end else if (look_valid_3) begin
      sel_valid   <= 1'b1;
      sel_hit     <= lookup_hit & look_gen_3;
      sel_counts  <= look_counts_3;
      sel_good    <= look_good_3;
      sel_length  <= look_length_3;
      sel_entry   <= lookup_entry;
      sel_pointer <= lookup_pointer;
      sel_pending <= lookup_pending;
    end else begin
      sel_valid <= 1'b0;
    end
  end

  // stage 4: the entry takes its new pointer and pending count at once
  logic cpl_counted;
  logic cpl_ok;
  logic cpl_last;

  assign cpl_counted = sel_hit & sel_counts & (sel_length <= sel_pending);
  assign cpl_ok      = cpl_counted & sel_good;
  assign cpl_last    = ~cpl_counted | (sel_length == sel_pending);

  assign update_valid   = sel_valid & sel_hit;
  assign update_entry   = sel_entry;
  assign update_pointer = cpl_counted ? (sel_pointer + sel_length[6:0]) : sel_pointer;
  assign update_pending = cpl_counted ? (sel_pending - sel_length) : sel_pending;
  assign update_release = cpl_last;

  logic                  sel_error;
  logic                  cpl_hit_q;
  logic                  cpl_ok_q;
  logic                  cpl_last_q;
  logic [ENTRY_BITS-1:0] cpl_entry_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sel_error   <= 1'b0;
      cpl_hit_q   <= 1'b0;
      cpl_ok_q    <= 1'b0;
      cpl_last_q  <= 1'b0;
      cpl_entry_q <= '0;
    end else begin
      sel_error <= sel_valid & ~cpl_ok;
      if (sel_valid) begin
        cpl_hit_q   <= sel_hit;
        cpl_ok_q    <= cpl_ok;
        cpl_last_q  <= cpl_last;
        cpl_entry_q <= sel_entry;
      end
    end
  end

  assign error_count = {1'b0, r2_error} + {1'b0, sel_error};

  // ==========================================================================
  // Data pipeline
  // ==========================================================================
  logic        d2_valid;
  logic        d2_posted;
  logic        d2_first;
  logic        d2_flush;
  logic [6:0]  d2_dword;
  logic [31:0] d2_data;
  logic        d2_clk;
  logic        data_take;

  // payload bytes go to the banks in address order, lowest byte in bits 7:0
  assign data_take = data_word & ((h_mwr & mwr_writable) | h_cpl);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      d2_valid <= 1'b0;
    end else begin
      d2_valid <= data_take;
    end
  end

  clk_gate u_d2_gate (
    .clk         (clk),
    .enable      (data_take),
    .test_enable (scan_en),
    .gated_clk   (d2_clk)
  );

  always_ff @(posedge d2_clk or negedge rst_n) begin
    if (!rst_n) begin
      d2_posted <= 1'b0;
      d2_first  <= 1'b0;
      d2_flush  <= 1'b0;
      d2_dword  <= '0;
      d2_data   <= '0;
    end else begin
      d2_posted <= h_mwr;
      d2_first  <= first_data;
      d2_flush  <= r1_word.eop | (index == h_last_index);
      d2_dword  <= mwr_pointer;
      d2_data   <= {r1_word.data[7:0], r1_word.data[15:8], r1_word.data[23:16], r1_word.data[31:24]};
    end
  end

  // Address stage. A first data word right behind its tag meets the
  // registered one-hot match and takes its slot and pointer from it
  // directly; one that arrives later takes them from the stage-4 copy. A
  // completion is written whenever its tag hits and its header is good. One
  // longer than its piece still owes fails the piece at the update, and its
  // words stay inside that piece's own slot.
  logic                  run_ok;
  logic [ENTRY_BITS-1:0] run_entry;
  logic [6:0]            run_pointer;
  logic                  first_ok;
  logic [ENTRY_BITS-1:0] first_entry;
  logic [6:0]            first_pointer;
  logic                  word_ok;
  logic [ENTRY_BITS-1:0] word_entry;
  logic [6:0]            word_pointer;

  assign first_ok      = look_valid_3 ? (lookup_hit & look_gen_3 & look_good_3) : (sel_hit & sel_good);
  assign first_entry   = look_valid_3 ? lookup_entry : sel_entry;
  assign first_pointer = look_valid_3 ? lookup_pointer : sel_pointer;

  assign word_ok      = d2_first ? first_ok : run_ok;
  assign word_entry   = d2_first ? first_entry : run_entry;
  assign word_pointer = d2_first ? first_pointer : run_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_ok      <= 1'b0;
      run_entry   <= '0;
      run_pointer <= '0;
    end else if (d2_valid && !d2_posted) begin
      run_ok      <= word_ok;
      run_entry   <= word_entry;
      run_pointer <= word_pointer + 7'd1;
    end
  end

  logic wr_next;
  logic wr_clk;

  assign wr_next = d2_valid & (d2_posted | word_ok);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
    end else begin
      wr_valid <= wr_next;
    end
  end

  clk_gate u_wr_gate (
    .clk         (clk),
    .enable      (wr_next),
    .test_enable (scan_en),
    .gated_clk   (wr_clk)
  );

  always_ff @(posedge wr_clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_posted <= 1'b0;
      wr_slot   <= '0;
      wr_dword  <= '0;
      wr_data   <= '0;
      wr_flush  <= 1'b0;
    end else begin
      wr_posted <= d2_posted;
      wr_slot   <= d2_posted ? {1'b0, pwu_head} : entry_slot(word_entry);
      wr_dword  <= d2_posted ? d2_dword : word_pointer;
      wr_data   <= d2_data;
      wr_flush  <= d2_flush;
    end
  end

  // ==========================================================================
  // Commit after the last write
  // ==========================================================================
  // A posted write enters the queue, and a completion marks its piece done,
  // only once its last word has passed the spine register. A piece is done
  // with its last completion, and its tag goes back to the free list at the
  // end of that packet. Completions take one stage more than posted writes,
  // so that one without data ends in the very cycle its entry is selected;
  // its own selection is used then instead of the registered copy.
  //
  // A failure before the last completion is held per entry until then,
  // because the device still sends the rest under the same tag.
  logic                   e2_commit;
  logic                   e2_cpl;
  logic                   e2_bad;
  logic [2:0]             e3;
  logic [1:0]             e4;
  logic                   piece_hit;
  logic                   piece_ok;
  logic                   piece_last;
  logic [ENTRY_BITS-1:0]  piece_entry;
  logic                   piece_error;
  logic                   piece_fail;
  logic [OUTSTANDING-1:0] failed_early;

  assign piece_hit   = sel_valid ? sel_hit : cpl_hit_q;
  assign piece_ok    = sel_valid ? cpl_ok : cpl_ok_q;
  assign piece_last  = sel_valid ? cpl_last : cpl_last_q;
  assign piece_entry = sel_valid ? sel_entry : cpl_entry_q;
  assign piece_error = ~piece_ok | e4[1];
  assign piece_fail  = piece_error | failed_early[piece_entry];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      failed_early <= '0;
    end else if (link_down) begin
      failed_early <= '0;
    end else if (e4[0] && piece_hit) begin
      failed_early[piece_entry] <= piece_fail & ~piece_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e2_commit <= 1'b0;
      e2_cpl    <= 1'b0;
      e2_bad    <= 1'b0;
      e3        <= '0;
      e4        <= '0;
    end else begin
      e2_commit <= commit_now;
      // a completion cut before its tag word selected no entry
      e2_cpl    <= packet_end & h_cpl & (index > 11'd1);
      e2_bad    <= bad_length | broken;
      e3        <= {e2_bad, e2_cpl, e2_commit};
      e4        <= e3[2:1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_push     <= 1'b0;
      pwu_commit <= 1'b0;
      done_valid <= 1'b0;
      done_entry <= '0;
      done_fail  <= 1'b0;
      tag_return <= 1'b0;
    end else begin
      p_push     <= e3[0];
      pwu_commit <= e3[0];
      done_valid <= e4[0] & piece_hit & piece_last;
      done_entry <= piece_entry;
      done_fail  <= piece_fail;
      tag_return <= e4[0];
    end
  end

endmodule
