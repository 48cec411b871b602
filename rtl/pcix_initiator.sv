// ============================================================================
// pcix_initiator.sv
// PCI-X initiator with class queues and arbitration
// ============================================================================

module pcix_initiator
  import gorse_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // sampled bus, asserted = 1
  input  logic                      devsel_q,
  input  logic                      trdy_q,
  input  logic                      stop_q,
  input  logic                      target_idle,
  input  logic                      target_closing,

  // pins seen at this edge, active low
  input  logic                      frame_n_in,
  input  logic                      irdy_n_in,
  input  logic                      gnt_n_in,
  input  logic                      trdy_n_in,
  input  logic                      stop_n_in,

  // bus pins
  output logic                      frame_n_out,
  output logic                      frame_n_oe,
  output logic                      irdy_n_out,
  output logic                      irdy_n_oe,
  output logic                      req_n_out,
  output logic                      ad_drive,
  output logic [31:0]               ad_data,
  output logic                      cbe_drive,
  output logic [3:0]                cbe_data,
  output logic                      active,
  output logic                      writing,

  // core to PCI-X FIFOs
  input  logic                      c2p_pw_valid,
  input  c2p_pw_t                   c2p_pw,
  output logic                      c2p_pw_pop,
  input  logic                      c2p_pwd_valid,
  input  logic [31:0]               c2p_pwd,
  output logic                      c2p_pwd_pop,
  input  logic [5:0]                c2p_pwd_count,
  input  logic                      c2p_rd_valid,
  input  c2p_rd_t                   c2p_rd,
  output logic                      c2p_rd_pop,
  input  logic                      c2p_cpl_valid,
  // The byte count and lower address of a completion come from the record, and
  // an error message tells a sequence lost with the link by the record too.
  /* verilator lint_off UNUSEDSIGNAL */
  input  c2p_cpl_t                  c2p_cpl,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                      c2p_cpl_pop,
  input  logic                      c2p_cpld_valid,
  input  logic [31:0]               c2p_cpld,
  output logic                      c2p_cpld_pop,
  input  logic [5:0]                c2p_cpld_count,

  // configuration and core state
  input  logic                      master_enable,
  input  logic [2:0]                max_outstanding,
  input  logic [7:0]                bus_number,
  input  logic [4:0]                device_number,
  input  logic                      core_up,
  input  logic                      core_fall,

  // record of host sequences
  output logic [HS_BITS-1:0]        record_index,
  input  logic                      record_valid,
  input  logic                      record_discard,
  input  logic                      record_lost,
  input  logic [15:0]               record_requester,
  input  logic [4:0]                record_tag,
  input  logic [12:0]               record_count,
  input  logic [6:0]                record_lower,
  input  logic [HOST_SEQUENCES-1:0] record_owed,
  output logic                      record_update,
  output logic [12:0]               record_update_count,
  output logic [6:0]                record_update_lower,
  output logic                      record_retire,
  output logic [HS_BITS-1:0]        record_retire_index,
  output logic                      record_discard_set,
  output logic                      record_message_sent,

  // own tags
  input  logic [4:0]                free_tag,
  input  logic                      any_free,
  input  logic [5:0]                outstanding,
  output logic                      tag_allocate,
  output logic [4:0]                tag_allocate_tag,
  output logic [ENTRY_BITS-1:0]     tag_allocate_entry,
  output logic                      tag_allocate_orphan,

  // errors of own reads, to the core
  output logic                      hdr_push,
  output p2c_hdr_t                  hdr,
  input  logic                      hdr_ready,

  output logic                      set_received_master_abort,
  output logic                      set_received_target_abort,
  output logic                      set_completion_discarded
);

  localparam logic [1:0] CLASS_POSTED     = 2'd0;
  localparam logic [1:0] CLASS_READ       = 2'd1;
  localparam logic [1:0] CLASS_COMPLETION = 2'd2;

  localparam logic [1:0] OUTCOME_MOVED        = 2'd0;
  localparam logic [1:0] OUTCOME_SPLIT        = 2'd1;
  localparam logic [1:0] OUTCOME_TARGET_ABORT = 2'd2;
  localparam logic [1:0] OUTCOME_MASTER_ABORT = 2'd3;

  localparam logic [6:0] MESSAGE_COMPLETER_ERROR = 7'd0;
  localparam logic [6:0] MESSAGE_RESET_LOSS      = 7'd1;

  localparam logic [6:0] REQUEST_LEAD = 7'd4;   // words a block may lack when REQ# goes out

  typedef enum logic [2:0] {
    I_IDLE,
    I_ADDR,
    I_ATTR,
    I_TURN,
    I_DATA,
    I_END1,
    I_END2
  } state_t;

  typedef struct packed {
    logic [3:0]  command;
    logic [31:0] address;
    logic [31:0] attribute;
    logic [3:0]  attribute_cbe;
    logic        write;
    logic        single;
    logic [5:0]  phases;
    logic [7:0]  bytes;
    logic [1:0]  lead;
  } candidate_t;

  state_t     state;
  logic [1:0] txn_class;
  logic       in_flight;
  logic       finalize;
  logic [1:0] outcome;
  logic       outcome_open;
  logic [1:0] result;
  logic [5:0] done_next;
  logic       stale;

  assign in_flight = state != I_IDLE && state != I_END2;
  assign active    = state != I_IDLE;

  // ==========================================================================
  // Ordering and limits
  // ==========================================================================
  logic [5:0] posted_done;
  logic [5:0] most_limit;

  function automatic logic stamp_passed(input logic [5:0] done, input logic [5:0] stamp);
    return 6'(done - stamp) < 6'd32;
  endfunction

  always_comb begin
    unique case (max_outstanding)
      3'd0:    most_limit = 6'd1;
      3'd1:    most_limit = 6'd2;
      3'd2:    most_limit = 6'd3;
      3'd3:    most_limit = 6'd4;
      3'd4:    most_limit = 6'd8;
      3'd5:    most_limit = 6'd12;
      3'd6:    most_limit = 6'd16;
      default: most_limit = 6'd32;
    endcase
  end

  // ==========================================================================
  // Data prefetch
  // ==========================================================================
  logic        posted_consume;
  logic [31:0] posted_word;
  logic        posted_word_valid;
  logic        posted_any_word;
  logic [6:0]  posted_available;
  logic        completion_consume;
  logic [31:0] completion_word;
  logic        completion_word_valid;
  logic        completion_any_word;
  logic [6:0]  completion_available;
  logic [1:0]  view_index;

  pcix_front u_posted_front (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flush      (!core_up),
    .fifo_valid (c2p_pwd_valid),
    .fifo_data  (c2p_pwd),
    .fifo_count (c2p_pwd_count),
    .fifo_pop   (c2p_pwd_pop),
    .consume    (posted_consume),
    .index      (view_index),
    .word       (posted_word),
    .word_valid (posted_word_valid),
    .any_word   (posted_any_word),
    .available  (posted_available)
  );

  pcix_front u_completion_front (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flush      (!core_up),
    .fifo_valid (c2p_cpld_valid),
    .fifo_data  (c2p_cpld),
    .fifo_count (c2p_cpld_count),
    .fifo_pop   (c2p_cpld_pop),
    .consume    (completion_consume),
    .index      (view_index),
    .word       (completion_word),
    .word_valid (completion_word_valid),
    .any_word   (completion_any_word),
    .available  (completion_available)
  );

  // ==========================================================================
  // Posted write in hand
  // ==========================================================================
  logic        posted_active;
  logic        posted_discard;
  logic        posted_block;
  logic [31:0] posted_address;
  logic [9:0]  posted_bytes;
  logic [7:0]  posted_words;
  logic        posted_first;
  logic [3:0]  posted_first_be;
  logic [3:0]  posted_last_be;
  logic        posted_ro;
  logic        posted_ns;

  logic        posted_load;
  logic        load_single;
  logic [3:0]  load_end_be;
  logic [1:0]  load_first_byte;
  logic [1:0]  load_last_byte;
  logic        load_contiguous;
  logic [9:0]  load_bytes;

  // The next header loads in the clock that retires the last block of a
  // write, so REQ# can stay out across the change of write.
  logic posted_finishing;

  assign posted_load = (!posted_active || posted_finishing) && c2p_pw_valid && core_up;
  assign c2p_pw_pop  = posted_load;

  assign load_single = c2p_pw.dw_count == 8'd1;
  assign load_end_be = load_single ? c2p_pw.first_be : c2p_pw.last_be;

  logic [3:0] load_first_be;

  assign load_first_be = c2p_pw.first_be;

  always_comb begin
    load_first_byte = 2'd0;
    for (int b = 3; b >= 0; b--) begin
      if (load_first_be[b]) begin
        load_first_byte = 2'(b);
      end
    end
    load_last_byte = 2'd0;
    for (int b = 0; b < 4; b++) begin
      if (load_end_be[b]) begin
        load_last_byte = 2'(b);
      end
    end
  end

  // Enables must be contiguous over the whole write for Memory Write Block.
  always_comb begin
    if (load_single) begin
      unique case (c2p_pw.first_be)
        4'b0001, 4'b0010, 4'b0100, 4'b1000,
        4'b0011, 4'b0110, 4'b1100,
        4'b0111, 4'b1110, 4'b1111: load_contiguous = 1'b1;
        default:                   load_contiguous = 1'b0;
      endcase
    end else begin
      load_contiguous = (c2p_pw.first_be == 4'b1000 || c2p_pw.first_be == 4'b1100 ||
                         c2p_pw.first_be == 4'b1110 || c2p_pw.first_be == 4'b1111) &&
                        (c2p_pw.last_be == 4'b0001 || c2p_pw.last_be == 4'b0011 ||
                         c2p_pw.last_be == 4'b0111 || c2p_pw.last_be == 4'b1111);
    end
  end

  assign load_bytes = {c2p_pw.dw_count, 2'b00} - 10'(load_first_byte) - 10'(2'd3 - load_last_byte);

  // ==========================================================================
  // Completion in hand
  // ==========================================================================
  logic                     completion_active;
  logic                     completion_discard;
  logic                     completion_owner;
  logic                     completion_error;
  logic                     completion_last;
  logic                     completion_ro;
  logic [HS_BITS-1:0]       completion_hs;
  logic [7:0]               completion_words;
  logic [5:0]               completion_stamp;

  logic                     completion_load;
  logic                     owed_any;
  logic [HS_BITS-1:0]       owed_index;

  assign completion_load = !completion_active && c2p_cpl_valid && core_up;
  assign c2p_cpl_pop     = completion_load;

  assign owed_any = |record_owed;

  always_comb begin
    owed_index = '0;
    for (int i = HOST_SEQUENCES - 1; i >= 0; i--) begin
      if (record_owed[i]) begin
        owed_index = HS_BITS'(i);
      end
    end
  end

  // ==========================================================================
  // Candidates, one per class
  // ==========================================================================
  candidate_t posted_candidate;
  candidate_t read_candidate;
  candidate_t completion_candidate;
  logic [2:0] eligible;

  // posted write
  logic [1:0] posted_lead;
  logic [7:0] posted_to_boundary;
  logic [7:0] posted_block_bytes;
  logic [5:0] posted_block_words;
  logic [5:0] posted_dword_room;
  logic [5:0] posted_dword_words;
  logic [5:0] posted_raw_words;
  logic [3:0] posted_first_enables;

  assign posted_lead        = posted_block ? posted_address[1:0] : 2'b00;
  assign posted_to_boundary = 8'd128 - {1'b0, posted_address[6:0]};
  assign posted_block_bytes = posted_bytes < 10'(posted_to_boundary) ? posted_bytes[7:0] : posted_to_boundary;
  assign posted_block_words = 6'((9'(posted_lead) + 9'(posted_block_bytes) + 9'd3) >> 2);
  assign posted_dword_room  = 6'd32 - {1'b0, posted_address[6:2]};
  assign posted_dword_words = posted_words < 8'(posted_dword_room) ? posted_words[5:0] : posted_dword_room;
  assign posted_raw_words   = posted_block ? posted_block_words : posted_dword_words;

  always_comb begin
    if (posted_first) begin
      posted_first_enables = posted_first_be;
    end else if (posted_words == 8'd1) begin
      posted_first_enables = posted_last_be;
    end else begin
      posted_first_enables = 4'hF;
    end
  end

  // A block of two data phases goes as two single-phase transactions, because
  // FRAME# cannot be placed in the second phase when the target waits.
  always_comb begin
    posted_candidate               = '0;
    posted_candidate.command       = posted_block ? CMD_MEM_WRITE_BLOCK : CMD_MEM_WRITE;
    posted_candidate.address       = posted_address;
    posted_candidate.write         = 1'b1;
    posted_candidate.phases        = posted_raw_words == 6'd2 ? 6'd1 : posted_raw_words;
    posted_candidate.single        = posted_candidate.phases == 6'd1;
    posted_candidate.lead          = posted_lead;
    if (!posted_block) begin
      posted_candidate.bytes = {posted_candidate.phases, 2'b00};
    end else if (posted_raw_words == 6'd2) begin
      posted_candidate.bytes = 8'd4 - 8'(posted_lead);
    end else begin
      posted_candidate.bytes = posted_block_bytes;
    end
    posted_candidate.attribute     = {1'b0, posted_ns, posted_ro, 5'd0,
                                      bus_number, device_number, 3'd0, posted_candidate.bytes};
    posted_candidate.attribute_cbe = posted_block ? 4'b0000 : ~posted_first_enables;
  end

  assign eligible[CLASS_POSTED] = posted_active && !posted_discard && master_enable && core_up &&
                                  7'(posted_candidate.phases) <= posted_available;

  // REQ# stays out while the next block is a few words short, so the bus is
  // not handed away for the clock or two its last words take to arrive.
  logic posted_due;

  assign posted_due = posted_active && !posted_discard && master_enable && core_up &&
                      7'(posted_candidate.phases) <= posted_available + REQUEST_LEAD;

  // device read
  logic [11:0] read_count;
  logic        pending_valid;

  assign read_count = c2p_rd.dword ? 12'd4 : {2'b00, c2p_rd.byte_count};

  always_comb begin
    read_candidate               = '0;
    read_candidate.command       = c2p_rd.dword ? CMD_MEM_READ_DWORD : CMD_MEM_READ_BLOCK;
    read_candidate.address       = c2p_rd.dword ? {c2p_rd.addr[31:2], 2'b00} : c2p_rd.addr;
    read_candidate.single        = c2p_rd.dword || 12'(c2p_rd.addr[1:0]) + read_count <= 12'd4;
    read_candidate.attribute     = {1'b0, c2p_rd.ns, c2p_rd.ro, free_tag,
                                    bus_number, device_number, 3'd0, read_count[7:0]};
    read_candidate.attribute_cbe = c2p_rd.dword ? ~c2p_rd.be : read_count[11:8];
  end

  assign eligible[CLASS_READ] = c2p_rd_valid && master_enable && core_up && !pending_valid &&
                                stamp_passed(posted_done, c2p_rd.pw_stamp) &&
                                outstanding < most_limit && any_free;

  // split completion or error message
  logic       message;
  logic [6:0] message_index;
  logic [7:0] completion_to_boundary;
  logic [7:0] completion_block_bytes;
  logic [5:0] completion_raw_words;
  logic [5:0] completion_phases;

  assign message       = owed_any || completion_error;
  assign message_index = owed_any || record_lost ? MESSAGE_RESET_LOSS : MESSAGE_COMPLETER_ERROR;

  assign completion_to_boundary = 8'd128 - {1'b0, record_lower};
  assign completion_block_bytes = record_count < 13'(completion_to_boundary) ? record_count[7:0]
                                                                               : completion_to_boundary;
  assign completion_raw_words   = 6'((9'(record_lower[1:0]) + 9'(completion_block_bytes) + 9'd3) >> 2);
  assign completion_phases      = message || completion_raw_words == 6'd2 ? 6'd1 : completion_raw_words;

  always_comb begin
    completion_candidate         = '0;
    completion_candidate.command = CMD_SPLIT_COMPL;
    completion_candidate.address = {3'b000, record_tag, record_requester, 1'b0,
                                    message ? 7'd0 : record_lower};
    completion_candidate.write   = 1'b1;
    completion_candidate.phases  = completion_phases;
    completion_candidate.single  = completion_phases == 6'd1;
    completion_candidate.lead    = message ? 2'b00 : record_lower[1:0];
    if (message) begin
      completion_candidate.bytes = 8'd4;
    end else if (completion_raw_words == 6'd2) begin
      completion_candidate.bytes = 8'd4 - 8'(record_lower[1:0]);
    end else begin
      completion_candidate.bytes = completion_block_bytes;
    end
    completion_candidate.attribute     = {1'b0, message, message, 5'd0, bus_number, device_number, 3'd0,
                                          message ? 8'd4 : record_count[7:0]};
    completion_candidate.attribute_cbe = message ? 4'b0000 : record_count[11:8];
  end

  assign eligible[CLASS_COMPLETION] = owed_any ||
                                      (completion_active && !completion_discard && core_up &&
                                       record_valid && !record_discard &&
                                       (completion_ro || stamp_passed(posted_done, completion_stamp)) &&
                                       (completion_error || 7'(completion_phases) <= completion_available));

  logic completion_due;

  assign completion_due = completion_active && !completion_discard && core_up && record_valid && !record_discard &&
                          (completion_ro || stamp_passed(posted_done, completion_stamp)) &&
                          7'(completion_phases) <= completion_available + REQUEST_LEAD;

  // ==========================================================================
  // Round robin between classes
  // ==========================================================================
  // In the clock after a transaction the finished class is left out, because
  // its own registers take the outcome at the end of that clock.
  logic [1:0] last_class;
  logic [1:0] chosen_class;
  logic [2:0] ready;
  logic       any_eligible;
  logic       start;
  candidate_t chosen;

  assign any_eligible = |eligible;

  always_comb begin
    ready = eligible;
    if (state == I_END1) begin
      ready[txn_class] = 1'b0;
    end
  end

  always_comb begin
    chosen_class = last_class;
    unique case (last_class)
      CLASS_POSTED: begin
        if (ready[CLASS_READ]) begin
          chosen_class = CLASS_READ;
        end else if (ready[CLASS_COMPLETION]) begin
          chosen_class = CLASS_COMPLETION;
        end else begin
          chosen_class = CLASS_POSTED;
        end
      end
      CLASS_READ: begin
        if (ready[CLASS_COMPLETION]) begin
          chosen_class = CLASS_COMPLETION;
        end else if (ready[CLASS_POSTED]) begin
          chosen_class = CLASS_POSTED;
        end else begin
          chosen_class = CLASS_READ;
        end
      end
      default: begin
        if (ready[CLASS_POSTED]) begin
          chosen_class = CLASS_POSTED;
        end else if (ready[CLASS_READ]) begin
          chosen_class = CLASS_READ;
        end else begin
          chosen_class = CLASS_COMPLETION;
        end
      end
    endcase

    unique case (chosen_class)
      CLASS_POSTED: chosen = posted_candidate;
      CLASS_READ:   chosen = read_candidate;
      default:      chosen = completion_candidate;
    endcase
  end

  // Start at the edge that sees GNT# and an idle bus, so FRAME# follows in the
  // next clock. FRAME# and IRDY# come from the pins only while another agent
  // owns them, which keeps the bridge's own outputs out of this path.
  logic bus_free;
  logic may_start;

  assign bus_free  = (frame_n_oe ? frame_n_out : frame_n_in) && (irdy_n_oe ? irdy_n_out : irdy_n_in);
  assign may_start = (state == I_IDLE || state == I_END1 || state == I_END2) && (target_idle || target_closing) &&
                     |ready;
  assign start     = may_start && !gnt_n_in && bus_free;

  // ==========================================================================
  // Transaction registers
  // ==========================================================================
  logic                  txn_write;
  logic                  txn_single;
  logic                  txn_message;
  logic                  txn_internal;
  logic                  txn_block;
  logic [5:0]            txn_phases;
  logic [7:0]            txn_bytes;
  logic [1:0]            txn_lead;
  logic [6:0]            txn_attribute_high;
  logic [7:0]            txn_attribute_low;
  logic [3:0]            txn_attribute_cbe;
  logic [ENTRY_BITS-1:0] txn_entry;
  logic [HS_BITS-1:0]    txn_hs;
  logic [6:0]            txn_message_index;
  logic [2:0]            txn_clock;
  logic [5:0]            txn_drive;
  logic [5:0]            txn_done;
  logic                  txn_started;
  logic                  txn_responded;
  logic                  irdy_before;

  assign record_index        = in_flight && txn_class == CLASS_COMPLETION ? txn_hs
                                                                          : (owed_any ? owed_index : completion_hs);
  assign record_retire_index = finalize ? txn_hs : completion_hs;

  // ==========================================================================
  // Response decode (sample of the previous clock)
  // ==========================================================================
  logic any_response;
  logic transfer;
  logic is_retry;
  logic is_split;
  logic is_abort;
  logic is_master_abort;
  logic data_on_read;
  logic started_next;
  logic write_complete;
  logic single_end;
  logic response_end;
  logic ending;
  logic [1:0] ending_outcome;

  assign any_response    = devsel_q || trdy_q || stop_q;
  assign transfer        = txn_write && devsel_q && trdy_q && irdy_before;
  assign is_retry        = devsel_q && !trdy_q && stop_q;
  assign is_split        = !devsel_q && trdy_q && !stop_q;
  assign is_abort        = !devsel_q && !trdy_q && stop_q;
  assign is_master_abort = !txn_responded && !any_response && txn_clock == 3'd6;
  assign data_on_read    = !txn_write && devsel_q && trdy_q;
  assign done_next       = txn_done + 6'(transfer);
  assign started_next    = txn_started || transfer;
  assign write_complete  = txn_write && started_next && txn_drive == txn_phases - 6'd1;

  // The only data phase of a one-phase transaction is taken from the pins,
  // so that IRDY# is deasserted in the clock after it. A wait state is the
  // one response without TRDY# or STOP#.
  assign single_end = txn_single && !(trdy_n_in && stop_n_in);

  assign response_end = is_retry || is_split || is_abort || is_master_abort || data_on_read ||
                        (transfer && stop_q);
  assign ending       = response_end || write_complete || single_end;

  always_comb begin
    if (is_master_abort) begin
      ending_outcome = OUTCOME_MASTER_ABORT;
    end else if (is_abort || data_on_read || (is_split && txn_write)) begin
      ending_outcome = OUTCOME_TARGET_ABORT;
    end else if (is_split) begin
      ending_outcome = OUTCOME_SPLIT;
    end else begin
      ending_outcome = OUTCOME_MOVED;
    end
  end

  // ==========================================================================
  // Word on the bus
  // ==========================================================================
  // Until the first data phase is seen the first two words alternate, so a
  // target that waits an even number of clocks takes them in order.
  logic [5:0]  next_index;
  logic [31:0] next_word;
  logic [3:0]  next_enables;
  logic [5:0]  view_distance;

  always_comb begin
    if (state == I_ATTR || state == I_TURN) begin
      next_index = 6'd0;
    end else if (!started_next) begin
      next_index = (txn_single || txn_drive != 6'd0) ? 6'd0 : 6'd1;
    end else begin
      next_index = txn_drive + 6'd1;
    end
    view_distance = next_index - txn_done;
    view_index    = view_distance > 6'd2 ? 2'd2 : view_distance[1:0];
  end

  // Words the cleared FIFO no longer holds go out as zeros.
  always_comb begin
    if (txn_message) begin
      next_word = {4'h0, 4'h2, 1'b0, txn_message_index, 16'h0000};
    end else if (txn_class == CLASS_POSTED) begin
      next_word = posted_word_valid ? posted_word : 32'd0;
    end else begin
      next_word = completion_word_valid ? completion_word : 32'd0;
    end
  end

  always_comb begin
    next_enables = 4'hF;
    if (txn_class == CLASS_POSTED && !txn_block) begin
      if (posted_first && next_index == 6'd0) begin
        next_enables = posted_first_be;
      end else if (posted_words - 8'(next_index) == 8'd1) begin
        next_enables = posted_last_be;
      end
    end
  end

  // ==========================================================================
  // Bus sequence
  // ==========================================================================
  state_t next_state;
  logic   frame_assert;
  logic   irdy_assert;
  logic   irdy_hold;
  logic   frame_now;
  logic   irdy_now;
  logic   req_assert;

  assign frame_now = frame_n_oe && !frame_n_out;
  assign irdy_now  = irdy_n_oe && !irdy_n_out;

  always_comb begin
    next_state   = state;
    frame_assert = 1'b0;
    irdy_assert  = 1'b0;
    irdy_hold    = 1'b0;
    ad_drive     = 1'b0;
    ad_data      = 32'd0;
    cbe_drive    = 1'b0;
    cbe_data     = 4'hF;

    unique case (state)
      // IRDY# stays released in the address phase, which is the turnaround
      // clock for the agent that drove it last.
      I_IDLE, I_END1, I_END2: begin
        next_state = state == I_END1 ? I_END2 : I_IDLE;
        if (start) begin
          next_state   = I_ADDR;
          frame_assert = 1'b1;
          ad_drive     = 1'b1;
          ad_data      = chosen.address;
          cbe_drive    = 1'b1;
          cbe_data     = chosen.command;
        end
      end

      I_ADDR: begin
        next_state   = I_ATTR;
        frame_assert = 1'b1;
        irdy_hold    = 1'b1;
        ad_drive     = 1'b1;
        ad_data      = {1'b0, txn_attribute_high, bus_number, device_number, 3'd0, txn_attribute_low};
        cbe_drive    = 1'b1;
        cbe_data     = txn_attribute_cbe;
      end

      I_ATTR, I_TURN: begin
        if (state == I_ATTR) begin
          next_state = I_TURN;
        end else begin
          next_state = I_DATA;
        end
        frame_assert = state == I_ATTR || !txn_single;
        irdy_hold    = 1'b1;
        irdy_assert  = state == I_TURN;
        ad_drive     = txn_write;
        ad_data      = next_word;
        cbe_drive    = 1'b1;
        cbe_data     = txn_write ? ~next_enables : 4'hF;
      end

      I_DATA: begin
        if (ending) begin
          next_state = I_END1;
        end else begin
          frame_assert = frame_now && !(txn_write && started_next && next_index == txn_phases - 6'd1);
          irdy_assert  = 1'b1;
          ad_drive     = txn_write;
          ad_data      = next_word;
          cbe_drive    = 1'b1;
          cbe_data     = txn_write ? ~next_enables : 4'hF;
        end
      end

      default: begin
        next_state = I_IDLE;
      end
    endcase

    if (state == I_IDLE || state == I_END2) begin
      req_assert = any_eligible || posted_due || completion_due;
    end else begin
      req_assert = !req_n_out;
    end
  end

  assign finalize = state == I_END1;
  assign writing  = txn_write && (state == I_TURN || state == I_DATA);

  // Each control is driven high for one clock after it was last asserted,
  // then released.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_n_out <= 1'b1;
      frame_n_oe  <= 1'b0;
      irdy_n_out  <= 1'b1;
      irdy_n_oe   <= 1'b0;
      req_n_out   <= 1'b1;
      irdy_before <= 1'b0;
    end else begin
      frame_n_out <= !frame_assert;
      frame_n_oe  <= frame_assert || frame_now;
      irdy_n_out  <= !irdy_assert;
      irdy_n_oe   <= irdy_assert || irdy_hold || irdy_now;
      req_n_out   <= !req_assert;
      irdy_before <= irdy_now;
    end
  end

  // Fields fixed for the whole transaction, loaded at its start
  logic start_clk;

  clk_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      txn_write          <= 1'b0;
      txn_single         <= 1'b0;
      txn_message        <= 1'b0;
      txn_internal       <= 1'b0;
      txn_block          <= 1'b0;
      txn_phases         <= 6'd0;
      txn_bytes          <= 8'd0;
      txn_lead           <= 2'd0;
      txn_attribute_high <= 7'd0;
      txn_attribute_low  <= 8'd0;
      txn_attribute_cbe  <= 4'd0;
      txn_entry          <= '0;
      txn_hs             <= '0;
      txn_message_index  <= 7'd0;
    end else begin
      txn_write          <= chosen.write;
      txn_single         <= chosen.single;
      txn_message        <= chosen_class == CLASS_COMPLETION && message;
      txn_internal       <= owed_any;
      txn_block          <= posted_block;
      txn_phases         <= chosen.phases;
      txn_bytes          <= chosen.bytes;
      txn_lead           <= chosen.lead;
      txn_attribute_high <= chosen.attribute[30:24];
      txn_attribute_low  <= chosen.attribute[7:0];
      txn_attribute_cbe  <= chosen.attribute_cbe;
      txn_entry          <= c2p_rd.entry;
      txn_hs             <= owed_any ? owed_index : completion_hs;
      txn_message_index  <= message_index;
    end
  end

  // Progress of the transaction
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= I_IDLE;
      last_class    <= CLASS_COMPLETION;
      txn_class     <= CLASS_POSTED;
      txn_clock     <= 3'd0;
      txn_drive     <= 6'd0;
      txn_done      <= 6'd0;
      txn_started   <= 1'b0;
      txn_responded <= 1'b0;
      outcome       <= OUTCOME_MOVED;
      outcome_open  <= 1'b0;
      stale         <= 1'b0;
    end else begin
      state <= next_state;

      if (start) begin
        last_class    <= chosen_class;
        txn_class     <= chosen_class;
        txn_clock     <= 3'd0;
        txn_drive     <= 6'd0;
        txn_done      <= 6'd0;
        txn_started   <= 1'b0;
        txn_responded <= 1'b0;
        outcome       <= OUTCOME_MOVED;
        outcome_open  <= 1'b0;
        stale         <= 1'b0;
      end else begin
        if (txn_clock != 3'd7) begin
          txn_clock <= txn_clock + 3'd1;
        end
        if (core_fall && in_flight) begin
          stale <= 1'b1;
        end
        if (state == I_DATA) begin
          txn_done      <= done_next;
          txn_started   <= started_next;
          txn_responded <= txn_responded || any_response;
          txn_drive     <= next_index;
          if (ending) begin
            outcome      <= ending_outcome;
            outcome_open <= !response_end;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Completion of a transaction
  // ==========================================================================
  logic [7:0]  moved_bytes;
  logic [7:0]  posted_words_left;
  logic [7:0]  completion_words_left;
  logic        aborted;
  logic        message_done;

  // A transaction that ended on its last intended data phase takes its
  // outcome from the response to that phase, sampled in I_END1.
  assign result                = outcome_open ? ending_outcome : outcome;
  assign aborted               = result == OUTCOME_TARGET_ABORT || result == OUTCOME_MASTER_ABORT;
  assign posted_words_left     = posted_words - 8'(done_next);
  assign posted_finishing      = finalize && txn_class == CLASS_POSTED && !stale && posted_words_left == 8'd0;
  assign completion_words_left = completion_words - 8'(done_next);
  assign message_done          = aborted || done_next != 6'd0;

  always_comb begin
    if (done_next == txn_phases) begin
      moved_bytes = txn_bytes;
    end else if (done_next == 6'd0) begin
      moved_bytes = 8'd0;
    end else begin
      moved_bytes = {done_next, 2'b00} - 8'(txn_lead);
    end
  end

  assign set_received_master_abort = finalize && result == OUTCOME_MASTER_ABORT;
  assign set_received_target_abort = finalize && result == OUTCOME_TARGET_ABORT;
  assign set_completion_discarded  = finalize && aborted && txn_class == CLASS_COMPLETION;

  assign record_update_count = record_count - 13'(moved_bytes);
  assign record_update_lower = record_lower + 7'(moved_bytes);

  // Discarding consumes one word a clock of a write or piece that will not go.
  logic read_dropped;
  logic posted_discard_step;
  logic completion_discard_step;
  logic completion_discard_end;

  assign posted_discard_step     = posted_active && posted_discard && posted_words != 8'd0 && posted_any_word;
  assign completion_discard_step = completion_active && completion_discard && completion_words != 8'd0 &&
                                   completion_any_word;
  assign completion_discard_end  = completion_active && completion_discard &&
                                   (completion_words == 8'd0 ||
                                    (completion_discard_step && completion_words == 8'd1));

  always_comb begin
    posted_consume      = posted_discard_step;
    completion_consume  = completion_discard_step;
    record_update       = 1'b0;
    record_retire       = 1'b0;
    record_discard_set  = 1'b0;
    record_message_sent = 1'b0;
    tag_allocate        = 1'b0;
    c2p_rd_pop          = read_dropped;

    if ((state == I_DATA || finalize) && transfer && !txn_message) begin
      if (txn_class == CLASS_POSTED) begin
        posted_consume = 1'b1;
      end else begin
        completion_consume = 1'b1;
      end
    end

    if (finalize) begin
      unique case (txn_class)
        CLASS_COMPLETION: begin
          if (txn_message) begin
            record_message_sent = message_done;
          end else if (!stale) begin
            record_update      = !aborted;
            record_discard_set = aborted;
            record_retire      = completion_words_left == 8'd0 && completion_last;
          end
        end
        CLASS_READ: begin
          tag_allocate = result == OUTCOME_SPLIT;
          c2p_rd_pop   = result != OUTCOME_MOVED && !stale;
        end
        default: begin
        end
      endcase
    end else if (completion_discard_end) begin
      record_retire = completion_owner && (completion_last || completion_error);
    end
  end

  // The attribute phase carried the tag.
  assign tag_allocate_tag    = txn_attribute_high[4:0];
  assign tag_allocate_entry  = txn_entry;
  assign tag_allocate_orphan = stale || !core_up;

  // ==========================================================================
  // Work registers
  // ==========================================================================
  // Header fields that stay as loaded
  logic posted_load_clk;
  logic completion_load_clk;

  clk_gate u_posted_load_gate (
    .clk         (clk),
    .enable      (posted_load),
    .test_enable (scan_en),
    .gated_clk   (posted_load_clk)
  );

  clk_gate u_completion_load_gate (
    .clk         (clk),
    .enable      (completion_load),
    .test_enable (scan_en),
    .gated_clk   (completion_load_clk)
  );

  always_ff @(posedge posted_load_clk or negedge rst_n) begin
    if (!rst_n) begin
      posted_block    <= 1'b0;
      posted_first_be <= 4'd0;
      posted_last_be  <= 4'd0;
      posted_ro       <= 1'b0;
      posted_ns       <= 1'b0;
    end else begin
      posted_block    <= load_contiguous;
      posted_first_be <= c2p_pw.first_be;
      posted_last_be  <= c2p_pw.last_be;
      posted_ro       <= c2p_pw.ro;
      posted_ns       <= c2p_pw.ns;
    end
  end

  always_ff @(posedge completion_load_clk or negedge rst_n) begin
    if (!rst_n) begin
      completion_error <= 1'b0;
      completion_last  <= 1'b0;
      completion_ro    <= 1'b0;
      completion_hs    <= '0;
      completion_stamp <= 6'd0;
    end else begin
      completion_error <= c2p_cpl.error;
      completion_last  <= c2p_cpl.last;
      completion_ro    <= c2p_cpl.ro;
      completion_hs    <= c2p_cpl.hs;
      completion_stamp <= c2p_cpl.pw_stamp;
    end
  end

  // Header progress
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      posted_active   <= 1'b0;
      posted_discard  <= 1'b0;
      posted_address  <= 32'd0;
      posted_bytes    <= 10'd0;
      posted_words    <= 8'd0;
      posted_first    <= 1'b0;
    end else if (!core_up && !(in_flight && txn_class == CLASS_POSTED)) begin
      posted_active  <= 1'b0;
      posted_discard <= 1'b0;
    end else if (posted_load) begin
      posted_active   <= 1'b1;
      posted_discard  <= 1'b0;
      posted_address  <= load_contiguous ? {c2p_pw.addr[31:2], load_first_byte} : {c2p_pw.addr[31:2], 2'b00};
      posted_bytes    <= load_bytes;
      posted_words    <= c2p_pw.dw_count;
      posted_first    <= 1'b1;
    end else if (finalize && txn_class == CLASS_POSTED) begin
      if (stale) begin
        posted_active  <= 1'b0;
        posted_discard <= 1'b0;
      end else begin
        posted_address <= posted_address + 32'(moved_bytes);
        posted_bytes   <= posted_bytes - 10'(moved_bytes);
        posted_words   <= posted_words_left;
        posted_first   <= posted_first && done_next == 6'd0;
        if (posted_words_left == 8'd0) begin
          posted_active  <= 1'b0;
          posted_discard <= 1'b0;
        end else if (aborted) begin
          posted_discard <= 1'b1;
        end
      end
    end else if (posted_discard_step) begin
      posted_words <= posted_words - 8'd1;
      if (posted_words == 8'd1) begin
        posted_active  <= 1'b0;
        posted_discard <= 1'b0;
      end
    end else if (posted_active && !posted_discard && !master_enable && !in_flight) begin
      // With Bus Master Enable clear the write is dropped, as the core drops new ones.
      posted_discard <= 1'b1;
    end
  end

  // Posted writes completed. The count is held at zero while the core is
  // down, also while a write from before the reset is still on the bus,
  // because the core restarts pw_stamp from zero.
  logic posted_counted;

  assign posted_counted = posted_finishing || (posted_discard_step && posted_words == 8'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      posted_done <= 6'd0;
    end else if (!core_up) begin
      posted_done <= 6'd0;
    end else if (posted_counted) begin
      posted_done <= posted_done + 6'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      completion_active  <= 1'b0;
      completion_discard <= 1'b0;
      completion_owner   <= 1'b0;
      completion_words   <= 8'd0;
    end else if (!core_up && !(in_flight && txn_class == CLASS_COMPLETION && !txn_internal)) begin
      completion_active  <= 1'b0;
      completion_discard <= 1'b0;
    end else if (completion_load) begin
      completion_active  <= 1'b1;
      completion_discard <= 1'b0;
      completion_owner   <= 1'b0;
      completion_words   <= c2p_cpl.error ? 8'd0 : c2p_cpl.dw_count;
    end else if (finalize && txn_class == CLASS_COMPLETION && !txn_internal) begin
      if (stale) begin
        completion_active  <= 1'b0;
        completion_discard <= 1'b0;
      end else if (txn_message) begin
        if (message_done) begin
          completion_active <= 1'b0;
        end
      end else begin
        completion_words <= completion_words_left;
        if (completion_words_left == 8'd0) begin
          completion_active <= 1'b0;
        end else if (aborted) begin
          completion_discard <= 1'b1;
          completion_owner   <= 1'b1;
        end
      end
    end else if (completion_discard_end) begin
      completion_active  <= 1'b0;
      completion_discard <= 1'b0;
    end else if (completion_discard_step) begin
      completion_words <= completion_words - 8'd1;
    end else if (completion_active && !completion_discard && !owed_any && !in_flight &&
                 (!record_valid || record_discard)) begin
      // Pieces of a sequence that is gone or was aborted on the bus are dropped.
      completion_discard <= 1'b1;
      completion_owner   <= record_valid;
    end
  end

  // ==========================================================================
  // Errors of own reads
  // ==========================================================================
  logic [ENTRY_BITS-1:0] pending_entry;
  logic [1:0]            pending_status;

  // Reads still queued when Bus Master Enable is cleared end as Unsupported Request.
  assign read_dropped = c2p_rd_valid && !master_enable && core_up && !pending_valid &&
                        !(in_flight && txn_class == CLASS_READ);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid  <= 1'b0;
      pending_entry  <= '0;
      pending_status <= 2'd0;
    end else if (!core_up) begin
      pending_valid <= 1'b0;
    end else if (finalize && txn_class == CLASS_READ && aborted && !stale) begin
      pending_valid  <= 1'b1;
      pending_entry  <= txn_entry;
      pending_status <= result == OUTCOME_MASTER_ABORT ? STATUS_UR : STATUS_CA;
    end else if (read_dropped) begin
      pending_valid  <= 1'b1;
      pending_entry  <= c2p_rd.entry;
      pending_status <= STATUS_UR;
    end else if (hdr_push) begin
      pending_valid <= 1'b0;
    end
  end

  assign hdr_push = pending_valid && target_idle && hdr_ready;

  always_comb begin
    hdr        = '0;
    hdr.kind   = P2C_SCERR;
    hdr.entry  = pending_entry;
    hdr.status = pending_status;
  end

endmodule
