// ============================================================================
// pcix_host.sv
// PCI-X host model: arbiter, memory, initiator, target
// ============================================================================

module pcix_host
  import tb_pkg::*;
  import scoreboard_pkg::*;
(
  input  logic        clk,
  input  logic        bus_rst_n,
  inout  wire  [31:0] ad,
  inout  wire  [3:0]  cbe_n,
  inout  wire         par,
  inout  wire         frame_n,
  inout  wire         irdy_n,
  inout  wire         trdy_n,
  inout  wire         stop_n,
  inout  wire         devsel_n,
  inout  wire         perr_n,
  input  wire         serr_n,
  input  wire         inta_n,
  output logic        idsel,
  input  wire         req_n,
  output logic        gnt_n
);

  // ==========================================================================
  // Pin drivers
  // ==========================================================================
  logic [31:0] d_ad;
  logic [3:0]  d_cbe;
  logic        d_par, d_frame, d_irdy, d_trdy, d_stop, d_devsel, d_perr;
  logic        oe_ad, oe_cbe, oe_par, oe_frame, oe_irdy, oe_trdy, oe_stop, oe_devsel, oe_perr;

  assign ad       = oe_ad     ? d_ad     : 32'bz;
  assign cbe_n    = oe_cbe    ? d_cbe    : 4'bz;
  assign par      = oe_par    ? d_par    : 1'bz;
  assign frame_n  = oe_frame  ? d_frame  : 1'bz;
  assign irdy_n   = oe_irdy   ? d_irdy   : 1'bz;
  assign trdy_n   = oe_trdy   ? d_trdy   : 1'bz;
  assign stop_n   = oe_stop   ? d_stop   : 1'bz;
  assign devsel_n = oe_devsel ? d_devsel : 1'bz;
  assign perr_n   = oe_perr   ? d_perr   : 1'bz;

  // ==========================================================================
  // Knobs set by the test program
  // ==========================================================================
  int unsigned decode_min        = 2;   // DEVSEL# clock as target, 2 to 5
  int unsigned decode_max        = 2;
  int unsigned wait_max          = 0;   // wait states before the first data phase
  int unsigned retry_pct         = 0;   // Retry of bridge transactions
  int unsigned disconnect_pct    = 0;   // Disconnect inside bridge writes
  int unsigned gnt_delay_pct     = 0;   // GNT# held off for a few clocks
  bit          hold_grant        = 0;   // GNT# withheld from the bridge until cleared
  int unsigned completion_delay  = 4;   // clocks from Split Response to answer
  int unsigned completion_jitter = 0;
  int unsigned completion_order  = 0;   // 0 oldest first, 1 newest first, 2 random
  bit          retry_writes      = 0;   // Retry every bridge write
  bit          retry_reads       = 0;   // Retry every bridge read request
  bit          hold_completions  = 0;   // answer no bridge read until cleared
  bit          perr_on_write     = 0;   // assert PERR# on the next bridge write phase
  int          split_refusal     = 0;   // 1 no claim, 2 Target-Abort, for the next split completion
  int unsigned retry_backoff     = 8;   // clocks before a retried request goes again
  int unsigned next_sc_phases    = 0;   // data phases of the next split completion, 0 for all owed
  int unsigned next_sc_count     = 0;   // byte count of the next split completion, 0 for the owed count
  int          abort_phase       = -1;  // Target-Abort on this data phase of the next accepted bridge write
                                        // or split completion, -1 for none
  bit          writes_pass_reads = 0;   // a queued memory write goes ahead of a retried read

  // ==========================================================================
  // Memory
  // ==========================================================================
  byte unsigned mem [bit [31:0]];

  function automatic byte unsigned mem_byte(bit [31:0] a);
    return mem.exists(a) ? mem[a] : fill_pattern(a, 8'h11);
  endfunction

  function automatic bit [31:0] mem_dword(bit [31:0] a);
    bit [31:0] v;
    for (int i = 0; i < 4; i++)
      v[8*i +: 8] = mem_byte({a[31:2], 2'b00} + i);
    return v;
  endfunction

  // ==========================================================================
  // Queued work
  // ==========================================================================
  // Host memory requests keep their order. Split completions for the
  // bridge's reads form a second class that may go while a host request is
  // being retried, and configuration cycles go ahead of both.
  px_txn       op_q[$];
  int          op_id_q[$];
  px_txn       cfg_q[$];
  int          cfg_id_q[$];
  px_txn       sc_q[$];
  int          op_next_id = 0;
  bit          op_done[int];
  px_txn       op_result[int];
  bit [31:0]   op_rdata[int];

  // bridge reads the host owes, by the bridge's PCI-X tag
  class owed_read;
    px_txn     request;
    bit [31:0] next_addr;
    int        remaining;
    int        wait_clocks;
    bit        in_flight;
    realtime   t_split;
  endclass
  owed_read owed[int];

  // the host's own sequences, by its tag
  class host_seq;
    bit [31:0] addr;
    bit [31:0] next_addr;
    int        remaining;
    int        bytes;
    bit        error;
    bit [31:0] message;
    bit        done;
    bit        dword;
  endclass
  host_seq seqs[int];
  bit      seq_done[int];
  host_seq seq_final[int];
  int      next_tag = 0;

  int unsigned bridge_txns = 0;
  int unsigned host_txns = 0;
  int unsigned retries_given = 0;
  int unsigned retries_taken = 0;
  int unsigned data_clocks = 0;
  int unsigned busy_clocks = 0;

  // ==========================================================================
  // Bus state
  // ==========================================================================
  typedef enum int {I_IDLE, I_RUN, I_END1} ist_t;
  typedef enum int {T_IDLE, T_ATTR, T_RUN, T_NOCLAIM, T_END2, T_END3} tst_t;
  typedef enum int {R_ACCEPT, R_SPLIT, R_RETRY, R_ABORT, R_NOCLAIM} resp_t;

  typedef enum int {Q_OP, Q_SC, Q_CFG} queue_t;

  ist_t      ist;
  px_txn     icur;
  queue_t    icur_q;
  int        iclk = 0;
  int        iphases = 0;
  int        ineed = 0;
  bit        iclaimed = 0;
  bit        ifirst_done = 0;
  int        ifirst_resp = 0;
  bit [31:0] ird = 0;

  tst_t      tst;
  px_txn     tcur;
  resp_t     tresp;
  int        tclk = 0;
  int        tdecode = 0;
  int        trespond = 0;
  int        tdisc = 0;
  int        tabort = -1;
  int        tphases = 0;

  bit        prev_frame = 0;
  bit        host_drove_ad = 0;
  bit [31:0] host_prev_ad = 0;
  bit [3:0]  host_prev_cbe = 0;
  bit        check_par = 0;
  bit [31:0] check_ad = 0;
  bit [3:0]  check_cbe = 0;
  string     check_what;
  bit        gnt_d1 = 0, gnt_d2 = 0;
  bit        idle_d1 = 0, idle_d2 = 0;
  bit        grant_open = 0;
  bit        tterminated = 0;
  int        gnt_hold = 0;
  bit        sc_turn = 0;
  bit        last_owner_bridge = 0;
  int        perr_countdown = 0;
  int        op_hold = 0;
  int        sc_hold = 0;
  bit        expect_perr = 0;
  int        perr_expect_clock = 0;
  int        clock_count = 0;

  // ==========================================================================
  // Test-program interface
  // ==========================================================================
  function automatic px_txn new_op(bit [3:0] cmd, bit [31:0] addr);
    px_txn t = new;
    t.by_bridge = 0;
    t.cmd       = cmd;
    t.addr      = addr;
    return t;
  endfunction

  function automatic int submit(px_txn t);
    int id = op_next_id++;
    op_q.push_back(t);
    op_id_q.push_back(id);
    return id;
  endfunction

  task automatic wait_op(int id);
    while (!op_done.exists(id))
      @(posedge clk);
  endtask

  function automatic bit [31:0] cfg_address(bit [7:0] offset);
    return {16'h0, BRIDGE_DEV, 3'b000, offset[7:2], 2'b00};
  endfunction

  function automatic int submit_cfg(px_txn t);
    int id = op_next_id++;
    cfg_q.push_back(t);
    cfg_id_q.push_back(id);
    return id;
  endfunction

  task automatic cfg_read(input bit [7:0] offset, output bit [31:0] data);
    px_txn t = new_op(PX_CFG_RD, cfg_address(offset));
    int    id;
    t.attr     = {8'h00, HOST_BUS, HOST_DEV, 3'b000, 8'h04};
    t.attr_cbe = 4'b0000;
    id = submit_cfg(t);
    wait_op(id);
    data = op_rdata[id];
    check(op_result[id].ending inside {END_NORMAL, END_DISCONNECT},
          $sformatf("configuration read of %h ended with %s", offset, op_result[id].ending.name()));
  endtask

  task automatic cfg_write(input bit [7:0] offset, input bit [31:0] data, input bit [3:0] be = 4'hF);
    px_txn t = new_op(PX_CFG_WR, cfg_address(offset));
    int    id;
    t.attr     = {8'h00, HOST_BUS, HOST_DEV, 3'b000, 8'h04};
    t.attr_cbe = ~be;
    t.dws.push_back(data);
    t.cbes.push_back(~be);
    id = submit_cfg(t);
    wait_op(id);
    check(op_result[id].ending inside {END_NORMAL, END_DISCONNECT},
          $sformatf("configuration write of %h ended with %s", offset, op_result[id].ending.name()));
    if (op_result[id].ending inside {END_NORMAL, END_DISCONNECT})
      sb.cfg_write(offset, data, be);
  endtask

  function automatic bit [31:0] host_attr(bit [4:0] tag, int unsigned bc, bit ro, bit ns);
    return {1'b0, ns, ro, tag, HOST_BUS, HOST_DEV, 3'b000, bc[7:0]};
  endfunction

  // Memory Write Block of contiguous bytes
  function automatic int write_block_nb(bit [31:0] addr, byte unsigned data[$], bit ro = 0, bit ns = 0,
                                        int bad_phase = -1);
    px_txn t  = new_op(PX_MWR_BLOCK, addr);
    int    n  = data.size();
    int    dw = dw_span(addr, n);
    t.attr      = host_attr(5'd0, n, ro, ns);
    t.attr_cbe  = (n == 4096) ? 4'h0 : n[11:8];
    t.bad_phase = bad_phase;
    for (int i = 0; i < dw; i++) begin
      bit [31:0] v  = 0;
      bit [3:0]  en = 0;
      for (int b = 0; b < 4; b++) begin
        int off = i * 4 + b - int'(addr[1:0]);
        if (off >= 0 && off < n) begin
          v[8*b +: 8] = data[off];
          en[b] = 1;
        end
      end
      t.dws.push_back(v);
      t.cbes.push_back(4'h0);
    end
    return submit(t);
  endfunction

  task automatic write_block(bit [31:0] addr, byte unsigned data[$], bit ro = 0, bit ns = 0);
    wait_op(write_block_nb(addr, data, ro, ns));
  endtask

  // Memory Write with per-DWORD enables, DWORD-aligned
  function automatic int write_dwords_nb(bit [31:0] addr, bit [31:0] words[$], bit [3:0] bes[$]);
    px_txn t = new_op(PX_MWR, {addr[31:2], 2'b00});
    int    n = words.size() * 4;
    t.attr     = host_attr(5'd0, n, 0, 0);
    t.attr_cbe = ~bes[0];
    for (int i = 0; i < words.size(); i++) begin
      t.dws.push_back(words[i]);
      t.cbes.push_back(~bes[i]);
    end
    return submit(t);
  endfunction

  function automatic int alloc_tag();
    for (int i = 0; i < 32; i++) begin
      int tg = (next_tag + i) % 32;
      if (!seqs.exists(tg)) begin
        next_tag = (tg + 1) % 32;
        return tg;
      end
    end
    return -1;
  endfunction

  // Memory Read Block; returns the tag, or -1 when every tag is in use
  function automatic int read_block_nb(bit [31:0] addr, int unsigned bc, bit ro = 0, bit ns = 0);
    px_txn   t;
    host_seq s;
    int      tg = alloc_tag();
    if (tg < 0)
      return -1;
    t = new_op(PX_MRD_BLOCK, addr);
    t.attr     = host_attr(tg[4:0], bc, ro, ns);
    t.attr_cbe = (bc == 4096) ? 4'h0 : bc[11:8];
    s = new;
    s.addr      = addr;
    s.next_addr = addr;
    s.remaining = bc;
    seqs[tg]    = s;
    seq_done.delete(tg);
    void'(submit(t));
    return tg;
  endfunction

  function automatic int read_dword_nb(bit [31:0] addr, bit [3:0] be);
    px_txn   t;
    host_seq s;
    int      tg = alloc_tag();
    if (tg < 0)
      return -1;
    t = new_op(PX_MRD_DWORD, {addr[31:2], 2'b00});
    t.attr     = host_attr(tg[4:0], 4, 0, 0);
    t.attr_cbe = ~be;
    s = new;
    s.addr      = {addr[31:2], 2'b00};
    s.next_addr = {addr[31:2], 2'b00};
    s.remaining = 4;
    s.dword     = 1;
    seqs[tg]    = s;
    seq_done.delete(tg);
    void'(submit(t));
    return tg;
  endfunction

  task automatic wait_seq(int tg);
    while (!seq_done.exists(tg))
      @(posedge clk);
  endtask

  task automatic read_block(input bit [31:0] addr, input int unsigned bc, output int tg);
    tg = read_block_nb(addr, bc);
    while (tg < 0) begin
      @(posedge clk);
      tg = read_block_nb(addr, bc);
    end
    wait_seq(tg);
  endtask

  task automatic wait_ops_done();
    while (op_q.size() > 0)
      @(posedge clk);
  endtask

  task automatic wait_reads_done();
    while (seqs.size() > 0)
      @(posedge clk);
  endtask

  task automatic wait_owed_done();
    while (owed.size() > 0 || sc_q.size() > 0)
      @(posedge clk);
  endtask

  // The host reboots: it forgets what it owes and what it is owed.
  function automatic void forget_everything();
    op_q.delete();
    cfg_q.delete();
    foreach (cfg_id_q[i]) begin
      op_done[cfg_id_q[i]] = 1;
      op_result[cfg_id_q[i]] = new;
      op_result[cfg_id_q[i]].ending = END_RESET;
    end
    cfg_id_q.delete();
    foreach (op_id_q[i]) begin
      op_done[op_id_q[i]] = 1;
      op_result[op_id_q[i]] = new;
      op_result[op_id_q[i]].ending = END_RESET;
    end
    op_id_q.delete();
    sc_q.delete();
    owed.delete();
    foreach (seqs[tg]) begin
      seq_done[tg]  = 1;
      seq_final[tg] = seqs[tg];
    end
    seqs.delete();
  endfunction

  // ==========================================================================
  // Split completions for the bridge's reads
  // ==========================================================================
  function automatic void schedule_completion();
    int keys[$];
    int pick;
    if (hold_completions || sc_q.size() > 0)
      return;
    foreach (owed[tg])
      if (!owed[tg].in_flight && owed[tg].wait_clocks <= 0)
        keys.push_back(tg);
    if (keys.size() == 0)
      return;
    pick = keys[0];
    case (completion_order)
      0: foreach (keys[i])
           if (owed[keys[i]].t_split < owed[pick].t_split)
             pick = keys[i];
      1: foreach (keys[i])
           if (owed[keys[i]].t_split > owed[pick].t_split)
             pick = keys[i];
      default: pick = keys[rnd() % keys.size()];
    endcase
    sc_q.push_back(build_completion(owed[pick], pick));
    owed[pick].in_flight = 1;
  endfunction

  // One-DWORD split completion for a tag the bridge may not have
  // outstanding. The test reads its outcome from stray_result.
  px_txn stray;
  px_txn stray_result;

  task automatic send_stray_completion(bit [4:0] tag, bit [31:0] data);
    stray = new;
    stray.by_bridge = 0;
    stray.cmd       = PX_SPLIT;
    stray.addr      = {3'b000, tag, HOST_BUS, BRIDGE_DEV, 3'b000, 1'b0, 7'h00};
    stray.attr      = {8'h00, HOST_BUS, HOST_DEV, 3'b000, 8'h04};
    stray.attr_cbe  = 4'h0;
    stray.dws.push_back(data);
    stray.cbes.push_back(4'h0);
    stray_result = null;
    sc_q.push_back(stray);
    while (stray_result == null)
      @(posedge clk);
  endtask

  function automatic px_txn build_completion(owed_read o, int tg);
    px_txn     t     = new;
    px_txn     r     = o.request;
    bit [31:0] start = o.next_addr;
    bit [31:0] stop  = start;
    t.by_bridge = 0;
    t.cmd       = PX_SPLIT;
    t.addr      = {3'b000, tg[4:0], r.requester(), 1'b0, start[6:0]};
    if (r.addr >= HOST_ABORT_LO && r.addr < HOST_NONE_LO && r.addr[12]) begin
      t.attr     = {1'b0, 1'b1, 1'b1, 1'b0, 4'h0, HOST_BUS, HOST_DEV, 3'b000, 8'h04};
      t.attr_cbe = 4'h0;
      t.dws.push_back(SCM_COMPLETER_ERROR);
      t.cbes.push_back(4'h0);
      return t;
    end
    stop = start + o.remaining;
    t.attr     = {1'b0, 1'b0, 1'b0, 1'b0, 4'h0, HOST_BUS, HOST_DEV, 3'b000, o.remaining[7:0]};
    t.attr_cbe = (o.remaining == 4096) ? 4'h0 : o.remaining[11:8];
    for (bit [31:0] a = {start[31:2], 2'b00}; a < stop; a += 4) begin
      t.dws.push_back(mem_dword(a));
      t.cbes.push_back(4'h0);
    end

    // wrong length on request of the test
    if (next_sc_phases > 0) begin
      while (t.dws.size() > next_sc_phases) begin
        void'(t.dws.pop_back());
        void'(t.cbes.pop_back());
      end
      while (t.dws.size() < next_sc_phases) begin
        t.dws.push_back(mem_dword({start[31:2], 2'b00} + t.dws.size() * 4));
        t.cbes.push_back(4'h0);
      end
      next_sc_phases = 0;
    end
    if (next_sc_count > 0) begin
      t.attr[7:0] = next_sc_count[7:0];
      t.attr_cbe  = next_sc_count[11:8];
      next_sc_count = 0;
    end
    return t;
  endfunction

  // ==========================================================================
  // Target decode of bridge transactions
  // ==========================================================================
  function automatic resp_t decide_response(px_txn t);
    bit is_write = (t.cmd == PX_MWR_BLOCK || t.cmd == PX_MWR);
    bit is_read  = (t.cmd == PX_MRD_BLOCK || t.cmd == PX_MRD_DWORD);
    if (t.cmd == PX_SPLIT) begin
      if (t.sc_requester() != {HOST_BUS, HOST_DEV, 3'b000})
        return R_NOCLAIM;
      if (split_refusal == 1) begin
        split_refusal = 0;
        return R_NOCLAIM;
      end
      if (split_refusal == 2) begin
        split_refusal = 0;
        return R_ABORT;
      end
      if (rnd_percent(retry_pct))
        return R_RETRY;
      return R_ACCEPT;
    end
    if (!is_write && !is_read)
      return R_NOCLAIM;
    if (t.addr >= HOST_NONE_LO)
      return R_NOCLAIM;
    if (t.addr >= HOST_ABORT_LO && !t.addr[12])
      return R_ABORT;
    if (is_write && (retry_writes || rnd_percent(retry_pct)))
      return R_RETRY;
    if (is_read && (retry_reads || rnd_percent(retry_pct)))
      return R_RETRY;
    return is_write ? R_ACCEPT : R_SPLIT;
  endfunction

  // ==========================================================================
  // Clocked bus engine
  // ==========================================================================
  initial begin
    oe_ad = 0;  oe_cbe = 0;  oe_par = 0;  oe_frame = 0; oe_irdy = 0;
    oe_trdy = 0; oe_stop = 0; oe_devsel = 0; oe_perr = 0;
    d_ad = 0; d_cbe = 4'hF; d_par = 0; d_frame = 1; d_irdy = 1; d_trdy = 1; d_stop = 1;
    d_devsel = 1; d_perr = 1;
    idsel = 0;
    gnt_n = 1;
    ist   = I_IDLE;
    tst   = T_IDLE;
    prev_frame = 1;
  end

  always @(posedge clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      oe_ad     <= 0;
      oe_cbe    <= 0;
      oe_par    <= 0;
      oe_frame  <= 0;
      oe_irdy   <= 0;
      oe_trdy   <= 0;
      oe_stop   <= 0;
      oe_devsel <= 0;
      oe_perr   <= 0;
      idsel     <= 0;
      gnt_n     <= 1;
      ist        = I_IDLE;
      tst        = T_IDLE;
      prev_frame = 1;
      check_par  = 0;
      host_drove_ad  = 0;
      gnt_d1         = 1;
      gnt_d2         = 1;
      idle_d1        = 0;
      idle_d2        = 0;
      grant_open     = 0;
      perr_countdown = 0;
      expect_perr    = 0;
    end else begin
      engine_step();
    end
  end

  task automatic engine_step();
    bit        s_frame  = (frame_n  !== 1'b0);
    bit        s_irdy   = (irdy_n   !== 1'b0);
    bit        s_trdy   = (trdy_n   !== 1'b0);
    bit        s_stop   = (stop_n   !== 1'b0);
    bit        s_devsel = (devsel_n !== 1'b0);
    bit        s_perr   = (perr_n   !== 1'b0);
    bit        s_req    = (req_n    !== 1'b0);
    bit [31:0] s_ad     = ad;
    bit [3:0]  s_cbe    = cbe_n;
    bit        s_par    = par;
    bit        bus_idle = s_frame && s_irdy;
    bit        gnt_was  = gnt_n;
    bit        start_bridge;
    bit        next_check = 0;
    bit [31:0] next_check_ad;
    bit [3:0]  next_check_cbe;
    string     next_check_what;
    bit        drives = 0;
    bit [31:0] ad_now;
    bit [3:0]  cbe_now;
    bit        flip = 0;

    clock_count++;
    if (!bus_idle)
      busy_clocks++;
    if (!s_irdy && !s_trdy)
      data_clocks++;

    // parity of the bridge's previous phase
    if (check_par)
      check(s_par == parity36(check_ad, check_cbe),
            $sformatf("PAR from the bridge wrong in the %s (AD %h C/BE# %h)", check_what, check_ad, check_cbe));

    // PERR# from the bridge
    if (!s_perr && !oe_perr) begin
      check(expect_perr && perr_expect_clock == clock_count,
            "bridge asserted PERR# without a bad data phase three clocks earlier");
      expect_perr = 0;
    end else if (expect_perr && perr_expect_clock == clock_count) begin
      fail("bridge did not assert PERR# three clocks after a data phase with wrong parity");
      expect_perr = 0;
    end

    // own PERR# pulse
    if (perr_countdown == 3) begin
      oe_perr <= 1;
      d_perr  <= 0;
    end else if (perr_countdown == 2) begin
      d_perr <= 1;
    end else if (perr_countdown == 1) begin
      oe_perr <= 0;
    end
    if (perr_countdown > 0)
      perr_countdown--;

    start_bridge = (ist == I_IDLE) && (tst == T_IDLE) && !s_frame && prev_frame;

    // ------------------------------------------------------------------------
    // Target side
    // ------------------------------------------------------------------------
    case (tst)
      T_IDLE: begin
        if (start_bridge) begin
          tcur = new;
          tcur.by_bridge  = 1;
          tcur.cmd        = s_cbe;
          tcur.addr       = s_ad;
          tcur.t_start    = $realtime;
          check((gnt_d1 == 0 && idle_d1) || (gnt_d2 == 0 && idle_d2),
                $sformatf("bridge started at %h without GNT# on an idle bus", s_ad));
          grant_open = 0;
          next_check      = 1;
          next_check_ad   = s_ad;
          next_check_cbe  = s_cbe;
          next_check_what = "address phase";
          tst  = T_ATTR;
          tclk = 0;
          bridge_txns++;
          last_owner_bridge = 1;
        end
      end
      T_ATTR: begin
        tcur.attr       = s_ad;
        tcur.attr_cbe   = s_cbe;
        next_check      = 1;
        next_check_ad   = s_ad;
        next_check_cbe  = s_cbe;
        next_check_what = "attribute phase";
        tresp    = decide_response(tcur);
        tdecode  = rnd_range(decode_min, decode_max);
        trespond = ((tdecode < 3) ? 3 : tdecode) + rnd_range(0, wait_max);
        // initial wait states of a write come in pairs, so TRDY# first
        // appears in an odd clock
        if (tresp == R_ACCEPT && trespond % 2 == 0)
          trespond++;
        tdisc    = -1;
        if (tresp == R_ACCEPT && rnd_percent(disconnect_pct))
          tdisc = rnd_range(0, 31);
        tabort = -1;
        if (tresp == R_ACCEPT && abort_phase >= 0) begin
          tabort      = abort_phase;
          abort_phase = -1;
        end
        tphases = 0;
        tclk    = 1;
        if (tresp == R_NOCLAIM) begin
          tst = T_NOCLAIM;
        end else begin
          tst = T_RUN;
          target_drive(2);
        end
      end
      T_RUN: begin
        bit phase_done = oe_trdy && !d_trdy && !d_devsel && !s_irdy;
        tclk++;
        // A termination on the data phase the bridge meant as its last ends
        // the transaction in the next clock, any other one clock later.
        tterminated = !s_frame;
        if (tclk == 3 && s_irdy)
          fail($sformatf("bridge did not assert IRDY# in clock 3 of %s", tcur.describe()));
        if (phase_done) begin
          tcur.dws.push_back(s_ad);
          tcur.cbes.push_back(s_cbe);
          tphases++;
          next_check      = 1;
          next_check_ad   = s_ad;
          next_check_cbe  = s_cbe;
          next_check_what = $sformatf("data phase %0d of %h", tphases - 1, tcur.addr);
          if (perr_on_write && tcur.cmd != PX_SPLIT) begin
            perr_on_write  = 0;
            perr_countdown = 3;
          end
          if (s_frame || !d_stop) begin
            tcur.ending = (!d_stop && !s_frame) ? END_DISCONNECT : END_NORMAL;
            target_finish();
          end else begin
            target_drive(tclk + 1);
          end
        end else if (oe_trdy && !d_stop && d_trdy && !d_devsel) begin
          tcur.ending = END_RETRY;
          target_finish();
        end else if (oe_trdy && !d_trdy && d_devsel) begin
          tcur.ending = END_SPLIT;
          target_finish();
        end else if (oe_trdy && !d_stop && d_devsel) begin
          tcur.ending = END_TARGET_ABORT;
          target_finish();
        end else begin
          if (tphases > 0)
            fail($sformatf("bridge inserted a wait state after the first data phase of %h", tcur.addr));
          if (s_frame && s_irdy) begin
            fail($sformatf("bridge gave up %h before the host responded", tcur.addr));
            tcur.ending = END_MASTER_ABORT;
            target_finish();
          end else begin
            target_drive(tclk + 1);
          end
        end
      end
      T_NOCLAIM: begin
        tclk++;
        if (bus_idle) begin
          check(tclk == 7, $sformatf("bridge ended unclaimed %h in clock %0d, not 7", tcur.addr, tclk));
          tcur.ending = END_MASTER_ABORT;
          tcur.t_end  = $realtime;
          sb.bridge_txn(tcur);
          tst = T_IDLE;
        end
      end
      // The bridge reacts to a termination before its last data phase two
      // clocks late, so FRAME# and IRDY# are checked one clock later then.
      T_END2: begin
        oe_devsel <= 0;
        oe_trdy   <= 0;
        oe_stop   <= 0;
        if (tterminated) begin
          tst = T_END3;
        end else begin
          check(s_frame && s_irdy, $sformatf("bridge held FRAME# or IRDY# after the end of %h", tcur.addr));
          tst = T_IDLE;
        end
      end
      T_END3: begin
        check(s_frame && s_irdy, $sformatf("bridge held FRAME# or IRDY# two clocks after the end of %h",
                                           tcur.addr));
        tst = T_IDLE;
      end
      default: ;
    endcase

    // ------------------------------------------------------------------------
    // Initiator side
    // ------------------------------------------------------------------------
    if (ist == I_RUN) begin
      initiator_step(s_devsel, s_trdy, s_stop, s_ad, drives, ad_now, cbe_now, flip);
    end else if (ist == I_END1 || ist == I_IDLE) begin
      px_txn  next = null;
      queue_t which;
      if (!start_bridge && (tst == T_IDLE || tst == T_END2) && bus_idle && gnt_was && gnt_d1 && !grant_open)
        next = pick_next(which);
      if (next != null) begin
        icur         = next;
        icur_q       = which;
        icur.t_start = $realtime;
        icur.ending  = END_NORMAL;
        iclk         = 0;
        iphases      = 0;
        iclaimed     = 0;
        ifirst_done  = 0;
        ifirst_resp  = 0;
        ineed        = data_phases(icur);
        oe_frame <= 1; d_frame <= 0;
        oe_irdy  <= 1; d_irdy  <= 1;
        oe_ad    <= 1; d_ad    <= icur.addr;
        oe_cbe   <= 1; d_cbe   <= icur.cmd;
        idsel    <= (icur.cmd == PX_CFG_RD || icur.cmd == PX_CFG_WR);
        drives  = 1;
        ad_now  = icur.addr;
        cbe_now = icur.cmd;
        ist     = I_RUN;
        host_txns++;
        last_owner_bridge = 0;
      end else if (ist == I_END1) begin
        oe_frame <= 0;
        oe_irdy  <= 0;
        ist = I_IDLE;
      end
    end

    // own parity, one clock behind AD
    if (host_drove_ad) begin
      oe_par <= 1;
      d_par  <= parity36(host_prev_ad, host_prev_cbe) ^ flip;
    end else begin
      oe_par <= 0;
    end
    host_drove_ad = drives;
    host_prev_ad  = ad_now;
    host_prev_cbe = cbe_now;

    // ------------------------------------------------------------------------
    // Arbiter
    // ------------------------------------------------------------------------
    arbitrate(s_req, start_bridge);
    gnt_d2  = gnt_d1;
    gnt_d1  = gnt_was;
    idle_d2 = idle_d1;
    idle_d1 = bus_idle;

    check_par  = next_check;
    check_ad   = next_check_ad;
    check_cbe  = next_check_cbe;
    check_what = next_check_what;
    prev_frame = s_frame;

    if (op_hold > 0)
      op_hold--;
    if (sc_hold > 0)
      sc_hold--;

    // completion scheduling
    foreach (owed[tg])
      if (owed[tg].wait_clocks > 0)
        owed[tg].wait_clocks--;
    schedule_completion();
  endtask

  function automatic int data_phases(px_txn t);
    case (t.cmd)
      PX_CFG_RD, PX_CFG_WR, PX_MRD_DWORD: return 1;
      PX_MRD_BLOCK:                        return dw_span(t.addr, t.byte_count());
      default:                             return t.dws.size();
    endcase
  endfunction

  function automatic px_txn pick_next(output queue_t which);
    which = Q_OP;
    if (cfg_q.size() > 0) begin
      which = Q_CFG;
      return cfg_q[0];
    end
    if (sc_q.size() > 0 && sc_hold == 0 && (op_q.size() == 0 || op_hold > 0 || sc_turn)) begin
      which   = Q_SC;
      sc_turn = 0;
      return sc_q[0];
    end
    if (op_q.size() > 0 && op_hold == 0) begin
      sc_turn = 1;
      return op_q[0];
    end
    return null;
  endfunction

  // A grant stays until the bridge's FRAME# appears or it drops REQ#,
  // because its FRAME# follows a sampled GNT# by two clocks.
  task automatic arbitrate(bit s_req, bit started);
    bit host_wants = ((op_q.size() > 0 && op_hold == 0) || (sc_q.size() > 0 && sc_hold == 0) ||
                      cfg_q.size() > 0) && ist != I_RUN;
    if (hold_grant) begin
      grant_open = 0;
      gnt_n <= 1;
      return;
    end
    if (gnt_hold > 0)
      gnt_hold--;
    if (started || s_req)
      grant_open = 0;
    if (grant_open) begin
      gnt_n <= 0;
    end else if (host_wants && (last_owner_bridge || s_req)) begin
      gnt_n <= 1;
    end else if (!s_req) begin
      if (gnt_n && gnt_hold == 0 && rnd_percent(gnt_delay_pct))
        gnt_hold = rnd_range(1, 6);
      gnt_n <= (gnt_hold > 0);
      if (gnt_hold == 0 && !started)
        grant_open = 1;
    end else begin
      gnt_n <= 1;
    end
  endtask

  // Target drives for clock c of the current bridge transaction
  task automatic target_drive(int c);
    bit active = (c >= tdecode);
    oe_devsel <= 1;
    oe_trdy   <= 1;
    oe_stop   <= 1;
    case (tresp)
      R_ACCEPT: begin
        d_devsel <= !active;
        d_trdy   <= !(c >= trespond);
        d_stop   <= !(c >= trespond && tdisc >= 0 && tphases >= tdisc);
        if (tabort >= 0 && c >= trespond && tphases >= tabort) begin
          d_devsel <= 1;
          d_trdy   <= 1;
          d_stop   <= 0;
        end
      end
      R_SPLIT: begin
        d_devsel <= !(active && c < trespond);
        d_trdy   <= !(c == trespond);
        d_stop   <= 1;
      end
      R_RETRY: begin
        d_devsel <= !active;
        d_trdy   <= 1;
        d_stop   <= !(c == trespond);
      end
      default: begin
        d_devsel <= !(active && c < trespond);
        d_trdy   <= 1;
        d_stop   <= !(c == trespond);
      end
    endcase
  endtask

  task automatic target_finish();
    tcur.t_end = $realtime;
    trace_note($sformatf("pcix bridge: %s%s", tcur.describe(),
                         tcur.dws.size() ? $sformatf(" [%h ...]", tcur.dws[0]) : ""));
    d_devsel <= 1;
    d_trdy   <= 1;
    d_stop   <= 1;
    tst = T_END2;
    if (tresp == R_RETRY)
      retries_given++;
    if (tresp == R_SPLIT && tcur.ending == END_SPLIT) begin
      owed_read o  = new;
      int       tg = tcur.tag();
      if (owed.exists(tg))
        fail($sformatf("bridge reused PCI-X tag %0d while the host still owes its completion", tg));
      o.request     = tcur;
      o.next_addr   = tcur.addr;
      o.remaining   = (tcur.cmd == PX_MRD_DWORD) ? 4 : tcur.byte_count();
      o.wait_clocks = completion_delay + rnd_range(0, completion_jitter);
      o.t_split     = $realtime;
      owed[tg]      = o;
    end
    if ((tcur.cmd == PX_MWR_BLOCK || tcur.cmd == PX_MWR) && tcur.dws.size() > 0)
      apply_bridge_write(tcur);
    if (tcur.cmd == PX_SPLIT && tcur.dws.size() > 0)
      take_split_completion(tcur);
    sb.bridge_txn(tcur);
  endtask

  function automatic void apply_bridge_write(px_txn t);
    bit [31:0]   a     = {t.addr[31:2], 2'b00};
    int unsigned first = t.addr[1:0];
    int unsigned count = t.byte_count();
    for (int i = 0; i < t.dws.size(); i++)
      for (int b = 0; b < 4; b++) begin
        bit take;
        if (t.cmd == PX_MWR)
          take = !t.cbes[i][b];
        else
          take = (i * 4 + b >= first) && (i * 4 + b < first + count);
        if (take)
          mem[a + i * 4 + b] = t.dws[i][8*b +: 8];
      end
  endfunction

  function automatic void take_split_completion(px_txn t);
    int      tg = t.sc_tag();
    host_seq s;
    if (!seqs.exists(tg)) begin
      fail($sformatf("split completion for host tag %0d, which the host is not waiting for", tg));
      return;
    end
    s = seqs[tg];
    if (t.scm()) begin
      s.error   = t.sce();
      s.message = t.dws[0];
      s.done    = 1;
    end else begin
      int unsigned got;
      if (s.dword) begin
        got = 4;
      end else begin
        bit [31:0] stop = {s.next_addr[31:2], 2'b00} + t.dws.size() * 4;
        got = stop - s.next_addr;
        if (got > s.remaining)
          got = s.remaining;
      end
      s.next_addr += got;
      s.remaining -= got;
      s.bytes     += got;
      if (s.remaining <= 0)
        s.done = 1;
    end
    if (s.done) begin
      seq_final[tg] = s;
      seqs.delete(tg);
      seq_done[tg] = 1;
    end
  endfunction

  // One clock of the initiator; the results of clock iclk are sampled now.
  task automatic initiator_step(input bit s_devsel, input bit s_trdy, input bit s_stop,
                                input bit [31:0] s_ad, inout bit drives, inout bit [31:0] ad_now,
                                inout bit [3:0] cbe_now, inout bit flip);
    bit ended   = 0;
    int c       = iclk;
    bit is_read = (icur.cmd inside {PX_CFG_RD, PX_MRD_BLOCK, PX_MRD_DWORD});

    if (c >= 2) begin
      if (!s_devsel)
        iclaimed = 1;
      if (ifirst_resp == 0 && (!s_devsel || !s_trdy || !s_stop))
        ifirst_resp = c;
      if (c >= 3 && !s_trdy && !s_devsel) begin
        if (is_read)
          ird = s_ad;
        if (icur.cmd inside {PX_MRD_BLOCK, PX_MRD_DWORD})
          fail($sformatf("bridge returned immediate data for a memory read at %h", icur.addr));
        if (icur.bad_phase == iphases) begin
          flip              = 1;
          expect_perr       = 1;
          perr_expect_clock = clock_count + 3;
        end
        iphases++;
        ifirst_done = 1;
        if (!s_stop && iphases < ineed) begin
          icur.ending = END_DISCONNECT;
          ended = 1;
        end else if (iphases == ineed) begin
          icur.ending = !s_stop ? END_DISCONNECT : END_NORMAL;
          ended = 1;
        end
      end else if (!s_trdy && s_devsel && s_stop) begin
        icur.ending = END_SPLIT;
        ended = 1;
        if (iphases > 0)
          fail("bridge gave a Split Response after a data phase");
      end else if (s_trdy && !s_stop && !s_devsel) begin
        icur.ending = END_RETRY;
        ended = 1;
        if (iphases > 0)
          fail("bridge gave a Retry after a data phase");
      end else if (s_trdy && !s_stop && s_devsel) begin
        icur.ending = END_TARGET_ABORT;
        ended = 1;
      end else if (ifirst_done) begin
        fail($sformatf("bridge inserted a wait state in the host transaction at %h", icur.addr));
      end else if (!iclaimed && c >= 5) begin
        icur.ending = END_MASTER_ABORT;
        ended = 1;
      end
    end

    if (ended && ifirst_resp != 0 && icur.cmd inside {PX_MWR, PX_MWR_BLOCK, PX_MRD_BLOCK, PX_MRD_DWORD, PX_SPLIT})
      check(ifirst_resp == 3, $sformatf("bridge first responded to host %h at %h in clock %0d, not in clock 3",
                                        icur.cmd, icur.addr, ifirst_resp));
    if (ended && icur.cmd inside {PX_CFG_RD, PX_CFG_WR} && ifirst_resp != 0)
      check(ifirst_resp >= 3, $sformatf("bridge answered a configuration cycle in clock %0d", ifirst_resp));

    if (ended) begin
      oe_frame <= 1; d_frame <= 1;
      oe_irdy  <= 1; d_irdy  <= 1;
      oe_ad    <= 0;
      oe_cbe   <= 0;
      idsel    <= 0;
      ist = I_END1;
      initiator_done(ird);
      return;
    end

    iclk = c + 1;
    if (iclk == 1) begin
      d_ad    <= icur.attr;
      d_cbe   <= icur.attr_cbe;
      idsel   <= 0;
      drives  = 1;
      ad_now  = icur.attr;
      cbe_now = icur.attr_cbe;
    end else if (iclk == 2) begin
      oe_ad  <= 0;
      oe_cbe <= 0;
    end else begin
      d_irdy  <= 0;
      d_frame <= (iphases >= ineed - 1);
      oe_cbe  <= 1;
      if (is_read) begin
        oe_ad <= 0;
        d_cbe <= 4'hF;
      end else begin
        oe_ad   <= 1;
        d_ad    <= icur.dws[iphases];
        d_cbe   <= icur.cbes[iphases];
        drives  = 1;
        ad_now  = icur.dws[iphases];
        cbe_now = icur.cbes[iphases];
      end
    end
  endtask

  // Bookkeeping once a host transaction ends
  function automatic void initiator_done(bit [31:0] rdata);
    px_txn t     = icur;
    int    taken = iphases;
    t.t_end = $realtime;
    trace_note($sformatf("pcix host:   %s, %0d phases taken%s", t.describe(), taken,
                         (taken > 0 && t.dws.size() > 0) ? $sformatf(" [%h ...]", t.dws[0]) : ""));

    if (icur_q == Q_CFG) begin
      int id = cfg_id_q[0];
      if (t.ending == END_RETRY) begin
        retries_taken++;
        return;
      end
      cfg_q.delete(0);
      cfg_id_q.delete(0);
      op_result[id] = t;
      op_rdata[id]  = rdata;
      op_done[id]   = 1;
      return;
    end

    if (icur_q == Q_SC) begin
      int    tg   = t.sc_tag();
      px_txn seen = new;
      seen.by_bridge = 0;
      seen.cmd       = t.cmd;
      seen.addr      = t.addr;
      seen.attr      = t.attr;
      seen.attr_cbe  = t.attr_cbe;
      seen.ending    = t.ending;
      seen.t_start   = t.t_start;
      seen.t_end     = t.t_end;
      for (int i = 0; i < taken; i++) begin
        seen.dws.push_back(t.dws[i]);
        seen.cbes.push_back(t.cbes[i]);
      end
      sc_q.delete(0);
      if (t == stray)
        stray_result = t;
      if (t.ending == END_RETRY) begin
        retries_taken++;
        sc_hold = retry_backoff;
      end
      check(t.ending == END_NORMAL || (t.ending == END_RETRY && taken == 0),
            $sformatf("bridge ended the host's split completion for tag %0d with %s after %0d of %0d phases",
                      tg, t.ending.name(), taken, t.dws.size()));
      if (owed.exists(tg)) begin
        owed_read o = owed[tg];
        o.in_flight = 0;
        if (taken > 0) begin
          if (t.scm()) begin
            o.remaining = 0;
          end else begin
            bit [31:0]   stop = {o.next_addr[31:2], 2'b00} + taken * 4;
            int unsigned got  = stop - o.next_addr;
            if (got > o.remaining)
              got = o.remaining;
            o.next_addr += got;
            o.remaining -= got;
          end
          sb.host_split_sent(seen, o.request);
          if (o.remaining <= 0)
            owed.delete(tg);
        end else if (t.ending == END_MASTER_ABORT) begin
          owed.delete(tg);
        end
      end
      return;
    end

    if (t.ending == END_RETRY) begin
      retries_taken++;
      op_hold = retry_backoff;
      if (writes_pass_reads && t.cmd inside {PX_MRD_BLOCK, PX_MRD_DWORD})
        write_ahead();
      return;
    end

    op_q.delete(0);

    if (t.cmd inside {PX_MRD_BLOCK, PX_MRD_DWORD}) begin
      int tg = t.tag();
      if (t.ending == END_SPLIT) begin
        sb.host_read_split(t);
      end else begin
        if (seqs.exists(tg)) begin
          seqs[tg].error = 1;
          seqs[tg].done  = 1;
          seq_final[tg]  = seqs[tg];
          seqs.delete(tg);
          seq_done[tg] = 1;
        end
        sb.host_refused(t);
      end
      finish_op(t, rdata);
      return;
    end

    // memory writes: report what moved, continue with the rest
    if (taken > 0) begin
      px_txn part = new;
      part.by_bridge = 0;
      part.cmd       = t.cmd;
      part.addr      = t.addr;
      part.attr      = t.attr;
      part.attr_cbe  = t.attr_cbe;
      part.ending    = t.ending;
      part.t_start   = t.t_start;
      part.t_end     = t.t_end;
      part.bad_phase = (t.bad_phase >= 0 && t.bad_phase < taken) ? t.bad_phase : -1;
      for (int i = 0; i < taken; i++) begin
        part.dws.push_back(t.dws[i]);
        part.cbes.push_back(t.cbes[i]);
      end
      sb.host_write_done(part, t.dws.size());
    end else begin
      sb.host_refused(t);
    end
    if (t.ending == END_DISCONNECT && taken < t.dws.size()) begin
      px_txn       rest = new;
      int unsigned moved;
      int unsigned left;
      rest.by_bridge = 0;
      rest.cmd       = t.cmd;
      rest.addr      = {t.addr[31:2], 2'b00} + taken * 4;
      if (t.cmd == PX_MWR_BLOCK) begin
        moved = rest.addr - t.addr;
        left  = t.byte_count() - moved;
        rest.attr     = {t.attr[31:8], left[7:0]};
        rest.attr_cbe = left[11:8];
      end else begin
        rest.attr     = t.attr;
        rest.attr_cbe = t.cbes[taken];
      end
      for (int i = taken; i < t.dws.size(); i++) begin
        rest.dws.push_back(t.dws[i]);
        rest.cbes.push_back(t.cbes[i]);
      end
      rest.bad_phase = (t.bad_phase >= taken) ? t.bad_phase - taken : -1;
      op_q.push_front(rest);
      return;
    end
    finish_op(t, rdata);
  endfunction

  // The first queued memory write moves to the head. It passes only reads,
  // so posted writes keep their own order.
  function automatic void write_ahead();
    for (int i = 1; i < op_q.size(); i++)
      if (op_q[i].cmd inside {PX_MWR_BLOCK, PX_MWR}) begin
        px_txn w  = op_q[i];
        int    id = op_id_q[i];
        op_q.delete(i);
        op_id_q.delete(i);
        op_q.push_front(w);
        op_id_q.push_front(id);
        return;
      end
  endfunction

  function automatic void finish_op(px_txn t, bit [31:0] rdata);
    int id = op_id_q[0];
    op_id_q.delete(0);
    op_result[id] = t;
    op_rdata[id]  = rdata;
    op_done[id]   = 1;
  endfunction

endmodule
