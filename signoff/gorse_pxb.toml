# ============================================================================
# gorse_pxb.toml
# Sign-off configuration of the chip top
# ============================================================================

include = "signoff/gorse_pxb.limits.toml"
design  = "design.json"

# A flat top of 32,000 cells with twelve banks and a pad ring
patience = 4

[files]
synth = "build/flow/synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

# ---------------------------------------------------------------- corners
# Pads come from the kit's IO library at the matching supply corner.
[[corner]]
name      = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name      = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name      = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# ---------------------------------------------------------------- decks
# The kit's extra rule decks are left out, as the command's release leaves
# them out for a design of over 10,000 cells; on run r24's GDS the first of
# them had not ended after three hours. The verdict line prints it. The own
# deck checks the kit's recommended rule TM2.bR, which the kit's deck leaves
# unmarked (scripts/check_tm2_wide_space.drc says why); each space is marked
# from both sides.
[decks]
extra_rules = false
own = ["scripts/check_tm2_wide_space.drc"]

# ---------------------------------------------------------------- macros
# The bench's bank model runs the kit's array and adds an injectable stuck
# read-data bit and a check of the macro's rule around A_BIST_EN changes.
[[macro]]
name  = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
         "tb/bank_macro_model.sv"]

# ---------------------------------------------------------------- bench
# Memory BIST against an injected bank fault, the link pads under test mode,
# and directed cases of resets, BIST, split completions, failed completions,
# credits after a link restart, queued reads, the initiator's bus phases, a
# full posted-header FIFO and host traffic behind a read that must wait for
# the downstream non-posted queue
[[extra_bench]]
top      = "gorse_tb"
files    = ["tb/tb_pkg.sv", "tb/ref_model.sv", "tb/scoreboard.sv", "tb/pcix_host.sv",
            "tb/link_companion.sv", "tb/gorse_tb.sv"]
plusargs = ["+test=bist_fault", "+test=scan_mode", "+test=tag_sessions", "+test=short_resets",
            "+test=bist_link_up", "+test=split_length", "+test=link_held_read", "+test=core_reset_data",
            "+test=poisoned_tag", "+test=credit_restart_posted", "+test=credit_restart_np",
            "+test=irdy_single", "+test=abort_last_phase", "+test=ro_read_order", "+test=posted_count_reset",
            "+test=read_after_error", "+test=reset_link_queued", "+test=reset_pcix_queued",
            "+test=posted_headers_full", "+test=np_wait_passing", "+test=np_wait_data"]

# ---------------------------------------------------------------- modes
[[mode]]
name = "func"
sdc  = ["constraints/gorse_pxb_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gorse_pxb_shift.sdc"]

[[mode]]
name = "bist"
sdc  = ["constraints/gorse_pxb_bist.sdc"]

# ---------------------------------------------------------------- test logic
# Scan cells, chains, scan-in gates and scan-out muxes are added by the flow
# after synthesis. With test_mode held at 0 the pads behave as in the RTL.
[[inserted]]
hold   = { test_mode = 0 }
stage  = "layout"
reason = "scan flip-flops, chains, scan-in gates and scan-out muxes are added by the flow after synthesis"

# ---------------------------------------------------------------- pads
# The board load of 10 pF lies beyond the output pads' Liberty limits
# (0.7 to 2.6 pF, 1.2 ns), although their delay tables reach it; the
# bidirectional pads' own 0.37 pF pin takes it 3.7% past their 10 pF range.
[[timing.macro_pin]]
name   = ["gen_pcix_ad*/pad", "gen_pcix_cbe_n*/pad", "pad_pcix_*/pad", "gen_lnk_tx_data*/pad", "pad_lnk_tx_*/pad"]
reason = "the specification's 10 pF board load on every output lies beyond the pads' Liberty limits, which end below their delay tables"

# ---------------------------------------------------------------- crossings
# Synthesis merges equal registers, so some sources carry another register's
# name. The top bit of a binary pointer or count stands for its Gray twin, and
# one alive flag in each domain serves every FIFO side there (in the core
# domain it is also core_up).

# FIFO pointers
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_fifo_*.write_gray", "u_core.u_fifo_*.write_bin",
          "u_core.u_fifo_*.read_gray", "u_core.u_fifo_*.read_bin"]
to     = ["u_core.u_fifo_*.gen_write_gray_sync*", "u_core.u_fifo_*.gen_read_gray_sync*"]
stages = 3
reason = "async_fifo pointers are Gray coded and cross bit by bit through three-stage sync_cell chains, one stage more than the clears, so that a side is cleared before it can see the other side's cleared pointer"

# FIFO words
[[crossing]]
scheme = "qualified"
from   = ["u_core.u_fifo_*.gen_storage*.word_data"]
reason = "an async_fifo word is written on the writing-clock edge that advances the pointer covering it, and the reading side selects it only once that pointer has passed its three-stage synchronizer, so the word has been stable for two reading-clock cycles at least"

# FIFO clears. The core-domain flag is merged with cfg_core's core_up and
# takes either name.
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_fifo_*.write_alive", "u_core.u_fifo_*.read_alive", "u_core.u_cfg_core.core_up"]
reason = "each async_fifo side is cleared from a two-stage synchronized copy of the other side's reset, so that both sides restart together when either domain is reset; the core-domain flag also carries core_up to pcix_if"

# Core copies of the PCI-X and link resets
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_rst_pcix.stage", "u_core.u_rst_link.stage"]
to     = ["u_core.u_sync_pcix_alive.stage", "u_core.u_sync_link_alive.stage"]
reason = "the core applies the outcome of a PCI-X or link reset alone from two-stage synchronized copies of those domains' resets (pcix_down, link_down)"

# Configuration bits and tag generation, PCI-X to core
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_pcix_if.u_config.link_disable", "u_core.u_pcix_if.u_config.master_enable",
          "u_core.u_pcix_if.gen_gray", "u_core.u_pcix_if.generation"]
to     = ["u_core.u_cfg_core.u_sync_*", "u_core.u_cfg_core.gen_sync_gen*"]
reason = "LINK_DISABLE and Bus Master Enable are quasi-static levels that change only on a configuration write, and the tag generation is Gray coded and steps by one at each core reset or link restart"

# BIST request
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_pcix_if.u_config.bist_req"]
to     = ["u_core.u_cfg_core.u_sync_bist_req.stage"]
reason = "the BIST start request is a level held in the PCI-X domain until the synchronized BIST busy or BIST refused status acknowledges it"

# Status and counters, core to PCI-X
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_cfg_core.link_up", "u_core.u_cfg_core.intx",
          "u_core.u_cfg_core.bist_busy", "u_core.u_cfg_core.bist_done", "u_core.u_cfg_core.bist_pass",
          "u_core.u_cfg_core.bist_refused", "u_core.u_cfg_core.bist_fail",
          "u_core.u_cfg_core.pwd_freed_gray", "u_core.u_cfg_core.freed",
          "u_core.u_cfg_core.read_freed_gray", "u_core.u_cfg_core.read_freed",
          "u_core.u_cfg_core.gen_counter*.count", "u_core.u_cfg_core.disc_host_gray",
          "u_core.u_cfg_core.disc_dev_gray", "u_core.u_cfg_core.err_gray"]
to     = ["u_core.u_pcix_if.gen_status_sync*", "u_core.u_pcix_if.gen_count_sync*"]
reason = "status bits are levels, and pcix_config shows the BRIDGE_STATUS bits other than link up only once all of them have held one value at three consecutive pcix_clk edges, while the core changes BIST pass and the fail mask only together with BIST done; the freed-slot, freed-read, discard and error counts are Gray coded, step at most once per core cycle and reach their first stages within the 6 ns pointer bound"

# Link receive faults
[[crossing]]
scheme = "synchroniser"
from   = ["u_core.link_error_toggle"]
to     = ["u_core.u_sync_link_error.stage"]
reason = "a receive fault is a one-cycle pulse on lnk_rx_clk, so it crosses as a toggle that the core turns back into a pulse by an edge detector"

# Reset pads. Only the functional modes search them: under test_mode the
# synchronizers are bypassed, and shift, the one test mode, is not searched.
[[crossing]]
scheme = "reset"
from   = ["rst_n", "pcix_rst_n", "lnk_rst_n"]
to     = ["u_core.u_rst_core.stage", "u_core.u_rst_pcix.stage", "u_core.u_rst_link.stage"]
modes  = ["func", "bist"]
reason = "each domain's reset pad asserts its reset asynchronously and its own rst_sync releases it; rst_n also holds the link domain in reset"

[[crossing]]
scheme = "reset"
from   = ["u_core.u_pcix_if.u_config.link_disable"]
to     = ["u_core.u_rst_link.stage"]
modes  = ["func", "bist"]
reason = "LINK_DISABLE holds lnk_if in reset as lnk_rst_n does, asserting the link reset asynchronously while u_rst_link synchronizes the release"

# ---------------------------------------------------------------- power
# Activity of the sustained full-duplex DMA run, over its measurement window
[power]
workload = "test=workload"
mode     = "func"
corner   = "typ_1p20V_25C"
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# Core supply enters only at its four VDD and four VSS pads. The north pads
# have straps of their own to the core ring. The east pads feed the pad ring's
# rails, which are pins of the pad cells and not wires of the net, so the ring
# straps that join those rails next to each pad stand in for it. The points
# must be read again if the grid or the pad ring moves.
[power.sources]
VDD = [["TopMetal2",  684.0,  1805.0],    # pad_vdd_north_0
       ["TopMetal2", 3575.0,  1805.0],    # pad_vdd_north_1
       ["TopMetal2", 4170.0,   928.0],    # pad_vdd_east_0, strap below
       ["TopMetal2", 4170.0,  1122.0],    # pad_vdd_east_0, strap above
       ["TopMetal2", 4170.0,  1315.0],    # pad_vdd_east_1, strap below
       ["TopMetal2", 4170.0,  1509.0]]    # pad_vdd_east_1, strap above
VSS = [["TopMetal1",  840.95, 1787.0],    # pad_vss_north_0
       ["TopMetal1", 3429.85, 1787.0],    # pad_vss_north_1
       ["TopMetal2", 4150.0,  1148.5],    # pad_vss_east_0
       ["TopMetal2", 4150.0,  1341.5]]    # pad_vss_east_1
