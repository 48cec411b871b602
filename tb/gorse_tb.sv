// ============================================================================
// gorse_tb.sv
// Self-checking top-level testbench of the bridge
// ============================================================================

module gorse_tb;

  import tb_pkg::*;
  import ref_model_pkg::*;
  import scoreboard_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real     period_ns = 8.51;
  string   test_name = "transfers";
  int      seed      = 1;
  realtime watchdog  = 4ms;

  logic core_clk   = 0;
  logic pcix_clk   = 0;
  logic rst_n      = 0;
  logic pcix_rst_n = 0;
  logic lnk_rst_n  = 0;
  logic test_mode  = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #1.1ns;
    forever begin
      core_clk = 1;
      #(period_ns * 0.5ns);
      core_clk = 0;
      #(period_ns * 0.5ns);
    end
  end

  initial begin
    #3.7ns;
    forever begin
      pcix_clk = 1;
      #10ns;
      pcix_clk = 0;
      #10ns;
    end
  end

  // ==========================================================================
  // Board nets
  // ==========================================================================
  wire [31:0] pcix_ad;
  wire [3:0]  pcix_cbe_n;
  wire        pcix_par;
  wire        pcix_frame_n;
  wire        pcix_irdy_n;
  wire        pcix_trdy_n;
  wire        pcix_stop_n;
  wire        pcix_devsel_n;
  wire        pcix_perr_n;
  wire        pcix_serr_n;
  wire        pcix_inta_n;
  wire        pcix_req_n;
  logic       pcix_gnt_n;
  logic       pcix_idsel;
  wire        lnk_rx_clk;
  wire [7:0]  lnk_rx_data;
  wire        lnk_rx_frame;
  wire        lnk_tx_clk;
  wire [7:0]  lnk_tx_data;
  wire        lnk_tx_frame;

  // bus keepers
  pullup pu_ad [31:0] (pcix_ad);
  pullup pu_cbe [3:0] (pcix_cbe_n);
  pullup pu_par       (pcix_par);
  pullup pu_frame     (pcix_frame_n);
  pullup pu_irdy      (pcix_irdy_n);
  pullup pu_trdy      (pcix_trdy_n);
  pullup pu_stop      (pcix_stop_n);
  pullup pu_devsel    (pcix_devsel_n);
  pullup pu_perr      (pcix_perr_n);
  pullup pu_serr      (pcix_serr_n);
  pullup pu_inta      (pcix_inta_n);

  // scan enable on AD[16], driven only under test_mode
  logic scan_drive  = 0;
  logic scan_enable = 0;

  assign pcix_ad[16] = scan_drive ? scan_enable : 1'bz;

  // ==========================================================================
  // Design and models
  // ==========================================================================
  gorse_pxb dut (
    .pcix_ad       (pcix_ad),
    .pcix_cbe_n    (pcix_cbe_n),
    .pcix_par      (pcix_par),
    .pcix_frame_n  (pcix_frame_n),
    .pcix_irdy_n   (pcix_irdy_n),
    .pcix_trdy_n   (pcix_trdy_n),
    .pcix_stop_n   (pcix_stop_n),
    .pcix_devsel_n (pcix_devsel_n),
    .pcix_idsel    (pcix_idsel),
    .pcix_perr_n   (pcix_perr_n),
    .pcix_serr_n   (pcix_serr_n),
    .lnk_rx_clk    (lnk_rx_clk),
    .lnk_rx_data   (lnk_rx_data),
    .lnk_rx_frame  (lnk_rx_frame),
    .lnk_tx_clk    (lnk_tx_clk),
    .lnk_tx_data   (lnk_tx_data),
    .lnk_tx_frame  (lnk_tx_frame),
    .core_clk      (core_clk),
    .pcix_clk      (pcix_clk),
    .rst_n         (rst_n),
    .pcix_rst_n    (pcix_rst_n),
    .lnk_rst_n     (lnk_rst_n),
    .test_mode     (test_mode),
    .pcix_req_n    (pcix_req_n),
    .pcix_gnt_n    (pcix_gnt_n),
    .pcix_inta_n   (pcix_inta_n)
  );

  pcix_host u_host (
    .clk       (pcix_clk),
    .bus_rst_n (pcix_rst_n),
    .ad        (pcix_ad),
    .cbe_n     (pcix_cbe_n),
    .par       (pcix_par),
    .frame_n   (pcix_frame_n),
    .irdy_n    (pcix_irdy_n),
    .trdy_n    (pcix_trdy_n),
    .stop_n    (pcix_stop_n),
    .devsel_n  (pcix_devsel_n),
    .perr_n    (pcix_perr_n),
    .serr_n    (pcix_serr_n),
    .inta_n    (pcix_inta_n),
    .idsel     (pcix_idsel),
    .req_n     (pcix_req_n),
    .gnt_n     (pcix_gnt_n)
  );

  link_companion #(.START_OFFSET(7.3ns)) u_link (
    .rx_clk   (lnk_rx_clk),
    .rx_data  (lnk_rx_data),
    .rx_frame (lnk_rx_frame),
    .tx_clk   (lnk_tx_clk),
    .tx_data  (lnk_tx_data),
    .tx_frame (lnk_tx_frame)
  );

  // ==========================================================================
  // Link pads under scan enable
  // ==========================================================================
  // While pad_watch is set, lnk_tx_clk must stay low and the data and frame
  // pads may change only with a rising edge of lnk_rx_clk.
  bit          pad_watch    = 0;
  int unsigned pad_changes  = 0;
  int unsigned pad_off_edge = 0;
  int unsigned clock_moves  = 0;
  realtime     rx_rise_at   = 0;

  always @(posedge lnk_rx_clk)
    rx_rise_at = $realtime;

  always @(lnk_tx_data or lnk_tx_frame)
    if (pad_watch) begin
      pad_changes++;
      if ($realtime - rx_rise_at > 1ns)
        pad_off_edge++;
    end

  always @(lnk_tx_clk)
    if (pad_watch)
      clock_moves++;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  localparam bit [31:0] HOST_DMA = 32'h0010_0000;   // host memory the device uses

  int host_entries = 14;   // sequence entries host reads may hold, found by the ordering run

  function automatic bit [31:0] bar(bit [31:0] offset);
    return BAR0_BASE + offset;
  endfunction

  function automatic bit [31:0] dev_addr(bit [31:0] offset);
    return {DOWN_XLAT, offset[23:0]};
  endfunction

  function automatic void make_bytes(int unsigned n, bit [7:0] salt, ref byte unsigned data[$]);
    data.delete();
    for (int i = 0; i < n; i++)
      data.push_back(rnd() ^ salt);
  endfunction

  task automatic wait_ns(realtime t);
    #(t);
  endtask

  task automatic pcix_cycles(int n);
    repeat (n) @(posedge pcix_clk);
  endtask

  // Waits on a condition sampled every PCI-X clock, and fails on a timeout.
  `define WAIT_FOR(cond, limit, what) \
    begin \
      realtime wait_start = $realtime; \
      while (!(cond)) begin \
        @(posedge pcix_clk); \
        if ($realtime - wait_start > (limit)) begin \
          fail($sformatf("timed out waiting for %s", what)); \
          break; \
        end \
      end \
    end

  task automatic cfg_rd(input bit [7:0] offset, output bit [31:0] data);
    u_host.cfg_read(offset, data);
  endtask

  task automatic cfg_wr(bit [7:0] offset, bit [31:0] data, bit [3:0] be = 4'hF);
    u_host.cfg_write(offset, data, be);
  endtask

  task automatic status_bits(output bit [31:0] st);
    cfg_rd(CFG_BRIDGE_STAT, st);
  endtask

  task automatic wait_link_ready(realtime limit = 100us);
    bit [31:0] st;
    realtime   t0 = $realtime;
    do begin
      pcix_cycles(20);
      status_bits(st);
      if ($realtime - t0 > limit) begin
        fail($sformatf("bridge never reported link up and core ready (BRIDGE_STATUS %h)", st));
        break;
      end
    end while (!(st[0] && st[1]));
  endtask

  // ==========================================================================
  // Power-on and configuration
  // ==========================================================================
  task automatic power_on();
    rst_n      = 0;
    pcix_rst_n = 0;
    lnk_rst_n  = 0;
    #400ns;
    rst_n = 1;
    #60ns;
    lnk_rst_n = 1;
    #40ns;
    pcix_rst_n = 1;
    pcix_cycles(4);
  endtask

  // ==========================================================================
  // Reset values
  // ==========================================================================
  // Configuration space as pcix_rst_n leaves it, before any configuration
  // write has captured the bus and device numbers
  task automatic check_config_defaults(string after);
    bit [31:0] v;
    cfg_rd(CFG_CMD_STATUS, v);
    check(v == 32'h0010_0000, $sformatf("Command/Status %h after %s, expected 00100000", v, after));
    cfg_rd(CFG_BAR0, v);
    check(v == 32'h0000_0008, $sformatf("BAR0 %h after %s, expected 00000008", v, after));
    cfg_rd(CFG_INTR, v);
    check(v == 32'h0000_0100, $sformatf("interrupt register %h after %s, expected 00000100", v, after));
    cfg_rd(CFG_PCIX_CMD, v);
    check(v == 32'h0000_0007, $sformatf("PCI-X Command %h after %s, expected 00000007", v, after));
    cfg_rd(CFG_PCIX_STATUS, v);
    check(v == 32'h0380_0000, $sformatf("PCI-X Status %h after %s, expected 03800000", v, after));
    cfg_rd(CFG_BRIDGE_CTRL, v);
    check(v == 0, $sformatf("BRIDGE_CONTROL %h after %s", v, after));
    cfg_rd(CFG_DOWN_XLAT, v);
    check(v == 0, $sformatf("DOWN_XLAT %h after %s", v, after));
  endtask

  // Core values after rst_n. No BIST has run since the reset, so BIST pass
  // is expected clear along with done, refused and the fail mask.
  task automatic check_core_defaults(string after);
    bit [31:0] v;
    cfg_rd(CFG_BRIDGE_STAT, v);
    check((v & 32'h0FFF_003C) == 0, $sformatf("BIST fields of BRIDGE_STATUS %h after %s", v, after));
    cfg_rd(CFG_DISCARD, v);
    check(v == 0, $sformatf("DISCARD_COUNT %h after %s", v, after));
    cfg_rd(CFG_ERRORS, v);
    check(v[15:0] == 0, $sformatf("ERROR_COUNT %h after %s", v, after));
  endtask

  task automatic enumerate();
    bit [31:0] v;
    check_config_defaults("pcix_rst_n");
    cfg_rd(CFG_ID, v);
    check(v == BRIDGE_ID, $sformatf("ID register %h", v));
    cfg_rd(CFG_CLASS, v);
    check(v == 32'h0680_0001, $sformatf("class and revision %h", v));
    cfg_rd(CFG_CMD_STATUS, v);
    check(v[15:0] == 0 && v[20] == 1, $sformatf("command/status after reset %h", v));
    cfg_rd(CFG_CAP_PTR, v);
    check(v[7:0] == 8'h40, $sformatf("capabilities pointer %h", v));
    cfg_rd(CFG_PCIX_CMD, v);
    check(v[15:0] == 16'h0007, $sformatf("PCI-X capability header %h", v));
    cfg_rd(CFG_INTR, v);
    check(v[15:8] == 8'h01, $sformatf("interrupt pin %h", v));

    // BAR0 sizing
    cfg_wr(CFG_BAR0, 32'hFFFF_FFFF);
    cfg_rd(CFG_BAR0, v);
    check(v == 32'hFF00_0008, $sformatf("BAR0 sizing read %h", v));
    cfg_wr(CFG_BAR0, BAR0_BASE);
    cfg_rd(CFG_BAR0, v);
    check(v == (BAR0_BASE | 32'h8), $sformatf("BAR0 read back %h", v));

    // the bridge captures its bus and device numbers from configuration writes
    cfg_rd(CFG_PCIX_STATUS, v);
    check(v[15:8] == HOST_BUS && v[7:3] == BRIDGE_DEV && v[25:23] == 3'd7,
          $sformatf("PCI-X status %h", v));
  endtask

  task automatic configure(bit bus_master = 1, int most = 7, bit relaxed = 1);
    bit [31:0] v;
    enumerate();
    cfg_wr(CFG_DOWN_XLAT, {DOWN_XLAT, 24'h0});
    cfg_rd(CFG_DOWN_XLAT, v);
    check(v[31:24] == DOWN_XLAT, $sformatf("DOWN_XLAT read back %h", v));
    cfg_wr(CFG_PCIX_CMD, {9'b0, most[2:0], 2'b00, relaxed, 1'b0, 16'h0}, 4'b0100);
    cfg_wr(CFG_INTR, 32'h0000_000B, 4'b0001);
    cfg_wr(CFG_CMD_STATUS, {16'h0, 5'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b1, 3'b000, bus_master, 1'b1, 1'b0},
           4'b0011);
    cfg_rd(CFG_CMD_STATUS, v);
    check(v[2:1] == {bus_master, 1'b1}, $sformatf("command register %h", v));
    wait_link_ready();
    check_core_defaults("power-on");
  endtask

  // ==========================================================================
  // Draining and the final comparison
  // ==========================================================================
  task automatic drain(realtime limit = 400us);
    realtime t0 = $realtime;
    int      quiet = 0;
    while (quiet < 200) begin
      @(posedge pcix_clk);
      if (u_host.op_q.size() == 0 && u_host.sc_q.size() == 0 && u_host.seqs.size() == 0 &&
          u_host.owed.size() == 0 && u_host.ist == u_host.I_IDLE && u_host.tst == u_host.T_IDLE &&
          u_link.req_q.size() == 0 && u_link.cpl_q.size() == 0 && u_link.answers.size() == 0 &&
          u_link.dev_reads.size() == 0 && u_link.tx_tlp == null && sb.pending_down() == 0 &&
          sb.pending_up() == 0)
        quiet++;
      else
        quiet = 0;
      if ($realtime - t0 > limit) begin
        fail($sformatf("traffic did not drain: host ops %0d, host reads %0d, owed %0d, device requests %0d, device reads %0d, answers %0d, down %0d, up %0d",
                       u_host.op_q.size(), u_host.seqs.size(), u_host.owed.size(), u_link.req_q.size(),
                       u_link.dev_reads.size(), u_link.answers.size(), sb.pending_down(), sb.pending_up()));
        break;
      end
    end
  endtask

  task automatic compare_images();
    int unsigned n_host = 0;
    int unsigned n_dev  = 0;
    foreach (sb.rm.host_image[a]) begin
      if (sb.rm.host_unsure.exists(a))
        continue;
      n_host++;
      if (u_host.mem_byte(a) != sb.rm.host_image[a]) begin
        fail($sformatf("host memory %h holds %h, the device wrote %h last", a, u_host.mem_byte(a),
                       sb.rm.host_image[a]));
        break;
      end
    end
    foreach (sb.rm.dev_image[a]) begin
      if (sb.rm.dev_unsure.exists(a))
        continue;
      n_dev++;
      if (u_link.mem_byte(a) != sb.rm.dev_image[a]) begin
        fail($sformatf("device memory %h holds %h, the host wrote %h last", a, u_link.mem_byte(a),
                       sb.rm.dev_image[a]));
        break;
      end
    end
    checks++;
    note($sformatf("memory images compared: %0d host bytes, %0d device bytes", n_host, n_dev));
  endtask

  task automatic finish_test();
    drain();
    sb.final_check();
    compare_images();
    note($sformatf("host: %0d host and %0d bridge transactions, %0d retries given, %0d taken",
                   u_host.host_txns, u_host.bridge_txns, u_host.retries_given, u_host.retries_taken));
    note($sformatf("link: %0d TLPs sent, %0d received, %0d link restarts", u_link.tlps_sent,
                   u_link.tlps_received, u_link.inits_received));
    note($sformatf("moved: %0d B device writes, %0d B host writes, %0d B device reads, %0d B host reads",
                   sb.bytes_up_posted, sb.bytes_down_posted, sb.bytes_dev_read, sb.bytes_host_read));
    note($sformatf("bridge reads open on PCI-X at most: %0d", sb.bridge_reads_peak));
    $display("checks %0d, failures %0d", checks, failures);
    if (failures == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d of %0d checks", failures, checks);
    $finish;
  endtask

  // ==========================================================================
  // Test: every transfer type
  // ==========================================================================
  task automatic test_transfers();
    byte unsigned d[$];
    bit [31:0]    w[$];
    bit [3:0]     be[$];
    int           tg;
    int           dtags[$];
    bit [31:0]    v;

    power_on();
    configure();
    note("transfers: host writes");

    // host Memory Write Block: aligned, unaligned, across 512-byte boundaries
    make_bytes(64, 8'h01, d);   u_host.write_block(bar(32'h0000), d);
    make_bytes(37, 8'h02, d);   u_host.write_block(bar(32'h1003), d);
    make_bytes(1500, 8'h03, d); u_host.write_block(bar(32'h21F0), d);
    make_bytes(4096, 8'h04, d); u_host.write_block(bar(32'h4000), d);
    make_bytes(8, 8'h05, d);    u_host.write_block(bar(32'h5008), d);
    make_bytes(3, 8'h06, d);    u_host.write_block(bar(32'h5101), d);

    // Memory Write of 16 bytes with one byte disabled inside
    w = '{32'h1111_1111, 32'h2222_2222, 32'h3333_3333, 32'h4444_4444};
    be = '{4'hF, 4'b1011, 4'hF, 4'hF};
    u_host.wait_op(u_host.write_dwords_nb(bar(32'h6000), w, be));

    note("transfers: host reads");
    u_host.read_block(bar(32'h0000), 4, tg);
    u_host.read_block(bar(32'h1003), 1, tg);
    u_host.read_block(bar(32'h1003), 37, tg);
    u_host.read_block(bar(32'h21F0), 100, tg);
    u_host.read_block(bar(32'h4000), 512, tg);
    u_host.read_block(bar(32'h1010), 1024, tg);
    u_host.read_block(bar(32'h4000), 4096, tg);
    u_host.read_block(bar(32'h4003), 4096, tg);
    u_host.read_block(bar(32'h6000), 16, tg);
    tg = u_host.read_dword_nb(bar(32'h6004), 4'b1001);
    u_host.wait_seq(tg);
    tg = u_host.read_dword_nb(bar(32'h5100), 4'b0110);
    u_host.wait_seq(tg);

    // read after write to the same place
    make_bytes(200, 8'h07, d);
    void'(u_host.write_block_nb(bar(32'h8010), d));
    u_host.read_block(bar(32'h8000), 256, tg);

    note("transfers: device writes");
    make_bytes(64, 8'h11, d);   u_link.write_bytes(HOST_DMA + 32'h0000, d);
    make_bytes(1, 8'h12, d);    u_link.write_bytes(HOST_DMA + 32'h0101, d);
    make_bytes(300, 8'h13, d);  u_link.write_bytes(HOST_DMA + 32'h0205, d);
    make_bytes(512, 8'h14, d);  u_link.write_bytes(HOST_DMA + 32'h0800, d);
    make_bytes(2048, 8'h15, d); u_link.write_bytes(HOST_DMA + 32'h1000, d);
    make_bytes(8, 8'h16, d);    u_link.write_bytes(HOST_DMA + 32'h1808, d);
    u_link.write_dwords(HOST_DMA + 32'h2000, '{32'hA1A2_A3A4}, 4'b1010, 4'h0);
    u_link.write_dwords(HOST_DMA + 32'h2010, '{32'hB1B2_B3B4, 32'hC1C2_C3C4}, 4'b0101, 4'b1010);
    u_link.write_dwords(HOST_DMA + 32'h2020, '{32'hD1D2_D3D4, 32'hE1E2_E3E4, 32'hF1F2_F3F4}, 4'b1100, 4'b0011);
    u_link.wait_sent();
    drain();

    note("transfers: device reads");
    dtags.delete();
    dtags.push_back(u_link.read_bytes(HOST_DMA + 32'h0000, 4));
    dtags.push_back(u_link.read_bytes(HOST_DMA + 32'h0101, 1));
    dtags.push_back(u_link.read_bytes(HOST_DMA + 32'h0205, 100));
    dtags.push_back(u_link.read_bytes(HOST_DMA + 32'h0800, 512));
    dtags.push_back(u_link.read_dword(HOST_DMA + 32'h2000, 4'b1001));
    foreach (dtags[i])
      u_link.wait_dev_read(dtags[i]);
    tg = u_link.read_bytes(HOST_DMA + 32'h3000, 4096);
    u_link.wait_dev_read(tg);
    tg = u_link.read_bytes(HOST_DMA + 32'h5003, 4093);
    u_link.wait_dev_read(tg);
    drain();

    // a 4 KB device read that the host answers newest first
    note("transfers: 4 KB device read answered out of order");
    u_host.hold_completions = 1;
    tg = u_link.read_bytes(HOST_DMA + 32'h8000, 4096);
    `WAIT_FOR(u_host.owed.size() == 8, 50us, "eight pieces of the 4 KB device read")
    u_host.completion_order = 1;
    u_host.hold_completions = 0;
    u_link.wait_dev_read(tg);
    u_host.completion_order = 0;

    // a 2 KB host read whose pieces the device answers newest first
    note("transfers: 2 KB host read answered in reverse");
    u_link.hold_reads = 1;
    tg = u_host.read_block_nb(bar(32'h4000), 2048);
    `WAIT_FOR(u_link.answers.size() == 4, 50us, "four pieces of the 2 KB host read")
    u_link.cpl_order  = 1;
    u_link.hold_reads = 0;
    u_host.wait_seq(tg);
    u_link.cpl_order  = 0;
    drain();

    // split completions for tags that are not outstanding
    note("transfers: split completion for every idle PCI-X tag");
    for (int k = 0; k < 32; k++) begin
      u_host.send_stray_completion(k[4:0], 32'h5C00_0000 + k);
      check(u_host.stray_result.ending == END_NORMAL,
            $sformatf("split completion for idle tag %0d ended with %s", k, u_host.stray_result.ending.name()));
      cfg_rd(CFG_PCIX_STATUS, v);
      check(v[19] && !v[18], $sformatf("PCI-X Status %h after a split completion for idle tag %0d", v, k));
      cfg_wr(CFG_PCIX_STATUS, 32'h0008_0000, 4'b0100);
    end
    cfg_rd(CFG_PCIX_STATUS, v);
    check(!v[19], $sformatf("Unexpected Split Completion not cleared by writing 1 (%h)", v));

    // INTx
    note("transfers: INTx");
    u_link.send_intx(8'h20);
    `WAIT_FOR(pcix_inta_n === 1'b0, 5us, "INTA# after Assert_INTA")
    cfg_rd(CFG_CMD_STATUS, v);
    check(v[19], "interrupt status clear while INTA# is asserted");
    u_link.send_intx(8'h24);
    `WAIT_FOR(pcix_inta_n !== 1'b0, 5us, "INTA# release after Deassert_INTA")
    cfg_rd(CFG_CMD_STATUS, v);
    check(!v[19], "interrupt status still set after Deassert_INTA");
    cfg_wr(CFG_CMD_STATUS, 32'h0000_0400, 4'b0010);
    u_link.send_intx(8'h21);
    pcix_cycles(200);
    check(pcix_inta_n !== 1'b0, "INTA# asserted with Interrupt Disable set");
    cfg_rd(CFG_CMD_STATUS, v);
    check(v[19], "interrupt status does not follow the message with Interrupt Disable set");
    u_link.send_intx(8'h25);
    pcix_cycles(200);
    cfg_wr(CFG_CMD_STATUS, 32'h0000_0000, 4'b0010);

    // the disabled byte of the 16-byte Memory Write must be untouched
    drain();
    check(u_link.mem_byte(dev_addr(32'h6006)) == fill_pattern(dev_addr(32'h6006), 8'h77),
          "disabled byte of a Memory Write reached device memory");
    check(u_link.mem_byte(dev_addr(32'h6004)) == 8'h22 && u_link.mem_byte(dev_addr(32'h6007)) == 8'h22,
          "enabled bytes of a Memory Write missing in device memory");
    finish_test();
  endtask

  // ==========================================================================
  // Test: sustained full-duplex DMA
  // ==========================================================================
  task automatic test_workload();
    byte unsigned d[$];
    int unsigned  dev_wr_ptr = 0;
    int unsigned  dev_rd_ptr = 0;
    int unsigned  host_ptr   = 0;
    longint unsigned b0, b1;
    longint unsigned s0 [3];
    realtime      warmup = 250us;
    realtime      window = 200us;
    int           n_us;
    realtime      t0, t1;
    real          mbps;
    bit           running = 1;

    power_on();
    u_link.adv_p_hdr    = 32;
    u_link.adv_p_data   = 512;
    u_link.credit_delay = 8;
    u_link.answer_delay = 8;
    if ($value$plusargs("warmup_us=%d", n_us))
      warmup = n_us * 1us;
    if ($value$plusargs("window_us=%d", n_us))
      window = n_us * 1us;
    configure();
    note("workload: three streams");

    fork
      // device posted writes to host memory
      while (running) begin
        if (u_link.req_q.size() < 4) begin
          make_bytes(512, 8'h31, d);
          u_link.write_bytes(HOST_DMA + dev_wr_ptr, d);
          dev_wr_ptr = (dev_wr_ptr + 512) % 32'h1_0000;
        end
        @(posedge lnk_rx_clk);
      end
      // device reads of host memory, four 2 KB reads in flight
      while (running) begin
        if (u_link.dev_reads.size() < 4) begin
          void'(u_link.read_bytes(HOST_DMA + 32'h2_0000 + dev_rd_ptr, 2048));
          dev_rd_ptr = (dev_rd_ptr + 2048) % 32'h1_0000;
        end
        @(posedge lnk_rx_clk);
      end
      // host posted writes to the device
      while (running) begin
        if (u_host.op_q.size() < 3) begin
          make_bytes(512, 8'h32, d);
          void'(u_host.write_block_nb(bar(32'h10_0000 + host_ptr), d));
          host_ptr = (host_ptr + 512) % 32'h1_0000;
        end
        @(posedge pcix_clk);
      end
      // measurement window
      begin
        #(warmup);
        b0 = sb.bytes_up_posted + sb.bytes_down_posted + sb.bytes_dev_read;
        s0 = {sb.bytes_up_posted, sb.bytes_down_posted, sb.bytes_dev_read};
        t0 = $realtime;
        $display("FIGURE window_start_ns %0d", longint'(t0 / 1ns));
        #(window);
        b1 = sb.bytes_up_posted + sb.bytes_down_posted + sb.bytes_dev_read;
        t1 = $realtime;
        $display("FIGURE window_end_ns %0d", longint'(t1 / 1ns));
        running = 0;
      end
    join

    mbps = real'(b1 - b0) / ((t1 - t0) / 1us);
    note($sformatf("workload: %0d bytes in %0.1f us", b1 - b0, (t1 - t0) / 1us));
    note($sformatf("workload: device writes %0.1f, host writes %0.1f, device reads %0.1f MB/s",
                   real'(sb.bytes_up_posted - s0[0]) / ((t1 - t0) / 1us),
                   real'(sb.bytes_down_posted - s0[1]) / ((t1 - t0) / 1us),
                   real'(sb.bytes_dev_read - s0[2]) / ((t1 - t0) / 1us)));
    note($sformatf("PCI-X bus busy %0d of %0d clocks, %0d data clocks", u_host.busy_clocks,
                   u_host.clock_count, u_host.data_clocks));
    $display("FIGURE dma_mbps %0.1f", mbps);
    finish_test();
  endtask

  // ==========================================================================
  // Test: core reset alone
  // ==========================================================================
  task automatic test_reset_core();
    byte unsigned d[$];
    int           htags[$];
    int           dtags[$];
    int           tg;
    bit [31:0]    v;
    bit [31:0]    stale_addr = bar(32'h3000);
    bit [31:0]    e0;
    int           id_first;

    power_on();
    configure();
    note("reset_core: reads outstanding both ways");

    // host reads held by the device; the first answer is kept across the reset
    u_link.hold_reads = 1;
    htags.push_back(u_host.read_block_nb(stale_addr, 256));
    htags.push_back(u_host.read_block_nb(bar(32'h3400), 1024));
    htags.push_back(u_host.read_block_nb(bar(32'h3C00), 4));
    `WAIT_FOR(u_link.answers.size() == 4, 50us, "host read pieces at the device")
    u_link.answers[0].keep = 1;

    // device reads held by the host
    u_host.hold_completions = 1;
    dtags.push_back(u_link.read_bytes(HOST_DMA + 32'h0000, 1024));
    dtags.push_back(u_link.read_bytes(HOST_DMA + 32'h1000, 512));
    `WAIT_FOR(u_host.owed.size() == 3, 50us, "device read pieces at the host")

    // the companion keeps its credits and the bridge keeps some of its own
    u_link.hold_p_credits = 1;
    for (int i = 0; i < 6; i++) begin
      make_bytes(512, 8'h40 + i, d);
      void'(u_host.write_block_nb(bar(32'h8000 + i * 512), d));
      make_bytes(512, 8'h50 + i, d);
      u_link.write_bytes(HOST_DMA + 32'h4000 + i * 512, d);
    end
    #6us;

    note("reset_core: rst_n asserted");
    rst_n = 0;
    sb.core_reset(1);
    u_link.link_lost();
    u_link.cut_allowed = 1;
    #300ns;
    sb.core_gate      = 1;
    sb.core_gate_from = $realtime;
    cfg_rd(CFG_BRIDGE_STAT, v);
    check(!v[1], $sformatf("BRIDGE_STATUS shows the core ready during its reset (%h)", v));
    check_core_defaults("rst_n asserted");
    make_bytes(16, 8'h60, d);
    id_first = u_host.write_block_nb(bar(32'hA000), d);
    #1us;
    check(!u_host.op_done.exists(id_first), "host write accepted while the core is in reset");

    // release; the retried host write goes again in the first PCI-X clock
    // after it, the queued device write right after the link restart
    make_bytes(64, 8'h61, d);
    u_link.write_bytes(HOST_DMA + 32'h6000, d);
    @(posedge pcix_clk);
    #1ns;
    rst_n = 1;
    u_host.op_hold = 0;
    sb.core_gate = 0;
    sb.core_reset(0);
    u_link.hold_p_credits = 0;
    u_link.hold_reads = 0;
    u_link.wait_link_up();
    u_link.cut_allowed = 0;

    // the owed host reads end with one error message each
    foreach (htags[i]) begin
      u_host.wait_seq(htags[i]);
      check(u_host.seq_final[htags[i]].error && u_host.seq_final[htags[i]].message == SCM_SEQUENCE_LOST,
            $sformatf("host read tag %0d after the core reset did not end with message 0x02010000",
                      htags[i]));
    end

    // the bridge keeps its PCI-X tags until the host's completions arrive
    dtags.delete();
    dtags.push_back(u_link.read_bytes(HOST_DMA + 32'h7000, 256));
    dtags.push_back(u_link.read_bytes(HOST_DMA + 32'h7200, 64));
    `WAIT_FOR(u_host.owed.size() == 5, 50us, "new device reads at the host next to the old ones")
    u_host.hold_completions = 0;
    foreach (dtags[i])
      u_link.wait_dev_read(dtags[i]);

    // a stale completion after the restart is dropped, the new read is right
    note("reset_core: stale completion against a new read");
    make_bytes(256, 8'h62, d);
    u_host.write_block(stale_addr, d);
    u_link.hold_reads = 1;
    tg = u_host.read_block_nb(stale_addr, 256);
    `WAIT_FOR(u_link.answers.size() == 2, 50us, "the new read next to the kept answer")
    cfg_rd(CFG_ERRORS, e0);
    u_link.answers[0].keep = 0;
    u_link.answers[0].due  = 0;
    u_link.cpl_order  = 0;
    u_link.hold_reads = 0;
    u_host.wait_seq(tg);
    check(!u_host.seq_final[tg].error, "new host read after the reset ended in error");
    drain();
    cfg_rd(CFG_ERRORS, v);
    check(v[15:0] - e0[15:0] == 1,
          $sformatf("ERROR_COUNT rose by %0d across one stale completion, expected 1", v[15:0] - e0[15:0]));
    finish_test();
  endtask

  // ==========================================================================
  // Test: PCI-X reset alone
  // ==========================================================================
  task automatic test_reset_pcix();
    byte unsigned d[$];
    int           dtags[$];
    int           htags[$];
    int           tg;
    bit [31:0]    v;
    realtime      t0;
    int unsigned  dropped_base;
    int unsigned  dropped;

    power_on();
    configure();
    note("reset_pcix: fill the upstream posted banks");
    u_host.retry_writes = 1;
    for (int i = 0; i < 20; i++) begin
      make_bytes(512, 8'h70 + i, d);
      u_link.write_bytes(HOST_DMA + i * 512, d);
    end
    dtags.push_back(u_link.read_bytes(HOST_DMA + 32'h8000, 256));
    dtags.push_back(u_link.read_bytes(HOST_DMA + 32'h9000, 1024));
    `WAIT_FOR(u_link.req_q.size() == 6, 150us, "sixteen device writes taken by the bridge")
    #5us;
    check(u_link.req_q.size() == 6, "the bridge took more than sixteen posted writes");
    tg = u_host.read_block_nb(bar(32'h0100), 64);
    #5us;

    note("reset_pcix: pcix_rst_n asserted");
    dropped_base = u_link.writes_sent - 16;
    pcix_rst_n = 0;
    u_host.forget_everything();
    u_host.retry_writes = 0;
    sb.pcix_reset(1);
    repeat (4) begin
      #200ns;
      check(pcix_frame_n === 1'b1 && pcix_irdy_n === 1'b1 && pcix_devsel_n === 1'b1 && pcix_trdy_n === 1'b1 &&
            pcix_stop_n === 1'b1 && pcix_req_n !== 1'b0 && pcix_ad === 32'hFFFF_FFFF,
            "bridge drives the PCI-X bus during pcix_rst_n");
    end
    #200ns;
    sb.bme_clear_drop = 1;
    @(posedge pcix_clk);
    #1ns;
    pcix_rst_n = 1;
    sb.pcix_reset(0);

    // The domain leaves reset at the second edge after the pin; its first
    // cycle is the one after that edge.
    @(posedge pcix_clk);
    #1ns;
    cfg_rd(CFG_CMD_STATUS, v);
    check(v[2:0] == 0, $sformatf("command register %h after pcix_rst_n", v));
    cfg_rd(CFG_BAR0, v);
    check(v == 32'h8, $sformatf("BAR0 %h after pcix_rst_n", v));

    // the device reads pending at the reset end with Unsupported Request
    foreach (dtags[i]) begin
      u_link.wait_dev_read(dtags[i]);
      check(u_link.dev_read_final[dtags[i]].status == CS_UR || u_link.dev_read_final[dtags[i]].void_read,
            $sformatf("device read tag %0d did not end with Unsupported Request after pcix_rst_n", dtags[i]));
    end

    // a host read before bus mastering is enabled
    note("reset_pcix: host read with Bus Master Enable clear");
    enumerate();
    cfg_wr(CFG_DOWN_XLAT, {DOWN_XLAT, 24'h0});
    cfg_wr(CFG_PCIX_CMD, {9'b0, 3'd7, 4'b0000, 16'h0}, 4'b0100);
    cfg_wr(CFG_CMD_STATUS, 32'h0000_0042, 4'b0011);
    u_host.read_block(bar(32'h0200), 128, tg);
    check(!u_host.seq_final[tg].error, "host read before bus mastering ended in error");

    // device traffic while BME is clear: writes dropped with credits back,
    // reads get Unsupported Request
    u_link.wait_sent();
    for (int i = 0; i < 20; i++) begin
      make_bytes(512, 8'h90 + i, d);
      u_link.write_bytes(HOST_DMA + 32'h1_0000 + i * 512, d);
    end
    tg = u_link.read_bytes(HOST_DMA + 32'h1_8000, 64);
    u_link.wait_dev_read(tg);
    check(u_link.dev_read_final[tg].status == CS_UR, "device read with BME clear did not get Unsupported Request");
    `WAIT_FOR(u_link.req_q.size() == 0 && u_link.tx_tlp == null, 300us, "device writes dropped while BME is clear")
    #5us;
    sb.settle();
    sb.bme_clear_drop = 0;
    dropped = u_link.writes_sent - dropped_base - 16;
    cfg_rd(CFG_DISCARD, v);
    note($sformatf("reset_pcix: DISCARD_COUNT %h, %0d device writes lost, %0d sent while BME was clear",
                   v, sb.up_lost, dropped));
    check(v[15:0] == 16 || v[15:0] == 16 + dropped,
          $sformatf("DISCARD_COUNT[15:0] %0d, expected 16 queued at the reset (%0d with the writes dropped while BME was clear)",
                    v[15:0], 16 + dropped));

    // bus mastering back on
    cfg_wr(CFG_CMD_STATUS, 32'h0000_0046, 4'b0011);
    make_bytes(700, 8'hA1, d);
    u_link.write_bytes(HOST_DMA + 32'h2_0000, d);
    tg = u_link.read_bytes(HOST_DMA + 32'h2_0000, 700);
    u_link.wait_dev_read(tg);
    check(u_link.dev_read_final[tg].status == CS_SC, "device read after BME was set failed");
    u_host.read_block(bar(32'h0300), 300, tg);
    drain();

    // Both resets together with the table full. Host reads hold eleven
    // entries and device reads the other five; then, after the host reads
    // are answered, a host read of five pieces finds the table full after its
    // fourth, and both resets fall while the first completion to the device
    // is on the wire.
    note("reset_pcix: pcix_rst_n and lnk_rst_n together with the sequence table full");
    u_link.hold_reads = 1;
    htags.delete();
    for (int i = 0; i < 7; i++)
      htags.push_back(u_host.read_block_nb(bar(32'h1_0000 + i * 64), 4));
    htags.push_back(u_host.read_block_nb(bar(32'h1_11FC), 1032));
    `WAIT_FOR(u_link.answers.size() == 11, 50us, "eleven host read pieces at the device")
    u_host.hold_completions = 1;
    dtags.delete();
    dtags.push_back(u_link.read_bytes(HOST_DMA + 32'h3_0000, 512));
    for (int i = 0; i < 4; i++)
      dtags.push_back(u_link.read_bytes(HOST_DMA + 32'h3_1000 + i * 64, 4));
    `WAIT_FOR(u_host.owed.size() == 5, 50us, "five device reads at the host")
    u_link.hold_reads = 0;
    foreach (htags[i])
      u_host.wait_seq(htags[i]);

    u_link.hold_reads = 1;
    htags.delete();
    for (int i = 0; i < 7; i++)
      htags.push_back(u_host.read_block_nb(bar(32'h2_0000 + i * 64), 4));
    htags.push_back(u_host.read_block_nb(bar(32'h2_11FC), 1544));
    `WAIT_FOR(u_link.answers.size() == 11, 50us, "eleven host read pieces at the device")
    pcix_cycles(100);
    check(u_link.answers.size() == 11,
          $sformatf("%0d host read pieces at the device with the table full, expected 11", u_link.answers.size()));

    u_host.hold_completions = 0;
    t0 = $realtime;
    while (!(u_link.in_packet && u_link.pkt.size() > 40 && u_link.pkt[0] == LT_TLP)) begin
      #2ns;
      if ($realtime - t0 > 20us) begin
        fail("no completion on the wire after the device reads were answered");
        break;
      end
    end
    pcix_rst_n = 0;
    lnk_rst_n  = 0;
    u_host.forget_everything();
    sb.pcix_reset(1);
    sb.link_reset(1);
    if (u_link.tx_tlp != null)
      sb.dev_tlp_cut(u_link.tx_tlp);
    u_link.link_lost();
    u_link.cut_allowed = 1;
    #1us;
    @(posedge pcix_clk);
    #1ns;
    pcix_rst_n = 1;
    sb.pcix_reset(0);
    @(posedge lnk_rx_clk);
    lnk_rst_n = 1;
    u_link.hold_reads = 0;
    pcix_cycles(4);
    enumerate();
    cfg_wr(CFG_DOWN_XLAT, {DOWN_XLAT, 24'h0});
    cfg_wr(CFG_PCIX_CMD, {9'b0, 3'd7, 4'b0000, 16'h0}, 4'b0100);
    cfg_wr(CFG_CMD_STATUS, 32'h0000_0046, 4'b0011);
    u_link.wait_link_up();
    wait_link_ready();
    u_link.cut_allowed = 0;
    drain();

    // with one host read open, device reads take all free entries but one
    note("reset_pcix: device reads with one host read open");
    u_link.hold_reads = 1;
    tg = u_host.read_block_nb(bar(32'h4_0000), 4);
    `WAIT_FOR(u_link.answers.size() == 1, 50us, "host read at the device")
    u_host.hold_completions = 1;
    dtags.delete();
    for (int i = 0; i < 16; i++)
      dtags.push_back(u_link.read_bytes(HOST_DMA + 32'h4_0000 + i * 64, 4));
    `WAIT_FOR(u_host.owed.size() >= 14, 50us, "device reads at the host")
    pcix_cycles(250);
    check(u_host.owed.size() == 14,
          $sformatf("%0d device reads open at the host with one host read open, expected 14", u_host.owed.size()));
    u_host.hold_completions = 0;
    u_link.hold_reads = 0;
    foreach (dtags[i])
      u_link.wait_dev_read(dtags[i]);
    u_host.wait_seq(tg);
    finish_test();
  endtask

  // ==========================================================================
  // Test: link reset alone
  // ==========================================================================
  task automatic test_reset_link();
    byte unsigned d[$];
    int           htags[$];
    int           dtags[$];
    int           tg;
    bit [31:0]    v0, v1;
    realtime      t0;
    int unsigned  inits;

    power_on();
    configure();
    cfg_rd(CFG_DISCARD, v0);

    // reads outstanding both ways, posted writes streaming both ways
    u_link.hold_reads = 1;
    htags.push_back(u_host.read_block_nb(bar(32'h1000), 512));
    htags.push_back(u_host.read_block_nb(bar(32'h2000), 64));
    `WAIT_FOR(u_link.answers.size() == 2, 50us, "host reads at the device")
    u_host.hold_completions = 1;
    dtags.push_back(u_link.read_bytes(HOST_DMA + 32'h0000, 512));
    `WAIT_FOR(u_host.owed.size() == 1, 50us, "device read at the host")
    for (int i = 0; i < 8; i++) begin
      make_bytes(512, 8'hB0 + i, d);
      void'(u_host.write_block_nb(bar(32'h4000 + i * 512), d));
      make_bytes(512, 8'hC0 + i, d);
      u_link.write_bytes(HOST_DMA + 32'h4000 + i * 512, d);
    end

    // wait until a TLP is on the wire in each direction
    t0 = $realtime;
    while (!(u_link.in_packet && u_link.pkt.size() > 60 && u_link.tx_tlp != null && u_link.tx_tlp_left > 60)) begin
      #2ns;
      if ($realtime - t0 > 60us) begin
        fail("no moment with a TLP on the wire in each direction");
        break;
      end
    end

    note("reset_link: lnk_rst_n asserted in the middle of a TLP each way");
    inits = u_link.inits_received;
    lnk_rst_n = 0;
    sb.link_reset(1);
    if (u_link.tx_tlp != null)
      sb.dev_tlp_cut(u_link.tx_tlp);
    u_link.link_lost();
    u_link.cut_allowed = 1;
    #1us;
    @(posedge lnk_rx_clk);
    lnk_rst_n = 1;
    make_bytes(32, 8'hD1, d);
    u_link.write_bytes(HOST_DMA + 32'h8000, d);
    u_link.hold_reads = 0;
    u_link.wait_link_up();
    check(u_link.inits_received == inits + 1, "link did not restart with one INIT exchange");
    check(u_link.cut_packets >= 1, "no cut packet seen from the bridge at the link reset");
    u_link.cut_allowed = 0;

    foreach (htags[i]) begin
      u_host.wait_seq(htags[i]);
      check(u_host.seq_final[htags[i]].error && u_host.seq_final[htags[i]].message == SCM_SEQUENCE_LOST,
            $sformatf("host read tag %0d after the link reset did not end with message 0x02010000", htags[i]));
    end
    u_host.hold_completions = 0;

    // traffic after the restart
    u_host.wait_ops_done();
    make_bytes(128, 8'hD2, d);
    u_host.write_block(bar(32'h9000), d);
    u_host.read_block(bar(32'h9000), 128, tg);
    tg = u_link.read_bytes(HOST_DMA + 32'h8000, 32);
    u_link.wait_dev_read(tg);
    drain();
    sb.settle();
    cfg_rd(CFG_DISCARD, v1);
    note($sformatf("reset_link: DISCARD_COUNT %h, %0d host writes lost", v1, sb.down_lost));
    check(v1[31:16] - v0[31:16] == sb.down_lost || v1[31:16] - v0[31:16] == sb.down_lost - 1,
          $sformatf("DISCARD_COUNT[31:16] rose by %0d, but %0d host writes were lost", v1[31:16] - v0[31:16],
                    sb.down_lost));

    // The table full across a link reset. Device reads hold eleven entries
    // and host reads the other five; then, after the device reads are
    // answered, a device read of four pieces finds the table full after its
    // third, and the link drops while the first completion is on the wire.
    note("reset_link: lnk_rst_n with the sequence table full and a completion on the wire");
    u_host.hold_completions = 1;
    dtags.delete();
    for (int i = 0; i < 11; i++)
      dtags.push_back(u_link.read_bytes(HOST_DMA + 32'h1_0000 + i * 64, 4));
    `WAIT_FOR(u_host.owed.size() == 11, 50us, "eleven device reads at the host")
    u_link.hold_reads = 1;
    htags.delete();
    for (int i = 0; i < 5; i++)
      htags.push_back(u_host.read_block_nb(bar(32'h1_0000 + i * 64), 4));
    `WAIT_FOR(u_link.answers.size() == 5, 50us, "five host reads at the device")
    u_host.hold_completions = 0;
    foreach (dtags[i])
      u_link.wait_dev_read(dtags[i]);

    u_host.hold_completions = 1;
    dtags.delete();
    dtags.push_back(u_link.read_bytes(HOST_DMA + 32'h2_0000, 512));
    for (int i = 0; i < 7; i++)
      dtags.push_back(u_link.read_bytes(HOST_DMA + 32'h2_1000 + i * 64, 4));
    dtags.push_back(u_link.read_bytes(HOST_DMA + 32'h2_21FC, 1032));
    `WAIT_FOR(u_host.owed.size() == 11, 50us, "eleven device read pieces at the host")
    pcix_cycles(100);
    check(u_host.owed.size() == 11,
          $sformatf("%0d device read pieces at the host with the table full, expected 11", u_host.owed.size()));

    u_host.hold_completions = 0;
    t0 = $realtime;
    while (!(u_link.in_packet && u_link.pkt.size() > 40 && u_link.pkt[0] == LT_TLP)) begin
      #2ns;
      if ($realtime - t0 > 20us) begin
        fail("no completion on the wire after the device reads were answered");
        break;
      end
    end
    inits = u_link.inits_received;
    lnk_rst_n = 0;
    sb.link_reset(1);
    if (u_link.tx_tlp != null)
      sb.dev_tlp_cut(u_link.tx_tlp);
    u_link.link_lost();
    u_link.cut_allowed = 1;
    #1us;
    @(posedge lnk_rx_clk);
    lnk_rst_n = 1;
    u_link.hold_reads = 0;
    u_link.wait_link_up();
    check(u_link.inits_received == inits + 1, "link did not restart with one INIT exchange");
    u_link.cut_allowed = 0;
    foreach (htags[i]) begin
      u_host.wait_seq(htags[i]);
      check(u_host.seq_final[htags[i]].error && u_host.seq_final[htags[i]].message == SCM_SEQUENCE_LOST,
            $sformatf("host read tag %0d after the link reset did not end with message 0x02010000", htags[i]));
    end
    u_host.wait_owed_done();
    drain();

    // with no host read open, device reads take all entries but the two kept
    // for host reads
    note("reset_link: device reads with no host read open");
    u_host.hold_completions = 1;
    dtags.delete();
    for (int i = 0; i < 16; i++)
      dtags.push_back(u_link.read_bytes(HOST_DMA + 32'h3_0000 + i * 64, 4));
    `WAIT_FOR(u_host.owed.size() >= 13, 50us, "device reads at the host")
    pcix_cycles(250);
    check(u_host.owed.size() == 14,
          $sformatf("%0d device reads open at the host with no host read, expected 14", u_host.owed.size()));
    u_host.hold_completions = 0;
    foreach (dtags[i])
      u_link.wait_dev_read(dtags[i]);
    finish_test();
  endtask

  // ==========================================================================
  // Test: memory BIST
  // ==========================================================================
  task automatic test_bist();
    byte unsigned d[$];
    bit [31:0]    st;
    int           tg;
    int           id;
    int unsigned  retries0;
    realtime      t0;

    power_on();
    configure();

    // traffic before
    make_bytes(1024, 8'hE1, d);
    u_host.write_block(bar(32'h0000), d);
    u_link.write_bytes(HOST_DMA, d);
    u_host.read_block(bar(32'h0000), 1024, tg);

    // 4 KB reads each way, all eight pieces open at once. Every entry must
    // be free again when they end, or the start below is refused.
    u_link.hold_reads = 1;
    tg = u_host.read_block_nb(bar(32'h0000), 4096);
    `WAIT_FOR(u_link.answers.size() == 8, 50us, "eight pieces of the 4 KB host read")
    u_link.hold_reads = 0;
    u_host.wait_seq(tg);
    u_host.hold_completions = 1;
    tg = u_link.read_bytes(HOST_DMA, 4096);
    `WAIT_FOR(u_host.owed.size() == 8, 50us, "eight pieces of the 4 KB device read")
    u_host.hold_completions = 0;
    u_link.wait_dev_read(tg);
    drain();

    // refused while the link is enabled
    cfg_wr(CFG_BRIDGE_CTRL, 32'h2);
    pcix_cycles(40);
    status_bits(st);
    check(st[5] && !st[2], $sformatf("BIST not refused with the link enabled (BRIDGE_STATUS %h)", st));

    // link down, then BIST
    cfg_wr(CFG_BRIDGE_CTRL, 32'h1);
    u_link.link_lost();
    sb.link_reset(1);
    `WAIT_FOR(1, 1us, "")
    t0 = $realtime;
    do begin
      pcix_cycles(10);
      status_bits(st);
    end while (st[0] && $realtime - t0 < 20us);
    check(!st[0], "link still up with LINK_DISABLE set");
    cfg_wr(CFG_BRIDGE_CTRL, 32'h3);
    t0 = $realtime;
    do begin
      status_bits(st);
    end while (!st[2] && !st[3] && $realtime - t0 < 3us);
    check(st[2] || st[3], $sformatf("BIST did not start (BRIDGE_STATUS %h)", st));
    check(!st[1] || st[3], "core ready while BIST runs");

    // during: memory commands retried, configuration answered
    retries0 = u_host.retries_taken;
    make_bytes(64, 8'hE2, d);
    id = u_host.write_block_nb(bar(32'h2000), d);
    make_bytes(64, 8'hE3, d);
    u_link.ignore_link_state = 1;
    u_link.write_bytes(HOST_DMA + 32'h3000, d);
    `WAIT_FOR(u_link.tx_tlp != null, 5us, "device write pushed into the disabled link")
    sb.dev_tlp_cut(u_link.tx_tlp);
    u_link.wait_sent();
    u_link.ignore_link_state = 0;
    make_bytes(64, 8'hE4, d);
    u_link.write_bytes(HOST_DMA + 32'h2000, d);
    pcix_cycles(100);
    check(u_host.retries_taken > retries0, "host write during BIST was not retried");
    check(!u_host.op_done.exists(id), "host write accepted during BIST");
    t0 = $realtime;
    do begin
      pcix_cycles(50);
      status_bits(st);
      if ($realtime - t0 > 200us) begin
        fail("BIST did not finish");
        break;
      end
    end while (st[2] || !st[3]);
    note($sformatf("bist: finished after %0.1f us, BRIDGE_STATUS %h", ($realtime - t0) / 1us, st));
    check(st[3] && st[4] && st[27:16] == 0, $sformatf("BIST result %h: pass and an empty fail mask expected", st));

    // after: link back, traffic both ways
    cfg_wr(CFG_BRIDGE_CTRL, 32'h0);
    sb.link_restarted();
    u_link.wait_link_up();
    wait_link_ready();
    u_host.wait_op(id);
    u_host.read_block(bar(32'h2000), 64, tg);
    tg = u_link.read_bytes(HOST_DMA + 32'h2000, 64);
    u_link.wait_dev_read(tg);
    status_bits(st);
    check(st[3] && st[4], "BIST result lost after the link came back");

    // a core reset clears the result
    note("bist: core reset after the run");
    drain();
    rst_n = 0;
    sb.core_reset(1);
    u_link.link_lost();
    #300ns;
    check_core_defaults("rst_n asserted after BIST");
    rst_n = 1;
    sb.core_reset(0);
    u_link.wait_link_up();
    sb.link_restarted();
    wait_link_ready();
    check_core_defaults("rst_n after BIST");
    u_host.read_block(bar(32'h2000), 64, tg);
    finish_test();
  endtask

  // ==========================================================================
  // Test: memory BIST with a bank fault
  // ==========================================================================
  localparam string BANK_NAMES [12] = '{"drc0", "drc1", "drc2", "drc3", "hsc0", "hsc1", "hsc2", "hsc3",
                                        "pwd0", "pwd1", "pwu0", "pwu1"};

  // one BIST run with LINK_DISABLE kept set, returning BRIDGE_STATUS at its end
  task automatic bist_once(output bit [31:0] st);
    realtime t0;
    cfg_wr(CFG_BRIDGE_CTRL, 32'h3);
    pcix_cycles(50);
    status_bits(st);
    check(st[2], $sformatf("BIST not busy after its start (BRIDGE_STATUS %h)", st));
    t0 = $realtime;
    do begin
      pcix_cycles(50);
      status_bits(st);
      if ($realtime - t0 > 200us) begin
        fail("BIST did not finish");
        break;
      end
    end while (st[2] || !st[3]);
    note($sformatf("bist_fault: run finished, bank fault '%s', BRIDGE_STATUS %h", bank_fault, st));
  endtask

  function automatic void check_bist_result(bit [31:0] st, int bank, string what);
    bit [11:0] mask = (bank < 0) ? 12'h000 : 12'(1 << bank);
    check(st[3] && st[4] == (bank < 0) && st[27:16] == mask,
          $sformatf("%s: BRIDGE_STATUS %h, expected done, pass %0d and fail mask %h", what, st, bank < 0, mask));
  endfunction

  task automatic test_bist_fault();
    bit [31:0] st;
    realtime   t0;
    int        first;
    int        second;
    int        tg;

    power_on();
    configure();

    // link down, as BIST requires
    cfg_wr(CFG_BRIDGE_CTRL, 32'h1);
    u_link.link_lost();
    sb.link_reset(1);
    t0 = $realtime;
    do begin
      pcix_cycles(10);
      status_bits(st);
    end while (st[0] && $realtime - t0 < 20us);
    check(!st[0], "link still up with LINK_DISABLE set");

    // a stuck read-data bit fails its own bank alone
    first          = rnd_range(0, 11);
    bank_fault     = BANK_NAMES[first];
    bank_fault_bit = rnd_range(0, 63);
    bist_once(st);
    check_bist_result(st, first, $sformatf("BIST with bit %0d of %s stuck", bank_fault_bit, bank_fault));

    // fault removed, and the next start alone must clear the collar
    bank_fault = "";
    bist_once(st);
    check_bist_result(st, -1, "BIST after the fault was removed");

    // another bank fails, then a core reset clears the result
    second         = (first + rnd_range(1, 11)) % 12;
    bank_fault     = BANK_NAMES[second];
    bank_fault_bit = rnd_range(0, 63);
    bist_once(st);
    check_bist_result(st, second, $sformatf("BIST with bit %0d of %s stuck", bank_fault_bit, bank_fault));
    bank_fault = "";

    note("bist_fault: core reset after the failing run");
    rst_n = 0;
    sb.core_reset(1);
    #300ns;
    check_core_defaults("rst_n asserted after a failing BIST");
    rst_n = 1;
    sb.core_reset(0);
    t0 = $realtime;
    do begin
      pcix_cycles(10);
      status_bits(st);
    end while (!st[1] && $realtime - t0 < 20us);
    check(st[1], $sformatf("core not ready after rst_n (BRIDGE_STATUS %h)", st));
    check_core_defaults("rst_n after a failing BIST");
    bist_once(st);
    check_bist_result(st, -1, "BIST after the core reset");

    // link back, traffic both ways
    cfg_wr(CFG_BRIDGE_CTRL, 32'h0);
    sb.link_restarted();
    u_link.wait_link_up();
    wait_link_ready();
    u_host.read_block(bar(32'h4000), 64, tg);
    tg = u_link.read_bytes(HOST_DMA + 32'h4000, 64);
    u_link.wait_dev_read(tg);
    finish_test();
  endtask

  // ==========================================================================
  // Test: link pads under test mode
  // ==========================================================================
  task automatic follow_rx_clock(output int unsigned misses);
    misses = 0;
    repeat (20) begin
      @(posedge lnk_rx_clk);
      #2ns;
      if (lnk_tx_clk !== 1'b1)
        misses++;
      @(negedge lnk_rx_clk);
      #2ns;
      if (lnk_tx_clk !== 1'b0)
        misses++;
    end
  endtask

  task automatic test_scan_mode();
    byte unsigned d[$];
    bit [31:0]    w;
    int unsigned  misses;
    int unsigned  inits0;
    realtime      t0;
    int           tg;

    // posted writes to the device, still streaming on the link once the
    // PCI-X bus is idle
    power_on();
    configure();
    for (int i = 0; i < 8; i++) begin
      make_bytes(512, 8'h70 + i, d);
      void'(u_host.write_block_nb(bar(32'h6000 + i * 512), d));
    end
    u_host.wait_ops_done();
    t0 = $realtime;
    do
      @(negedge lnk_rx_clk);
    while (lnk_tx_frame !== 1'b1 && $realtime - t0 < 5us);
    check(lnk_tx_frame === 1'b1, "no packet on the link after the host writes");

    // Test mode and scan enable rise together while lnk_rx_clk is low, in the
    // middle of a packet.
    #2ns;
    note("scan_mode: test_mode and scan enable asserted");
    bank_rule_check = 0;
    test_mode       = 1;
    scan_drive      = 1;
    scan_enable     = 1;
    pad_watch       = 1;
    #6us;
    pad_watch = 0;
    note($sformatf("scan_mode: %0d link pad changes, %0d off the rising edge, %0d forwarded clock edges",
                   pad_changes, pad_off_edge, clock_moves));
    check(lnk_tx_clk === 1'b0 && clock_moves == 0,
          $sformatf("lnk_tx_clk moved %0d times under scan enable", clock_moves));
    check(pad_changes >= 20, $sformatf("only %0d link pad changes under scan enable", pad_changes));
    check(pad_off_edge == 0,
          $sformatf("%0d link pad changes away from the rising edge of lnk_rx_clk under scan enable", pad_off_edge));

    // PCI-X drivers released apart from the scan outputs
    w = {pcix_ad[31:17], 9'h1FF, pcix_ad[7:0]};
    check(w == 32'hFFFF_FFFF && pcix_cbe_n == 4'hF && pcix_par === 1'b1 && pcix_frame_n === 1'b1 &&
          pcix_irdy_n === 1'b1 && pcix_trdy_n === 1'b1 && pcix_stop_n === 1'b1 && pcix_devsel_n === 1'b1 &&
          pcix_perr_n === 1'b1 && pcix_serr_n === 1'b1 && pcix_inta_n === 1'b1 && pcix_req_n === 1'b1,
          $sformatf("PCI-X pins driven under test_mode: AD %h CBE# %h", pcix_ad, pcix_cbe_n));

    // Shift scrambled every domain, so all three resets follow. Without scan
    // enable the link restarts as in functional mode.
    note("scan_mode: scan enable low, resets, link restart in test mode");
    rst_n      = 0;
    pcix_rst_n = 0;
    lnk_rst_n  = 0;
    u_host.forget_everything();
    sb.core_reset(1);
    sb.pcix_reset(1);
    u_link.link_lost();
    u_link.cut_allowed = 1;
    scan_enable = 0;
    #400ns;
    inits0          = u_link.inits_received;
    bank_rule_check = 1;
    rst_n     = 1;
    lnk_rst_n = 1;
    follow_rx_clock(misses);
    check(misses == 0, $sformatf("lnk_tx_clk missed %0d edges of lnk_rx_clk in test mode", misses));
    `WAIT_FOR(u_link.link_up, 20us, "the link restart in test mode")
    check(u_link.inits_received > inits0, "no INIT from the bridge in test mode");
    u_link.cut_allowed = 0;

    // functional operation again
    note("scan_mode: functional operation");
    rst_n     = 0;
    lnk_rst_n = 0;
    u_link.link_lost();
    test_mode  = 0;
    scan_drive = 0;
    power_on();
    sb.pcix_reset(0);
    sb.core_reset(0);
    configure();
    u_host.read_block(bar(32'h1000), 64, tg);
    tg = u_link.read_bytes(HOST_DMA + 32'h1000, 64);
    u_link.wait_dev_read(tg);
    finish_test();
  endtask

  // ==========================================================================
  // Test: ordering and passing rules
  // ==========================================================================
  task automatic test_ordering();
    byte unsigned d[$];
    int           tags[$];
    int           tg, tga, tgb, rtag;
    int           id;
    int           stall_after;
    int           pieces;
    int           k;

    power_on();
    u_link.adv_np_hdr = 16;
    u_link.adv_p_hdr  = 8;
    u_link.adv_p_data = 64;
    configure();
    stall_after = u_link.adv_p_data * 16 / 512;

    // upstream: posted passes a retried read
    note("ordering: device write passes a device read the host retries");
    u_host.retry_reads = 1;
    tg = u_link.read_bytes(HOST_DMA + 32'h0000, 2048);
    make_bytes(256, 8'h01, d);
    u_link.write_bytes(HOST_DMA + 32'h1000, d);
    `WAIT_FOR(sb.pending_up() == 0, 50us, "device write past the retried read")
    u_host.retry_reads = 0;
    u_link.wait_dev_read(tg);

    // upstream: read and completion wait behind posted writes
    note("ordering: device read and split completion behind device writes");
    u_host.retry_writes = 1;
    make_bytes(512, 8'h02, d);
    u_link.write_bytes(HOST_DMA + 32'h2000, d);
    tg = u_host.read_block_nb(bar(32'h0000), 64);
    #3us;
    tga = u_link.read_bytes(HOST_DMA + 32'h2000, 512);
    #10us;
    u_host.retry_writes = 0;
    u_link.wait_dev_read(tga);
    u_host.wait_seq(tg);

    // downstream: posted and completions pass blocked reads
    note("ordering: host write and completion pass host reads short of credits");
    u_link.hold_np_credits = 1;
    u_link.hold_reads = 1;
    tags.delete();
    for (int i = 0; i < 20; i++)
      tags.push_back(u_host.read_block_nb(bar(32'h1_0000 + i * 64), 64));
    #20us;
    make_bytes(128, 8'h03, d);
    void'(u_host.write_block_nb(bar(32'h2_0000), d));
    tg = u_link.read_bytes(HOST_DMA + 32'h3000, 128);
    `WAIT_FOR(sb.pending_down() == 0, 50us, "host write past the blocked reads")
    u_link.wait_dev_read(tg);
    u_link.hold_np_credits = 0;
    u_link.hold_reads = 0;
    foreach (tags[i])
      if (tags[i] >= 0)
        u_host.wait_seq(tags[i]);
    u_host.wait_ops_done();
    u_host.wait_reads_done();

    // downstream: reads and completions wait behind posted writes
    note("ordering: host read and completion behind host writes");
    u_link.hold_p_credits = 1;
    for (int i = 0; i < stall_after + 2; i++) begin
      make_bytes(512, 8'h10 + i, d);
      void'(u_host.write_block_nb(bar(32'h3_0000 + i * 512), d));
    end
    tg = u_host.read_block_nb(bar(32'h3_0000), 512);
    tga = u_link.read_bytes(HOST_DMA + 32'h4000, 256);
    #30us;
    u_link.hold_p_credits = 0;
    u_host.wait_seq(tg);
    u_link.wait_dev_read(tga);
    drain();

    // R9: sixteen posted writes each way with the egress stalled
    note("ordering: sixteen 512-byte posted writes each way, egress stalled");
    u_host.retry_writes = 1;
    for (int i = 0; i < 17; i++) begin
      make_bytes(512, 8'h20 + i, d);
      u_link.write_bytes(HOST_DMA + 32'h1_0000 + i * 512, d);
    end
    `WAIT_FOR(u_link.req_q.size() == 1, 100us, "sixteen device writes taken with the host retrying")
    #5us;
    check(u_link.req_q.size() == 1, "a seventeenth device write went into the bridge");
    u_host.retry_writes = 0;
    u_link.wait_sent();
    drain();

    u_link.hold_p_credits = 1;
    for (int i = 0; i < stall_after + 17; i++) begin
      make_bytes(512, 8'h40 + i, d);
      void'(u_host.write_block_nb(bar(32'h4_0000 + i * 512), d));
    end
    `WAIT_FOR(u_host.op_q.size() <= 1, 200us, "sixteen host writes held by the bridge")
    #10us;
    check(u_host.op_q.size() == 1, $sformatf("%0d host writes left with the device stalled, expected 1",
                                             u_host.op_q.size()));
    u_link.hold_p_credits = 0;
    drain();

    // R2: the table full of host reads, then a device read. Thirty-two
    // pieces are more than any table size leaves for host reads, so the
    // number that reaches the device is the host side's share of entries.
    note("ordering: sequence table full of host reads, then a device read");
    u_link.hold_reads = 1;
    tags.delete();
    for (int i = 0; i < 4; i++)
      tags.push_back(u_host.read_block_nb(bar(32'h5_0000 + i * 4096), 4096));
    `WAIT_FOR(u_link.answers.size() >= 14, 100us, "host read pieces at the device")
    host_entries = 0;
    while (u_link.answers.size() != host_entries) begin
      host_entries = u_link.answers.size();
      #10us;
    end
    note($sformatf("ordering: %0d host read pieces outstanding with the table full", host_entries));
    check(host_entries >= 14 && host_entries <= 30,
          $sformatf("%0d host read pieces outstanding, expected 14 to 30 (16 to 32 entries, 2 kept)", host_entries));
    tg = u_link.read_bytes(HOST_DMA + 32'h6000, 1024);
    u_link.wait_dev_read(tg);
    check(u_link.dev_read_final[tg].status == CS_SC, "device read with the table full did not complete");
    u_link.hold_reads = 0;
    foreach (tags[i])
      u_host.wait_seq(tags[i]);
    drain();

    // two 4 KB host reads, the device answers A2..A8 and B2 before A1, B1;
    // with fewer entries than pieces, B's last pieces wait for A to drain
    note("ordering: two 4 KB reads answered A2..A8, B2, A1, B1");
    u_link.hold_reads = 1;
    tga = u_host.read_block_nb(bar(32'h6_0000), 4096);
    tgb = u_host.read_block_nb(bar(32'h7_0000), 4096);
    pieces = host_entries;
    if (pieces > 16)
      pieces = 16;
    `WAIT_FOR(u_link.answers.size() == pieces, 100us, "the pieces of A and B at the device")
    foreach (u_link.answers[i])
      if (u_link.answers[i].request.addr[31:0] == dev_addr(32'h6_0000) ||
          u_link.answers[i].request.addr[31:0] == dev_addr(32'h7_0000))
        u_link.answers[i].keep = 1;
    u_link.hold_reads = 0;
    `WAIT_FOR(u_link.answers.size() == 2 && u_link.cpl_q.size() == 0 && u_link.tx_tlp == null, 200us,
              "every piece but A1 and B1 answered")
    check(!u_host.seq_done.exists(tga) && u_host.seqs[tga].bytes == 0,
          "host got data of read A before A1 was answered");
    k = answer_at(dev_addr(32'h6_0000));
    if (k >= 0) begin
      u_link.answers[k].keep = 0;
      u_link.answers[k].due  = 0;
    end
    u_host.wait_seq(tga);
    u_link.release_kept();
    u_host.wait_seq(tgb);
    drain();

    // the host retries device read R until its own read's completion C
    // arrives; C passes R and a device write behind R is not blocked
    note("ordering: completion passes a retried device read, posted write behind it");
    tg = u_host.read_block_nb(bar(32'h8_0000), 256);
    `WAIT_FOR(u_link.answers.size() == 0 && u_link.cpl_q.size() == 0, 50us, "host read answered")
    u_host.retry_reads = 1;
    rtag = u_link.read_bytes(HOST_DMA + 32'h7000, 512);
    make_bytes(128, 8'h05, d);
    u_link.write_bytes(HOST_DMA + 32'h7800, d);
    u_host.wait_seq(tg);
    `WAIT_FOR(sb.pending_up() == 0, 50us, "device write behind the retried read")
    check(!u_link.dev_read_done.exists(rtag), "retried device read completed while the host was retrying it");
    u_host.retry_reads = 0;
    u_link.wait_dev_read(rtag);

    // protocol model counterexamples
    model_scenarios();

    finish_test();
  endtask

  // --------------------------------------------------------------------------
  // Scenarios from the protocol models' counterexamples
  // --------------------------------------------------------------------------
  function automatic int answer_at(bit [31:0] pcie_addr);
    foreach (u_link.answers[i])
      if (u_link.answers[i].request.addr[31:0] == pcie_addr)
        return i;
    return -1;
  endfunction

  task automatic model_scenarios();
    byte unsigned d[$];
    int           tg, tg2, k;
    int           tags[$];
    bit [7:0]     b_tag;
    bit [31:0]    v;
    int           fill;

    // M1: a host read may not pass a host write stuck for posted credit
    note("ordering: M1, host read behind a host write short of posted credit");
    u_link.hold_p_credits = 1;
    for (int i = 0; i <= u_link.adv_p_data * 16 / 512; i++) begin
      make_bytes(512, 8'h60 + i, d);
      void'(u_host.write_block_nb(bar(32'h9_0000 + i * 512), d));
    end
    u_host.wait_ops_done();
    tg = u_host.read_block_nb(bar(32'h9_1000), 1024);
    #20us;
    u_link.hold_p_credits = 0;
    u_host.wait_seq(tg);
    drain();

    // M2: the second piece answered first, a device write in between
    note("ordering: M2, second piece answered first");
    u_link.hold_reads = 1;
    tg = u_host.read_block_nb(bar(32'h9_2000), 1024);
    `WAIT_FOR(u_link.answers.size() == 2, 50us, "two pieces at the device")
    k = answer_at(dev_addr(32'h9_2000));
    if (k >= 0)
      u_link.answers[k].keep = 1;
    u_link.hold_reads = 0;
    `WAIT_FOR(u_link.answers.size() == 1 && u_link.cpl_q.size() == 0 && u_link.tx_tlp == null, 50us,
              "second piece answered")
    make_bytes(256, 8'h70, d);
    u_link.write_bytes(HOST_DMA + 32'h9000, d);
    #8us;
    check(!u_host.seq_done.exists(tg) && u_host.seqs[tg].bytes == 0,
          "host got data of a read before its first piece was answered");
    u_link.release_kept();
    u_host.wait_seq(tg);
    drain();

    // M4: the host's completion owed across a core reset is in reset_core;
    // M3, the late completion after a core reset, too.

    // P1: data words behind their header, one and two completions
    note("ordering: P1, 512-byte piece as one and as two delayed completions");
    u_host.read_block(bar(32'h9_3000), 512, tg);
    u_link.cpl_max_bytes = 256;
    u_link.cpl_gap       = 300;
    u_host.read_block(bar(32'h9_3200), 512, tg);
    u_link.cpl_max_bytes = 512;
    u_link.cpl_gap       = 0;
    drain();

    // P2: a tag reissued while the last completion of its piece streams in
    note("ordering: P2, tag reissued right after the last header");
    u_link.hold_reads = 1;
    tg = u_host.read_block_nb(bar(32'h9_4000), 1024);
    `WAIT_FOR(u_link.answers.size() == 2, 50us, "two pieces at the device")
    k = answer_at(dev_addr(32'h9_4000));
    if (k >= 0)
      u_link.answers[k].keep = 1;
    k = answer_at(dev_addr(32'h9_4200));
    b_tag = (k >= 0) ? u_link.answers[k].request.tag : 8'h00;
    u_link.answer_delay = 2;
    u_link.hold_reads   = 0;
    `WAIT_FOR(u_link.tx_tlp != null && u_link.tx_tlp.is_cpl(), 50us, "completion of the second piece on the wire")
    tg2 = u_host.read_block_nb(bar(32'h9_5000), 512);
    `WAIT_FOR(answer_at(dev_addr(32'h9_5000)) >= 0 || u_host.seq_done.exists(tg2), 50us, "the new read at the device")
    k = answer_at(dev_addr(32'h9_5000));
    note($sformatf("ordering: P2 piece tag %h, new read tag %h", b_tag,
                   (k >= 0) ? u_link.answers[k].request.tag : 8'hFF));
    u_host.wait_seq(tg2);
    u_link.answer_delay = 40;
    u_link.release_kept();
    u_host.wait_seq(tg);
    drain();

    // P3: the only free entry changes hands in the cycle its piece drains;
    // the host's response delay is swept to move the allocation cycle.
    note("ordering: P3, one free entry for host reads");
    u_link.hold_reads = 1;
    tags.delete();
    fill = host_entries - 1;
    for (int i = 0; i < fill / 8; i++)
      tags.push_back(u_host.read_block_nb(bar(32'h10_0000 + i * 4096), 4096));
    if (fill % 8 != 0)
      tags.push_back(u_host.read_block_nb(bar(32'h10_0000 + (fill / 8) * 4096), (fill % 8) * 512));
    `WAIT_FOR(u_link.answers.size() == fill, 100us, "held pieces at the device")
    u_link.keep_answers();
    u_link.hold_reads = 0;
    for (int sweep = 0; sweep < 4; sweep++) begin
      u_host.decode_min = 2 + sweep;
      u_host.decode_max = 2 + sweep;
      u_host.wait_max   = sweep;
      u_host.read_block(bar(32'h11_0000 + sweep * 1024), 1024, tg);
      check(!u_host.seq_final[tg].error, "read through the last free entry ended in error");
    end
    u_host.decode_min = 2;
    u_host.decode_max = 2;
    u_host.wait_max   = 0;
    u_link.release_kept();
    foreach (tags[i])
      u_host.wait_seq(tags[i]);
    drain();
    cfg_rd(CFG_PCIX_STATUS, v);
    check(!v[19], $sformatf("Unexpected Split Completion set after the model scenarios (%h)", v));
  endtask

  // ==========================================================================
  // Test: errors
  // ==========================================================================
  task automatic test_errors();
    byte unsigned d[$];
    bit [31:0]    v, e0, e1;
    int           tg;
    tlp           t;
    int           expected_errors = 0;

    power_on();
    configure();
    cfg_rd(CFG_ERRORS, e0);

    // master abort and Target-Abort on each kind of bridge request
    note("errors: master abort and Target-Abort from the host");
    make_bytes(64, 8'h01, d);
    u_link.write_bytes(HOST_NONE_LO + 32'h100, d);
    u_link.wait_sent();
    #5us;
    cfg_rd(CFG_CMD_STATUS, v);
    check(v[29], $sformatf("Received Master Abort not set after a device write nobody claimed (%h)", v));
    cfg_wr(CFG_CMD_STATUS, 32'h2000_0000, 4'b1000);
    u_link.write_dwords(HOST_NONE_LO + 32'h200, '{32'h0102_0304}, 4'b0101, 4'h0);
    u_link.write_bytes(HOST_ABORT_LO + 32'h100, d);
    u_link.wait_sent();
    #5us;
    cfg_rd(CFG_CMD_STATUS, v);
    check(v[29] && v[28], $sformatf("Received Master/Target Abort not set (%h)", v));
    cfg_wr(CFG_CMD_STATUS, 32'h3000_0000, 4'b1000);
    tg = u_link.read_bytes(HOST_NONE_LO + 32'h300, 128);
    u_link.wait_dev_read(tg);
    check(u_link.dev_read_final[tg].status == CS_UR, "device read nobody claimed did not get Unsupported Request");
    tg = u_link.read_dword(HOST_NONE_LO + 32'h400, 4'b1001);
    u_link.wait_dev_read(tg);
    check(u_link.dev_read_final[tg].status == CS_UR, "device DWORD read nobody claimed did not get Unsupported Request");
    tg = u_link.read_bytes(HOST_ABORT_LO + 32'h300, 128);
    u_link.wait_dev_read(tg);
    check(u_link.dev_read_final[tg].status == CS_CA, "target-aborted device read did not get Completer Abort");

    // split completion error message from the host
    note("errors: split completion error message from the host");
    tg = u_link.read_bytes(HOST_ABORT_LO + 32'h1000, 256);
    u_link.wait_dev_read(tg);
    check(u_link.dev_read_final[tg].status == CS_CA, "device read answered with an error message did not get Completer Abort");
    cfg_rd(CFG_PCIX_STATUS, v);
    check(v[29], $sformatf("PCI-X status lacks the received error message bit (%h)", v));
    cfg_wr(CFG_PCIX_STATUS, 32'h2000_0000, 4'b1000);

    // the host refuses a split completion of the bridge, by master abort
    // and then by Target-Abort; each sets Split Completion Discarded
    note("errors: host refuses the bridge's split completion");
    for (int refusal = 1; refusal <= 2; refusal++) begin
      cfg_rd(CFG_PCIX_STATUS, v);
      check(!v[18], $sformatf("Split Completion Discarded set before refusal %0d (%h)", refusal, v));
      u_host.split_refusal = refusal;
      tg = u_host.read_block_nb(bar(32'h0100 * (refusal - 1)), 32);
      #20us;
      if (!u_host.seq_done.exists(tg)) begin
        u_host.seqs.delete(tg);
        sb.host_reads.delete(tg);
      end
      cfg_rd(CFG_PCIX_STATUS, v);
      check(v[18], $sformatf("Split Completion Discarded not set after refusal %0d (%h)", refusal, v));
      cfg_wr(CFG_PCIX_STATUS, 32'h0004_0000, 4'b0100);
      cfg_rd(CFG_PCIX_STATUS, v);
      check(!v[18], $sformatf("Split Completion Discarded not cleared by writing 1 (%h)", v));
    end
    u_host.split_refusal = 0;
    u_host.read_block(bar(32'h0200), 32, tg);
    check(!u_host.seq_final[tg].error, "host read after refused split completions ended in error");

    // device completions that end a host read in error
    note("errors: UR, CA and poisoned completions from the device");
    u_link.cpl_status_next = 1;
    u_host.read_block(bar(32'h1000), 64, tg);
    check(u_host.seq_final[tg].error && u_host.seq_final[tg].message == SCM_COMPLETER_ERROR,
          "host read answered with UR did not end with a completer error message");
    u_link.cpl_status_next = 2;
    u_host.read_block(bar(32'h1100), 64, tg);
    check(u_host.seq_final[tg].error && u_host.seq_final[tg].message == SCM_COMPLETER_ERROR,
          "host read answered with CA did not end with a completer error message");
    u_link.cpl_status_next = 3;
    u_host.read_block(bar(32'h1200), 64, tg);
    check(u_host.seq_final[tg].error && u_host.seq_final[tg].message == SCM_COMPLETER_ERROR,
          "host read answered with a poisoned completion did not end with a completer error message");
    expected_errors += 3;

    // A failed piece must give its PCIe tag back. More failures than the
    // free list holds tags would leave the next read without one.
    note("errors: a run of failed host reads, then a good one");
    for (int i = 0; i < 18; i++) begin
      u_link.cpl_status_next = 1 + i % 3;
      tg = u_host.read_block_nb(bar(32'h1400 + i * 64), 64);
      `WAIT_FOR(u_host.seq_done.exists(tg), 20us, $sformatf("failed host read %0d of the run", i))
      check(u_host.seq_done.exists(tg) && u_host.seq_final[tg].error &&
            u_host.seq_final[tg].message == SCM_COMPLETER_ERROR,
            $sformatf("failed host read %0d of the run did not end with a completer error message", i));
    end
    expected_errors += 18;
    tg = u_host.read_block_nb(bar(32'h1800), 256);
    `WAIT_FOR(u_host.seq_done.exists(tg), 20us, "a host read after the run of failed ones")
    check(u_host.seq_done.exists(tg) && !u_host.seq_final[tg].error,
          "host read after the run of failed ones ended in error");

    // a completion for a tag nobody asked for
    t = new;
    t.fmt = 3'b010; t.kind = 5'b01010; t.cid = DEVICE_RID; t.rid = BRIDGE_PCIE_ID; t.tag = 8'hFE;
    t.bc = 4; t.length = 1; t.dws.push_back(32'hDEAD_BEEF);
    u_link.send_raw_cpl(t);
    expected_errors += 1;

    // malformed and unsupported requests
    note("errors: malformed and unsupported TLPs");
    t = u_link.new_request(1, HOST_DMA + 32'h3000, 256, 4'hF, 4'hF);
    repeat (256) t.dws.push_back(32'h5A5A_5A5A);
    u_link.send_raw(t);
    t = u_link.new_request(1, HOST_DMA + 32'h3000, 1, 4'hF, 4'h0);
    t.fmt = 3'b011; t.addr[63:32] = 32'h1; t.dws.push_back(32'h1234_5678);
    u_link.send_raw(t);
    t = u_link.new_request(1, HOST_DMA + 32'h3000, 1, 4'hF, 4'h0);
    t.ep = 1; t.dws.push_back(32'h1234_5678);
    u_link.send_raw(t);
    t = u_link.new_request(0, HOST_DMA + 32'h3000, 1, 4'hF, 4'h0);
    t.kind = 5'b11011;
    u_link.send_raw(t);
    expected_errors += 4;
    t = u_link.new_request(0, 32'h0000_0100, 1, 4'hF, 4'h0);
    t.kind = 5'b00010; t.tag = 8'hE0;
    u_link.send_raw(t, 1);
    t = u_link.new_request(0, 32'h0000_0100, 1, 4'hF, 4'h0);
    t.kind = 5'b00100; t.tag = 8'hE1;
    u_link.send_raw(t, 1);
    t = u_link.new_request(0, HOST_DMA, 1, 4'hF, 4'h0);
    t.kind = 5'b00001; t.tag = 8'hE2;
    u_link.send_raw(t, 1);
    t = u_link.new_request(1, HOST_DMA, 1, 4'hF, 4'h0);
    t.kind = 5'b01100; t.tag = 8'hE3; t.dws.push_back(32'h0000_0001);
    u_link.send_raw(t, 1);
    t = u_link.new_request(0, HOST_DMA, 1, 4'hF, 4'h0);
    t.fmt = 3'b001; t.addr[63:32] = 32'h2; t.tag = 8'hE4;
    u_link.send_raw(t, 1);
    u_link.wait_sent();
    foreach (u_link.dev_reads[k])
      if (k >= 8'hE0 && k <= 8'hE4)
        u_link.wait_dev_read(k);
    #5us;

    // credits all came back: the bridge still takes sixteen posted writes
    for (int i = 0; i < 16; i++) begin
      make_bytes(512, 8'h30 + i, d);
      u_link.write_bytes(HOST_DMA + 32'h4000 + i * 512, d);
    end
    tg = u_link.read_bytes(HOST_DMA + 32'h3000, 8);
    u_link.wait_sent();
    u_link.wait_dev_read(tg);
    cfg_rd(CFG_ERRORS, e1);
    note($sformatf("errors: ERROR_COUNT rose from %0d to %0d", e0[15:0], e1[15:0]));
    check(e1[15:0] - e0[15:0] == expected_errors || e1[15:0] - e0[15:0] == expected_errors + 5,
          $sformatf("ERROR_COUNT rose by %0d, expected %0d dropped TLPs (or %0d counting the UR requests)",
                    e1[15:0] - e0[15:0], expected_errors, expected_errors + 5));

    // ERROR_COUNT past 16384: packets without payload, each dropped by the
    // link receiver and counted
    note("errors: 16400 link packets without payload");
    cfg_rd(CFG_ERRORS, e0);
    u_link.send_bare_packets(16400);
    #1us;
    cfg_rd(CFG_ERRORS, e1);
    note($sformatf("errors: ERROR_COUNT went from %0d to %0d", e0[15:0], e1[15:0]));
    check(16'(e1[15:0] - e0[15:0]) == 16'd16400,
          $sformatf("ERROR_COUNT rose by %0d over 16400 packets without payload", 16'(e1[15:0] - e0[15:0])));

    // parity: bad data parity from the host, PERR# from the host
    note("errors: data parity");
    make_bytes(64, 8'h41, d);
    u_host.wait_op(u_host.write_block_nb(bar(32'h5000), d, 0, 0, 2));
    #1us;
    cfg_rd(CFG_CMD_STATUS, v);
    check(v[31], $sformatf("Detected Parity Error not set after bad write parity (%h)", v));
    cfg_wr(CFG_CMD_STATUS, 32'h8000_0000, 4'b1000);
    u_host.perr_on_write = 1;
    make_bytes(64, 8'h42, d);
    u_link.write_bytes(HOST_DMA + 32'h5000, d);
    u_link.wait_sent();
    #5us;
    cfg_rd(CFG_CMD_STATUS, v);
    check(v[24], $sformatf("Master Data Parity Error not set after PERR# on a bridge write (%h)", v));
    cfg_wr(CFG_CMD_STATUS, 32'h0100_0000, 4'b1000);

    // the host outside BAR0 is not claimed
    make_bytes(16, 8'h43, d);
    u_host.write_block(bar(32'h0100_0000), d);
    u_host.read_block(bar(32'h0100_0000), 16, tg);
    finish_test();
  endtask

  // ==========================================================================
  // Test: constrained-random traffic
  // ==========================================================================
  task automatic test_random();
    byte unsigned d[$];
    int           n_ops = 70;

    seed_random(seed);
    power_on();
    u_link.adv_p_hdr     = rnd_range(4, 32);
    u_link.adv_p_data    = rnd_range(32, 256);
    u_link.adv_np_hdr    = rnd_range(2, 16);
    u_link.credit_delay  = rnd_range(10, 200);
    u_link.answer_delay  = rnd_range(10, 100);
    u_link.answer_jitter = rnd_range(0, 300);
    u_link.cpl_order     = 2;
    u_link.rcb_split_pct = 30;
    u_host.decode_min        = 2;
    u_host.decode_max        = 5;
    u_host.wait_max          = 4;
    u_host.retry_pct         = 10;
    u_host.disconnect_pct    = 10;
    u_host.gnt_delay_pct     = 10;
    u_host.completion_order  = 2;
    u_host.completion_delay  = 2;
    u_host.completion_jitter = 60;
    configure();
    note($sformatf("random: seed %0d, %0d operations", seed, n_ops));

    for (int i = 0; i < n_ops; i++) begin
      int unsigned kind = rnd_range(0, 9);
      bit [31:0]   off;
      int unsigned n;
      case (kind)
        0, 1: begin
          n   = rnd_range(1, 1024);
          off = rnd_range(0, 32'h1_FFFF - n);
          make_bytes(n, 8'h00, d);
          void'(u_host.write_block_nb(bar(off), d, rnd_percent(20), rnd_percent(20)));
        end
        2: begin
          bit [31:0] w[$];
          bit [3:0]  be[$];
          n = rnd_range(1, 4);
          for (int k = 0; k < n; k++) begin
            w.push_back(rnd());
            be.push_back(rnd_range(1, 15));
          end
          void'(u_host.write_dwords_nb(bar({rnd_range(0, 32'h1_FFF0) , 2'b00} & 32'h1_FFFC), w, be));
        end
        3: begin
          if (u_host.seqs.size() < 6) begin
            n   = rnd_range(1, 4096);
            off = rnd_range(0, 32'h1_FFFF - n);
            void'(u_host.read_block_nb(bar(off), n, rnd_percent(20), rnd_percent(20)));
          end
        end
        4: begin
          if (u_host.seqs.size() < 6)
            void'(u_host.read_dword_nb(bar(rnd_range(0, 32'h1_FFFC)), rnd_range(1, 15)));
        end
        5, 6: begin
          n   = rnd_range(1, 2048);
          off = rnd_range(0, 32'h3_FFFF - n);
          make_bytes(n, 8'h00, d);
          u_link.write_bytes(HOST_DMA + off, d, rnd_percent(20), rnd_percent(20));
        end
        7: begin
          bit [31:0] w[$];
          n = rnd_range(1, 3);
          for (int k = 0; k < n; k++)
            w.push_back(rnd());
          u_link.write_dwords(HOST_DMA + (rnd_range(0, 32'h3_FFF0) & 32'h3_FFFC), w, rnd_range(1, 15),
                              rnd_range(1, 15));
        end
        8: begin
          if (u_link.dev_reads.size() < 8) begin
            bit [31:0] a;
            n = rnd_range(1, 4096);
            a = HOST_DMA + rnd_range(0, 32'h3_FFFF - n);
            if ((a & 32'hFFF) + n > 4096)
              a = (a & ~32'hFFF) + (4096 - n);
            void'(u_link.read_bytes(a, n, rnd_percent(20), rnd_percent(20)));
          end
        end
        default: begin
          if (u_link.dev_reads.size() < 8)
            void'(u_link.read_dword(HOST_DMA + (rnd_range(0, 32'h3_FFF0) & 32'h3_FFFC),
                                    rnd_range(1, 15)));
        end
      endcase
      wait_ns(rnd_range(50, 1500) * 1ns);
      while (u_host.op_q.size() > 6 || u_link.req_q.size() > 6)
        @(posedge pcix_clk);
    end
    finish_test();
  endtask

  // ==========================================================================
  // Test: PCIe tags across a run of resets
  // ==========================================================================
  // The answer to one host read is kept across each reset and released ahead
  // of the answer to the next read, which gets the same tag number in the new
  // session. The kept answer carries inverted data, so if it is taken the
  // host sees wrong bytes.
  localparam bit [31:0] TAG_READ_AT = 32'h3000;

  task automatic hold_one_read(output int tg, output bit [7:0] tag);
    u_link.hold_reads = 1;
    tg = u_host.read_block_nb(bar(TAG_READ_AT), 256);
    `WAIT_FOR(u_link.answers.size() == 1, 50us, "the held host read at the device")
    tag = u_link.answers[0].request.tag;
    u_link.answers[0].keep = 1;
  endtask

  task automatic stale_answer_dropped(int old_tg, bit [7:0] old_tag, int min_step, int max_step, string after);
    int        tg;
    bit [7:0]  new_tag;
    bit [2:0]  step;
    bit [31:0] e0, e1;

    u_host.wait_seq(old_tg);
    check(u_host.seq_final[old_tg].error && u_host.seq_final[old_tg].message == SCM_SEQUENCE_LOST,
          $sformatf("host read owed across %s did not end with message 0x02010000", after));

    // same tag number, new session
    tg = u_host.read_block_nb(bar(TAG_READ_AT), 256);
    `WAIT_FOR(u_link.answers.size() == 2, 50us, "the new read next to the kept answer")
    new_tag = u_link.answers[1].request.tag;
    step    = new_tag[7:5] - old_tag[7:5];
    note($sformatf("%s: after %s tag %h, before it %h", test_name, after, new_tag, old_tag));
    check(new_tag[4:0] == old_tag[4:0],
          $sformatf("new read after %s took tag %h, not the number of the kept tag %h", after, new_tag, old_tag));
    check(step >= min_step && step <= max_step,
          $sformatf("generation stepped by %0d across %s, expected %0d to %0d", step, after, min_step, max_step));

    // old answer first, then the new one
    cfg_rd(CFG_ERRORS, e0);
    u_link.answers[0].keep = 0;
    u_link.answers[0].due  = 0;
    u_link.cpl_order  = 0;
    u_link.hold_reads = 0;
    u_host.wait_seq(tg);
    check(!u_host.seq_final[tg].error, $sformatf("host read after %s ended in error", after));
    drain();
    cfg_rd(CFG_ERRORS, e1);
    check(e1[15:0] - e0[15:0] == 1,
          $sformatf("ERROR_COUNT rose by %0d across the old answer after %s, expected 1", e1[15:0] - e0[15:0],
                    after));
  endtask

  task automatic test_tag_sessions();
    int        tg;
    bit [7:0]  tag;
    bit [31:0] st;
    realtime   t0;

    power_on();
    configure();

    // link reset
    note("tag_sessions: lnk_rst_n");
    hold_one_read(tg, tag);
    lnk_rst_n = 0;
    sb.link_reset(1);
    u_link.link_lost();
    u_link.cut_allowed = 1;
    #1us;
    @(posedge lnk_rx_clk);
    lnk_rst_n = 1;
    u_link.wait_link_up();
    wait_link_ready();
    u_link.cut_allowed = 0;
    stale_answer_dropped(tg, tag, 1, 1, "lnk_rst_n");

    // core reset
    note("tag_sessions: rst_n");
    hold_one_read(tg, tag);
    rst_n = 0;
    sb.core_reset(1);
    u_link.link_lost();
    u_link.cut_allowed = 1;
    #1us;
    rst_n = 1;
    sb.core_reset(0);
    u_link.wait_link_up();
    wait_link_ready();
    u_link.cut_allowed = 0;
    stale_answer_dropped(tg, tag, 1, 2, "rst_n");

    // link disabled and enabled again
    note("tag_sessions: LINK_DISABLE");
    hold_one_read(tg, tag);
    cfg_wr(CFG_BRIDGE_CTRL, 32'h1);
    sb.link_reset(1);
    u_link.link_lost();
    u_link.cut_allowed = 1;
    t0 = $realtime;
    do begin
      pcix_cycles(10);
      status_bits(st);
    end while (st[0] && $realtime - t0 < 20us);
    check(!st[0], "link still up with LINK_DISABLE set");
    cfg_wr(CFG_BRIDGE_CTRL, 32'h0);
    u_link.wait_link_up();
    wait_link_ready();
    u_link.cut_allowed = 0;
    stale_answer_dropped(tg, tag, 1, 1, "LINK_DISABLE");
    finish_test();
  endtask

  // ==========================================================================
  // Test: resets of the shortest allowed width
  // ==========================================================================
  localparam realtime SHORTEST_RESET = 80ns;

  task automatic test_short_resets();
    int           tg;
    bit [7:0]     tag;
    int           htags[$];
    bit [7:0]     kept_tags[$];
    int unsigned  rx0;
    int unsigned  requested;

    power_on();
    u_link.adv_np_hdr = 2;
    configure();

    // A held answer must be dropped after the shortest link reset, because
    // the generation has stepped before the link can come up again.
    note("short_resets: lnk_rst_n for 80 ns");
    hold_one_read(tg, tag);
    @(posedge lnk_rx_clk);
    #3ns;
    lnk_rst_n = 0;
    sb.link_reset(1);
    u_link.link_lost();
    u_link.cut_allowed = 1;
    #(SHORTEST_RESET);
    lnk_rst_n = 1;
    u_link.wait_link_up();
    wait_link_ready();
    u_link.cut_allowed = 0;
    stale_answer_dropped(tg, tag, 1, 1, "an 80 ns lnk_rst_n");

    // two reads at the device, six queued
    note("short_resets: pcix_rst_n for 80 ns with host reads queued");
    u_link.hold_np_credits = 1;
    u_link.hold_reads      = 1;
    for (int i = 0; i < 8; i++)
      htags.push_back(u_host.read_block_nb(bar(32'h5000 + i * 64), 4));
    `WAIT_FOR(u_link.answers.size() == 2 && u_host.op_q.size() == 0, 50us, "eight host reads split, two at the device")
    pcix_cycles(50);
    check(u_link.answers.size() == 2,
          $sformatf("%0d host reads at the device with two non-posted credits", u_link.answers.size()));
    foreach (u_link.answers[i]) begin
      u_link.answers[i].keep = 1;
      kept_tags.push_back(u_link.answers[i].request.tag);
    end
    rx0 = u_link.tlps_received;

    @(posedge pcix_clk);
    #3ns;
    pcix_rst_n = 0;
    u_host.forget_everything();
    sb.pcix_reset(1);
    #(SHORTEST_RESET);
    pcix_rst_n = 1;
    sb.pcix_reset(0);

    // Reads still queued at the reset are closed and never requested.
    u_link.hold_np_credits = 0;
    u_link.hold_reads      = 0;
    #20us;
    requested = u_link.tlps_received - rx0;
    note($sformatf("short_resets: %0d of six queued reads requested after the reset", requested));
    check(requested == 0,
          $sformatf("%0d queued host reads requested after an 80 ns pcix_rst_n, expected none", requested));
    `WAIT_FOR(u_link.answers.size() == 2 && u_link.cpl_q.size() == 0 && u_link.tx_tlp == null, 50us,
              "answers to the queued reads")

    // new reads beside the held tags
    enumerate();
    cfg_wr(CFG_DOWN_XLAT, {DOWN_XLAT, 24'h0});
    cfg_wr(CFG_PCIX_CMD, {9'b0, 3'd7, 4'b0000, 16'h0}, 4'b0100);
    cfg_wr(CFG_CMD_STATUS, 32'h0000_0046, 4'b0011);
    u_link.hold_reads = 1;
    htags.delete();
    htags.push_back(u_host.read_block_nb(bar(32'h6000), 64));
    htags.push_back(u_host.read_block_nb(bar(32'h6100), 64));
    `WAIT_FOR(u_link.answers.size() == 4, 50us, "two new host reads next to the kept answers")
    for (int i = 2; i < 4; i++)
      foreach (kept_tags[k])
        check(u_link.answers[i].request.tag != kept_tags[k],
              $sformatf("new host read took tag %h, still owed from before pcix_rst_n", kept_tags[k]));
    u_link.release_kept();
    u_link.hold_reads = 0;
    foreach (htags[i]) begin
      u_host.wait_seq(htags[i]);
      check(!u_host.seq_final[htags[i]].error, "host read after pcix_rst_n ended in error");
    end
    finish_test();
  endtask

  // ==========================================================================
  // Test: LINK_DISABLE cleared while BIST runs
  // ==========================================================================
  task automatic test_bist_link_up();
    byte unsigned d[$];
    bit [31:0]    st;
    realtime      t0, t_busy, t_done;
    bit           up_in_run = 0;
    int           tg;
    int unsigned  retries0;

    power_on();
    configure();

    // link down, BIST started
    cfg_wr(CFG_BRIDGE_CTRL, 32'h1);
    u_link.link_lost();
    sb.link_reset(1);
    t0 = $realtime;
    do begin
      pcix_cycles(10);
      status_bits(st);
    end while (st[0] && $realtime - t0 < 20us);
    check(!st[0], "link still up with LINK_DISABLE set");
    cfg_wr(CFG_BRIDGE_CTRL, 32'h3);
    t0 = $realtime;
    do
      status_bits(st);
    while (!st[2] && $realtime - t0 < 3us);
    check(st[2], $sformatf("BIST did not start (BRIDGE_STATUS %h)", st));
    t_busy = $realtime;

    // link enabled in the run
    note("bist_link_up: LINK_DISABLE cleared during the run");
    cfg_wr(CFG_BRIDGE_CTRL, 32'h0);
    u_link.wait_link_up();
    t0 = $realtime;
    do begin
      pcix_cycles(10);
      status_bits(st);
    end while (!st[0] && $realtime - t0 < 20us);
    up_in_run = st[0] && st[2];
    note($sformatf("bist_link_up: BRIDGE_STATUS %h, %0.1f us into the run", st, ($realtime - t_busy) / 1us));
    check(up_in_run, $sformatf("link not up while BIST runs (BRIDGE_STATUS %h)", st));

    // device traffic into the banks BIST owns
    retries0 = u_host.retries_taken;
    sb.banks_in_bist = 1;
    make_bytes(256, 8'hB1, d);
    u_link.write_bytes(HOST_DMA + 32'h1000, d);
    tg = u_link.read_bytes(HOST_DMA + 32'h2000, 64, 1);
    `WAIT_FOR(u_link.req_q.size() == 0 && u_link.tx_tlp == null, 10us, "device write and read on the link")
    sb.banks_in_bist = 0;
    status_bits(st);
    check(st[2], $sformatf("BIST ended before the device traffic arrived (BRIDGE_STATUS %h)", st));

    // the run goes on to its end
    do begin
      pcix_cycles(20);
      status_bits(st);
      if ($realtime - t_busy > 200us) begin
        fail("BIST did not finish");
        break;
      end
    end while (st[2] || !st[3]);
    t_done = $realtime;
    note($sformatf("bist_link_up: done after %0.1f us, BRIDGE_STATUS %h, %0d retries taken", (t_done - t_busy) / 1us,
                   st, u_host.retries_taken - retries0));
    check(t_done - t_busy > 40us, $sformatf("BIST busy for %0.1f us only", (t_done - t_busy) / 1us));
    check(st[3] && st[4] && st[27:16] == 0, $sformatf("BIST result %h: pass and an empty fail mask expected", st));
    check(u_host.retries_taken > retries0, "split completion for the device read was not retried during BIST");

    // read completes after the run
    u_link.wait_dev_read(tg);
    check(u_link.dev_read_final[tg].status == CS_SC, "device read issued during BIST failed");
    finish_test();
  endtask

  // ==========================================================================
  // Test: split completions of the wrong length
  // ==========================================================================
  task automatic check_captured_cpl(bit [31:0] addr, int unsigned dwords, int unsigned count, string what);
    tlp c;
    `WAIT_FOR(u_link.captured_cpls.size() > 0, 50us, $sformatf("completion of the %s", what))
    if (u_link.captured_cpls.size() == 0)
      return;
    c = u_link.captured_cpls.pop_front();
    note($sformatf("split_length: %s gave %s", what, c.describe()));
    check(c.has_data() && c.status == CS_SC && c.len_dw() == dwords && c.bc == count && c.lower == addr[6:0],
          $sformatf("%s: %s, expected CplD of %0d DWORDs, byte count %0d, lower address %h", what, c.describe(),
                    dwords, count, addr[6:0]));
    for (int i = 0; i < c.dws.size() && i < dwords; i++)
      check(c.dws[i] == swap32(u_host.mem_dword(addr + i * 4)),
            $sformatf("%s: DWORD %0d is %h, the host sent %h", what, i, c.dws[i],
                      swap32(u_host.mem_dword(addr + i * 4))));
  endtask

  task automatic forget_dev_read(int tg);
    u_link.dev_reads.delete(tg);
    u_link.dev_read_done[tg] = 1;
    sb.dev_reads.delete(tg);
  endtask

  task automatic test_split_length();
    bit [31:0] e0, e1, v;
    bit [31:0] addr;
    int        tg;

    power_on();
    configure();
    cfg_rd(CFG_ERRORS, e0);
    u_link.capture_cpls = 1;

    // 8 of 16 DWORDs
    note("split_length: split completion ending before its byte count");
    addr = HOST_DMA + 32'h1040;
    u_host.next_sc_phases = 8;
    tg = u_link.read_bytes(addr, 64);
    check_captured_cpl(addr, 8, 64, "short split completion");
    u_host.wait_owed_done();
    pcix_cycles(20);
    cfg_rd(CFG_PCIX_STATUS, v);
    check(v[19] && !v[18] && !v[29],
          $sformatf("PCI-X Status %h after a second split completion for the same tag, expected bit 19 alone", v));
    cfg_wr(CFG_PCIX_STATUS, 32'h0008_0000, 4'b0100);
    forget_dev_read(tg);

    // 20 DWORDs for a 64-byte piece
    note("split_length: split completion longer than its piece");
    addr = HOST_DMA + 32'h2000;
    u_host.next_sc_phases = 20;
    u_host.next_sc_count  = 80;
    tg = u_link.read_bytes(addr, 64);
    check_captured_cpl(addr, 20, 64, "long split completion");
    u_host.wait_owed_done();
    forget_dev_read(tg);
    u_link.capture_cpls = 0;

    // nothing counted or flagged
    drain();
    cfg_rd(CFG_ERRORS, e1);
    check(e1[15:0] == e0[15:0], $sformatf("ERROR_COUNT rose by %0d for split completions of the wrong length",
                                          e1[15:0] - e0[15:0]));
    cfg_rd(CFG_PCIX_STATUS, v);
    check(!v[19] && !v[18] && !v[29], $sformatf("PCI-X Status %h after the long split completion", v));

    // a normal read afterwards
    tg = u_link.read_bytes(HOST_DMA + 32'h3000, 512);
    u_link.wait_dev_read(tg);
    check(u_link.dev_read_final[tg].status == CS_SC, "device read after the wrong lengths failed");
    finish_test();
  endtask

  // ==========================================================================
  // Test: host reads while LINK_DISABLE holds the link down
  // ==========================================================================
  task automatic test_link_held_read();
    bit [31:0] st;
    realtime   t0;
    int        owed_tg;
    int        tags[$];

    power_on();
    configure();

    // a read owed when the link goes down
    u_link.hold_reads = 1;
    owed_tg = u_host.read_block_nb(bar(32'h1000), 64);
    `WAIT_FOR(u_link.answers.size() == 1, 50us, "the owed read at the device")
    cfg_wr(CFG_BRIDGE_CTRL, 32'h1);
    u_link.link_lost();
    sb.link_reset(1);
    t0 = $realtime;
    do begin
      pcix_cycles(10);
      status_bits(st);
    end while (st[0] && $realtime - t0 < 20us);
    check(!st[0], "link still up with LINK_DISABLE set");
    u_host.wait_seq(owed_tg);
    check(u_host.seq_final[owed_tg].error && u_host.seq_final[owed_tg].message == SCM_SEQUENCE_LOST,
          $sformatf("read owed when the link went down ended with message %h, expected 02010000",
                    u_host.seq_final[owed_tg].message));

    // reads accepted while the link is down
    note("link_held_read: host reads with the link held down");
    sb.link_held = 1;
    tags.push_back(u_host.read_block_nb(bar(32'h2000), 256));
    tags.push_back(u_host.read_dword_nb(bar(32'h2104), 4'b0110));
    tags.push_back(u_host.read_block_nb(bar(32'h2400), 2048));
    foreach (tags[i]) begin
      u_host.wait_seq(tags[i]);
      check(u_host.seq_final[tags[i]].error && u_host.seq_final[tags[i]].message == SCM_COMPLETER_ERROR,
            $sformatf("host read %0d with the link held down ended with message %h, expected 02000000", i,
                      u_host.seq_final[tags[i]].message));
    end
    pcix_cycles(200);
    sb.link_held = 0;

    // link back
    cfg_wr(CFG_BRIDGE_CTRL, 32'h0);
    u_link.hold_reads = 0;
    u_link.wait_link_up();
    wait_link_ready();
    u_host.read_block(bar(32'h2000), 256, owed_tg);
    check(!u_host.seq_final[owed_tg].error, "host read after the link came back ended in error");
    finish_test();
  endtask

  // ==========================================================================
  // Test: core reset in the data phases of a host transaction
  // ==========================================================================
  // Asserts rst_n for 120 ns in the given clock of a host transaction with
  // the command given, once the bridge has taken data phases of it.
  task automatic core_reset_in_data(bit [3:0] cmd, int clock, string what);
    bit    hit = 0;
    px_txn caught;

    // The host may start it in the clock of the request, so its clock count
    // is followed rather than its address phase.
    while (!hit) begin
      @(posedge pcix_clk);
      #1ns;
      if (u_host.ist == u_host.I_RUN && u_host.icur.cmd == cmd && u_host.iclk <= clock) begin
        caught = u_host.icur;
        while (u_host.ist == u_host.I_RUN && u_host.icur == caught && u_host.iclk < clock) begin
          @(posedge pcix_clk);
          #1ns;
        end
        #2ns;
        hit = u_host.ist == u_host.I_RUN && u_host.icur == caught && u_host.iclk == clock && u_host.iphases > 0;
      end
    end

    note($sformatf("core_reset_data: rst_n for 120 ns in clock %0d of the %s, %0d data phases in", clock, what,
                   u_host.iphases));
    rst_n = 0;
    sb.core_reset(1);
    u_link.link_lost();
    u_link.cut_allowed = 1;
    #120ns;
    rst_n = 1;
    sb.core_reset(0);
    `WAIT_FOR(u_host.icur != caught || u_host.ist != u_host.I_RUN, 20us, $sformatf("the end of the %s", what))
    u_link.wait_link_up();
    wait_link_ready();
    u_link.cut_allowed = 0;
  endtask

  // After the reset the bridge must take a host write and complete a device
  // read, whose split completion carries data.
  task automatic served_after_core_reset(bit [31:0] offset, string after);
    byte unsigned d[$];
    int           id;
    int           tg;
    int unsigned  retries0 = u_host.retries_taken;

    make_bytes(256, offset[15:8], d);
    id = u_host.write_block_nb(bar(offset), d);
    `WAIT_FOR(u_host.op_done.exists(id), 50us, $sformatf("the host Memory Write Block after %s", after))
    check(u_host.retries_taken == retries0,
          $sformatf("host Memory Write Block retried %0d times after %s with the core ready",
                    u_host.retries_taken - retries0, after));
    tg = u_link.read_bytes(HOST_DMA + offset, 128);
    `WAIT_FOR(u_link.dev_read_done.exists(tg), 50us, $sformatf("the device read after %s", after))
    if (u_link.dev_read_done.exists(tg))
      check(u_link.dev_read_final[tg].status == CS_SC, $sformatf("device read after %s failed", after));
  endtask

  task automatic test_core_reset_data();
    byte unsigned d[$];
    int           id;

    power_on();
    configure();

    // split completion of 74 DWORDs
    void'(u_link.read_bytes(HOST_DMA + 32'h3000, 296));
    core_reset_in_data(PX_SPLIT, 6, "host Split Completion");
    served_after_core_reset(32'h4000, "a core reset in a Split Completion");

    // Memory Write Block of 500 bytes, lost with the core reset
    make_bytes(500, 8'h72, d);
    id = u_host.write_block_nb(bar(32'h6000), d);
    core_reset_in_data(PX_MWR_BLOCK, 10, "host Memory Write Block");
    u_host.wait_op(id);
    sb.mark_in_flight_optional(1, 0);
    served_after_core_reset(32'h7000, "a core reset in a Memory Write Block");
    finish_test();
  endtask

  // ==========================================================================
  // Test: failed completions that are not the last of their piece
  // ==========================================================================
  task automatic held_new_read(input int old_tg, input bit [7:0] old_tag, input bit [31:0] addr,
                               output int tg, output bit [7:0] tag);
    int waiting = u_link.answers.size();
    u_link.hold_reads = 1;
    tg = u_host.read_block_nb(addr, 448);
    `WAIT_FOR(u_link.answers.size() == waiting + 1, 50us, "the new host read at the device")
    tag = u_link.answers[waiting].request.tag;
    u_link.answers[waiting].keep = 1;
    note($sformatf("poisoned_tag: new read took tag %h, the failed piece holds %h", tag, old_tag));
    check(tag != old_tag, $sformatf("new host read took tag %h while the failed piece still owes data", tag));
  endtask

  task automatic new_read_waits(int tg, string what);
    pcix_cycles(100);
    check(!u_host.seq_done.exists(tg) && u_host.seqs.exists(tg) && u_host.seqs[tg].bytes == 0,
          $sformatf("new host read got data before the device answered it (%s)", what));
    u_link.hold_reads = 0;
    foreach (u_link.answers[i]) begin
      u_link.answers[i].keep = 0;
      u_link.answers[i].due  = 0;
    end
    u_host.wait_seq(tg);
    check(!u_host.seq_final[tg].error, $sformatf("new host read ended in error (%s)", what));
  endtask

  task automatic test_poisoned_tag();
    int        old_tg;
    int        new_tg;
    bit [7:0]  old_tag;
    bit [7:0]  new_tag;
    bit [31:0] e0, e1;
    tlp        t;

    power_on();
    configure();
    cfg_rd(CFG_ERRORS, e0);

    // poisoned first 16 DWORDs, the other 112 held back
    note("poisoned_tag: poisoned CplD of 16 of 128 DWORDs");
    u_link.poison_first_dw = 16;
    old_tg = u_host.read_block_nb(bar(32'h3000), 512);
    `WAIT_FOR(u_link.answers.size() == 1 && u_link.answers[0].keep && u_link.cpl_q.size() == 0 &&
              u_link.tx_tlp == null, 50us, "the poisoned completion")
    old_tag = u_link.answers[0].request.tag;
    pcix_cycles(20);
    held_new_read(old_tg, old_tag, bar(32'h6000), new_tg, new_tag);

    // rest of the old piece, then the new read
    u_link.answers[0].keep = 0;
    u_link.answers[0].due  = 0;
    u_link.hold_reads = 0;
    u_host.wait_seq(old_tg);
    check(u_host.seq_final[old_tg].error && u_host.seq_final[old_tg].message == SCM_COMPLETER_ERROR,
          "host read with a poisoned completion did not end with a completer error message");
    `WAIT_FOR(u_link.answers.size() == 1 && u_link.cpl_q.size() == 0 && u_link.tx_tlp == null, 50us,
              "the rest of the poisoned read")
    new_read_waits(new_tg, "poisoned");

    // a CplD whose packet carries one DWORD less than its Length
    note("poisoned_tag: CplD of 16 of 128 DWORDs, one DWORD short");
    u_link.hold_reads = 1;
    old_tg = u_host.read_block_nb(bar(32'h3800), 512);
    `WAIT_FOR(u_link.answers.size() == 1, 50us, "the second held read at the device")
    old_tag = u_link.answers[0].request.tag;
    u_link.answers.delete(0);
    sb.host_reads[old_tg].loss_message = SCM_COMPLETER_ERROR;
    t = new;
    t.fmt = 3'b010; t.kind = 5'b01010; t.cid = DEVICE_RID; t.rid = BRIDGE_PCIE_ID; t.tag = old_tag;
    t.bc = 512; t.lower = 7'h00; t.length = 16;
    repeat (15) t.dws.push_back(32'h5A5A_5A5A);
    u_link.send_raw_cpl(t);
    u_link.wait_sent();
    pcix_cycles(20);
    held_new_read(old_tg, old_tag, bar(32'h6800), new_tg, new_tag);

    t = new;
    t.fmt = 3'b010; t.kind = 5'b01010; t.cid = DEVICE_RID; t.rid = BRIDGE_PCIE_ID; t.tag = old_tag;
    t.bc = 448; t.lower = 7'h40; t.length = 112;
    repeat (112) t.dws.push_back(32'hA5A5_A5A5);
    u_link.send_raw_cpl(t);
    u_host.wait_seq(old_tg);
    check(u_host.seq_final[old_tg].error && u_host.seq_final[old_tg].message == SCM_COMPLETER_ERROR,
          "host read with a short completion did not end with a completer error message");
    u_link.close_bridge_tag(old_tag);
    new_read_waits(new_tg, "short");

    // each failed piece counted once, its later completion not at all
    drain();
    cfg_rd(CFG_ERRORS, e1);
    note($sformatf("poisoned_tag: ERROR_COUNT rose by %0d", e1[15:0] - e0[15:0]));
    check(e1[15:0] - e0[15:0] == 2,
          $sformatf("ERROR_COUNT rose by %0d, expected 2 for the poisoned and the short completion",
                    e1[15:0] - e0[15:0]));
    finish_test();
  endtask

  // ==========================================================================
  // Bus record for clock-by-clock checks
  // ==========================================================================
  typedef struct {
    bit        frame;
    bit        irdy;
    bit        devsel;
    bit        trdy;
    bit        stop;
    bit [3:0]  cbe;
    bit [31:0] ad;
  } bus_clock_t;

  bit         bus_recording = 0;
  bus_clock_t bus_record[$];

  // signals as asserted, sampled at the edge that ends each clock
  always @(posedge pcix_clk)
    if (bus_recording)
      bus_record.push_back('{frame:  pcix_frame_n === 1'b0,
                             irdy:   pcix_irdy_n === 1'b0,
                             devsel: pcix_devsel_n === 1'b0,
                             trdy:   pcix_trdy_n === 1'b0,
                             stop:   pcix_stop_n === 1'b0,
                             cbe:    pcix_cbe_n,
                             ad:     pcix_ad});

  task automatic start_record();
    bus_record.delete();
    bus_recording = 1;
  endtask

  // Address phases of bridge transactions with this command. A split
  // completion is the bridge's when it is addressed to the host, and a
  // memory command when it is addressed outside BAR0.
  function automatic void bridge_starts(bit [3:0] command, ref int found[$]);
    found.delete();
    for (int i = 1; i < bus_record.size(); i++)
      if (bus_record[i].frame && !bus_record[i - 1].frame && bus_record[i].cbe == command &&
          (command == PX_SPLIT ? bus_record[i].ad[23:8] == {HOST_BUS, HOST_DEV, 3'b000}
                               : !sb.rm.in_bar0(bus_record[i].ad)))
        found.push_back(i);
  endfunction

  function automatic string bus_trace(int start, int clocks);
    string s = "";
    for (int k = 0; k < clocks && start + k < bus_record.size(); k++) begin
      bus_clock_t b = bus_record[start + k];
      s = {s, $sformatf(" %0d:%s%s%s%s%s", k, b.frame ? "F" : "-", b.irdy ? "I" : "-", b.devsel ? "D" : "-",
                        b.trdy ? "T" : "-", b.stop ? "S" : "-")};
    end
    return s;
  endfunction

  // Clocks of one bridge transaction counted from its address phase. The
  // last data phase is the one that completes the intended phases or the
  // first Disconnect, Retry, Split Response or Target-Abort, or clock 6
  // when no DEVSEL# came. FRAME# must be deasserted in it when all the
  // intended phases are done, and IRDY# must be asserted from clock 3 to it
  // and deasserted in the clock after it.
  task automatic check_bus_ending(int start, int phases, string what);
    int done    = 0;
    int last    = -1;
    bit claimed = 0;
    note($sformatf("%s:%s", what, bus_trace(start, 10)));
    for (int k = 0; k < 3; k++)
      check(bus_record[start + k].frame && !bus_record[start + k].irdy,
            $sformatf("%s: FRAME# or IRDY# wrong in clock %0d", what, k));
    for (int k = 3; k < 12 && start + k < bus_record.size(); k++) begin
      bus_clock_t b = bus_record[start + k];
      claimed = claimed || b.devsel || bus_record[start + k - 1].devsel;
      if (b.devsel && b.trdy && b.irdy)
        done++;
      if (done == phases || b.stop || (b.trdy && !b.devsel) || (k == 6 && !claimed)) begin
        last = k;
        break;
      end
    end
    if (last < 0 || start + last + 1 >= bus_record.size()) begin
      fail($sformatf("%s: no last data phase found in the record", what));
      return;
    end
    for (int k = 3; k <= last; k++)
      check(bus_record[start + k].irdy, $sformatf("%s: IRDY# deasserted in clock %0d, before the end in clock %0d",
                                                  what, k, last));
    if (done == phases)
      check(!bus_record[start + last].frame && (phases == 1 || bus_record[start + last - 1].frame),
            $sformatf("%s: FRAME# not deasserted in clock %0d, the last of %0d data phases", what, last, phases));
    check(!bus_record[start + last + 1].irdy,
          $sformatf("%s: IRDY# still asserted in clock %0d, after the last data phase in clock %0d", what, last + 1,
                    last));
    check(!bus_record[start + last + 1].frame,
          $sformatf("%s: FRAME# asserted in clock %0d, after the last data phase in clock %0d", what, last + 1, last));
  endtask

  // Ends the record and checks the ending of each bridge transaction with
  // this command.
  task automatic check_recorded(bit [3:0] command, int count, int phases, string what);
    int found[$];
    bus_recording = 0;
    bridge_starts(command, found);
    check(found.size() == count, $sformatf("%s: %0d bridge transactions, expected %0d", what, found.size(), count));
    foreach (found[i])
      check_bus_ending(found[i], phases, $sformatf("%s (%0d)", what, i));
  endtask

  // ==========================================================================
  // Test: IRDY# after the last data phase
  // ==========================================================================
  task automatic test_irdy_single();
    byte unsigned d[$];
    int           tg;

    power_on();
    configure();
    u_host.decode_min = 3;
    u_host.decode_max = 3;

    note("irdy_single: device writes of one, two and three DWORDs");
    start_record();
    make_bytes(4, 8'h71, d);
    u_link.write_bytes(HOST_DMA + 32'h0100, d);
    drain();
    check_recorded(PX_MWR_BLOCK, 1, 1, "device write of 4 bytes");

    start_record();
    u_link.write_dwords(HOST_DMA + 32'h0110, '{32'h7172_7374}, 4'b0101, 4'h0);
    drain();
    check_recorded(PX_MWR, 1, 1, "device Memory Write of one DWORD");

    start_record();
    make_bytes(8, 8'h72, d);
    u_link.write_bytes(HOST_DMA + 32'h0120, d);
    drain();
    check_recorded(PX_MWR_BLOCK, 2, 1, "device write of 8 bytes");

    start_record();
    make_bytes(12, 8'h73, d);
    u_link.write_bytes(HOST_DMA + 32'h0140, d);
    drain();
    check_recorded(PX_MWR_BLOCK, 1, 3, "device write of 12 bytes");

    note("irdy_single: split completions and an error message");
    start_record();
    u_host.read_block(bar(32'h0200), 4, tg);
    drain();
    check_recorded(PX_SPLIT, 1, 1, "split completion of one DWORD");

    start_record();
    u_host.read_block(bar(32'h0210), 8, tg);
    drain();
    check_recorded(PX_SPLIT, 2, 1, "split completion of two DWORDs");

    start_record();
    u_link.cpl_status_next = 1;
    u_host.read_block(bar(32'h0300), 64, tg);
    check(u_host.seq_final[tg].error && u_host.seq_final[tg].message == SCM_COMPLETER_ERROR,
          "host read answered with UR did not end with a completer error message");
    drain();
    check_recorded(PX_SPLIT, 1, 1, "error message");

    note("irdy_single: device read of one DWORD, answered with Split Response");
    start_record();
    tg = u_link.read_dword(HOST_DMA + 32'h0100, 4'b1001);
    u_link.wait_dev_read(tg);
    drain();
    check_recorded(PX_MRD_DWORD, 1, 1, "Memory Read DWORD");

    // TRDY# in clock 3 or 5
    note("irdy_single: device writes of one DWORD with initial wait states");
    u_host.wait_max = 2;
    start_record();
    for (int i = 0; i < 6; i++) begin
      make_bytes(4, 8'h74 + i, d);
      u_link.write_bytes(HOST_DMA + 32'h0180 + i * 16, d);
    end
    drain();
    check_recorded(PX_MWR_BLOCK, 6, 1, "device write of 4 bytes after wait states");
    u_host.wait_max = 0;
    finish_test();
  endtask

  // ==========================================================================
  // Test: credits returned after a link restart
  // ==========================================================================
  task automatic restart_link(realtime width);
    lnk_rst_n = 0;
    sb.link_reset(1);
    u_link.link_lost();
    u_link.cut_allowed = 1;
    #(width);
    lnk_rst_n = 1;
  endtask

  task automatic test_credit_restart_posted();
    byte unsigned d[$];
    bit [31:0]    e0, e1;
    int unsigned  sent0;
    int unsigned  sent;

    power_on();
    configure();

    // four writes held in their slots across the reset
    u_host.hold_grant = 1;
    for (int i = 0; i < 4; i++) begin
      make_bytes(512, 8'h60 + i, d);
      u_link.write_bytes(HOST_DMA + 32'h1_0000 + i * 512, d);
    end
    u_link.wait_sent();
    #2us;
    note("credit_restart_posted: lnk_rst_n for 300 ns with four device writes in their slots");
    restart_link(300ns);
    u_host.hold_grant = 0;
    u_link.wait_link_up();
    wait_link_ready();
    u_link.cut_allowed = 0;
    `WAIT_FOR(sb.pending_up() == 0, 50us, "the four held writes on PCI-X")
    cfg_rd(CFG_ERRORS, e0);

    // 22 writes against 16 posted headers
    u_host.hold_grant = 1;
    sent0 = u_link.writes_sent;
    for (int i = 0; i < 22; i++) begin
      make_bytes(256, 8'h70 + i, d);
      u_link.write_bytes(HOST_DMA + 32'h2_0000 + i * 256, d);
    end
    `WAIT_FOR(u_link.writes_sent - sent0 >= 16 && u_link.tx_tlp == null, 100us, "16 device writes on the link")
    pcix_cycles(500);
    sent = u_link.writes_sent - sent0;
    note($sformatf("credit_restart_posted: %0d device writes sent within the posted credit", sent));
    check(sent == 16, $sformatf("%0d device writes sent within the posted credit, expected 16", sent));

    u_host.hold_grant = 0;
    u_link.wait_sent();
    drain();
    cfg_rd(CFG_ERRORS, e1);
    check(e1[15:0] == e0[15:0], $sformatf("ERROR_COUNT rose by %0d after the restart", e1[15:0] - e0[15:0]));
    finish_test();
  endtask

  task automatic test_credit_restart_np();
    int           dtags[$];
    bit [7:0]     old_tags[$];
    bit [31:0]    e0, e1;
    int unsigned  sent0;
    int unsigned  sent;
    int unsigned  seen;

    power_on();
    configure();

    // 14 device reads at the host, 8 queued
    u_host.hold_completions = 1;
    for (int i = 0; i < 22; i++) begin
      dtags.push_back(u_link.read_bytes(HOST_DMA + 32'h1_0000 + i * 256, 256));
      old_tags.push_back(dtags[i]);
    end
    `WAIT_FOR(u_host.owed.size() == 14 && u_link.req_q.size() == 0 && u_link.tx_tlp == null, 50us,
              "14 device reads at the host and 8 queued")
    pcix_cycles(100);

    note("credit_restart_np: lnk_rst_n for 80 ns with eight device reads queued");
    u_link.capture_cpls = 1;
    @(posedge lnk_rx_clk);
    #3ns;
    restart_link(SHORTEST_RESET);
    u_host.hold_completions = 0;
    u_link.wait_link_up();
    wait_link_ready();
    u_link.cut_allowed = 0;
    u_host.wait_owed_done();

    // completions of reads still queued at the reset
    do begin
      seen = u_link.captured_cpls.size();
      pcix_cycles(500);
    end while (u_link.captured_cpls.size() != seen);
    note($sformatf("credit_restart_np: %0d completions of reads queued across the reset", seen));
    foreach (u_link.captured_cpls[i])
      check(u_link.captured_cpls[i].tag inside {old_tags},
            $sformatf("completion after the restart for device tag %h, which was never requested",
                      u_link.captured_cpls[i].tag));
    u_link.captured_cpls.delete();
    u_link.capture_cpls = 0;
    cfg_rd(CFG_ERRORS, e0);

    // 24 reads against 14 entries and 8 non-posted headers
    u_host.hold_completions = 1;
    sent0 = u_link.tlps_sent;
    dtags.delete();
    for (int i = 0; i < 24; i++)
      dtags.push_back(u_link.read_bytes(HOST_DMA + 32'h2_0000 + i * 256, 256));
    `WAIT_FOR(u_host.owed.size() == 14 && u_link.tx_tlp == null, 50us, "14 new device reads at the host")
    pcix_cycles(500);
    sent = u_link.tlps_sent - sent0;
    note($sformatf("credit_restart_np: %0d device reads sent within the non-posted credit", sent));
    check(sent == 22, $sformatf("%0d device reads sent within the non-posted credit, expected 22", sent));

    u_host.hold_completions = 0;
    foreach (dtags[i]) begin
      `WAIT_FOR(u_link.dev_read_done.exists(dtags[i]), 100us, $sformatf("device read %0d after the restart", i))
      check(u_link.dev_read_done.exists(dtags[i]) && u_link.dev_read_final[dtags[i]].status == CS_SC,
            $sformatf("device read %0d after the restart did not complete", i));
    end
    drain();
    cfg_rd(CFG_ERRORS, e1);
    check(e1[15:0] == e0[15:0], $sformatf("ERROR_COUNT rose by %0d after the restart", e1[15:0] - e0[15:0]));
    finish_test();
  endtask

  // ==========================================================================
  // Test: Target-Abort on the last data phase
  // ==========================================================================
  task automatic test_abort_last_phase();
    byte unsigned d[$];
    bit [31:0]    v;
    int           found[$];
    int           tg;

    power_on();
    configure();
    u_host.decode_min = 3;
    u_host.decode_max = 3;

    note("abort_last_phase: device write of three DWORDs, Target-Abort in clock 5");
    start_record();
    u_host.abort_phase = 2;
    make_bytes(12, 8'h81, d);
    u_link.write_bytes(HOST_DMA + 32'h0040, d);
    drain();
    check_recorded(PX_MWR_BLOCK, 1, 3, "device write target-aborted on its third data phase");
    cfg_rd(CFG_CMD_STATUS, v);
    check(v[28], $sformatf("Received Target Abort not set after a write target-aborted on its last data phase (%h)", v));
    cfg_wr(CFG_CMD_STATUS, 32'h1000_0000, 4'b1000);

    note("abort_last_phase: split completion of three DWORDs, Target-Abort in clock 5");
    start_record();
    u_host.abort_phase = 2;
    tg = u_host.read_block_nb(bar(32'h0040), 12);
    #10us;
    check(!u_host.seq_done.exists(tg), "host read completed after its split completion was target-aborted");
    if (!u_host.seq_done.exists(tg)) begin
      u_host.seqs.delete(tg);
      sb.host_reads.delete(tg);
    end
    drain();
    check_recorded(PX_SPLIT, 1, 3, "split completion target-aborted on its third data phase");
    cfg_rd(CFG_PCIX_STATUS, v);
    check(v[18], $sformatf("Split Completion Discarded not set after Target-Abort on the last data phase (%h)", v));
    cfg_wr(CFG_PCIX_STATUS, 32'h0004_0000, 4'b0100);
    cfg_rd(CFG_CMD_STATUS, v);
    check(v[28], $sformatf("Received Target Abort not set after a split completion target-aborted (%h)", v));
    cfg_wr(CFG_CMD_STATUS, 32'h1000_0000, 4'b1000);

    note("abort_last_phase: one-phase transactions target-aborted, not claimed and retried");
    start_record();
    make_bytes(4, 8'h82, d);
    u_link.write_bytes(HOST_ABORT_LO + 32'h0100, d);
    drain();
    check_recorded(PX_MWR_BLOCK, 1, 1, "device write of 4 bytes target-aborted");
    cfg_rd(CFG_CMD_STATUS, v);
    check(v[28] && !v[29], $sformatf("Status %h after a one-phase write was target-aborted, expected bit 28", v));
    cfg_wr(CFG_CMD_STATUS, 32'h3000_0000, 4'b1000);
    start_record();
    u_link.write_bytes(HOST_NONE_LO + 32'h0100, d);
    drain();
    check_recorded(PX_MWR_BLOCK, 1, 1, "device write of 4 bytes not claimed");
    cfg_rd(CFG_CMD_STATUS, v);
    check(v[29] && !v[28], $sformatf("Status %h after a one-phase write was not claimed, expected bit 29", v));
    cfg_wr(CFG_CMD_STATUS, 32'h3000_0000, 4'b1000);
    start_record();
    u_host.split_refusal = 2;
    tg = u_host.read_block_nb(bar(32'h0080), 4);
    #10us;
    check(!u_host.seq_done.exists(tg), "host read completed after its one-phase split completion was target-aborted");
    if (!u_host.seq_done.exists(tg)) begin
      u_host.seqs.delete(tg);
      sb.host_reads.delete(tg);
    end
    drain();
    check_recorded(PX_SPLIT, 1, 1, "split completion of one DWORD target-aborted");
    cfg_rd(CFG_PCIX_STATUS, v);
    check(v[18], $sformatf("Split Completion Discarded not set after a one-phase split completion aborted (%h)", v));
    cfg_wr(CFG_PCIX_STATUS, 32'h0004_0000, 4'b0100);
    cfg_wr(CFG_CMD_STATUS, 32'h3000_0000, 4'b1000);

    start_record();
    u_host.retry_writes = 1;
    make_bytes(4, 8'h84, d);
    u_link.write_bytes(HOST_DMA + 32'h0300, d);
    #2us;
    u_host.retry_writes = 0;
    drain();
    bus_recording = 0;
    bridge_starts(PX_MWR_BLOCK, found);
    check(found.size() >= 2, $sformatf("device write of 4 bytes went out %0d times with Retry", found.size()));
    foreach (found[i])
      check_bus_ending(found[i], 1, $sformatf("device write of 4 bytes retried (%0d)", i));

    // the bridge goes on as before
    make_bytes(64, 8'h83, d);
    u_link.write_bytes(HOST_DMA + 32'h0200, d);
    u_host.read_block(bar(32'h0100), 64, tg);
    check(!u_host.seq_final[tg].error, "host read after the aborted transactions ended in error");
    finish_test();
  endtask

  // ==========================================================================
  // Test: device read with RO set behind a device write
  // ==========================================================================
  task automatic test_ro_read_order();
    byte unsigned d[$];
    bit [31:0]    addr = HOST_DMA + 32'h0800;
    bit [31:0]    want;
    int           found[$];
    int           tg;
    tlp           c;

    power_on();
    configure();
    u_link.capture_cpls = 1;

    note("ro_read_order: device write, then a read of the same address with RO set");
    u_host.retry_writes = 1;
    start_record();
    make_bytes(64, 8'hA1, d);
    u_link.write_bytes(addr, d);
    tg = u_link.read_bytes(addr, 64, 1);
    #20us;
    bus_recording = 0;
    bridge_starts(PX_MRD_BLOCK, found);
    check(found.size() == 0, $sformatf("device read with RO set issued %0d times while the earlier device write was retried",
                                       found.size()));
    u_host.retry_writes = 0;

    // the device gets the data it wrote
    `WAIT_FOR(u_link.captured_cpls.size() > 0, 50us, "completion of the device read")
    if (u_link.captured_cpls.size() > 0) begin
      c = u_link.captured_cpls.pop_front();
      check(c.status == CS_SC && c.len_dw() == 16, $sformatf("device read with RO set got %s", c.describe()));
      for (int i = 0; i < c.dws.size() && i < 16; i++) begin
        want = {d[4 * i], d[4 * i + 1], d[4 * i + 2], d[4 * i + 3]};
        if (c.dws[i] != want) begin
          fail($sformatf("device read with RO set returned %h in DWORD %0d, the device wrote %h before it", c.dws[i],
                         i, want));
          break;
        end
      end
    end
    forget_dev_read(tg);
    u_link.capture_cpls = 0;
    finish_test();
  endtask

  // ==========================================================================
  // Test: posted-write count across a core reset
  // ==========================================================================
  task automatic test_posted_count_reset();
    byte unsigned d[$];
    int           found[$];
    int           htg;
    int           dtg;

    power_on();
    configure();
    make_bytes(64, 8'h91, d);
    u_link.write_bytes(HOST_DMA + 32'h0000, d);
    drain();

    note("posted_count_reset: rst_n for 120 ns during a device write on the bus");
    make_bytes(512, 8'h92, d);
    u_link.write_bytes(HOST_DMA + 32'h1000, d);
    `WAIT_FOR(u_host.tst == u_host.T_RUN && u_host.tcur.cmd == PX_MWR_BLOCK && u_host.tphases >= 2, 20us,
              "the device write on the bus")
    rst_n = 0;
    sb.core_reset(1);
    u_link.link_lost();
    u_link.cut_allowed = 1;

    // the block on the bus carries zeros from the reset on
    foreach (sb.up_q[i])
      if (!sb.up_q[i].done)
        sb.up_q[i].unchecked = 1;
    #120ns;
    rst_n = 1;
    sb.core_reset(0);
    u_link.wait_link_up();
    u_link.cut_allowed = 0;
    wait_link_ready();
    drain();

    // a held completion and a device read, both behind a retried write
    note("posted_count_reset: completion and device read behind a retried device write");
    u_link.hold_reads = 1;
    htg = u_host.read_block_nb(bar(32'h2000), 64);
    `WAIT_FOR(u_link.answers.size() == 1, 20us, "the host read at the device")
    u_host.retry_writes = 1;
    start_record();
    make_bytes(512, 8'h93, d);
    u_link.write_bytes(HOST_DMA + 32'h3000, d);
    u_link.wait_sent();
    #8us;
    u_link.hold_reads = 0;
    dtg = u_link.read_bytes(HOST_DMA + 32'h4000, 64);
    #22us;
    bus_recording = 0;
    bridge_starts(PX_SPLIT, found);
    check(found.size() == 0, "split completion went out while the earlier device write was retried");
    bridge_starts(PX_MRD_BLOCK, found);
    check(found.size() == 0, "device read went out while the earlier device write was retried");
    u_host.retry_writes = 0;
    u_host.wait_seq(htg);
    check(!u_host.seq_final[htg].error, "host read after the core reset ended in error");
    u_link.wait_dev_read(dtg);
    finish_test();
  endtask

  // ==========================================================================
  // Test: a host read accepted after another read's error message
  // ==========================================================================
  // One non-posted credit, returned after 4 us, keeps the failing read queued
  // for its later pieces while its error message frees its record entry.
  task automatic test_read_after_error();
    int tags[$];
    int failing;
    int late;

    u_link.adv_np_hdr   = 1;
    u_link.credit_delay = 400;
    power_on();
    configure();

    note("read_after_error: a 3072-byte read that fails on its first piece, then seven short reads");
    u_link.cpl_status_next = 1;
    failing = u_host.read_block_nb(bar(32'h1_0000), 3072);
    for (int i = 0; i < 7; i++)
      tags.push_back(u_host.read_dword_nb(bar(32'h2_0000 + i * 64), 4'hF));
    `WAIT_FOR(u_host.seq_done.exists(failing), 50us, "the error message of the failing read")
    check(u_host.seq_done.exists(failing) && u_host.seq_final[failing].error &&
          u_host.seq_final[failing].message == SCM_COMPLETER_ERROR,
          "3072-byte read failed by UR did not end with a completer error message");
    check(u_host.seqs.size() == 7,
          $sformatf("%0d short reads owed at the error message, expected 7", u_host.seqs.size()));

    note("read_after_error: a host read after the error message");
    late = u_host.read_dword_nb(bar(32'h3_0000), 4'hF);
    `WAIT_FOR(u_host.seq_done.exists(late), 100us, "the host read issued after the error message")
    check(u_host.seq_done.exists(late) && !u_host.seq_final[late].error,
          "host read issued after another read's error message did not complete with data");
    foreach (tags[i]) begin
      u_host.wait_seq(tags[i]);
      check(!u_host.seq_final[tags[i]].error, $sformatf("short read %0d ended in error", i));
    end
    finish_test();
  endtask

  // ==========================================================================
  // Test: link reset with device reads queued
  // ==========================================================================
  // The device forgets the reads it has not sent yet, so that none of them
  // reaches the bridge after the restart.
  task automatic drop_link(realtime width);
    @(posedge lnk_rx_clk);
    #3ns;
    lnk_rst_n = 0;
    sb.link_reset(1);
    if (u_link.tx_tlp != null)
      sb.dev_tlp_cut(u_link.tx_tlp);
    u_link.link_lost();
    u_link.req_q.delete();
    u_link.cut_allowed = 1;
    #(width);
    lnk_rst_n = 1;
  endtask

  task automatic link_back(int unsigned inits, string after);
    `WAIT_FOR(u_link.link_up, 100us, $sformatf("INIT packets after %s", after))
    check(u_link.link_up && u_link.inits_received == inits + 1,
          $sformatf("link did not restart with one INIT exchange after %s", after));
    wait_link_ready();
    u_link.cut_allowed = 0;
  endtask

  task automatic test_reset_link_queued();
    byte unsigned d[$];
    int           tg;
    int unsigned  inits;

    power_on();
    configure();

    note("reset_link_queued: lnk_rst_n for 80 ns with the upstream entries and queue full");
    u_host.hold_completions = 1;
    for (int i = 0; i < 24; i++)
      void'(u_link.read_bytes(HOST_DMA + 32'h1_0000 + i * 32'h1000, 2048));
    `WAIT_FOR(u_host.owed.size() == 14, 50us, "fourteen device read pieces at the host")
    #10us;
    note($sformatf("reset_link_queued: %0d device reads not yet sent", u_link.req_q.size()));
    inits = u_link.inits_received;
    drop_link(SHORTEST_RESET);
    u_host.hold_completions = 0;
    link_back(inits, "an 80 ns lnk_rst_n");
    u_host.wait_owed_done();
    tg = u_link.read_bytes(HOST_DMA + 32'h2_0000, 2048);
    u_link.wait_dev_read(tg);
    check(u_link.dev_read_final[tg].status == CS_SC, "device read after the 80 ns lnk_rst_n failed");

    note("reset_link_queued: lnk_rst_n for 900 ns with device reads behind retried writes");
    u_host.retry_writes = 1;
    for (int i = 0; i < 2; i++) begin
      make_bytes(256, 8'h50 + i, d);
      u_link.write_bytes(HOST_DMA + 32'h3_0000 + i * 256, d);
    end
    for (int i = 0; i < 24; i++)
      void'(u_link.read_bytes(HOST_DMA + 32'h4_0000 + i * 32'h1000, 2048));
    `WAIT_FOR(u_link.req_q.size() == 16, 50us, "eight device reads taken behind the writes")
    #5us;
    check(u_host.owed.size() == 0,
          $sformatf("%0d device read pieces at the host ahead of the retried writes", u_host.owed.size()));
    inits = u_link.inits_received;
    drop_link(900ns);
    #5us;
    u_host.retry_writes = 0;
    link_back(inits, "a 900 ns lnk_rst_n");
    tg = u_link.read_bytes(HOST_DMA + 32'h3_0000, 512);
    u_link.wait_dev_read(tg);
    check(u_link.dev_read_final[tg].status == CS_SC, "device read after the 900 ns lnk_rst_n failed");
    finish_test();
  endtask

  // ==========================================================================
  // Test: PCI-X reset with host reads queued
  // ==========================================================================
  task automatic drop_pcix(realtime width);
    @(posedge pcix_clk);
    #3ns;
    pcix_rst_n = 0;
    u_host.forget_everything();
    sb.pcix_reset(1);
    #(width);
    pcix_rst_n = 1;
    sb.pcix_reset(0);
    pcix_cycles(4);
    enumerate();
    cfg_wr(CFG_DOWN_XLAT, {DOWN_XLAT, 24'h0});
    cfg_wr(CFG_PCIX_CMD, {9'b0, 3'd7, 4'b0000, 16'h0}, 4'b0100);
    cfg_wr(CFG_CMD_STATUS, 32'h0000_0046, 4'b0011);
  endtask

  task automatic test_reset_pcix_queued();
    byte unsigned d[$];
    int           tags[$];

    u_link.adv_np_hdr = 1;
    u_link.adv_p_hdr  = 2;
    power_on();
    configure();

    note("reset_pcix_queued: pcix_rst_n for 80 ns with eight reads waiting for one non-posted credit");
    u_link.hold_np_credits = 1;
    for (int i = 0; i < 8; i++)
      tags.push_back(u_host.read_dword_nb(bar(32'h1_0000 + i * 64), 4'hF));
    `WAIT_FOR(u_host.op_q.size() == 0 && u_host.seq_done.exists(tags[0]), 50us,
              "eight host reads split and the first one answered")
    pcix_cycles(50);
    check(u_host.seqs.size() == 7, $sformatf("%0d host reads queued, expected 7", u_host.seqs.size()));
    drop_pcix(SHORTEST_RESET);
    tags.delete();
    for (int i = 0; i < 8; i++)
      tags.push_back(u_host.read_dword_nb(bar(32'h2_0000 + i * 64), 4'hF));
    `WAIT_FOR(u_host.op_q.size() == 0, 50us, "eight new host reads split")
    u_link.hold_np_credits = 0;
    foreach (tags[i]) begin
      `WAIT_FOR(u_host.seq_done.exists(tags[i]), 50us, $sformatf("new host read %0d after the 80 ns pcix_rst_n", i))
      check(u_host.seq_done.exists(tags[i]) && !u_host.seq_final[tags[i]].error,
            $sformatf("new host read %0d after the 80 ns pcix_rst_n ended in error", i));
    end

    note("reset_pcix_queued: pcix_rst_n for 900 ns with reads behind writes held for posted credit");
    u_link.hold_p_credits = 1;
    for (int i = 0; i < 4; i++) begin
      make_bytes(256, 8'h60 + i, d);
      void'(u_host.write_block_nb(bar(32'h3_0000 + i * 256), d));
    end
    tags.delete();
    for (int i = 0; i < 6; i++)
      tags.push_back(u_host.read_dword_nb(bar(32'h4_0000 + i * 64), 4'hF));
    `WAIT_FOR(u_host.op_q.size() == 0, 50us, "four host writes and six host reads taken")
    pcix_cycles(100);
    check(u_link.answers.size() == 0 && u_host.seqs.size() == 6,
          "a host read passed the host writes held for posted credit");
    drop_pcix(900ns);
    tags.delete();
    for (int i = 0; i < 6; i++)
      tags.push_back(u_host.read_dword_nb(bar(32'h5_0000 + i * 64), 4'hF));
    `WAIT_FOR(u_host.op_q.size() == 0, 50us, "six new host reads split")
    u_link.hold_p_credits = 0;
    foreach (tags[i]) begin
      `WAIT_FOR(u_host.seq_done.exists(tags[i]), 50us, $sformatf("new host read %0d after the 900 ns pcix_rst_n", i))
      check(u_host.seq_done.exists(tags[i]) && !u_host.seq_final[tags[i]].error,
            $sformatf("new host read %0d after the 900 ns pcix_rst_n ended in error", i));
    end
    finish_test();
  endtask

  // ==========================================================================
  // Test: posted header queue full across pointer wraps
  // ==========================================================================
  task automatic test_posted_headers_full();
    byte unsigned d[$];
    int unsigned  sent0;
    int unsigned  taken;

    power_on();
    configure();

    // queue filled behind a withheld grant
    note("posted_headers_full: 24 one-DWORD device writes with GNT# withheld");
    u_host.hold_grant = 1;
    sent0 = u_link.writes_sent;
    for (int i = 0; i < 24; i++) begin
      make_bytes(4, 8'hC0 + i, d);
      u_link.write_bytes(HOST_DMA + 32'h6000 + i * 8, d);
    end
    `WAIT_FOR(u_link.writes_sent - sent0 >= 21 && u_link.tx_tlp == null, 50us, "21 device writes on the link")
    pcix_cycles(200);
    taken = u_link.writes_sent - sent0;
    note($sformatf("posted_headers_full: %0d device writes taken with GNT# withheld", taken));
    check(taken == 21, $sformatf("%0d device writes taken with GNT# withheld, expected 16 in slots and 5 headers",
                                 taken));

    // The bus must drain slower than the core refills, so every bridge write
    // waits for GNT#, target wait states and, half the time, a Retry.
    note("posted_headers_full: slow drain while the device writes 72 more");
    u_host.gnt_delay_pct = 50;
    u_host.wait_max      = 4;
    u_host.retry_pct     = 50;
    u_host.hold_grant    = 0;
    for (int i = 24; i < 96; i++) begin
      make_bytes(4, 8'hC0 + i, d);
      u_link.write_bytes(HOST_DMA + 32'h6000 + i * 8, d);
    end
    u_link.wait_sent();
    drain();
    finish_test();
  endtask

  // ==========================================================================
  // Test: host writes and split completions while a host read waits
  // ==========================================================================
  // The companion grants one non-posted credit and keeps it, so the failing
  // read holds its queue entry for its later pieces after its error message,
  // and the next host read finds the downstream non-posted queue full.
  task automatic fill_down_queue(input string name, output int shorts[$], output int late);
    int sizes[7] = '{1, 37, 64, 130, 256, 400, 512};
    int failing;

    u_link.adv_np_hdr = 1;
    power_on();
    configure();
    u_link.hold_np_credits   = 1;
    u_host.writes_pass_reads = 1;

    note($sformatf("%s: a 3072-byte read that fails on its first piece, then seven short reads", name));
    u_link.cpl_status_next = 1;
    failing = u_host.read_block_nb(bar(32'h1_0000), 3072);
    foreach (sizes[i])
      shorts.push_back(u_host.read_block_nb(bar(32'h2_0000 + i * 32'h400 + i), sizes[i]));
    `WAIT_FOR(u_host.seq_done.exists(failing), 50us, "the error message of the 3072-byte read")
    check(u_host.seq_done.exists(failing) && u_host.seq_final[failing].error &&
          u_host.seq_final[failing].message == SCM_COMPLETER_ERROR,
          "3072-byte read failed by UR did not end with a completer error message");

    note($sformatf("%s: a host read after the error message, with the non-posted queue full", name));
    late = u_host.read_block_nb(bar(32'h3_0000), 128);
    #2us;
  endtask

  task automatic reads_served(string name, int shorts[$], int late);
    `WAIT_FOR(u_host.seq_done.exists(late), 100us, "the host read issued after the error message")
    check(u_host.seq_done.exists(late) && !u_host.seq_final[late].error,
          $sformatf("%s: host read issued after the error message did not complete with data", name));
    foreach (shorts[i]) begin
      `WAIT_FOR(u_host.seq_done.exists(shorts[i]), 50us, $sformatf("short read %0d", i))
      check(u_host.seq_done.exists(shorts[i]) && !u_host.seq_final[shorts[i]].error,
            $sformatf("%s: short read %0d did not complete with data", name, i));
    end
  endtask

  task automatic test_np_wait_passing();
    byte unsigned data[$];
    int           shorts[$];
    int           late;
    int           dtg;
    int unsigned  down0;
    realtime      t0;
    string        missing;

    fill_down_queue("np_wait_passing", shorts, late);

    // write and device read behind the waiting host read
    note("np_wait_passing: a 300-byte host write and a 200-byte device read, non-posted credit held");
    make_bytes(300, 8'h59, data);
    down0 = sb.bytes_down_posted;
    t0    = $realtime;
    void'(u_host.write_block_nb(bar(32'h4_0103), data));
    dtg = u_link.read_bytes(HOST_DMA + 32'h5044, 200);
    while ($realtime - t0 < 20us && !(sb.bytes_down_posted - down0 >= 300 && u_link.dev_read_done.exists(dtg)))
      @(posedge pcix_clk);
    note($sformatf("np_wait_passing: %0d bytes of MWr and %0s CplD at the device after %0.1f us",
                   sb.bytes_down_posted - down0, u_link.dev_read_done.exists(dtg) ? "the" : "no",
                   ($realtime - t0) / 1us));
    check(u_link.hold_np_credits && !u_host.seq_done.exists(late),
          "host read after the error message completed while the non-posted credit was held");
    missing = "";
    if (sb.bytes_down_posted - down0 < 300)
      missing = $sformatf("the MWr of the 300-byte host write (%0d bytes arrived)", sb.bytes_down_posted - down0);
    if (!u_link.dev_read_done.exists(dtg))
      missing = {missing, (missing == "") ? "" : " and ", "the CplD of the 200-byte device read"};
    check(missing == "", $sformatf("%s did not reach the device within 20 us with the non-posted credit held",
                                   missing));

    // credit back 60 us after the write
    wait_ns(60us - ($realtime - t0));
    note("np_wait_passing: non-posted credit returned");
    u_link.hold_np_credits = 0;
    reads_served("np_wait_passing", shorts, late);
    u_link.wait_dev_read(dtg);
    finish_test();
  endtask

  // ==========================================================================
  // Test: data of host writes and split completions while a host read waits
  // ==========================================================================
  task automatic test_np_wait_data();
    bit [31:0]    waddr[3] = '{32'h4_0103, 32'h4_1236, 32'h4_2ffe};
    int           wlen[3]  = '{300, 600, 150};
    bit [31:0]    raddr[3] = '{HOST_DMA + 32'h5044, HOST_DMA + 32'h6102, HOST_DMA + 32'h7011};
    int           rlen[3]  = '{128, 512, 333};
    byte unsigned data[3][$];
    int           shorts[$];
    int           late;
    int           dtg[3];
    int           wrong;

    fill_down_queue("np_wait_data", shorts, late);

    // three writes and three device reads behind the waiting host read
    note("np_wait_data: three host writes and three device reads, non-posted credit held for 20 us");
    foreach (waddr[i]) begin
      make_bytes(wlen[i], 8'h59 + i, data[i]);
      void'(u_host.write_block_nb(bar(waddr[i]), data[i]));
    end
    foreach (raddr[i])
      dtg[i] = u_link.read_bytes(raddr[i], rlen[i]);
    #20us;
    note("np_wait_data: non-posted credit returned");
    u_link.hold_np_credits = 0;
    reads_served("np_wait_data", shorts, late);
    foreach (dtg[i]) begin
      `WAIT_FOR(u_link.dev_read_done.exists(dtg[i]), 50us, $sformatf("device read %0d", i))
      check(u_link.dev_read_done.exists(dtg[i]) && u_link.dev_read_final[dtg[i]].status == CS_SC &&
            u_link.dev_read_final[dtg[i]].received == rlen[i],
            $sformatf("device read of %0d bytes at %h did not complete with all its data", rlen[i], raddr[i]));
    end
    drain();

    // every written byte at the device
    foreach (waddr[i]) begin
      wrong = -1;
      foreach (data[i][k])
        if (u_link.mem_byte(dev_addr(waddr[i] + k)) != data[i][k]) begin
          wrong = k;
          break;
        end
      check(wrong < 0, $sformatf("byte %0d of the %0d-byte host write at %h is %h at the device, the host wrote %h",
                                 wrong, wlen[i], waddr[i], u_link.mem_byte(dev_addr(waddr[i] + wrong)),
                                 data[i][(wrong < 0) ? 0 : wrong]));
    end
    finish_test();
  endtask

  // bus trace for debugging, one line per busy PCI-X clock
  bit busmon;
  always @(posedge pcix_clk)
    if (busmon && (pcix_frame_n !== 1'b1 || pcix_irdy_n !== 1'b1 || pcix_devsel_n !== 1'b1 ||
                   pcix_trdy_n !== 1'b1 || pcix_stop_n !== 1'b1))
      $display("[%10.1f ns] bus AD %h CBE %h PAR %b FRAME %b IRDY %b TRDY %b STOP %b DEVSEL %b REQ %b GNT %b",
               $realtime / 1ns, pcix_ad, pcix_cbe_n, pcix_par, pcix_frame_n, pcix_irdy_n, pcix_trdy_n,
               pcix_stop_n, pcix_devsel_n, pcix_req_n, pcix_gnt_n);

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace  = $test$plusargs("trace");
    sb.long_bursts = $test$plusargs("long_bursts");
    busmon = $test$plusargs("busmon");
    seed_random(seed);
    note($sformatf("test %s, seed %0d, core period %0.2f ns", test_name, seed, period_ns));
    watchdog = limit_for(test_name);
    case (test_name)
      "transfers":             test_transfers();
      "workload":              test_workload();
      "reset_core":            test_reset_core();
      "reset_pcix":            test_reset_pcix();
      "reset_link":            test_reset_link();
      "bist":                  test_bist();
      "bist_fault":            test_bist_fault();
      "scan_mode":             test_scan_mode();
      "ordering":              test_ordering();
      "errors":                test_errors();
      "random":                test_random();
      "tag_sessions":          test_tag_sessions();
      "short_resets":          test_short_resets();
      "bist_link_up":          test_bist_link_up();
      "split_length":          test_split_length();
      "link_held_read":        test_link_held_read();
      "poisoned_tag":          test_poisoned_tag();
      "credit_restart_posted": test_credit_restart_posted();
      "credit_restart_np":     test_credit_restart_np();
      "irdy_single":           test_irdy_single();
      "abort_last_phase":      test_abort_last_phase();
      "ro_read_order":         test_ro_read_order();
      "posted_count_reset":    test_posted_count_reset();
      "core_reset_data":       test_core_reset_data();
      "read_after_error":      test_read_after_error();
      "reset_link_queued":     test_reset_link_queued();
      "reset_pcix_queued":     test_reset_pcix_queued();
      "posted_headers_full":   test_posted_headers_full();
      "np_wait_passing":       test_np_wait_passing();
      "np_wait_data":          test_np_wait_data();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $finish;
      end
    endcase
  end

  // Simulated time each run may take; about twice what it needs.
  function automatic realtime limit_for(string name);
    case (name)
      "transfers":             return 1000us;
      "workload":              return 1300us;
      "reset_core":            return 300us;
      "reset_pcix":            return 600us;
      "reset_link":            return 300us;
      "bist":                  return 400us;
      "bist_fault":            return 400us;
      "scan_mode":             return 100us;
      "ordering":              return 2500us;
      "errors":                return 2000us;
      "tag_sessions":          return 300us;
      "short_resets":          return 300us;
      "bist_link_up":          return 300us;
      "split_length":          return 200us;
      "link_held_read":        return 200us;
      "poisoned_tag":          return 100us;
      "credit_restart_posted": return 300us;
      "credit_restart_np":     return 300us;
      "irdy_single":           return 120us;
      "abort_last_phase":      return 120us;
      "ro_read_order":         return 80us;
      "posted_count_reset":    return 150us;
      "core_reset_data":       return 60us;
      "read_after_error":      return 150us;
      "reset_link_queued":     return 250us;
      "reset_pcix_queued":     return 100us;
      "posted_headers_full":   return 100us;
      "np_wait_passing":       return 250us;
      "np_wait_data":          return 250us;
      default:                 return 1000us;
    endcase
  endfunction

  initial begin
    #1ns;
    #(watchdog - 1ns);
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog / 1us));
    $finish;
  end

endmodule
