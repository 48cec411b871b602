// ============================================================================
// link_companion.sv
// Companion device model: DDR link, framing, credits, device memory
// ============================================================================

module link_companion
  import tb_pkg::*;
  import scoreboard_pkg::*;
#(
  parameter realtime START_OFFSET = 7.3ns
) (
  output logic       rx_clk,
  output logic [7:0] rx_data,
  output logic       rx_frame,
  input  wire        tx_clk,
  input  wire  [7:0] tx_data,
  input  wire        tx_frame
);

  // ==========================================================================
  // Knobs
  // ==========================================================================
  int unsigned adv_p_hdr        = 32;   // credits offered to the bridge
  int unsigned adv_p_data       = 256;
  int unsigned adv_np_hdr       = 16;
  int unsigned credit_delay     = 20;   // byte times before a credit comes back
  bit          hold_p_credits   = 0;    // withhold posted credits
  bit          hold_np_credits  = 0;    // withhold non-posted credits
  bit          hold_reads       = 0;    // answer no bridge read until cleared
  int unsigned answer_delay     = 40;   // byte times from MRd to first CplD
  int unsigned answer_jitter    = 0;
  int unsigned cpl_order        = 0;    // 0 oldest first, 1 newest first, 2 random
  int unsigned rcb_split_pct    = 0;    // CplD cut at a 64-byte boundary
  int unsigned cpl_max_bytes    = 512;  // CplD cut at this boundary
  int unsigned cpl_gap          = 0;    // byte times between CplDs of one read
  int unsigned cpl_status_next  = 0;    // 1 UR, 2 CA, 3 poisoned, for the next answer
  int unsigned poison_first_dw  = 0;    // next answer opens with a poisoned CplD of this many DWORDs, rest kept
  bit          ignore_link_state = 0;   // send even while the link is down
  bit          capture_cpls     = 0;    // keep completions for the test instead of checking them

  // ==========================================================================
  // Device memory
  // ==========================================================================
  byte unsigned mem [bit [31:0]];

  function automatic byte unsigned mem_byte(bit [31:0] a);
    return mem.exists(a) ? mem[a] : fill_pattern(a, 8'h77);
  endfunction

  // ==========================================================================
  // Link state
  // ==========================================================================
  bit          link_up = 0;
  bit          init_seen [3] = '{default: 0};
  int unsigned init_hdr  [3] = '{default: 0};
  int unsigned init_data [3] = '{default: 0};
  int unsigned lim_hdr   [3] = '{default: 0};   // bridge limits for what the companion sends
  int unsigned lim_data  [3] = '{default: 0};
  int unsigned used_hdr  [3] = '{default: 0};
  int unsigned used_data [3] = '{default: 0};
  int unsigned give_hdr  [3] = '{default: 0};   // limits the companion has advertised
  int unsigned give_data [3] = '{default: 0};
  int unsigned got_hdr   [3] = '{default: 0};   // what the bridge has consumed of them
  int unsigned got_data  [3] = '{default: 0};
  int unsigned inits_received = 0;
  bit          cut_allowed = 0;
  int unsigned cut_packets = 0;

  // credits to return, with their due byte time
  int          ret_class[$];
  int          ret_hdr[$];
  int          ret_data[$];
  longint      ret_due[$];

  // ==========================================================================
  // Transmit side
  // ==========================================================================
  tlp          req_q[$];       // device requests, in issue order
  tlp          cpl_q[$];       // completions ready to go
  bit [31:0]   fc_q[$];        // FC payloads
  bit [1:0]    fc_flags_q[$];
  bit [8:0]    tx_bytes[$];    // {frame, data}
  tlp          tx_tlp;         // TLP whose bytes are in tx_bytes
  int          tx_tlp_left = 0;
  longint      byte_time = 0;
  bit          sent_cpl_last = 0;

  // device requests waiting for completions, by device tag
  class dev_read;
    tlp          request;
    bit [31:0]   first;
    int unsigned bytes;
    int unsigned received;
    bit [2:0]    status;
    bit          done;
    bit          void_read;
  endclass
  dev_read     dev_reads[int];
  bit          dev_read_done[int];
  dev_read     dev_read_final[int];
  int          next_dev_tag = 0;

  // bridge reads being answered, by arrival
  class answer;
    tlp          request;
    bit [31:0]   next_addr;
    int unsigned remaining;
    longint      due;
    bit          stale;
    bit          keep;
    int          status;
    int unsigned poison_dw;
    realtime     t_rx;
  endclass
  answer       answers[$];
  bit [7:0]    bridge_tags_open[$];

  tlp          captured_cpls[$];

  int unsigned tlps_sent = 0;
  int unsigned writes_sent = 0;
  int unsigned tlps_received = 0;

  // ==========================================================================
  // Forwarded clock and receive data to the bridge
  // ==========================================================================
  initial begin
    rx_clk   = 0;
    rx_data  = 8'h00;
    rx_frame = 0;
    #(START_OFFSET);
    forever begin
      #5ns;
      drive_next_byte(1);
      #5ns;
      rx_clk = 1;
      #5ns;
      drive_next_byte(0);
      #5ns;
      rx_clk = 0;
    end
  end

  task automatic drive_next_byte(bit rising);
    bit [8:0] b;
    byte_time++;
    service_credit_returns();
    if (rising && tx_bytes.size() == 0)
      schedule_packet();
    if (tx_bytes.size() > 0) begin
      b = tx_bytes.pop_front();
      rx_frame = b[8];
      rx_data  = b[7:0];
      if (tx_tlp != null) begin
        tx_tlp_left--;
        if (tx_tlp_left == 0)
          tx_tlp = null;
      end
    end else begin
      rx_frame = 0;
      rx_data  = byte_time[7:0] ^ 8'hA5;
    end
  endtask

  function automatic void push_packet(bit [7:0] kind, bit [7:0] flags, bit [31:0] words[$]);
    tx_bytes.push_back({1'b1, kind});
    tx_bytes.push_back({1'b1, flags});
    foreach (words[i])
      for (int b = 3; b >= 0; b--)
        tx_bytes.push_back({1'b1, words[i][8*b +: 8]});
    tx_bytes.push_back(9'h000);
    tx_bytes.push_back(9'h000);
  endfunction

  function automatic bit class_ok(int c, int unsigned hdr, int unsigned data);
    bit hdr_ok  = (init_hdr[c] == 0) || (((lim_hdr[c] - used_hdr[c]) & 8'hFF) >= hdr);
    bit data_ok = (init_data[c] == 0) || (((lim_data[c] - used_data[c]) & 12'hFFF) >= data);
    return hdr_ok && data_ok;
  endfunction

  function automatic int tlp_class(tlp t);
    if (t.is_cpl())
      return FC_CPL;
    if (t.has_data() && (t.kind == 5'b00000 || t.is_msg()))
      return FC_P;
    if (t.is_msg())
      return FC_P;
    return FC_NP;
  endfunction

  function automatic int unsigned data_credits(tlp t);
    return t.has_data() ? (t.len_dw() + 3) / 4 : 0;
  endfunction

  function automatic void schedule_packet();
    tlp pick = null;
    int where = -1;
    if (fc_q.size() > 0) begin
      bit [31:0] w[$];
      w.push_back(fc_q.pop_front());
      push_packet(LT_FC, {6'b0, fc_flags_q.pop_front()}, w);
      return;
    end
    if (!link_up && !ignore_link_state)
      return;
    answer_step();
    // completions and requests take turns; a posted request may pass a
    // non-posted one that is short of credits
    if (cpl_q.size() > 0 && (sent_cpl_last == 0 || req_q.size() == 0)) begin
      if (class_ok(FC_CPL, 1, data_credits(cpl_q[0]))) begin
        pick = cpl_q.pop_front();
        sent_cpl_last = 1;
      end
    end
    if (pick == null) begin
      foreach (req_q[i]) begin
        int c = tlp_class(req_q[i]);
        if (class_ok(c, 1, data_credits(req_q[i]))) begin
          where = i;
          break;
        end
        if (c != FC_NP)
          break;
      end
      if (where >= 0) begin
        pick = req_q[where];
        req_q.delete(where);
        sent_cpl_last = 0;
      end
    end
    if (pick == null && cpl_q.size() > 0 && class_ok(FC_CPL, 1, data_credits(cpl_q[0]))) begin
      pick = cpl_q.pop_front();
      sent_cpl_last = 1;
    end
    if (pick == null)
      return;
    begin
      int        c = tlp_class(pick);
      bit [31:0] w[$];
      used_hdr[c]  = (used_hdr[c] + 1) & 8'hFF;
      used_data[c] = (used_data[c] + data_credits(pick)) & 12'hFFF;
      if (pick.hdr.size() == 0)
        pick.build_header();
      foreach (pick.hdr[i])
        w.push_back(pick.hdr[i]);
      foreach (pick.dws[i])
        w.push_back(pick.dws[i]);
      push_packet(LT_TLP, 8'h00, w);
      tx_tlp       = pick;
      tx_tlp_left  = 2 + 4 * w.size();
      tlps_sent++;

      // The bridge may act on a header before the payload ends, so the
      // scoreboard hears of the TLP now, stamped with the time its last
      // byte will be on the wire.
      pick.t_start = $realtime;
      pick.t_end   = $realtime + tx_tlp_left * 10ns;
      tlp_sent(pick);
    end
  endfunction

  function automatic void tlp_sent(tlp t);
    trace_note($sformatf("link to bridge:   %s%s", t.describe(),
                         t.dws.size() ? $sformatf(" [%h ...]", t.dws[0]) : ""));
    if (t.malformed) begin
      sb.dev_bad_sent(t);
    end else if (t.is_cpl()) begin
      sb.dev_cpl_sent(t);
    end else if (t.is_mem_write()) begin
      writes_sent++;
      sb.dev_mwr_sent(t);
    end else if (t.is_mem_read()) begin
      sb.dev_mrd_sent(t);
    end else begin
      sb.dev_other_sent(t);
    end
  endfunction

  // ==========================================================================
  // Answers to the bridge's reads
  // ==========================================================================
  function automatic void answer_step();
    int pick = -1;
    if (hold_reads || cpl_q.size() > 1)
      return;
    foreach (answers[i]) begin
      if (answers[i].keep || answers[i].due > byte_time)
        continue;
      if (pick < 0)
        pick = i;
      else if (cpl_order == 1 && answers[i].t_rx > answers[pick].t_rx)
        pick = i;
      else if (cpl_order == 2 && rnd_percent(50))
        pick = i;
    end
    if (pick < 0)
      return;
    cpl_q.push_back(next_completion(answers[pick]));
    answers[pick].due = byte_time + cpl_gap;
    if (answers[pick].remaining == 0) begin
      close_bridge_tag(answers[pick].request.tag);
      answers.delete(pick);
    end
  endfunction

  function automatic tlp next_completion(answer a);
    tlp          c = new;
    bit [31:0]   stop;
    int unsigned n;
    c.fmt   = 3'b010;
    c.kind  = 5'b01010;
    c.attr  = a.request.attr;
    c.tc    = a.request.tc;
    c.cid   = DEVICE_RID;
    c.rid   = a.request.rid;
    c.tag   = a.request.tag;
    c.bc    = a.remaining[11:0];
    c.lower = a.next_addr[6:0];
    c.stale = a.stale;
    if (a.status != 0 && a.status != 3) begin
      c.fmt    = 3'b000;
      c.status = (a.status == 1) ? CS_UR : CS_CA;
      c.length = 0;
      c.lower  = 0;
      a.remaining = 0;
      return c;
    end
    stop = next_boundary(a.next_addr, cpl_max_bytes);
    if (rcb_split_pct > 0 && rnd_percent(rcb_split_pct))
      stop = next_boundary(a.next_addr, 64);
    if (a.poison_dw != 0)
      stop = {a.next_addr[31:2], 2'b00} + a.poison_dw * 4;
    if (stop - a.next_addr > a.remaining)
      stop = a.next_addr + a.remaining;
    for (bit [31:0] d = {a.next_addr[31:2], 2'b00}; d < stop; d += 4) begin
      bit [31:0] v;
      for (int b = 0; b < 4; b++)
        v[31 - 8*b -: 8] = mem_byte(d + b);
      if (a.stale)
        v = ~v;
      c.dws.push_back(v);
    end
    c.length = c.dws.size();
    if (a.status == 3)
      c.ep = 1;

    // poisoned opening completion; the rest waits for the test
    if (a.poison_dw != 0) begin
      c.ep        = 1;
      a.poison_dw = 0;
      a.keep      = 1;
    end
    n = stop - a.next_addr;
    if (a.request.len_dw() == 1)
      n = a.remaining;
    a.remaining -= n;
    a.next_addr  = stop;
    if (a.status == 3)
      a.remaining = 0;
    return c;
  endfunction

  function automatic void close_bridge_tag(bit [7:0] tg);
    foreach (bridge_tags_open[i])
      if (bridge_tags_open[i] == tg) begin
        bridge_tags_open.delete(i);
        return;
      end
  endfunction

  // ==========================================================================
  // Credits given to the bridge
  // ==========================================================================
  function automatic void send_fc(int c, bit init, bit ack);
    bit [31:0] w = {c[1:0], 2'b00, give_hdr[c][7:0], 8'h00, give_data[c][11:0]};
    trace_note($sformatf("link to bridge:   FC%s class %0d headers %0d data %0d", init ? " INIT" : "", c,
                         give_hdr[c], give_data[c]));
    fc_q.push_back(w);
    fc_flags_q.push_back({ack, init});
  endfunction

  function automatic void give_back(int c, int unsigned hdr, int unsigned data);
    ret_class.push_back(c);
    ret_hdr.push_back(hdr);
    ret_data.push_back(data);
    ret_due.push_back(byte_time + credit_delay);
  endfunction

  function automatic void service_credit_returns();
    bit changed [3] = '{0, 0, 0};
    for (int i = 0; i < ret_class.size(); ) begin
      int c = ret_class[i];
      if (ret_due[i] <= byte_time && !(c == FC_P && hold_p_credits) && !(c == FC_NP && hold_np_credits)) begin
        if (c == FC_P || c == FC_NP) begin
          give_hdr[c]  = (give_hdr[c] + ret_hdr[i]) & 8'hFF;
          if (c == FC_P)
            give_data[c] = (give_data[c] + ret_data[i]) & 12'hFFF;
          changed[c] = 1;
        end
        ret_class.delete(i);
        ret_hdr.delete(i);
        ret_data.delete(i);
        ret_due.delete(i);
      end else begin
        i++;
      end
    end
    if (link_up)
      for (int c = 0; c < 2; c++)
        if (changed[c])
          send_fc(c, 0, 0);
  endfunction

  // Link restart as seen from this side: the bridge's INIT voids everything
  // outstanding and the companion answers with its own INIT ACK.
  function automatic void restart_from_bridge();
    note("link: INIT from the bridge, restarting the credit exchange");
    give_hdr[FC_P]   = adv_p_hdr;
    give_data[FC_P]  = adv_p_data;
    give_hdr[FC_NP]  = adv_np_hdr;
    give_data[FC_NP] = 0;
    give_hdr[FC_CPL] = 0;
    give_data[FC_CPL] = 0;
    for (int c = 0; c < 3; c++) begin
      got_hdr[c]   = 0;
      got_data[c]  = 0;
      used_hdr[c]  = 0;
      used_data[c] = 0;
    end
    ret_class.delete();
    ret_hdr.delete();
    ret_data.delete();
    ret_due.delete();
    fc_q.delete();
    fc_flags_q.delete();
    foreach (dev_reads[tg]) begin
      dev_reads[tg].void_read = 1;
      dev_read_final[tg] = dev_reads[tg];
      dev_read_done[tg]  = 1;
    end
    dev_reads.delete();
    for (int i = 0; i < answers.size(); ) begin
      if (answers[i].keep) begin
        answers[i].stale = 1;
        i++;
      end else begin
        answers.delete(i);
      end
    end
    bridge_tags_open.delete();
    cpl_q.delete();
    sb.link_restarted();
    for (int c = 0; c < 3; c++)
      send_fc(c, 1, 1);
    link_up = 1;
  endfunction

  // ==========================================================================
  // Receive side
  // ==========================================================================
  bit          in_packet = 0;
  bit [7:0]    pkt[$];
  int          idle_bytes = 99;

  always @(posedge tx_clk) begin
    #5ns;
    take_byte(1, tx_frame, tx_data);
  end

  always @(negedge tx_clk) begin
    #5ns;
    take_byte(0, tx_frame, tx_data);
  end

  // The bridge's link outputs mean nothing until its resets have acted.
  task automatic take_byte(bit first, logic frame, logic [7:0] data);
    if ($realtime < 200ns)
      return;
    if (frame === 1'b1) begin
      if (!in_packet) begin
        check(first, "link: bridge started a packet on a falling-edge byte");
        check(idle_bytes >= 2 || cut_allowed, $sformatf("link: only %0d idle bytes between packets", idle_bytes));
        in_packet = 1;
        pkt.delete();
      end
      pkt.push_back(data);
      idle_bytes = 0;
    end else begin
      if (in_packet) begin
        in_packet = 0;
        packet_received();
      end
      idle_bytes++;
    end
  endtask

  function automatic void packet_received();
    bit [31:0] words[$];
    if (pkt.size() % 2 != 0 || pkt.size() < 6 || (pkt.size() - 2) % 4 != 0) begin
      if (cut_allowed)
        cut_packets++;
      else
        fail($sformatf("link: bridge sent a packet of %0d bytes", pkt.size()));
      return;
    end
    for (int i = 2; i < pkt.size(); i += 4)
      words.push_back({pkt[i], pkt[i+1], pkt[i+2], pkt[i+3]});
    case (pkt[0])
      LT_FC:  fc_received(pkt[1], words);
      LT_TLP: tlp_received(words);
      default: fail($sformatf("link: bridge sent packet type %h", pkt[0]));
    endcase
  endfunction

  function automatic void fc_received(bit [7:0] flags, bit [31:0] words[$]);
    int          c    = words[0][31:30];
    int unsigned hdr  = words[0][27:20];
    int unsigned data = words[0][11:0];
    if (words.size() != 1 || c > 2) begin
      fail($sformatf("link: malformed FC packet %h", words[0]));
      return;
    end
    trace_note($sformatf("link from bridge: FC%s class %0d headers %0d data %0d", flags[0] ? " INIT" : "", c, hdr,
                         data));
    if (flags[0]) begin
      int unsigned want_hdr [3] = '{16, 8, 0};
      int unsigned want_data[3] = '{512, 0, 0};
      check(!flags[1], "link: bridge sent INIT with ACK");
      check(hdr == want_hdr[c] && data == want_data[c],
            $sformatf("link: bridge INIT for class %0d offers %0d/%0d, expected %0d/%0d",
                      c, hdr, data, want_hdr[c], want_data[c]));
      if (!init_seen[0] && !init_seen[1] && !init_seen[2])
        link_up = 0;
      init_seen[c] = 1;
      init_hdr[c]  = hdr;
      init_data[c] = data;
      lim_hdr[c]   = hdr;
      lim_data[c]  = data;
      used_hdr[c]  = 0;
      used_data[c] = 0;
      if (init_seen[0] && init_seen[1] && init_seen[2]) begin
        inits_received++;
        init_seen = '{0, 0, 0};
        restart_from_bridge();
      end
    end else begin
      int unsigned ahead_h = (hdr - lim_hdr[c]) & 8'hFF;
      int unsigned ahead_d = (data - lim_data[c]) & 12'hFFF;
      int unsigned open_h  = (hdr - used_hdr[c]) & 8'hFF;
      int unsigned open_d  = (data - used_data[c]) & 12'hFFF;
      check(ahead_h < 128 && ahead_d < 2048, $sformatf("link: bridge moved its class %0d limit backwards", c));
      if (init_hdr[c] != 0)
        check(open_h <= init_hdr[c],
              $sformatf("link: bridge offers %0d class %0d headers, more than its %0d", open_h, c, init_hdr[c]));
      if (init_data[c] != 0)
        check(open_d <= init_data[c],
              $sformatf("link: bridge offers %0d class %0d data credits, more than its %0d", open_d, c, init_data[c]));
      lim_hdr[c]  = hdr;
      lim_data[c] = data;
    end
  endfunction

  function automatic void tlp_received(bit [31:0] words[$]);
    tlp t = new;
    int c;
    if (!t.parse(words)) begin
      if (cut_allowed)
        cut_packets++;
      else
        fail($sformatf("link: bridge sent a TLP of %0d words that does not parse", words.size()));
      return;
    end
    t.t_end   = $realtime;
    t.t_start = $realtime;
    tlps_received++;
    trace_note($sformatf("link from bridge: %s%s", t.describe(),
                         t.dws.size() ? $sformatf(" [%h ...]", t.dws[0]) : ""));
    c = tlp_class(t);
    check(link_up, $sformatf("link: bridge sent %s before the link was up", t.describe()));

    // credits the bridge used
    got_hdr[c]  = (got_hdr[c] + 1) & 8'hFF;
    got_data[c] = (got_data[c] + data_credits(t)) & 12'hFFF;
    if (c == FC_P) begin
      check(((give_hdr[c] - got_hdr[c]) & 8'hFF) < 128, "link: bridge sent a posted TLP without a header credit");
      check(((give_data[c] - got_data[c]) & 12'hFFF) < 2048,
            "link: bridge sent a posted TLP without enough data credits");
      give_back(c, 1, data_credits(t));
    end else if (c == FC_NP) begin
      check(((give_hdr[c] - got_hdr[c]) & 8'hFF) < 128, "link: bridge sent a read without a header credit");
      give_back(c, 1, 0);
    end

    if (t.is_mem_write()) begin
      apply_write(t);
      sb.link_mwr_rx(t);
    end else if (t.is_mem_read()) begin
      answer a = new;
      foreach (bridge_tags_open[i])
        check(bridge_tags_open[i] != t.tag, $sformatf("link: bridge reused tag %h while it is open", t.tag));
      bridge_tags_open.push_back(t.tag);
      sb.link_mrd_rx(t);
      a.request   = t;
      a.next_addr = t.first_byte();
      a.remaining = t.byte_count_req();
      a.due       = byte_time + answer_delay + rnd_range(0, answer_jitter);
      a.status    = cpl_status_next;
      a.poison_dw = poison_first_dw;
      a.t_rx      = $realtime;
      cpl_status_next = 0;
      poison_first_dw = 0;
      answers.push_back(a);
    end else if (t.is_cpl()) begin
      completion_received(t);
    end else begin
      fail($sformatf("link: bridge sent unexpected %s", t.describe()));
    end
  endfunction

  function automatic void apply_write(tlp t);
    bit [31:0] a = t.addr[31:0];
    for (int i = 0; i < t.dws.size(); i++) begin
      bit [3:0] be = (i == 0) ? t.fbe : (i == t.dws.size() - 1) ? t.lbe : 4'hF;
      for (int b = 0; b < 4; b++)
        if (be[b])
          mem[a + i * 4 + b] = t.dws[i][31 - 8*b -: 8];
    end
  endfunction

  function automatic void completion_received(tlp t);
    dev_read r;
    if (capture_cpls) begin
      captured_cpls.push_back(t);
      return;
    end
    if (!dev_reads.exists(t.tag)) begin
      fail($sformatf("link: bridge sent %s for a tag the device does not wait for", t.describe()));
      return;
    end
    r = dev_reads[t.tag];
    sb.link_cpl_rx(t, r.request);
    if (t.status != CS_SC || !t.has_data()) begin
      r.status = t.status;
      r.done   = 1;
    end else begin
      int unsigned n = (t.bc == 0) ? 4096 : t.bc;
      if (t.len_dw() * 4 - t.lower[1:0] < n)
        n = t.len_dw() * 4 - t.lower[1:0];
      if (r.request.len_dw() == 1)
        n = r.bytes;
      r.received += n;
      if (r.received >= r.bytes)
        r.done = 1;
    end
    if (r.done) begin
      dev_read_final[t.tag] = r;
      dev_reads.delete(t.tag);
      dev_read_done[t.tag] = 1;
    end
  endfunction

  // ==========================================================================
  // Test-program interface
  // ==========================================================================
  function automatic tlp new_request(bit write, bit [31:0] addr, int unsigned len_dw, bit [3:0] fbe,
                                     bit [3:0] lbe, bit ro = 0, bit ns = 0);
    tlp t = new;
    t.fmt    = write ? 3'b010 : 3'b000;
    t.kind   = 5'b00000;
    t.attr   = {ro, ns};
    t.length = len_dw[9:0];
    t.rid    = DEVICE_RID;
    t.fbe    = fbe;
    t.lbe    = lbe;
    t.addr   = {32'h0, addr[31:2], 2'b00};
    return t;
  endfunction

  // Device posted write of contiguous bytes, cut at 512-byte boundaries
  function automatic void write_bytes(bit [31:0] addr, byte unsigned data[$], bit ro = 0, bit ns = 0);
    int unsigned pos = 0;
    while (pos < data.size()) begin
      bit [31:0]   a    = addr + pos;
      int unsigned n    = next_boundary(a, 512) - a;
      tlp          t;
      if (n > data.size() - pos)
        n = data.size() - pos;
      t = new_request(1, a, dw_span(a, n), first_be_of(a, n), last_be_of(a, n), ro, ns);
      for (int i = 0; i < t.length; i++) begin
        bit [31:0] v = 0;
        for (int b = 0; b < 4; b++) begin
          int off = i * 4 + b - int'(a[1:0]);
          if (off >= 0 && off < n)
            v[31 - 8*b -: 8] = data[pos + off];
        end
        t.dws.push_back(v);
      end
      if (t.length == 0)
        t.length = 0;
      req_q.push_back(t);
      pos += n;
    end
  endfunction

  // Device posted write with its own enables, data as little-endian DWORDs
  function automatic void write_dwords(bit [31:0] addr, bit [31:0] words[$], bit [3:0] fbe, bit [3:0] lbe);
    tlp t = new_request(1, addr, words.size(), fbe, (words.size() == 1) ? 4'h0 : lbe);
    foreach (words[i])
      t.dws.push_back({words[i][7:0], words[i][15:8], words[i][23:16], words[i][31:24]});
    req_q.push_back(t);
  endfunction

  function automatic int alloc_dev_tag();
    for (int i = 0; i < 256; i++) begin
      int tg = (next_dev_tag + i) % 256;
      if (!dev_reads.exists(tg)) begin
        next_dev_tag = (tg + 1) % 256;
        return tg;
      end
    end
    return -1;
  endfunction

  // Device read; returns the device tag
  function automatic int read_bytes(bit [31:0] addr, int unsigned bytes, bit ro = 0, bit ns = 0);
    tlp      t  = new_request(0, addr, dw_span(addr, bytes), first_be_of(addr, bytes),
                              last_be_of(addr, bytes), ro, ns);
    dev_read r  = new;
    int      tg = alloc_dev_tag();
    t.tag       = tg[7:0];
    r.request   = t;
    r.first     = addr;
    r.bytes     = bytes;
    dev_reads[tg] = r;
    dev_read_done.delete(tg);
    req_q.push_back(t);
    return tg;
  endfunction

  function automatic int read_dword(bit [31:0] addr, bit [3:0] be);
    tlp      t  = new_request(0, addr, 1, be, 4'h0);
    dev_read r  = new;
    int      tg = alloc_dev_tag();
    t.tag       = tg[7:0];
    r.request   = t;
    r.first     = t.first_byte();
    r.bytes     = t.byte_count_req();
    dev_reads[tg] = r;
    dev_read_done.delete(tg);
    req_q.push_back(t);
    return tg;
  endfunction

  function automatic void send_raw(tlp t, bit expect_reply = 0);
    t.malformed  = 1;
    t.want_reply = expect_reply;
    if (expect_reply) begin
      dev_read r = new;
      r.request  = t;
      r.first    = t.first_byte();
      r.bytes    = t.byte_count_req();
      dev_reads[t.tag] = r;
      dev_read_done.delete(t.tag);
    end
    req_q.push_back(t);
  endfunction

  function automatic void send_raw_cpl(tlp t);
    t.malformed = 1;
    cpl_q.push_back(t);
  endfunction

  function automatic void send_intx(bit [7:0] code);
    tlp t = new;
    t.fmt      = 3'b001;
    t.kind     = 5'b10100;
    t.rid      = DEVICE_RID;
    t.msg_code = code;
    req_q.push_back(t);
  endfunction

  // Packets of type and flags alone, back to back with one idle clock
  // between them. The first one is queued after a falling-edge byte so that
  // it starts on a rising edge; later ones follow whole packets.
  task automatic send_bare_packets(int unsigned count, bit [7:0] kind = LT_TLP);
    bit [31:0] none[$];
    if (tx_bytes.size() == 0)
      @(negedge rx_clk);
    for (int unsigned i = 0; i < count; i++) begin
      while (tx_bytes.size() > 64)
        @(posedge rx_clk);
      push_packet(kind, 8'h00, none);
    end
    while (tx_bytes.size() > 0)
      @(posedge rx_clk);
  endtask

  task automatic wait_dev_read(int tg);
    while (!dev_read_done.exists(tg))
      @(posedge rx_clk);
  endtask

  task automatic wait_sent();
    while (req_q.size() > 0 || cpl_q.size() > 0 || tx_tlp != null)
      @(posedge rx_clk);
  endtask

  task automatic wait_link_up();
    while (!link_up)
      @(posedge rx_clk);
  endtask

  // The test tells the model that the bridge's side of the link is going down.
  function automatic void link_lost();
    link_up   = 0;
    init_seen = '{0, 0, 0};
  endfunction

  // Keep the answers to the bridge's open reads across a restart.
  function automatic void keep_answers();
    foreach (answers[i])
      answers[i].keep = 1;
  endfunction

  function automatic void release_kept();
    foreach (answers[i]) begin
      answers[i].keep = 0;
      answers[i].due  = byte_time;
    end
  endfunction

endmodule
