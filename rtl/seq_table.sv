// ============================================================================
// seq_table.sv
// Sequence entries, read cutting, tag matching and drain order
// ============================================================================

module seq_table
  import gorse_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  link_down_in,
  input  logic                  pcix_down_in,
  input  logic                  bme_in,

  // host reads, from the downstream queue
  input  logic                  down_req_valid,
  input  logic [31:0]           down_req_addr,
  input  logic [12:0]           down_req_bytes,
  input  logic                  down_req_dword,
  input  logic [3:0]            down_req_be,
  input  logic [2:0]            down_req_hs,
  input  logic                  down_req_ro,
  input  logic                  down_req_ns,
  input  logic                  down_req_expired,
  output logic                  down_req_pop,
  output logic                  down_piece_valid,
  output logic [4:0]            down_piece_tag,
  output logic [31:0]           down_piece_addr,
  output logic [1:0]            down_piece_size_low,
  output logic [7:0]            down_piece_dwords,
  output logic                  down_piece_dword,
  output logic [3:0]            down_piece_be,
  output logic                  down_piece_ro,
  output logic                  down_piece_ns,
  input  logic                  down_piece_accept,

  // device reads, from the upstream queue
  input  logic                  up_req_valid,
  input  logic [31:0]           up_req_addr,
  input  logic [12:0]           up_req_bytes,
  input  logic                  up_req_dword,
  input  logic [3:0]            up_req_be,
  input  logic [23:0]           up_req_requester,
  input  logic                  up_req_ro,
  input  logic                  up_req_ns,
  input  logic                  up_req_ur,
  input  logic                  up_req_expired,
  output logic                  up_req_pop,
  output logic                  up_piece_valid,
  output logic [ENTRY_BITS-1:0] up_piece_entry,
  output logic [31:0]           up_piece_addr,
  output logic [9:0]            up_piece_bytes,
  output logic                  up_piece_dword,
  output logic [3:0]            up_piece_be,
  output logic                  up_piece_ro,
  output logic                  up_piece_ns,
  input  logic                  up_piece_accept,

  // completion lookup and link-side updates
  input  logic                  lookup_valid,
  input  logic [4:0]            lookup_tag,
  output logic                  lookup_hit,
  output logic [ENTRY_BITS-1:0] lookup_entry,
  output logic [6:0]            lookup_pointer,
  output logic [7:0]            lookup_pending,
  input  logic                  lnk_update_valid,
  input  logic [ENTRY_BITS-1:0] lnk_update_entry,
  input  logic [6:0]            lnk_update_pointer,
  input  logic [7:0]            lnk_update_pending,
  input  logic                  lnk_update_release,
  input  logic                  lnk_done_valid,
  input  logic [ENTRY_BITS-1:0] lnk_done_entry,
  input  logic                  lnk_done_fail,
  input  logic                  lnk_tag_return,

  // PCI-X-side updates
  input  logic [ENTRY_BITS-1:0] pcx_read_entry,
  output logic [6:0]            pcx_read_pointer,
  input  logic                  pcx_update_valid,
  input  logic [ENTRY_BITS-1:0] pcx_update_entry,
  input  logic [6:0]            pcx_update_pointer,
  input  logic                  pcx_done_valid,
  input  logic [ENTRY_BITS-1:0] pcx_done_entry,
  input  logic [1:0]            pcx_done_status,

  // completion queues: host-read pieces go up, device-read pieces go down
  output logic                  up_cpl_push,
  output logic [ENTRY_BITS-1:0] up_cpl_entry,
  output logic                  up_cpl_ro,
  input  logic                  up_cpl_full,
  output logic                  down_cpl_push,
  output logic [ENTRY_BITS-1:0] down_cpl_entry,
  output logic                  down_cpl_ro,
  input  logic                  down_cpl_full,

  // drain read port and drained reports
  input  logic                  host_drain_read,
  input  logic [ENTRY_BITS-1:0] host_drain_entry,
  output logic                  host_drain_ack,
  input  logic                  device_drain_read,
  input  logic [ENTRY_BITS-1:0] device_drain_entry,
  output logic                  device_drain_ack,
  output logic [23:0]           drain_requester,
  output logic [8:0]            drain_start,
  output logic [12:0]           drain_remaining,
  output logic [7:0]            drain_dwords,
  output logic                  drain_ro,
  output logic                  drain_ns,
  output logic [1:0]            drain_outcome,
  output logic                  drain_silent,
  output logic                  drain_more,
  input  logic                  host_drained_valid,
  input  logic [ENTRY_BITS-1:0] host_drained_entry,
  input  logic                  device_drained_valid,
  input  logic [ENTRY_BITS-1:0] device_drained_entry,

  output logic                  idle
);

  localparam int N          = OUTSTANDING;
  localparam int COUNT_BITS = $clog2(OUTSTANDING + 1);
  localparam int TAG_BITS   = $clog2(PCIE_TAGS);
  localparam int RESERVE    = RESERVED_ENTRIES;

  localparam int HOST   = 0;
  localparam int DEVICE = 1;

  // Local registered copies of the reset levels and bus mastering: they reach
  // every entry, and a cycle of delay changes no outcome.
  logic link_down;
  logic pcix_down;
  logic bme;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_down <= 1'b1;
      pcix_down <= 1'b1;
      bme       <= 1'b0;
    end else begin
      link_down <= link_down_in;
      pcix_down <= pcix_down_in;
      bme       <= bme_in;
    end
  end

  typedef enum logic [2:0] {
    ST_FREE,
    ST_WAIT,
    ST_DONE,
    ST_QUEUED,
    ST_DRAINED
  } entry_state_t;

  // Outcome of a piece, as drain_outcome reports it. UR and CA share the
  // codes of gorse_pkg's STATUS_UR and STATUS_CA. LOST marks a host read
  // ended by a link reset.
  localparam logic [1:0] OUT_OK   = 2'd0;
  localparam logic [1:0] OUT_UR   = 2'd1;
  localparam logic [1:0] OUT_CA   = 2'd2;
  localparam logic [1:0] OUT_LOST = 2'd3;

  // ==========================================================================
  // Entries
  // ==========================================================================
  // The owner field holds the requester ID and tag of a device read. A host
  // read keeps its count of DWORDs still owed in bits 23:16, its PCIe tag in
  // bits 12:8 and its host sequence in bits 2:0.
  entry_state_t          state     [N];
  logic [N-1:0]          head;
  logic [N-1:0]          more;
  logic [N-1:0]          linked;
  logic [N-1:0]          live;
  logic [N-1:0]          silent;
  logic [1:0]            outcome   [N];

  logic [N-1:0]          host;
  logic [23:0]           owner     [N];
  logic [8:0]            start     [N];
  logic [12:0]           remaining [N];
  logic [N-1:0]          ro;
  logic [N-1:0]          ns;
  logic [6:0]            pointer   [N];
  logic [ENTRY_BITS-1:0] next      [N];

  logic [N-1:0]          busy;
  logic [N-1:0]          ready;
  logic [N-1:0]          drained;
  logic [N-1:0]          failed;
  logic [N-1:0]          passing;

  for (genvar i = 0; i < N; i++) begin : gen_view
    assign busy[i]    = (state[i] != ST_FREE);
    assign ready[i]   = (state[i] == ST_DONE) & head[i];
    assign drained[i] = (state[i] == ST_DRAINED);
    assign failed[i]  = (outcome[i] != OUT_OK);
    assign passing[i] = silent[i] | failed[i];
  end

  // ==========================================================================
  // Free entries and tags
  // ==========================================================================
  logic [ENTRY_BITS-1:0] free_entry;
  logic [N-1:0]          free_select;
  logic                  free_any;
  logic [PCIE_TAGS-1:0]  tag_free;
  logic [TAG_BITS-1:0]   free_tag;
  logic                  tag_any;

  always_comb begin
    free_entry  = '0;
    free_select = '0;
    free_any    = 1'b0;
    for (int i = N - 1; i >= 0; i--) begin
      if (!busy[i]) begin
        free_entry     = ENTRY_BITS'(i);
        free_select    = '0;
        free_select[i] = 1'b1;
        free_any       = 1'b1;
      end
    end
  end

  always_comb begin
    free_tag = '0;
    tag_any  = 1'b0;
    for (int t = PCIE_TAGS - 1; t >= 0; t--) begin
      if (tag_free[t]) begin
        free_tag = TAG_BITS'(t);
        tag_any  = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Reserve
  // ==========================================================================
  // A direction may take an entry only while more entries stay free than
  // the other direction still lacks of its reserve. With the counts kept
  // equal to the busy entries, that is the test below.
  logic [COUNT_BITS-1:0] used       [2];
  logic [1:0]            frees      [2];
  logic [1:0]            alloc_new;
  logic [1:0]            reserve_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used[HOST]   <= '0;
      used[DEVICE] <= '0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        used[d] <= used[d] + COUNT_BITS'(alloc_new[d]) - COUNT_BITS'(frees[d]);
      end
    end
  end

  assign reserve_ok[HOST]   = free_any & ((used[DEVICE] >= COUNT_BITS'(RESERVE)) |
                                          (used[HOST] < COUNT_BITS'(N - RESERVE)));
  assign reserve_ok[DEVICE] = free_any & ((used[HOST] >= COUNT_BITS'(RESERVE)) |
                                          (used[DEVICE] < COUNT_BITS'(N - RESERVE)));

  // ==========================================================================
  // Read cutters
  // ==========================================================================
  // One cutter per direction takes the eligible head of its non-posted
  // class and cuts it at 512-byte boundaries, one entry per piece. A request
  // the other side cannot take becomes a single finished entry that carries
  // the error, or, when its requester has gone, is simply closed.
  typedef enum logic [1:0] {
    CUT_IDLE,
    CUT_CALC,
    CUT_SIZE,
    CUT_OFFER
  } cut_state_t;

  logic        req_valid     [2];
  logic [31:0] req_addr      [2];
  logic [12:0] req_bytes     [2];
  logic        req_ro        [2];
  logic        req_ns        [2];
  logic        req_pop       [2];
  logic        piece_accept  [2];
  logic [23:0] req_requester [2];
  logic        req_dword     [2];
  logic [3:0]  req_be        [2];

  assign req_valid[HOST]       = down_req_valid;
  assign req_addr[HOST]        = down_req_addr;
  assign req_bytes[HOST]       = down_req_bytes;
  assign req_ro[HOST]          = down_req_ro;
  assign req_ns[HOST]          = down_req_ns;
  assign req_requester[HOST]   = {21'd0, down_req_hs};
  assign req_dword[HOST]       = down_req_dword;
  assign req_be[HOST]          = down_req_be;
  assign piece_accept[HOST]    = down_piece_accept;

  assign req_valid[DEVICE]     = up_req_valid;
  assign req_addr[DEVICE]      = up_req_addr;
  assign req_bytes[DEVICE]     = up_req_bytes;
  assign req_ro[DEVICE]        = up_req_ro;
  assign req_ns[DEVICE]        = up_req_ns;
  assign req_requester[DEVICE] = up_req_requester;
  assign req_dword[DEVICE]     = up_req_dword;
  assign req_be[DEVICE]        = up_req_be;
  assign piece_accept[DEVICE]  = up_piece_accept;

  assign down_req_pop = req_pop[HOST];
  assign up_req_pop   = req_pop[DEVICE];

  // Fields of the request being cut are taken from the queue head once, so
  // the queue's read mux stays out of the allocation paths.
  logic        cut_ur;
  logic        cut_dword     [2];
  logic [3:0]  cut_be        [2];
  logic [23:0] cut_requester [2];
  logic        cut_ro        [2];
  logic        cut_ns        [2];
  logic        request_clk   [2];

  // outcome of an offered piece in each direction
  logic [1:0] quiet_close;
  logic [1:0] error_piece;
  logic [1:0] expired;

  // A request queued when its requester's side went down is closed whenever
  // it is cut, so a short reset cannot leave it to be served afterwards.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expired <= '0;
    end else begin
      expired[HOST]   <= down_req_expired;
      expired[DEVICE] <= up_req_expired;
    end
  end

  assign quiet_close[HOST]   = pcix_down | expired[HOST];
  assign error_piece[HOST]   = link_down & ~pcix_down;
  assign quiet_close[DEVICE] = link_down | expired[DEVICE];
  assign error_piece[DEVICE] = ~link_down & (pcix_down | ~bme | cut_ur);

  cut_state_t            cut_state   [2];
  logic [31:0]           cut_addr    [2];
  logic [12:0]           cut_left    [2];
  logic                  started     [2];
  logic [ENTRY_BITS-1:0] prev_entry  [2];
  logic [N-1:0]          prev_select [2];
  logic [9:0]            cut_bytes   [2];
  logic [8:0]            cut_end     [2];
  logic [7:0]            cut_dwords  [2];
  logic                  cut_last    [2];

  logic [1:0]            offering;
  logic [1:0]            close_fire;
  logic [1:0]            alloc_fire;
  logic                  alloc_error;
  logic [ENTRY_BITS-1:0] grant_entry;
  logic [N-1:0]          grant_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_ur <= 1'b0;
    end else if (cut_state[DEVICE] == CUT_IDLE && req_valid[DEVICE]) begin
      cut_ur <= up_req_ur;
    end
  end

  for (genvar d = 0; d < 2; d++) begin : gen_cutter
    logic [9:0]  room;
    logic        last_now;
    logic        request_load;
    logic        dword_q;
    logic [3:0]  be_q;
    logic [23:0] requester_q;
    logic        ro_q;
    logic        ns_q;

    // A piece runs to the 512-byte boundary or to the end of the request.
    assign room     = 10'd512 - {1'b0, cut_addr[d][8:0]};
    assign last_now = ({3'd0, room} >= cut_left[d]);

    assign request_load = (cut_state[d] == CUT_IDLE) & req_valid[d];

    clk_gate u_request_gate (
      .clk         (clk),
      .enable      (request_load),
      .test_enable (scan_en),
      .gated_clk   (request_clk[d])
    );

    always_ff @(posedge request_clk[d] or negedge rst_n) begin
      if (!rst_n) begin
        dword_q     <= 1'b0;
        be_q        <= '0;
        requester_q <= '0;
        ro_q        <= 1'b0;
        ns_q        <= 1'b0;
      end else begin
        dword_q     <= req_dword[d];
        be_q        <= req_be[d];
        requester_q <= req_requester[d];
        ro_q        <= req_ro[d];
        ns_q        <= req_ns[d];
      end
    end

    assign cut_dword[d]     = dword_q;
    assign cut_be[d]        = be_q;
    assign cut_requester[d] = requester_q;
    assign cut_ro[d]        = ro_q;
    assign cut_ns[d]        = ns_q;

    // A piece being allocated this cycle holds off the quiet close, which
    // then finds it as the previous piece.
    assign offering[d]   = (cut_state[d] == CUT_OFFER);
    assign close_fire[d] = offering[d] & quiet_close[d] & started[d] & ~alloc_fire[d];
    assign req_pop[d]    = (alloc_fire[d] & (alloc_error | cut_last[d])) |
                           (offering[d] & quiet_close[d] & ~alloc_fire[d]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cut_state[d]   <= CUT_IDLE;
        cut_addr[d]    <= '0;
        cut_left[d]    <= '0;
        started[d]     <= 1'b0;
        prev_entry[d]  <= '0;
        prev_select[d] <= '0;
        cut_bytes[d]   <= '0;
        cut_end[d]     <= '0;
        cut_dwords[d]  <= '0;
        cut_last[d]    <= 1'b0;
      end else begin
        case (cut_state[d])
          CUT_IDLE: begin
            if (req_valid[d]) begin
              cut_state[d] <= CUT_CALC;
              cut_addr[d]  <= req_addr[d];
              cut_left[d]  <= req_bytes[d];
              started[d]   <= 1'b0;
            end
          end

          CUT_CALC: begin
            cut_state[d] <= CUT_SIZE;
            cut_last[d]  <= last_now;
            cut_bytes[d] <= last_now ? cut_left[d][9:0] : room;
            cut_end[d]   <= last_now ? 9'(cut_addr[d][8:0] + cut_left[d][8:0] - 9'd1) : 9'd511;
          end

          CUT_SIZE: begin
            cut_state[d]  <= CUT_OFFER;
            cut_dwords[d] <= {1'b0, cut_end[d][8:2] - cut_addr[d][8:2]} + 8'd1;
          end

          // every piece after the first starts on a 512-byte boundary
          default: begin
            if (req_pop[d]) begin
              cut_state[d] <= CUT_IDLE;
            end else if (alloc_fire[d]) begin
              cut_state[d]   <= CUT_CALC;
              cut_addr[d]    <= {cut_addr[d][31:9] + 23'd1, 9'd0};
              cut_left[d]    <= cut_left[d] - {3'd0, cut_bytes[d]};
              started[d]     <= 1'b1;
              prev_entry[d]  <= grant_entry;
              prev_select[d] <= grant_select;
            end
          end
        endcase
      end
    end
  end

  // ==========================================================================
  // Grant and acceptance
  // ==========================================================================
  // A piece whose previous piece has drained and waits for it takes over
  // that entry, so a request never needs a second entry to make progress.
  // Otherwise it takes the lowest free entry within the reserve rule.
  //
  // The grant lasts one cycle. The consumer's take is registered, and the
  // entry is allocated in the cycle after, so the consumers' ready paths end
  // in one flip-flop. No new grant is worked out while one settles, which
  // keeps the registered free entry and tag clear of every earlier grant.
  logic [1:0]            reuse;
  logic [1:0]            able;
  logic [1:0]            grant;
  logic [1:0]            grant_next;
  logic                  settling;
  logic                  favor_device;
  logic                  grant_reuse;
  logic [TAG_BITS-1:0]   grant_tag;
  logic [ENTRY_BITS-1:0] pick_entry  [2];
  logic [N-1:0]          pick_select [2];
  logic [1:0]            accepted;
  logic                  accepted_error;

  for (genvar d = 0; d < 2; d++) begin : gen_candidate
    assign reuse[d]       = started[d] & ((drained & prev_select[d]) != '0);
    assign pick_entry[d]  = reuse[d] ? prev_entry[d] : free_entry;
    assign pick_select[d] = reuse[d] ? prev_select[d] : free_select;
  end

  assign able[HOST]   = offering[HOST] & ~quiet_close[HOST] & (reuse[HOST] | reserve_ok[HOST]) &
                        (error_piece[HOST] | tag_any);
  assign able[DEVICE] = offering[DEVICE] & ~quiet_close[DEVICE] & (reuse[DEVICE] | reserve_ok[DEVICE]);

  assign grant_next[HOST]   = able[HOST] & (~able[DEVICE] | ~favor_device);
  assign grant_next[DEVICE] = able[DEVICE] & (~able[HOST] | favor_device);
  assign settling           = (grant != 2'b00) | (accepted != 2'b00);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant        <= '0;
      grant_reuse  <= 1'b0;
      grant_entry  <= '0;
      grant_select <= '0;
      grant_tag    <= '0;
      favor_device <= 1'b0;
    end else if (settling) begin
      grant <= '0;
    end else begin
      grant        <= grant_next;
      grant_reuse  <= grant_next[DEVICE] ? reuse[DEVICE] : reuse[HOST];
      grant_entry  <= grant_next[DEVICE] ? pick_entry[DEVICE] : pick_entry[HOST];
      grant_select <= grant_next[DEVICE] ? pick_select[DEVICE] : pick_select[HOST];
      grant_tag    <= free_tag;
      if (able[HOST] && able[DEVICE]) begin
        favor_device <= ~favor_device;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted       <= '0;
      accepted_error <= 1'b0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        accepted[d] <= grant[d] & ~quiet_close[d] & (error_piece[d] | piece_accept[d]);
      end
      accepted_error <= grant[DEVICE] ? error_piece[DEVICE] : error_piece[HOST];
    end
  end

  assign alloc_fire  = accepted;
  assign alloc_error = accepted_error;

  // pieces offered to tlp_tx and core_pcix_tx
  assign down_piece_valid    = grant[HOST] & ~error_piece[HOST] & ~quiet_close[HOST];
  assign down_piece_tag      = 5'(grant_tag);
  assign down_piece_addr     = cut_addr[HOST];
  assign down_piece_size_low = cut_bytes[HOST][1:0];
  assign down_piece_dwords   = cut_dwords[HOST];
  assign down_piece_dword    = cut_dword[HOST];
  assign down_piece_be       = cut_be[HOST];
  assign down_piece_ro       = cut_ro[HOST];
  assign down_piece_ns       = cut_ns[HOST];

  assign up_piece_valid = grant[DEVICE] & ~error_piece[DEVICE] & ~quiet_close[DEVICE];
  assign up_piece_entry = grant_entry;
  assign up_piece_addr  = cut_addr[DEVICE];
  assign up_piece_bytes = cut_bytes[DEVICE];
  assign up_piece_dword = cut_dword[DEVICE];
  assign up_piece_be    = cut_be[DEVICE];
  assign up_piece_ro    = cut_ro[DEVICE];
  assign up_piece_ns    = cut_ns[DEVICE];

  // ==========================================================================
  // Allocation record
  // ==========================================================================
  logic                  alloc_valid;
  logic                  alloc_d;
  logic                  alloc_host;
  logic                  alloc_chained;
  logic                  alloc_reused;
  logic [ENTRY_BITS-1:0] alloc_prev;
  logic [N-1:0]          alloc_prev_select;
  logic [8:0]            alloc_start;
  logic [12:0]           alloc_left;
  logic                  alloc_more;
  logic [7:0]            alloc_owner_high;
  logic [15:0]           alloc_owner_low;
  logic                  alloc_ro;
  logic                  alloc_ns;

  assign alloc_valid       = alloc_fire[HOST] | alloc_fire[DEVICE];
  assign alloc_d           = alloc_fire[DEVICE];
  assign alloc_host        = ~alloc_d;
  assign alloc_chained     = alloc_valid & started[alloc_d] & ~grant_reuse;
  assign alloc_reused      = alloc_valid & grant_reuse;
  assign alloc_prev        = prev_entry[alloc_d];
  assign alloc_prev_select = prev_select[alloc_d];
  assign alloc_start       = cut_addr[alloc_d][8:0];
  assign alloc_left        = cut_left[alloc_d];
  assign alloc_more        = ~alloc_error & ~cut_last[alloc_d];
  assign alloc_ro          = cut_ro[alloc_d];
  assign alloc_ns          = cut_ns[alloc_d];

  assign alloc_owner_high = alloc_host ? cut_dwords[HOST] : cut_requester[DEVICE][23:16];
  assign alloc_owner_low  = alloc_host ? {3'd0, 5'(grant_tag), 5'd0, cut_requester[HOST][2:0]} :
                                         cut_requester[DEVICE][15:0];

  for (genvar d = 0; d < 2; d++) begin : gen_alloc_count
    assign alloc_new[d] = alloc_fire[d] & ~grant_reuse;
  end

  // ==========================================================================
  // Drained reports and chaining
  // ==========================================================================
  // A drained piece hands the drain turn to the next piece of its request.
  // If that piece has not been cut yet, the entry waits, drained, until the
  // cutter links it, reuses it or closes the request.
  logic                  drain_valid [2];
  logic [ENTRY_BITS-1:0] drain_entry [2];
  logic                  drain_link  [2];
  logic [ENTRY_BITS-1:0] drain_next  [2];
  logic                  drain_pass  [2];
  logic                  drain_wait  [2];
  logic                  drain_meets [2];

  assign drain_valid[0] = host_drained_valid;
  assign drain_entry[0] = host_drained_entry;
  assign drain_valid[1] = device_drained_valid;
  assign drain_entry[1] = device_drained_entry;

  for (genvar k = 0; k < 2; k++) begin : gen_drain_port
    assign drain_link[k]  = linked[drain_entry[k]];
    assign drain_next[k]  = next[drain_entry[k]];
    assign drain_pass[k]  = passing[drain_entry[k]];
    // a link or close of this very entry in the same cycle takes it over
    assign drain_meets[k] = (alloc_chained & (alloc_prev == drain_entry[k])) |
                            (close_fire[HOST] & (prev_entry[HOST] == drain_entry[k])) |
                            (close_fire[DEVICE] & (prev_entry[DEVICE] == drain_entry[k]));
    assign drain_wait[k]  = ~drain_link[k] & more[drain_entry[k]];
  end

  logic prev_draining;
  logic prev_pass;
  logic link_to_waiting;

  // frees per direction, for the counts above
  logic       drain_frees [2];
  logic [1:0] close_frees;

  for (genvar k = 0; k < 2; k++) begin : gen_drain_free
    assign drain_frees[k] = drain_valid[k] & ~drain_meets[k] & ~drain_wait[k];
  end

  for (genvar d = 0; d < 2; d++) begin : gen_close_free
    assign close_frees[d] = close_fire[d] &
                            (((drained & prev_select[d]) != '0) |
                             (drain_valid[0] & (drain_entry[0] == prev_entry[d])) |
                             (drain_valid[1] & (drain_entry[1] == prev_entry[d])));
  end

  assign frees[HOST]   = 2'(drain_frees[0]) + 2'(close_frees[HOST]) + {1'b0, link_to_waiting & alloc_host};
  assign frees[DEVICE] = 2'(drain_frees[1]) + 2'(close_frees[DEVICE]) + {1'b0, link_to_waiting & alloc_d};

  assign prev_draining   = (drain_valid[0] & (drain_entry[0] == alloc_prev)) |
                           (drain_valid[1] & (drain_entry[1] == alloc_prev));
  assign prev_pass       = ((passing & alloc_prev_select) != '0);
  assign link_to_waiting = alloc_chained & (((drained & alloc_prev_select) != '0) | prev_draining);

  // ==========================================================================
  // Per-entry events
  // ==========================================================================
  logic [N-1:0]          ev_alloc;
  logic [N-1:0]          ev_free;
  logic [N-1:0]          ev_set_head;
  logic [N-1:0]          ev_set_silent;
  logic [N-1:0]          ev_wait;
  logic [N-1:0]          ev_link;
  logic [N-1:0]          ev_close;
  logic [N-1:0]          ev_queue;
  logic [N-1:0]          ev_lnk_update;
  logic [N-1:0]          ev_lnk_done;
  logic [N-1:0]          ev_pcx_update;
  logic [N-1:0]          ev_pcx_done;

  logic [ENTRY_BITS-1:0] up_pick;
  logic [ENTRY_BITS-1:0] up_pick_next;
  logic                  up_pick_any;
  logic [ENTRY_BITS-1:0] down_pick;
  logic [ENTRY_BITS-1:0] down_pick_next;
  logic                  down_pick_any;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      ev_alloc[i]      = alloc_valid & grant_select[i];
      ev_free[i]       = link_to_waiting & alloc_prev_select[i];
      ev_set_head[i]   = ev_alloc[i] & (~alloc_chained | link_to_waiting);
      ev_set_silent[i] = ev_alloc[i] & (alloc_reused | link_to_waiting) & prev_pass;
      ev_wait[i]       = 1'b0;
      ev_link[i]       = alloc_chained & ~link_to_waiting & alloc_prev_select[i];
      ev_close[i]      = 1'b0;
      for (int d = 0; d < 2; d++) begin
        if (close_fire[d] && prev_select[d][i]) begin
          if (drained[i] || (drain_valid[0] && drain_entry[0] == ENTRY_BITS'(i)) ||
              (drain_valid[1] && drain_entry[1] == ENTRY_BITS'(i))) begin
            ev_free[i] = 1'b1;
          end else begin
            ev_close[i] = 1'b1;
          end
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (drain_valid[k] && !drain_meets[k]) begin
          if (drain_entry[k] == ENTRY_BITS'(i)) begin
            if (drain_wait[k]) begin
              ev_wait[i] = 1'b1;
            end else begin
              ev_free[i] = 1'b1;
            end
          end
          if (drain_link[k] && drain_next[k] == ENTRY_BITS'(i)) begin
            ev_set_head[i] = 1'b1;
            if (drain_pass[k]) begin
              ev_set_silent[i] = 1'b1;
            end
          end
        end
      end
      ev_queue[i]      = (up_cpl_push & (up_pick == ENTRY_BITS'(i))) |
                         (down_cpl_push & (down_pick == ENTRY_BITS'(i)));
      ev_lnk_update[i] = lnk_update_valid & (lnk_update_entry == ENTRY_BITS'(i));
      ev_lnk_done[i]   = lnk_done_valid & (lnk_done_entry == ENTRY_BITS'(i));
      ev_pcx_update[i] = pcx_update_valid & (pcx_update_entry == ENTRY_BITS'(i));
      ev_pcx_done[i]   = pcx_done_valid & (pcx_done_entry == ENTRY_BITS'(i));
    end
  end

  // ==========================================================================
  // Entry state
  // ==========================================================================
  // A host reset leaves host reads to drain to nowhere and ends pending
  // device reads with Unsupported Request. A link reset does the opposite:
  // device reads drain to nowhere and pending host reads end as lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head   <= '0;
      more   <= '0;
      linked <= '0;
      live   <= '0;
      silent <= '0;
      for (int i = 0; i < N; i++) begin
        state[i]   <= ST_FREE;
        outcome[i] <= OUT_OK;
      end
    end else begin
      for (int i = 0; i < N; i++) begin
        if (ev_free[i]) begin
          state[i]   <= ST_FREE;
          head[i]    <= 1'b0;
          more[i]    <= 1'b0;
          linked[i]  <= 1'b0;
          live[i]    <= 1'b0;
          silent[i]  <= 1'b0;
          outcome[i] <= OUT_OK;
        end else if (ev_alloc[i]) begin
          state[i]   <= alloc_error ? ST_DONE : ST_WAIT;
          head[i]    <= ev_set_head[i];
          more[i]    <= alloc_more;
          linked[i]  <= 1'b0;
          live[i]    <= alloc_host & ~alloc_error;
          silent[i]  <= ev_set_silent[i];
          outcome[i] <= alloc_error ? (alloc_host ? OUT_LOST : OUT_UR) : OUT_OK;
        end else if (busy[i]) begin
          if (ev_set_head[i]) begin
            head[i] <= 1'b1;
          end
          if (ev_set_silent[i] || (pcix_down && host[i]) || (link_down && !host[i])) begin
            silent[i] <= 1'b1;
          end
          if (ev_link[i]) begin
            linked[i] <= 1'b1;
          end
          if (ev_close[i]) begin
            more[i] <= 1'b0;
          end
          if ((ev_lnk_update[i] && lnk_update_release) || link_down) begin
            live[i] <= 1'b0;
          end

          case (state[i])
            ST_WAIT: begin
              if (link_down && host[i]) begin
                state[i]   <= ST_DONE;
                outcome[i] <= OUT_LOST;
              end else if (pcix_down && !host[i]) begin
                state[i]   <= ST_DONE;
                outcome[i] <= OUT_UR;
              end else if (ev_lnk_done[i]) begin
                state[i]   <= ST_DONE;
                outcome[i] <= lnk_done_fail ? OUT_CA : OUT_OK;
              end else if (ev_pcx_done[i]) begin
                state[i]   <= ST_DONE;
                outcome[i] <= pcx_done_status;
              end
            end

            ST_DONE: begin
              if (ev_queue[i]) begin
                state[i] <= ST_QUEUED;
              end
            end

            ST_QUEUED: begin
              if (ev_wait[i]) begin
                state[i] <= ST_DRAINED;
              end
            end

            default: begin
            end
          endcase
        end
      end
    end
  end

  // ==========================================================================
  // Entry fields
  // ==========================================================================
  for (genvar i = 0; i < N; i++) begin : gen_entry
    logic                  static_clk;
    logic                  owner_clk;
    logic                  pointer_clk;
    logic                  next_clk;
    logic                  host_q;
    logic [15:0]           owner_low_q;
    logic [7:0]            owner_high_q;
    logic [8:0]            start_q;
    logic [12:0]           remaining_q;
    logic                  ro_q;
    logic                  ns_q;
    logic [6:0]            pointer_q;
    logic [ENTRY_BITS-1:0] next_q;

    clk_gate u_static_gate (
      .clk         (clk),
      .enable      (ev_alloc[i]),
      .test_enable (scan_en),
      .gated_clk   (static_clk)
    );

    clk_gate u_owner_gate (
      .clk         (clk),
      .enable      (ev_alloc[i] | ev_lnk_update[i]),
      .test_enable (scan_en),
      .gated_clk   (owner_clk)
    );

    clk_gate u_pointer_gate (
      .clk         (clk),
      .enable      (ev_alloc[i] | ev_lnk_update[i] | ev_pcx_update[i]),
      .test_enable (scan_en),
      .gated_clk   (pointer_clk)
    );

    clk_gate u_next_gate (
      .clk         (clk),
      .enable      (ev_link[i]),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge static_clk) begin
      host_q      <= alloc_host;
      owner_low_q <= alloc_owner_low;
      start_q     <= alloc_start;
      remaining_q <= alloc_left;
      ro_q        <= alloc_ro;
      ns_q        <= alloc_ns;
    end

    always_ff @(posedge owner_clk) begin
      owner_high_q <= ev_alloc[i] ? alloc_owner_high : lnk_update_pending;
    end

    always_ff @(posedge pointer_clk) begin
      if (ev_alloc[i]) begin
        pointer_q <= alloc_start[8:2];
      end else if (ev_lnk_update[i]) begin
        pointer_q <= lnk_update_pointer;
      end else begin
        pointer_q <= pcx_update_pointer;
      end
    end

    always_ff @(posedge next_clk) begin
      next_q <= grant_entry;
    end

    assign host[i]      = host_q;
    assign owner[i]     = {owner_high_q, owner_low_q};
    assign start[i]     = start_q;
    assign remaining[i] = remaining_q;
    assign ro[i]        = ro_q;
    assign ns[i]        = ns_q;
    assign pointer[i]   = pointer_q;
    assign next[i]      = next_q;
  end

  // ==========================================================================
  // Tag free list
  // ==========================================================================
  // A piece stops matching when the header of its last completion is seen,
  // but its tag returns to the list only at the end of that packet. Every
  // live tag is given back when the link restarts; late completions of the
  // old session carry the old generation and are dropped before lookup.
  // A tag is held only by an allocated host entry, so a list as long as the
  // table never runs dry before the entries do.
  logic [TAG_BITS-1:0] release_tag;
  logic                release_valid;
  logic                return_waiting;
  logic [TAG_BITS-1:0] return_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_free       <= '1;
      return_waiting <= 1'b0;
      return_tag     <= '0;
    end else if (link_down) begin
      tag_free       <= '1;
      return_waiting <= 1'b0;
    end else begin
      if (alloc_fire[HOST] && !alloc_error) begin
        tag_free[grant_tag] <= 1'b0;
      end
      if (release_valid && lnk_tag_return) begin
        tag_free[release_tag] <= 1'b1;
      end else if (release_valid) begin
        return_waiting <= 1'b1;
        return_tag     <= release_tag;
      end else if (return_waiting && lnk_tag_return) begin
        tag_free[return_tag] <= 1'b1;
        return_waiting       <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Completion lookup
  // ==========================================================================
  // One cycle: the tag is compared with every host entry still awaiting
  // completions, and the one-hot result is registered.
  logic [N-1:0]        match;
  logic [TAG_BITS-1:0] match_tag;
  logic [TAG_BITS-1:0] select_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match      <= '0;
      match_tag  <= '0;
      select_tag <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        match[i] <= lookup_valid & live[i] & (owner[i][12:8] == lookup_tag);
      end
      match_tag  <= lookup_tag[TAG_BITS-1:0];
      select_tag <= match_tag;
    end
  end

  always_comb begin
    lookup_hit     = 1'b0;
    lookup_entry   = '0;
    lookup_pointer = '0;
    lookup_pending = '0;
    for (int i = 0; i < N; i++) begin
      lookup_hit     = lookup_hit | match[i];
      lookup_entry   = lookup_entry | ({ENTRY_BITS{match[i]}} & ENTRY_BITS'(i));
      lookup_pointer = lookup_pointer | ({7{match[i]}} & pointer[i]);
      lookup_pending = lookup_pending | ({8{match[i]}} & owner[i][23:16]);
    end
  end

  // the update arrives one cycle after the selection, with the same tag
  assign release_valid = lnk_update_valid & lnk_update_release & live[lnk_update_entry];
  assign release_tag   = select_tag;

  assign pcx_read_pointer = pointer[pcx_read_entry];

  // ==========================================================================
  // Completion queue entry
  // ==========================================================================
  // A piece enters its completion queue once it is done and next to drain.
  // The choice is registered and made only while no earlier one waits, so
  // an entry is never offered twice.
  logic [N-1:0] ready_up;
  logic [N-1:0] ready_down;
  logic         up_held;
  logic         down_held;

  assign ready_up   = ready & host;
  assign ready_down = ready & ~host;

  always_comb begin
    up_pick_any    = 1'b0;
    up_pick_next   = '0;
    down_pick_any  = 1'b0;
    down_pick_next = '0;
    for (int i = N - 1; i >= 0; i--) begin
      if (ready_up[i]) begin
        up_pick_next = ENTRY_BITS'(i);
        up_pick_any  = 1'b1;
      end
      if (ready_down[i]) begin
        down_pick_next = ENTRY_BITS'(i);
        down_pick_any  = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_held   <= 1'b0;
      up_pick   <= '0;
      down_held <= 1'b0;
      down_pick <= '0;
    end else begin
      if (up_held) begin
        up_held <= up_cpl_full;
      end else begin
        up_held <= up_pick_any;
        up_pick <= up_pick_next;
      end
      if (down_held) begin
        down_held <= down_cpl_full;
      end else begin
        down_held <= down_pick_any;
        down_pick <= down_pick_next;
      end
    end
  end

  assign up_cpl_push    = up_held & ~up_cpl_full;
  assign up_cpl_entry   = up_pick;
  assign up_cpl_ro      = ro[up_pick];
  assign down_cpl_push  = down_held & ~down_cpl_full;
  assign down_cpl_entry = down_pick;
  assign down_cpl_ro    = ro[down_pick];

  // ==========================================================================
  // Drain read port
  // ==========================================================================
  // Requests are taken into registers first. One is chosen a cycle, and its
  // fields follow a cycle later with the acknowledge. The choice is kept
  // one-hot, because as an index it would select some seventy bits from
  // every entry through one heavily loaded net.
  logic                  host_waiting;
  logic                  device_waiting;
  logic [ENTRY_BITS-1:0] host_index;
  logic [ENTRY_BITS-1:0] device_index;
  logic [ENTRY_BITS-1:0] serve_index;
  logic                  serve_host;
  logic                  serve_any;
  logic                  favor_host;
  logic                  read_valid;
  logic                  read_host;
  logic [N-1:0]          read_select;
  logic                  drain_clk;
  logic [6:0]            drain_pointer;

  assign serve_host  = host_waiting & (~device_waiting | favor_host) & ~read_valid;
  assign serve_any   = (host_waiting | device_waiting) & ~read_valid;
  assign serve_index = serve_host ? host_index : device_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_waiting     <= 1'b0;
      device_waiting   <= 1'b0;
      host_index       <= '0;
      device_index     <= '0;
      favor_host       <= 1'b0;
      read_valid       <= 1'b0;
      read_host        <= 1'b0;
      read_select      <= '0;
      host_drain_ack   <= 1'b0;
      device_drain_ack <= 1'b0;
    end else begin
      if (host_drain_read) begin
        host_waiting <= 1'b1;
        host_index   <= host_drain_entry;
      end else if (serve_host) begin
        host_waiting <= 1'b0;
      end
      if (device_drain_read) begin
        device_waiting <= 1'b1;
        device_index   <= device_drain_entry;
      end else if (serve_any && !serve_host) begin
        device_waiting <= 1'b0;
      end
      if (host_waiting && device_waiting && !read_valid) begin
        favor_host <= ~favor_host;
      end
      read_valid <= serve_any;
      read_host  <= serve_host;
      for (int i = 0; i < N; i++) begin
        read_select[i] <= serve_any & (serve_index == ENTRY_BITS'(i));
      end
      host_drain_ack   <= read_valid & read_host;
      device_drain_ack <= read_valid & ~read_host;
    end
  end

  logic [23:0] read_owner;
  logic [8:0]  read_start;
  logic [12:0] read_remaining;
  logic [6:0]  read_pointer;
  logic        read_ro;
  logic        read_ns;
  logic [1:0]  read_outcome;
  logic        read_silent;
  logic        read_more;

  always_comb begin
    read_owner     = '0;
    read_start     = '0;
    read_remaining = '0;
    read_pointer   = '0;
    read_ro        = 1'b0;
    read_ns        = 1'b0;
    read_outcome   = '0;
    read_silent    = 1'b0;
    read_more      = 1'b0;
    for (int i = 0; i < N; i++) begin
      read_owner     = read_owner | ({24{read_select[i]}} & owner[i]);
      read_start     = read_start | ({9{read_select[i]}} & start[i]);
      read_remaining = read_remaining | ({13{read_select[i]}} & remaining[i]);
      read_pointer   = read_pointer | ({7{read_select[i]}} & pointer[i]);
      read_ro        = read_ro | (read_select[i] & ro[i]);
      read_ns        = read_ns | (read_select[i] & ns[i]);
      read_outcome   = read_outcome | ({2{read_select[i]}} & outcome[i]);
      read_silent    = read_silent | (read_select[i] & silent[i]);
      read_more      = read_more | (read_select[i] & more[i]);
    end
  end

  clk_gate u_drain_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_requester <= '0;
      drain_start     <= '0;
      drain_remaining <= '0;
      drain_pointer   <= '0;
      drain_ro        <= 1'b0;
      drain_ns        <= 1'b0;
      drain_outcome   <= '0;
      drain_silent    <= 1'b0;
      drain_more      <= 1'b0;
    end else begin
      drain_requester <= read_owner;
      drain_start     <= read_start;
      drain_remaining <= read_remaining;
      drain_pointer   <= read_pointer;
      drain_ro        <= read_ro;
      drain_ns        <= read_ns;
      drain_outcome   <= read_outcome;
      drain_silent    <= read_silent;
      drain_more      <= read_more;
    end
  end

  // a full 512-byte piece ends where it started, and counts 128
  logic [6:0] drain_span;

  assign drain_span   = drain_pointer - drain_start[8:2];
  assign drain_dwords = (drain_span == 7'd0) ? 8'd128 : {1'b0, drain_span};

  assign idle = (busy == '0) & (cut_state[HOST] == CUT_IDLE) & (cut_state[DEVICE] == CUT_IDLE);

endmodule
