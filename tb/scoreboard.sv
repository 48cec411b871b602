// ============================================================================
// scoreboard.sv
// Compares both ports against the reference model
// ============================================================================

package scoreboard_pkg;

  import tb_pkg::*;
  import ref_model_pkg::*;

  function automatic bit [31:0] swap32(bit [31:0] v);
    return {v[7:0], v[15:8], v[23:16], v[31:24]};
  endfunction

  // --------------------------------------------------------------------------
  // A read in flight through the bridge
  // --------------------------------------------------------------------------
  class read_state;
    bit          from_host;      // host read of the device, else device read
    int          requester_tag;  // host PCI-X tag or device PCIe tag
    bit [31:0]   first;          // first byte, at the completer's side
    int unsigned bytes;
    bit          dword;
    bit [3:0]    be;
    bit [1:0]    attr;
    realtime     t_issued;       // request entered the bridge
    piece        pieces[$];
    byte unsigned data[bit [31:0]];  // what the completer returned
    bit [31:0]   next_addr;      // next byte owed to the requester
    int unsigned remaining;
    bit          done;
    bit [31:0]   loss_message;   // expected error message data, 0 if none
    bit [2:0]    error_status;   // expected non-SC status, SC if none
    bit          may_lose;       // a reset may end it early
    bit          forgotten;      // requester went away
    bit          ended_in_error; // requester got an error message, later pieces still go out
    bit [31:0]   req_first;      // first byte at the requester's side
  endclass

  class scoreboard;

    ref_model    rm;

    posted       down_q[$];      // host writes on their way to the device
    posted       up_q[$];        // device writes on their way to the host
    read_state   host_reads[int];   // by host tag
    read_state   dev_reads[int];    // by device tag
    read_state   by_pcie_tag[int];  // bridge's PCIe tag to host read
    int          piece_of_pcie_tag[int];
    read_state   by_pcix_tag[int];  // bridge's PCI-X tag to device read
    int          piece_of_pcix_tag[int];
    read_state   closed_host[$];
    read_state   closed_dev[$];

    int          next_id;
    int unsigned down_lost;      // optional host writes that never arrived
    int unsigned up_lost;
    realtime     link_down_from;
    bit          link_down;
    realtime     core_gate_from;
    bit          core_down;
    bit          core_gate;      // the bridge has had time to see the core reset
    bit          pcix_down;
    bit          bme_clear_drop; // device writes are dropped while BME is clear
    bit          link_held;      // host reads meet a link that pcix_if has seen down
    bit          banks_in_bist;  // device writes land in banks that BIST owns
    bit          long_bursts;    // bridge transactions may run past an ADB

    // figures
    longint unsigned bytes_up_posted;
    longint unsigned bytes_down_posted;
    longint unsigned bytes_dev_read;
    longint unsigned bytes_host_read;
    int unsigned     bridge_reads_open;
    int unsigned     bridge_reads_peak;

    function new();
      rm = new;
    endfunction

    // ========================================================================
    // Configuration
    // ========================================================================
    function void cfg_write(bit [7:0] offset, bit [31:0] data, bit [3:0] be);
      rm.cfg_write(offset, data, be);
    endfunction

    // ========================================================================
    // Host writes to the device
    // ========================================================================
    function void host_write_done(px_txn part, int unsigned intended);
      posted p;
      bit [31:0] stop;
      if (!rm.in_bar0(part.addr)) begin
        fail($sformatf("bridge accepted a host write at %h outside BAR0", part.addr));
        return;
      end
      check(!core_gate || part.t_start < core_gate_from,
            $sformatf("bridge accepted a host write at %h while the core is in reset", part.addr));
      if (part.cmd == PX_MWR) begin
        check(part.dws.size() == 1 && (part.ending == END_DISCONNECT || intended == 1),
              $sformatf("bridge took %0d phases of a Memory Write at %h without Disconnect on the first",
                        part.dws.size(), part.addr));
      end else begin
        stop = {part.addr[31:2], 2'b00} + part.dws.size() * 4;
        if (part.ending == END_DISCONNECT)
          check(stop == next_boundary(part.addr, 512) || stop >= part.addr + part.byte_count(),
                $sformatf("bridge disconnected the host write at %h after %0d phases, not at a 512-byte boundary",
                          part.addr, part.dws.size()));
        else
          check(stop <= next_boundary(part.addr, 512) || part.addr[8:0] == 0 && part.dws.size() <= 128,
                $sformatf("bridge let the host write at %h cross a 512-byte boundary", part.addr));
      end
      p = rm.down_write(part);
      p.id = next_id++;
      p.optional = link_down;
      down_q.push_back(p);
      rm.apply_dev_image(p);
    endfunction

    function void host_refused(px_txn t);
      if (t.ending == END_MASTER_ABORT)
        check(!rm.in_bar0(t.addr),
              $sformatf("bridge did not claim host %h at %h inside BAR0", t.cmd, t.addr));
      else if (t.ending == END_TARGET_ABORT)
        fail($sformatf("bridge target-aborted host %h at %h", t.cmd, t.addr));
    endfunction


    function void link_mwr_rx(tlp t);
      posted       p;
      int unsigned n = t.byte_count_req();
      bytes_down_posted += n;
      check(t.rid == BRIDGE_PCIE_ID, $sformatf("MWr from the bridge with requester ID %h", t.rid));
      check(!t.ep, "poisoned MWr from the bridge");
      check(t.len_dw() <= 128, $sformatf("MWr of %0d DWORDs over the 512-byte maximum payload", t.len_dw()));
      check(t.addr[63:32] == 0 && !t.four_dw(), "bridge sent a 64-bit MWr for a 32-bit address");
      while (down_q.size() > 0) begin
        p = down_q[0];
        if (mwr_matches(p, t))
          break;
        if (p.optional) begin
          down_lost++;
          down_q.delete(0);
          continue;
        end
        fail($sformatf("device received %s, expected MWr at %h len %0d be %h/%h", t.describe(), p.addr,
                       p.dw_count, p.fbe, p.lbe));
        return;
      end
      if (down_q.size() == 0) begin
        fail($sformatf("device received %s that no host write explains", t.describe()));
        return;
      end
      checks++;
      down_q.delete(0);
    endfunction

    function bit mwr_matches(posted p, tlp t);
      if (t.addr[31:0] != p.addr || t.len_dw() != p.dw_count || t.fbe != p.fbe || t.lbe != p.lbe)
        return 0;
      if (t.attr != p.attr) begin
        fail($sformatf("MWr at %h carries attributes %0d, the host write had %0d", p.addr, t.attr, p.attr));
        return 1;
      end
      if (p.unchecked)
        return 1;
      for (int i = 0; i < p.dw_count; i++) begin
        bit [3:0]  be = p.be_of(i);
        bit [31:0] v  = swap32(t.dws[i]);
        for (int b = 0; b < 4; b++)
          if (be[b] && v[8*b +: 8] != p.dws[i][8*b +: 8]) begin
            for (int j = 0; j < p.dw_count && j < 6; j++)
              note($sformatf("  DW %0d: device got %h, host wrote %h", j, swap32(t.dws[j]), p.dws[j]));
            fail($sformatf("MWr at %h byte %0d is %h, the host wrote %h", p.addr, i * 4 + b,
                           v[8*b +: 8], p.dws[i][8*b +: 8]));
            return 1;
          end
      end
      return 1;
    endfunction

    // ========================================================================
    // Host reads of the device
    // ========================================================================
    function void host_read_split(px_txn t);
      read_state r = new;
      int tg = t.tag();
      check(rm.in_bar0(t.addr), $sformatf("bridge split-responded a host read at %h outside BAR0", t.addr));
      check(!core_gate || t.t_start < core_gate_from,
            $sformatf("bridge accepted a host read at %h while the core is in reset", t.addr));
      r.from_host     = 1;
      r.requester_tag = tg;
      r.dword         = (t.cmd == PX_MRD_DWORD);
      r.be            = t.attr_be();
      r.attr          = {t.ro(), t.ns()};
      r.t_issued      = t.t_end;
      r.req_first     = t.addr;
      r.next_addr     = t.addr;
      r.bytes         = r.dword ? 4 : t.byte_count();
      r.remaining     = r.bytes;
      r.first         = rm.to_pcie(t.addr);
      if (link_held)
        r.loss_message = SCM_COMPLETER_ERROR;
      rm.down_read(t, r.pieces);
      if (host_reads.exists(tg))
        fail($sformatf("host tag %0d reused by the bench while open", tg));
      host_reads[tg] = r;
    endfunction

    function void link_mrd_rx(tlp t);
      read_state r;
      piece      p;
      int        k;
      check(t.rid == BRIDGE_PCIE_ID, $sformatf("MRd from the bridge with requester ID %h", t.rid));
      check(t.len_dw() <= 128, $sformatf("MRd of %0d DWORDs over the 512-byte piece", t.len_dw()));
      if (!find_host_piece(t, r, k)) begin
        fail($sformatf("device received %s that no open host read explains", t.describe()));
        return;
      end
      p = r.pieces[k];
      p.seen      = 1;
      p.tag       = t.tag;
      p.t_request = $realtime;
      check(t.attr == r.attr, $sformatf("MRd at %h carries attributes %0d, the host read had %0d",
                                        t.addr, t.attr, r.attr));
      if (by_pcie_tag.exists(t.tag) && !by_pcie_tag[t.tag].done &&
          !by_pcie_tag[t.tag].pieces[piece_of_pcie_tag[t.tag]].finished)
        fail($sformatf("bridge reused PCIe tag %h while its piece is still owed data", t.tag));
      by_pcie_tag[t.tag]       = r;
      piece_of_pcie_tag[t.tag] = k;

      // no host write accepted before the read may still be queued
      foreach (down_q[i])
        if (down_q[i].t_in < r.t_issued && !down_q[i].optional) begin
          fail($sformatf("host read at %h reached the device before the earlier host write at %h",
                         r.req_first, down_q[i].addr));
          break;
        end
    endfunction

    function bit find_host_piece(tlp t, output read_state r, output int k);
      foreach (host_reads[tg]) begin
        read_state s = host_reads[tg];
        foreach (s.pieces[i]) begin
          piece p = s.pieces[i];
          bit [31:0] dwa = {p.first[31:2], 2'b00};
          if (p.seen)
            continue;
          if (p.dword) begin
            if (t.addr[31:0] == dwa && t.len_dw() == 1 && t.fbe == s.be && t.lbe == 0) begin
              r = s;
              k = i;
              return 1;
            end
          end else if (t.addr[31:0] == dwa && t.len_dw() == dw_span(p.first, p.bytes) &&
                       t.fbe == first_be_of(p.first, p.bytes) && t.lbe == last_be_of(p.first, p.bytes)) begin
            r = s;
            k = i;
            return 1;
          end
        end
      end
      foreach (closed_host[j]) begin
        read_state s = closed_host[j];
        if (!s.forgotten && !s.ended_in_error)
          continue;
        foreach (s.pieces[i])
          if (!s.pieces[i].seen && t.addr[31:0] == {s.pieces[i].first[31:2], 2'b00}) begin
            r = s;
            k = i;
            return 1;
          end
      end
      return 0;
    endfunction

    function void dev_cpl_sent(tlp t);
      read_state r;
      int        k;
      piece      p;
      bit [31:0] a;
      int unsigned n;
      if (t.stale)
        return;
      if (!by_pcie_tag.exists(t.tag))
        return;
      r = by_pcie_tag[t.tag];
      k = piece_of_pcie_tag[t.tag];
      p = r.pieces[k];
      if (t.status != CS_SC || t.ep) begin
        if (!r.may_lose && r.loss_message == 0)
          r.loss_message = SCM_COMPLETER_ERROR;
        p.finished = 1;
        return;
      end
      a = p.first + p.filled;
      if (p.dword) begin
        for (int b = 0; b < 4; b++)
          r.data[{p.first[31:2], 2'b00} + b] = t.dws[0][31 - 8*b -: 8];
        p.filled = p.bytes;
      end else begin
        n = t.len_dw() * 4 - a[1:0];
        if (n > t.bc)
          n = t.bc;
        for (int i = 0; i < n; i++) begin
          bit [31:0] x = a + i;
          int        w = (x - {a[31:2], 2'b00}) / 4;
          r.data[x] = t.dws[w][31 - 8*x[1:0] -: 8];
        end
        p.filled += n;
      end
      if (p.filled >= p.bytes) begin
        p.finished    = 1;
        p.t_data_done = t.t_end;
      end
    endfunction

    // Split completion from the bridge to the host
    function void host_split_rx(px_txn t, read_state r);
      bit [31:0]   stop;
      bit [31:0]   adb_stop;
      int unsigned phases = t.dws.size();
      int unsigned got;
      check(t.sc_completer() == {HOST_BUS, BRIDGE_DEV, 3'b000},
            $sformatf("split completion carries completer ID %h", t.sc_completer()));
      check(t.attr[28] == 0, "split completion with BCM set");
      if (t.scm()) begin
        bit [31:0] expect_msg = r.loss_message;
        check(t.sce() && t.byte_count() == 4 && phases == 1 && t.lower_addr() == 0,
              $sformatf("malformed split completion message for host tag %0d", r.requester_tag));
        if (expect_msg == 0 && r.may_lose)
          expect_msg = SCM_SEQUENCE_LOST;
        if (expect_msg == 0)
          fail($sformatf("host read at %h ended with message %h but nothing went wrong", r.req_first,
                         phases ? t.dws[0] : 0));
        else if (phases > 0)
          check(t.dws[0] == expect_msg || (r.may_lose && t.dws[0] == SCM_SEQUENCE_LOST),
                $sformatf("host read at %h ended with message %h, expected %h", r.req_first, t.dws[0], expect_msg));
        r.ended_in_error = 1;
        close_host_read(r);
        return;
      end
      check(!t.sce(), "split completion with SCE but not SCM");
      if (r.done) begin
        fail($sformatf("split completion for the finished host read at %h", r.req_first));
        return;
      end
      check(t.lower_addr() == r.next_addr[6:0],
            $sformatf("split completion lower address %h, expected %h for host read at %h", t.lower_addr(),
                      r.next_addr[6:0], r.req_first));
      check(t.byte_count() == r.remaining || (r.remaining == 0 && t.byte_count() == 4096),
            $sformatf("split completion byte count %0d, expected %0d for host read at %h", t.byte_count(),
                      r.remaining, r.req_first));
      if (r.dword) begin
        got  = 4;
        stop = r.next_addr + 4;
        check(phases == 1, "split completion of a Memory Read DWORD with more than one phase");
      end else begin
        stop = {r.next_addr[31:2], 2'b00} + phases * 4;
        if (stop > r.req_first + r.bytes)
          stop = r.req_first + r.bytes;
        got = stop - r.next_addr;
        adb_stop = rm.adb_end(r.next_addr, r.req_first + r.bytes);
        if (t.ending == END_NORMAL)
          check(rm.legal_end(r.next_addr, stop, r.req_first + r.bytes, long_bursts),
                $sformatf("split completion from %h ends at %h, not at the ADB or end %h", r.next_addr, stop,
                          adb_stop));
        else
          check(long_bursts || stop <= adb_stop,
                $sformatf("split completion from %h runs past the ADB", r.next_addr));
      end

      // data against what the device returned
      for (int i = 0; i < phases; i++)
        for (int b = 0; b < 4; b++) begin
          bit [31:0] ha = {r.next_addr[31:2], 2'b00} + i * 4 + b;
          bit [31:0] da = rm.to_pcie(ha);
          bit        want;
          if (r.dword)
            want = r.be[b];
          else
            want = (ha >= r.next_addr) && (ha < stop);
          if (!want)
            continue;
          if (!r.data.exists(da) && !r.may_lose) begin
            fail($sformatf("host got byte %h of its read before the device returned it", ha));
            return;
          end
          if (r.data.exists(da))
            check(t.dws[i][8*b +: 8] == r.data[da],
                  $sformatf("host read byte %h is %h, the device returned %h", ha, t.dws[i][8*b +: 8], r.data[da]));
        end

      // device writes that arrived before the completion data must be done
      if (!r.attr[1])
        check_up_order(r, t.t_start, r.next_addr, stop);

      bytes_host_read += got;
      r.next_addr += got;
      r.remaining -= got;
      if (r.remaining == 0)
        close_host_read(r);
    endfunction

    function void check_up_order(read_state r, realtime t_start, bit [31:0] from, bit [31:0] to);
      realtime cutoff = 0;
      foreach (r.pieces[i]) begin
        piece p = r.pieces[i];
        bit [31:0] pf = p.first;
        bit [31:0] hf = r.req_first + (pf - r.first);
        if (hf < to && hf + p.bytes > from && p.t_data_done > cutoff)
          cutoff = p.t_data_done;
      end
      foreach (up_q[i])
        if (!up_q[i].done && !up_q[i].optional && up_q[i].t_in < cutoff) begin
          fail($sformatf("split completion for host read at %h passed the device write to %h", r.req_first,
                         up_q[i].addr));
          return;
        end
    endfunction

    function void close_host_read(read_state r);
      r.done = 1;
      host_reads.delete(r.requester_tag);
      closed_host.push_back(r);
      if (closed_host.size() > 64)
        closed_host.delete(0);
    endfunction

    // ========================================================================
    // Device writes to the host
    // ========================================================================
    function void dev_mwr_sent(tlp t);
      posted p = rm.up_write(t);
      p.id = next_id++;
      p.must_drop = t.cut;
      if (t.cut)
        make_optional(p, 1);
      if (link_down || core_down || pcix_down || bme_clear_drop)
        p.optional = 1;

      // The write must still reach the host, with whatever its slot holds.
      if (banks_in_bist) begin
        p.unchecked = 1;
        for (int i = 0; i < p.dw_count; i++) begin
          bit [3:0] be = p.be_of(i);
          for (int b = 0; b < 4; b++)
            if (be[b])
              rm.host_unsure[p.addr + i * 4 + b] = 1;
        end
      end
      up_q.push_back(p);
      rm.apply_host_image(p);
    endfunction

    function void dev_mrd_sent(tlp t);
      read_state r = new;
      r.from_host     = 0;
      r.requester_tag = t.tag;
      r.attr          = t.attr;
      r.t_issued      = t.t_end;
      r.dword         = (t.len_dw() == 1 && !be_contiguous(t.fbe));
      r.be            = t.fbe;
      r.first         = r.dword ? t.addr[31:0] : t.first_byte();
      r.req_first     = r.first;
      r.next_addr     = t.first_byte();
      r.bytes         = t.byte_count_req();
      r.remaining     = r.bytes;
      rm.up_read(t, r.pieces);
      if (link_down || core_down || pcix_down) begin
        r.may_lose = 1;
        r.error_status = CS_UR;
      end
      if (!rm.bme)
        r.error_status = CS_UR;
      dev_reads[t.tag] = r;
    endfunction

    function void dev_other_sent(tlp t);
    endfunction

    // Deliberately broken or unsupported TLPs: nothing may come of them
    // except an Unsupported Request completion for a request.
    function void dev_bad_sent(tlp t);
      if (t.want_reply) begin
        read_state r = new;
        r.from_host     = 0;
        r.requester_tag = t.tag;
        r.attr          = t.attr;
        r.t_issued      = t.t_end;
        r.first         = t.addr[31:0];
        r.bytes         = 4;
        r.remaining     = 4;
        r.error_status  = CS_UR;
        dev_reads[t.tag] = r;
      end
    endfunction

    // A transaction the bridge started on the PCI-X bus
    function void bridge_txn(px_txn t);
      case (t.cmd)
        PX_MWR_BLOCK, PX_MWR: bridge_write(t);
        PX_MRD_BLOCK, PX_MRD_DWORD: bridge_read(t);
        PX_SPLIT: begin
          if (t.sc_requester() != {HOST_BUS, HOST_DEV, 3'b000}) begin
            fail($sformatf("bridge sent a split completion to requester %h", t.sc_requester()));
          end else if (t.dws.size() > 0) begin
            if (host_reads.exists(t.sc_tag()))
              host_split_rx(t, host_reads[t.sc_tag()]);
          end
        end
        default: fail($sformatf("bridge issued PCI-X command %h", t.cmd));
      endcase
    endfunction

    function void bridge_write(px_txn t);
      posted     p;
      bit [31:0] at;
      int        phases = t.dws.size();
      check(rm.bme, $sformatf("bridge wrote %h with Bus Master Enable clear", t.addr));
      check(t.requester() == {HOST_BUS, BRIDGE_DEV, 3'b000},
            $sformatf("bridge write carries requester ID %h", t.requester()));
      if (t.ending inside {END_RETRY})
        return;

      // find the device write it continues
      while (up_q.size() > 0 && up_q[0].done)
        up_q.delete(0);
      while (up_q.size() > 0) begin
        p = up_q[0];
        if (write_fits(p, t))
          break;
        if (p.optional || p.must_drop) begin
          check(!p.must_drop || p.next_byte == 0, "bridge delivered part of a device write cut by a reset");
          up_lost++;
          up_q.delete(0);
          continue;
        end
        fail($sformatf("host received %s, expected the device write at %h (byte %0d of it)", t.describe(),
                       p.first_byte(), p.next_byte));
        return;
      end
      if (up_q.size() == 0) begin
        fail($sformatf("host received %s that no device write explains", t.describe()));
        return;
      end
      check(!p.must_drop, $sformatf("bridge delivered the device write at %h that a reset cut", p.addr));

      if (t.ending inside {END_MASTER_ABORT, END_TARGET_ABORT}) begin
        make_optional(p, 1);
        p.done   = 1;
        p.t_done = t.t_end;
        return;
      end
      if (phases == 0)
        return;
      check(t.ro() == p.attr[1] && t.ns() == p.attr[0],
            $sformatf("bridge write to %h has RO/NS %0d%0d, the device sent %0d (ERO %0d)", t.addr, t.ro(), t.ns(),
                      p.attr, rm.ero));
      deliver_write(p, t);
    endfunction

    function bit write_fits(posted p, px_txn t);
      bit [31:0] want = (p.next_byte == 0) ? p.first_byte() : p.first_byte() + p.next_byte;
      if (p.block_write)
        return t.cmd == PX_MWR_BLOCK && t.addr == want;
      return t.cmd == PX_MWR && t.addr == {want[31:2], 2'b00};
    endfunction

    function void deliver_write(posted p, px_txn t);
      bit [31:0] start = p.first_byte() + p.next_byte;
      bit [31:0] stop  = p.end_byte();
      bit [31:0] adb   = rm.adb_end(start, stop);
      bit [31:0] got_end;
      int        phases = t.dws.size();
      bit        bad    = 0;
      if (p.block_write) begin
        int unsigned bc = t.byte_count();
        check(rm.legal_end(start, start + bc, stop, long_bursts),
              $sformatf("bridge Memory Write Block at %h has byte count %0d, expected %0d (to the ADB or end)",
                        start, bc, adb - start));
        got_end = {start[31:2], 2'b00} + phases * 4;
        if (got_end > start + bc)
          got_end = start + bc;
        if (t.ending == END_NORMAL)
          check(phases == dw_span(start, bc),
                $sformatf("bridge write at %h moved %0d phases for byte count %0d", start, phases, bc));
        for (int i = 0; i < phases; i++) begin
          check(t.cbes[i] == 4'h0, $sformatf("Memory Write Block at %h with C/BE# %h in a data phase", start,
                                             t.cbes[i]));
          for (int b = 0; b < 4; b++) begin
            bit [31:0] a = {start[31:2], 2'b00} + i * 4 + b;
            if (a >= start && a < got_end && !p.unchecked) begin
              int        w   = (a - p.addr) / 4;
              bit [7:0]  exp = p.dws[w][8*a[1:0] +: 8];
              if (t.dws[i][8*b +: 8] != exp && !bad) begin
                fail($sformatf("host byte %h written as %h, the device sent %h", a, t.dws[i][8*b +: 8], exp));
                bad = 1;
              end
            end
          end
        end
      end else begin
        bit [31:0] dw0 = {start[31:2], 2'b00};
        got_end = dw0 + phases * 4;
        if (t.ending == END_NORMAL)
          check(rm.legal_end(start, (got_end < stop) ? got_end : stop, stop, long_bursts),
                $sformatf("bridge Memory Write at %h ends at %h, not at the ADB or end", dw0, got_end));
        check(t.attr_be() == p.be_of((dw0 - p.addr) / 4),
              $sformatf("Memory Write at %h repeats enables %h in its attribute phase", dw0, t.attr_be()));
        for (int i = 0; i < phases; i++) begin
          int       w  = (dw0 - p.addr) / 4 + i;
          bit [3:0] be = (w < p.dw_count) ? p.be_of(w) : 4'h0;
          check(~t.cbes[i] == be, $sformatf("Memory Write at %h phase %0d with enables %h, expected %h", dw0, i,
                                            ~t.cbes[i], be));
          if (!p.unchecked)
            for (int b = 0; b < 4; b++)
              if (be[b] && t.dws[i][8*b +: 8] != p.dws[w][8*b +: 8] && !bad) begin
                fail($sformatf("host byte %h written as %h, the device sent %h", dw0 + i * 4 + b,
                               t.dws[i][8*b +: 8], p.dws[w][8*b +: 8]));
                bad = 1;
              end
        end
        if (got_end > stop)
          got_end = stop;
      end
      bytes_up_posted += got_end - start;
      p.next_byte = got_end - p.first_byte();
      if (got_end >= stop) begin
        p.done   = 1;
        p.t_done = t.t_end;
      end
    endfunction

    function void bridge_read(px_txn t);
      read_state r;
      int        k;
      check(rm.bme, $sformatf("bridge read %h with Bus Master Enable clear", t.addr));
      check(t.requester() == {HOST_BUS, BRIDGE_DEV, 3'b000},
            $sformatf("bridge read carries requester ID %h", t.requester()));
      if (t.ending == END_RETRY)
        return;
      if (!find_dev_piece(t, r, k)) begin
        fail($sformatf("host received read %s that no device read explains", t.describe()));
        return;
      end
      if (t.ending == END_SPLIT) begin
        piece p = r.pieces[k];
        p.seen      = 1;
        p.tag       = t.tag();
        p.t_request = t.t_end;
        by_pcix_tag[t.tag()]       = r;
        piece_of_pcix_tag[t.tag()] = k;
        bridge_reads_open++;
        if (bridge_reads_open > bridge_reads_peak)
          bridge_reads_peak = bridge_reads_open;
        check(bridge_reads_open <= rm.most,
              $sformatf("bridge has %0d reads open on PCI-X, more than MOST allows (%0d)", bridge_reads_open, rm.most));
        check(t.ro() == r.attr[1] && t.ns() == r.attr[0],
              $sformatf("bridge read at %h has RO/NS %0d%0d, the device sent %0d (ERO %0d)", t.addr, t.ro(), t.ns(),
                        r.attr, rm.ero));
        // no earlier device write may still be queued, whatever the RO bit
        foreach (up_q[i])
          if (!up_q[i].done && !up_q[i].optional && up_q[i].t_in < r.t_issued) begin
            fail($sformatf("device read at %h reached the host before the earlier device write to %h",
                           r.first, up_q[i].addr));
            break;
          end
      end else begin
        r.pieces[k].seen     = 1;
        r.pieces[k].finished = 1;
        r.error_status = (t.ending == END_TARGET_ABORT) ? CS_CA : CS_UR;
      end
    endfunction

    function bit find_dev_piece(px_txn t, output read_state r, output int k);
      foreach (dev_reads[tg]) begin
        read_state s = dev_reads[tg];
        foreach (s.pieces[i]) begin
          piece p = s.pieces[i];
          if (p.seen)
            continue;
          if (p.dword) begin
            if (t.cmd == PX_MRD_DWORD && t.addr == {p.first[31:2], 2'b00} && t.attr_be() == p.be) begin
              r = s;
              k = i;
              return 1;
            end
          end else if (t.cmd == PX_MRD_BLOCK && t.addr == p.first && t.byte_count() == p.bytes) begin
            r = s;
            k = i;
            return 1;
          end
        end
      end

      // a read still queued when the link restarted is served all the same
      foreach (closed_dev[j]) begin
        read_state s = closed_dev[j];
        if (!s.forgotten)
          continue;
        foreach (s.pieces[i])
          if (!s.pieces[i].seen && t.addr == (s.pieces[i].dword ? {s.pieces[i].first[31:2], 2'b00} :
                                                                s.pieces[i].first)) begin
            r = s;
            k = i;
            return 1;
          end
      end
      return 0;
    endfunction

    // Split completion from the host for one of the bridge's reads
    function void host_split_sent(px_txn t, px_txn request);
      read_state r;
      piece      p;
      int        tg = t.sc_tag();
      if (!by_pcix_tag.exists(tg))
        return;
      r = by_pcix_tag[tg];
      p = r.pieces[piece_of_pcix_tag[tg]];
      if (t.scm()) begin
        r.error_status = CS_CA;
        p.finished = 1;
        by_pcix_tag.delete(tg);
        bridge_reads_open--;
        return;
      end
      begin
        bit [31:0]   start = {1'b0, t.addr[6:0]};
        bit [31:0]   a0    = p.dword ? p.first : (p.first + p.filled);
        int unsigned n;
        if (p.dword) begin
          for (int b = 0; b < 4; b++)
            r.data[{p.first[31:2], 2'b00} + b] = t.dws[0][8*b +: 8];
          n = 4;
        end else begin
          n = {a0[31:2], 2'b00} + t.dws.size() * 4 - a0;
          if (n > p.bytes - p.filled)
            n = p.bytes - p.filled;
          for (int i = 0; i < n; i++) begin
            bit [31:0] x = a0 + i;
            int        w = (x - {a0[31:2], 2'b00}) / 4;
            r.data[x] = t.dws[w][8*x[1:0] +: 8];
          end
        end
        p.filled += n;
        if (p.filled >= p.bytes) begin
          p.finished    = 1;
          p.t_data_done = t.t_start;
          by_pcix_tag.delete(tg);
          bridge_reads_open--;
        end
      end
    endfunction

    // Completion from the bridge to the device
    function void link_cpl_rx(tlp t, tlp request);
      read_state   r;
      int unsigned n;
      bit [31:0]   stop;
      if (!dev_reads.exists(t.tag)) begin
        fail($sformatf("device got %s for a read it does not wait for", t.describe()));
        return;
      end
      r = dev_reads[t.tag];
      check(t.cid == BRIDGE_PCIE_ID, $sformatf("completion from the bridge with completer ID %h", t.cid));
      check(t.rid == DEVICE_RID, $sformatf("completion from the bridge with requester ID %h", t.rid));
      check(t.attr == r.attr, $sformatf("completion for device tag %h carries attributes %0d, the read had %0d",
                                        t.tag, t.attr, r.attr));
      if (t.status != CS_SC || !t.has_data()) begin
        check(t.status == r.error_status && t.status != CS_SC,
              $sformatf("device read at %h got status %0d, expected %0d", r.first, t.status, r.error_status));
        close_dev_read(r);
        return;
      end
      check(!t.ep, "bridge sent a poisoned completion");
      check(t.len_dw() <= 128, "completion over the 512-byte maximum payload");
      check(t.lower == r.next_addr[6:0],
            $sformatf("completion lower address %h, expected %h for device read at %h", t.lower, r.next_addr[6:0],
                      r.first));
      check(t.bc == r.remaining[11:0],
            $sformatf("completion byte count %0d, expected %0d for device read at %h", t.bc, r.remaining, r.first));
      if (r.dword) begin
        n = r.remaining;
        stop = r.next_addr + 4;
        check(t.len_dw() == 1, "completion of a one-DWORD read with more than one DWORD");
      end else begin
        n = t.len_dw() * 4 - r.next_addr[1:0];
        if (n > r.remaining)
          n = r.remaining;
        stop = r.next_addr + n;
        check(t.len_dw() == dw_span(r.next_addr, n),
              $sformatf("completion of %0d DWORDs for %0d bytes at %h", t.len_dw(), n, r.next_addr));
        if (n < r.remaining)
          check(stop[5:0] == 0, $sformatf("completion for device read at %h ends at %h, not at the 64-byte RCB",
                                          r.first, stop));
      end

      // data against what the host returned
      for (int i = 0; i < t.len_dw(); i++)
        for (int b = 0; b < 4; b++) begin
          bit [31:0] a = {r.next_addr[31:2], 2'b00} + i * 4 + b;
          bit        want = r.dword ? r.be[b] : (a >= r.next_addr && a < stop);
          if (!want)
            continue;
          if (!r.data.exists(a)) begin
            fail($sformatf("device got byte %h of its read before the host returned it", a));
            return;
          end
          check(t.dws[i][31 - 8*b -: 8] == r.data[a],
                $sformatf("device read byte %h is %h, the host returned %h", a, t.dws[i][31 - 8*b -: 8], r.data[a]));
        end

      // host writes accepted before the completion data may not be passed
      if (!r.attr[1])
        check_down_order(r, r.next_addr, stop);

      bytes_dev_read += n;
      r.next_addr += n;
      r.remaining -= n;
      if (r.remaining == 0)
        close_dev_read(r);
    endfunction

    function void check_down_order(read_state r, bit [31:0] from, bit [31:0] to);
      realtime cutoff = 0;
      foreach (r.pieces[i]) begin
        piece p = r.pieces[i];
        if (p.first < to && p.first + p.bytes > from && p.t_data_done > cutoff)
          cutoff = p.t_data_done;
      end
      foreach (down_q[i])
        if (!down_q[i].optional && down_q[i].t_in < cutoff) begin
          fail($sformatf("completion for device read at %h passed the host write to %h", r.first, down_q[i].addr));
          return;
        end
    endfunction

    function void close_dev_read(read_state r);
      r.done = 1;
      dev_reads.delete(r.requester_tag);
      closed_dev.push_back(r);
      if (closed_dev.size() > 64)
        closed_dev.delete(0);
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================
    // Everything in flight may be lost; whatever still arrives must be right.
    function void make_optional(posted p, bit up);
      p.optional = 1;
      for (int i = 0; i < p.dw_count; i++) begin
        bit [3:0] be = p.be_of(i);
        for (int b = 0; b < 4; b++)
          if (be[b]) begin
            if (up)
              rm.host_unsure[p.addr + i * 4 + b] = 1;
            else
              rm.dev_unsure[p.addr + i * 4 + b] = 1;
          end
      end
    endfunction

    function void mark_in_flight_optional(bit down, bit up);
      if (down)
        foreach (down_q[i])
          make_optional(down_q[i], 0);
      if (up)
        foreach (up_q[i])
          if (!up_q[i].done) begin
            make_optional(up_q[i], 1);
            if (up_q[i].next_byte > 0)
              up_q[i].unchecked = 1;
          end
    endfunction

    function void core_reset(bit asserted);
      core_down = asserted;
      if (!asserted)
        return;
      mark_in_flight_optional(1, 1);
      foreach (host_reads[tg])
        host_reads[tg].may_lose = 1;
      foreach (dev_reads[tg]) begin
        dev_reads[tg].may_lose = 1;
        dev_reads[tg].error_status = CS_UR;
      end
      by_pcie_tag.delete();
      piece_of_pcie_tag.delete();
      link_down = 1;
      link_down_from = $realtime;
    endfunction

    function void pcix_reset(bit asserted);
      pcix_down = asserted;
      if (!asserted)
        return;
      rm.pcix_defaults();
      mark_in_flight_optional(0, 1);
      foreach (host_reads[tg]) begin
        host_reads[tg].forgotten = 1;
        closed_host.push_back(host_reads[tg]);
      end
      host_reads.delete();
      foreach (dev_reads[tg]) begin
        dev_reads[tg].may_lose = 1;
        dev_reads[tg].error_status = CS_UR;
        foreach (dev_reads[tg].pieces[i])
          dev_reads[tg].pieces[i].seen = 1;
      end
      by_pcix_tag.delete();
      piece_of_pcix_tag.delete();
      bridge_reads_open = 0;
    endfunction

    // A device TLP whose bytes were on the wire when the link reset came is
    // cut and must never be delivered; one that ended shortly before may
    // still have been in the receive FIFO.
    function void link_reset(bit asserted, realtime margin = 400ns);
      if (!asserted)
        return;
      link_down      = 1;
      link_down_from = $realtime;
      mark_in_flight_optional(1, 0);
      foreach (up_q[i])
        if (!up_q[i].done && up_q[i].t_in > $realtime - margin)
          make_optional(up_q[i], 1);
      foreach (host_reads[tg])
        host_reads[tg].may_lose = 1;
      foreach (dev_reads[tg])
        dev_reads[tg].may_lose = 1;
      by_pcie_tag.delete();
      piece_of_pcie_tag.delete();
    endfunction

    function void link_restarted();
      link_down    = 0;
      foreach (dev_reads[tg]) begin
        dev_reads[tg].forgotten = 1;
        closed_dev.push_back(dev_reads[tg]);
        foreach (dev_reads[tg].pieces[i])
          if (dev_reads[tg].pieces[i].seen && dev_reads[tg].pieces[i].tag >= 0 &&
              by_pcix_tag.exists(dev_reads[tg].pieces[i].tag)) begin
            by_pcix_tag.delete(dev_reads[tg].pieces[i].tag);
            bridge_reads_open--;
          end
      end
      dev_reads.delete();
    endfunction

    // A device TLP cut by a link reset: it may not reach the host at all.
    function void dev_tlp_cut(tlp t);
      foreach (up_q[i])
        if (up_q[i].t_in == t.t_end && !up_q[i].done)
          up_q[i].must_drop = 1;
    endfunction

    // ========================================================================
    // End of a test
    // ========================================================================
    function int unsigned pending_down();
      int unsigned n = 0;
      foreach (down_q[i])
        if (!down_q[i].optional)
          n++;
      return n;
    endfunction

    function int unsigned pending_up();
      int unsigned n = 0;
      foreach (up_q[i])
        if (!up_q[i].done && !up_q[i].optional)
          n++;
      return n;
    endfunction

    // Optional entries that never arrived are counted as lost and removed.
    function void settle();
      for (int i = 0; i < down_q.size(); ) begin
        if (down_q[i].optional) begin
          down_lost++;
          down_q.delete(i);
        end else begin
          i++;
        end
      end
      for (int i = 0; i < up_q.size(); ) begin
        if (up_q[i].done) begin
          up_q.delete(i);
        end else if (up_q[i].optional || up_q[i].must_drop) begin
          up_lost++;
          up_q.delete(i);
        end else begin
          i++;
        end
      end
    endfunction

    function void final_check();
      settle();
      check(down_q.size() == 0, $sformatf("%0d host writes never reached the device", down_q.size()));
      if (down_q.size() > 0)
        note($sformatf("first missing host write: %h len %0d", down_q[0].addr, down_q[0].dw_count));
      check(up_q.size() == 0, $sformatf("%0d device writes never reached the host", up_q.size()));
      if (up_q.size() > 0)
        note($sformatf("first missing device write: %h len %0d", up_q[0].addr, up_q[0].dw_count));
      check(host_reads.size() == 0, $sformatf("%0d host reads never completed", host_reads.size()));
      foreach (host_reads[tg])
        note($sformatf("open host read tag %0d at %h, %0d bytes owed", tg, host_reads[tg].req_first,
                       host_reads[tg].remaining));
      check(dev_reads.size() == 0, $sformatf("%0d device reads never completed", dev_reads.size()));
      foreach (dev_reads[tg])
        note($sformatf("open device read tag %0d at %h, %0d bytes owed", tg, dev_reads[tg].first,
                       dev_reads[tg].remaining));
    endfunction

  endclass

  scoreboard sb = new;

endpackage
