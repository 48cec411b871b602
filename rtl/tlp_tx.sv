// ============================================================================
// tlp_tx.sv
// Link transmit builder and credit accounting
// ============================================================================

module tlp_tx
  import gorse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  link_down,
  input  logic                  init_start,
  output logic                  init_sent,
  input  logic                  link_up,
  input  logic [2:0]            generation,

  // transmit FIFO
  output logic                  tx_push,
  output lnk_word_t             tx_word,
  input  logic                  tx_ready,

  // flow control received
  input  logic                  fc_valid,
  input  logic [1:0]            fc_class,
  input  logic [7:0]            fc_header,
  input  logic [11:0]           fc_data,
  input  logic                  fc_init,

  // receive credits freed
  input  logic                  rx_posted_return,
  input  logic [8:0]            rx_posted_data,
  input  logic                  slot_posted_return,
  input  logic [5:0]            slot_posted_data,
  input  logic                  np_return,
  input  logic                  rx_np_return,

  // downstream posted head
  input  logic                  p_valid,
  input  c2p_pw_t               p_head,
  output logic                  p_pop,
  input  logic [3:0]            pwd_tail,
  output logic                  pwd_release,

  // downstream completion head
  input  logic                  c_valid,
  input  logic [ENTRY_BITS-1:0] c_entry,
  output logic                  c_pop,
  output logic                  drain_read,
  output logic [ENTRY_BITS-1:0] drain_entry,
  input  logic                  drain_ack,
  input  logic [23:0]           drain_requester,
  input  logic [8:0]            drain_start,
  input  logic [11:0]           drain_byte_count,
  input  logic [7:0]            drain_dwords,
  input  logic                  drain_ro,
  input  logic                  drain_ns,
  input  logic [1:0]            drain_outcome,
  input  logic                  drain_silent,
  output logic                  drained_valid,
  output logic [ENTRY_BITS-1:0] drained_entry,

  // downstream read pieces
  input  logic                  piece_valid,
  input  logic [4:0]            piece_tag,
  input  logic [31:0]           piece_addr,
  input  logic [1:0]            piece_size_low,
  input  logic [7:0]            piece_dwords,
  input  logic                  piece_dword,
  input  logic [3:0]            piece_be,
  input  logic                  piece_ro,
  input  logic                  piece_ns,
  output logic                  piece_accept,

  // bank reads
  output logic                  job_valid,
  output logic                  job_posted,
  output logic [4:0]            job_slot,
  output logic [6:0]            job_dword,
  output logic [7:0]            job_count,
  input  logic                  job_ready,
  input  logic                  rd_valid,
  input  logic [31:0]           rd_data,
  input  logic                  rd_last,
  output logic                  rd_ready,
  output logic                  flush,

  output logic                  discard_event
);

  localparam logic [2:0] STATUS_SC_CODE = 3'b000;
  localparam logic [2:0] STATUS_UR_CODE = 3'b001;
  localparam logic [2:0] STATUS_CA_CODE = 3'b100;

  // ==========================================================================
  // Transmit credits (companion's limits)
  // ==========================================================================
  logic [7:0]  limit_header    [3];
  logic [11:0] limit_data      [3];
  logic        infinite_header [3];
  logic        infinite_data   [3];
  logic [7:0]  used_header     [3];
  logic [11:0] used_data       [3];

  logic        consume;
  logic [1:0]  consume_class;
  logic [8:0]  consume_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        limit_header[c]    <= '0;
        limit_data[c]      <= '0;
        infinite_header[c] <= 1'b0;
        infinite_data[c]   <= 1'b0;
        used_header[c]     <= '0;
        used_data[c]       <= '0;
      end
    end else if (link_down) begin
      for (int c = 0; c < 3; c++) begin
        limit_header[c]    <= '0;
        limit_data[c]      <= '0;
        infinite_header[c] <= 1'b0;
        infinite_data[c]   <= 1'b0;
        used_header[c]     <= '0;
        used_data[c]       <= '0;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        if (fc_valid && fc_class == 2'(c)) begin
          if (fc_init) begin
            limit_header[c]    <= fc_header;
            limit_data[c]      <= fc_data;
            infinite_header[c] <= (fc_header == 8'd0);
            infinite_data[c]   <= (fc_data == 12'd0);
          end else begin
            limit_header[c] <= fc_header;
            limit_data[c]   <= fc_data;
          end
        end
        if (consume && consume_class == 2'(c)) begin
          used_header[c] <= used_header[c] + 8'd1;
          used_data[c]   <= used_data[c] + {3'd0, consume_data};
        end
      end
    end
  end

  // Credit checks are registered as well.
  logic [8:0]  p_need;
  logic        p_credit;
  logic        n_credit;
  logic        c_credit;

  function automatic logic covers(input logic [7:0] limit_h, input logic [7:0] used_h,
                                  input logic inf_h, input logic [11:0] limit_d,
                                  input logic [11:0] used_d, input logic inf_d,
                                  input logic [8:0] need);
    logic [7:0]  room_h;
    logic [11:0] room_d;
    room_h = limit_h - used_h;
    room_d = limit_d - used_d;
    return (inf_h | (room_h != 8'd0)) & (inf_d | (room_d >= {3'd0, need}));
  endfunction

  logic [8:0] c_data_need;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_credit <= 1'b0;
      n_credit <= 1'b0;
      c_credit <= 1'b0;
    end else begin
      p_credit <= covers(limit_header[0], used_header[0], infinite_header[0],
                         limit_data[0], used_data[0], infinite_data[0], p_need);
      n_credit <= covers(limit_header[1], used_header[1], infinite_header[1],
                         limit_data[1], used_data[1], 1'b1, 9'd0);
      c_credit <= covers(limit_header[2], used_header[2], infinite_header[2],
                         limit_data[2], used_data[2], infinite_data[2], c_data_need);
    end
  end

  // the posted head's need is registered before the check
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_need <= '0;
    end else begin
      p_need <= {3'd0, p_head.dw_count[7:2]} + {8'd0, p_head.dw_count[1:0] != 2'b00};
    end
  end

  // ==========================================================================
  // Receive credits returned to the companion
  // ==========================================================================
  localparam logic [7:0]  POSTED_HEADERS = 8'd16;
  localparam logic [11:0] POSTED_DATA    = 12'd512;
  localparam logic [7:0]  NP_HEADERS     = 8'd8;

  logic [7:0]  give_posted_header;
  logic [11:0] give_posted_data;
  logic [7:0]  give_np_header;
  logic        posted_dirty;
  logic        np_dirty;
  logic        send_posted_update;
  logic        send_np_update;

  // A return before the INIT packets are sent is for credit of the previous
  // session, which the INIT packets grant again in full. The counters keep
  // their initial values until then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      give_posted_header <= POSTED_HEADERS;
      give_posted_data   <= POSTED_DATA;
      give_np_header     <= NP_HEADERS;
      posted_dirty       <= 1'b0;
      np_dirty           <= 1'b0;
    end else if (link_down || !init_sent) begin
      give_posted_header <= POSTED_HEADERS;
      give_posted_data   <= POSTED_DATA;
      give_np_header     <= NP_HEADERS;
      posted_dirty       <= 1'b0;
      np_dirty           <= 1'b0;
    end else begin
      give_posted_header <= give_posted_header + {7'd0, rx_posted_return} + {7'd0, slot_posted_return};
      give_posted_data   <= give_posted_data +
                            (rx_posted_return ? {3'd0, rx_posted_data} : 12'd0) +
                            (slot_posted_return ? {6'd0, slot_posted_data} : 12'd0);
      give_np_header     <= give_np_header + {7'd0, np_return} + {7'd0, rx_np_return};
      if (rx_posted_return || slot_posted_return) begin
        posted_dirty <= 1'b1;
      end else if (send_posted_update) begin
        posted_dirty <= 1'b0;
      end
      if (np_return || rx_np_return) begin
        np_dirty <= 1'b1;
      end else if (send_np_update) begin
        np_dirty <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Completion fields
  // ==========================================================================
  // The head of the completion class is looked up in the sequence table
  // before it competes, so its credit need is known.
  logic        c_fetching;
  logic        c_ready;
  logic [23:0] c_requester;
  logic [8:0]  c_start;
  logic [11:0] c_byte_count;
  logic [7:0]  c_dwords;
  logic        c_ro;
  logic        c_ns;
  logic [1:0]  c_status;
  logic        c_silent;
  logic        c_fields_clk;
  logic        c_taken;

  assign drain_read  = c_valid & ~c_fetching & ~c_ready & ~link_down;
  assign drain_entry = c_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_fetching <= 1'b0;
      c_ready    <= 1'b0;
    end else if (link_down || c_taken) begin
      c_fetching <= 1'b0;
      c_ready    <= 1'b0;
    end else if (drain_ack && c_fetching) begin
      c_fetching <= 1'b0;
      c_ready    <= 1'b1;
    end else if (drain_read) begin
      c_fetching <= 1'b1;
    end
  end

  clk_gate u_c_fields_gate (
    .clk         (clk),
    .enable      (drain_ack),
    .test_enable (scan_en),
    .gated_clk   (c_fields_clk)
  );

  always_ff @(posedge c_fields_clk or negedge rst_n) begin
    if (!rst_n) begin
      c_requester  <= '0;
      c_start      <= '0;
      c_byte_count <= '0;
      c_dwords     <= '0;
      c_ro         <= 1'b0;
      c_ns         <= 1'b0;
      c_status     <= '0;
      c_silent     <= 1'b0;
    end else begin
      c_requester  <= drain_requester;
      c_start      <= drain_start;
      c_byte_count <= drain_byte_count;
      c_dwords     <= drain_dwords;
      c_ro         <= drain_ro;
      c_ns         <= drain_ns;
      c_status     <= drain_outcome;
      c_silent     <= drain_silent;
    end
  end

  logic c_has_data;

  assign c_has_data  = (c_status == 2'd0);
  assign c_data_need = c_has_data ? ({3'd0, c_dwords[7:2]} + {8'd0, c_dwords[1:0] != 2'b00}) : 9'd0;

  // ==========================================================================
  // Read request fields
  // ==========================================================================
  logic [3:0] n_first_be;
  logic [3:0] n_last_be;
  logic [1:0] n_end_low;
  logic [3:0] span_first;
  logic [3:0] span_last;

  assign n_end_low  = piece_addr[1:0] + piece_size_low - 2'd1;
  assign span_first = 4'hF << piece_addr[1:0];
  assign span_last  = 4'hF >> (2'd3 - n_end_low);

  always_comb begin
    if (piece_dword) begin
      n_first_be = piece_be;
      n_last_be  = 4'b0000;
    end else if (piece_dwords == 8'd1) begin
      n_first_be = span_first & span_last;
      n_last_be  = 4'b0000;
    end else begin
      n_first_be = span_first;
      n_last_be  = span_last;
    end
  end

  // ==========================================================================
  // Packet choice
  // ==========================================================================
  typedef enum logic [1:0] {
    TX_IDLE,
    TX_HEADER,
    TX_DATA
  } tx_state_t;

  typedef enum logic [1:0] {
    KIND_POSTED,
    KIND_REQUEST,
    KIND_COMPLETION,
    KIND_FLOW
  } kind_t;

  tx_state_t   state;
  kind_t       kind;
  logic [1:0]  header_index;
  logic [1:0]  header_last;
  logic        with_data;
  logic [1:0]  flow_flags;
  logic [31:0] header_word [3];
  logic [1:0]  init_count;
  logic [1:0]  turn;

  logic        can_choose;
  logic        pick_init;
  logic        pick_posted_update;
  logic        pick_np_update;
  logic        want_posted;
  logic        want_request;
  logic        want_completion;
  logic        pick_posted;
  logic        pick_request;
  logic        pick_completion;
  logic        pick_any;
  logic        drop_completion;
  logic        drop_posted;
  logic        link_drop_c;
  logic        p_seen;
  logic        c_seen;

  assign can_choose = (state == TX_IDLE) & ~link_down & job_ready;
  assign pick_init  = can_choose & ~init_sent & init_start;

  assign pick_posted_update = can_choose & init_sent & link_up & posted_dirty;
  assign pick_np_update     = can_choose & init_sent & link_up & ~posted_dirty & np_dirty;

  assign want_posted     = p_seen & p_credit;
  assign want_request    = piece_valid & n_credit;
  assign want_completion = c_ready & c_seen & ~c_silent & c_credit;

  // round robin over the three TLP classes, flow control first
  always_comb begin
    pick_posted     = 1'b0;
    pick_request    = 1'b0;
    pick_completion = 1'b0;
    if (can_choose && init_sent && link_up && !posted_dirty && !np_dirty) begin
      case (turn)
        2'd0: begin
          if (want_posted) begin
            pick_posted = 1'b1;
          end else if (want_completion) begin
            pick_completion = 1'b1;
          end else if (want_request) begin
            pick_request = 1'b1;
          end
        end
        2'd1: begin
          if (want_completion) begin
            pick_completion = 1'b1;
          end else if (want_request) begin
            pick_request = 1'b1;
          end else if (want_posted) begin
            pick_posted = 1'b1;
          end
        end
        default: begin
          if (want_request) begin
            pick_request = 1'b1;
          end else if (want_posted) begin
            pick_posted = 1'b1;
          end else if (want_completion) begin
            pick_completion = 1'b1;
          end
        end
      endcase
    end
  end

  assign send_posted_update = pick_posted_update;
  assign send_np_update     = pick_np_update;
  assign pick_any = pick_init | pick_posted_update | pick_np_update |
                    pick_posted | pick_request | pick_completion;

  // Completions of a lost request, and every queued entry while the link is
  // down, leave without a packet.
  assign drop_completion = c_ready & c_silent & (state == TX_IDLE) & ~link_down;
  assign drop_posted     = link_down & p_valid & (state == TX_IDLE) & ~pwd_release;
  assign link_drop_c     = link_down & c_valid & (state == TX_IDLE);

  assign c_taken = pick_completion | drop_completion;

  // A head is offered once its registered credit check has caught up with
  // it: two cycles after it appears for the posted class, one for
  // completions. Only this unit pops the heads, so the registered flags
  // alone say they are still there.
  logic p_new;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p_new  <= 1'b0;
      p_seen <= 1'b0;
      c_seen <= 1'b0;
    end else begin
      p_new  <= p_valid & ~p_pop;
      p_seen <= p_new & ~p_pop;
      c_seen <= c_ready & ~c_taken;
    end
  end

  // ==========================================================================
  // Header words
  // ==========================================================================
  logic [2:0]  cpl_status_code;
  logic [31:0] posted_dw0;
  logic [31:0] posted_dw1;
  logic [31:0] request_dw0;
  logic [31:0] request_dw1;
  logic [31:0] completion_dw0;
  logic [31:0] completion_dw1;
  logic [31:0] completion_dw2;
  logic [1:0]  update_class;
  logic [7:0]  update_header;
  logic [11:0] update_data;
  logic [31:0] flow_word;

  always_comb begin
    case (c_status)
      2'd1:    cpl_status_code = STATUS_UR_CODE;
      2'd2:    cpl_status_code = STATUS_CA_CODE;
      default: cpl_status_code = STATUS_SC_CODE;
    endcase
  end

  // DW0: fmt, type, TC 0, TD 0, EP 0, attributes {RO, NS}, length
  assign posted_dw0     = {1'b0, 2'b10, 5'b00000, 8'd0, 2'b00, p_head.ro, p_head.ns, 2'b00,
                           {2'b00, p_head.dw_count}};
  assign posted_dw1     = {16'h0000, 8'h00, p_head.last_be, p_head.first_be};
  assign request_dw0    = {1'b0, 2'b00, 5'b00000, 8'd0, 2'b00, piece_ro, piece_ns, 2'b00,
                           {2'b00, piece_dwords}};
  assign request_dw1    = {16'h0000, generation, piece_tag, n_last_be, n_first_be};
  assign completion_dw0 = {1'b0, c_has_data, 1'b0, 5'b01010, 8'd0, 2'b00, c_ro, c_ns, 2'b00,
                           c_has_data ? {2'b00, c_dwords} : 10'd0};
  assign completion_dw1 = {16'h0000, cpl_status_code, 1'b0, c_byte_count};
  assign completion_dw2 = {c_requester, 1'b0, c_start[6:0]};

  always_comb begin
    if (pick_init) begin
      update_class  = init_count;
      update_header = (init_count == 2'd0) ? POSTED_HEADERS :
                      (init_count == 2'd1) ? NP_HEADERS : 8'd0;
      update_data   = (init_count == 2'd0) ? POSTED_DATA : 12'd0;
    end else if (pick_posted_update) begin
      update_class  = FC_POSTED;
      update_header = give_posted_header;
      update_data   = give_posted_data;
    end else begin
      update_class  = FC_NONPOSTED;
      update_header = give_np_header;
      update_data   = 12'd0;
    end
  end

  assign flow_word = {update_class, 2'b00, update_header, 8'd0, update_data};

  logic header_clk;

  clk_gate u_header_gate (
    .clk         (clk),
    .enable      (pick_any),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_word[0] <= '0;
      header_word[1] <= '0;
      header_word[2] <= '0;
      flow_flags     <= '0;
    end else begin
      flow_flags <= pick_init ? 2'b01 : 2'b00;
      if (pick_posted) begin
        header_word[0] <= posted_dw0;
        header_word[1] <= posted_dw1;
        header_word[2] <= p_head.addr;
      end else if (pick_request) begin
        header_word[0] <= request_dw0;
        header_word[1] <= request_dw1;
        header_word[2] <= {piece_addr[31:2], 2'b00};
      end else if (pick_completion) begin
        header_word[0] <= completion_dw0;
        header_word[1] <= completion_dw1;
        header_word[2] <= completion_dw2;
      end else begin
        header_word[0] <= flow_word;
        header_word[1] <= '0;
        header_word[2] <= '0;
      end
    end
  end

  // ==========================================================================
  // Packet state
  // ==========================================================================
  logic header_push;
  logic data_push;
  logic packet_done;

  assign header_push = (state == TX_HEADER) & tx_ready;
  assign data_push   = (state == TX_DATA) & tx_ready & rd_valid;
  assign packet_done = (header_push & (header_index == header_last) & ~with_data) |
                       (data_push & rd_last);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= TX_IDLE;
      kind         <= KIND_FLOW;
      header_index <= '0;
      header_last  <= '0;
      with_data    <= 1'b0;
      init_count   <= '0;
      init_sent    <= 1'b0;
      turn         <= '0;
    end else if (link_down) begin
      state        <= TX_IDLE;
      header_index <= '0;
      with_data    <= 1'b0;
      init_count   <= '0;
      init_sent    <= 1'b0;
    end else begin
      case (state)
        TX_IDLE: begin
          if (pick_any) begin
            state        <= TX_HEADER;
            header_index <= '0;
          end
          if (pick_init) begin
            kind        <= KIND_FLOW;
            header_last <= 2'd0;
            with_data   <= 1'b0;
            init_count  <= init_count + 2'd1;
            if (init_count == 2'd2) begin
              init_sent <= 1'b1;
            end
          end else if (pick_posted_update || pick_np_update) begin
            kind        <= KIND_FLOW;
            header_last <= 2'd0;
            with_data   <= 1'b0;
          end else if (pick_posted) begin
            kind        <= KIND_POSTED;
            header_last <= 2'd2;
            with_data   <= 1'b1;
            turn        <= 2'd1;
          end else if (pick_completion) begin
            kind        <= KIND_COMPLETION;
            header_last <= 2'd2;
            with_data   <= c_has_data;
            turn        <= 2'd2;
          end else if (pick_request) begin
            kind        <= KIND_REQUEST;
            header_last <= 2'd2;
            with_data   <= 1'b0;
            turn        <= 2'd0;
          end
        end

        TX_HEADER: begin
          if (header_push) begin
            header_index <= header_index + 2'd1;
            if (header_index == header_last) begin
              state <= with_data ? TX_DATA : TX_IDLE;
            end
          end
        end

        default: begin
          if (data_push && rd_last) begin
            state <= TX_IDLE;
          end
        end
      endcase
    end
  end

  // entry of the completion in flight, for the drained report
  logic [ENTRY_BITS-1:0] flight_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flight_entry <= '0;
    end else if (pick_completion) begin
      flight_entry <= c_entry;
    end
  end

  // ==========================================================================
  // Transmit FIFO words
  // ==========================================================================
  always_comb begin
    tx_word       = '0;
    tx_word.kind  = (kind == KIND_FLOW) ? LNK_KIND_FC : LNK_KIND_TLP;
    tx_word.flags = (kind == KIND_FLOW) ? flow_flags : 2'b00;
    if (state == TX_DATA) begin
      tx_word.eop  = rd_last;
      tx_word.data = {rd_data[7:0], rd_data[15:8], rd_data[23:16], rd_data[31:24]};
    end else begin
      tx_word.sop  = (header_index == 2'd0);
      tx_word.eop  = (header_index == header_last) & ~with_data;
      tx_word.data = header_word[header_index];
    end
  end

  assign tx_push  = header_push | data_push;
  assign rd_ready = (state == TX_DATA) & tx_ready;

  // ==========================================================================
  // Queue pops, bank reads and credit use
  // ==========================================================================
  assign p_pop        = pick_posted | drop_posted;
  assign c_pop        = c_taken | link_drop_c;
  assign piece_accept = pick_request;

  assign job_valid  = pick_posted | (pick_completion & c_has_data);
  assign job_posted = pick_posted;
  // The release of the previous slot is registered, so a posted write picked
  // in the cycle after it takes the slot after the tail.
  assign job_slot   = pick_posted ? {1'b0, pwd_tail + {3'd0, pwd_release}} : entry_slot(c_entry);
  assign job_dword  = pick_posted ? p_head.addr[8:2] : c_start[8:2];
  assign job_count  = pick_posted ? p_head.dw_count : c_dwords;

  // Credits are taken one cycle after the choice. A TLP holds the packet
  // state for at least three cycles, so no check sees them late.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      consume       <= 1'b0;
      consume_class <= '0;
      consume_data  <= '0;
    end else begin
      consume       <= pick_posted | pick_request | pick_completion;
      consume_class <= pick_posted ? FC_POSTED : (pick_request ? FC_NONPOSTED : FC_COMPLETION);
      consume_data  <= pick_posted ? p_need : (pick_completion ? c_data_need : 9'd0);
    end
  end

  // A cut packet is dropped whole, and its slot or entry is released here.
  logic cut_posted;
  logic cut_completion;

  assign cut_posted     = link_down & (state != TX_IDLE) & (kind == KIND_POSTED);
  assign cut_completion = link_down & (state != TX_IDLE) & (kind == KIND_COMPLETION);
  assign flush          = link_down;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pwd_release   <= 1'b0;
      discard_event <= 1'b0;
      drained_valid <= 1'b0;
      drained_entry <= '0;
    end else begin
      pwd_release   <= (packet_done & (kind == KIND_POSTED)) | cut_posted | drop_posted;
      discard_event <= cut_posted | drop_posted;
      drained_valid <= (packet_done & (kind == KIND_COMPLETION)) | cut_completion |
                       drop_completion | link_drop_c;
      drained_entry <= (drop_completion || link_drop_c) ? c_entry : flight_entry;
    end
  end

endmodule
