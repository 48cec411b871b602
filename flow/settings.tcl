# ============================================================================
# settings.tcl
# Physical flow settings, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------
set thread_count            8
set platform_dir            $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_master             RM_IHPSG13_1P_512x64_c2_bm_bist

set sdc_files               {constraints/gorse_pxb_flow.sdc}

# Placement timing is judged at the slow corner only; from the clock tree on
# hold is repaired at the fast corner too. The bank's Liberty is the flow's
# corrected copy (see the Makefile).
set timing_corner           slow_1p08V_125C
set liberty_corners [dict create \
    slow_1p08V_125C [list \
        $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
        $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
        $::env(FLOW_BUILD)/lib/${sram_master}_slow_1p08V_125C.lib] \
    fast_1p32V_m40C [list \
        $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
        $::env(FLOW_BUILD)/lib/${sram_master}_fast_1p32V_m55C.lib]]
set liberty_files           [dict get $liberty_corners $timing_corner]

# First synchronizer stages of the Gray counts that leave the core, and their
# bound (the crossing constraints' pointer bound)
set pointer_sync_pins {
    u_core.u_fifo_*.gen_*_gray_sync*u_sync.stage?0?*/D
    u_core.u_pcix_if.gen_count_sync*u_sync.stage?0?*/D
}
set pointer_bound           6.0

# ----------------------------------------------------------------------------
# Floorplan: die, core and pad ring
# ----------------------------------------------------------------------------
# Placed cells and banks over the core area
set target_utilization      0.52
set utilization_limits      {0.45 0.62}

# Core height of the RTL freeze (b8f5c14): 52% of that netlist's cells and
# banks over the width that Rows M and N need
set frozen_core_height      1379.70

# Die edge to pad: seal ring offset and bond pad; pad to core: ring margin
set sealring_offset         70.0
set bondpad_master          bondpad_70x70
set core_margin             35.0
set corner_master           sg13g2_Corner
set pad_space               10.0
set io_filler_masters {
    sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000
    sg13g2_Filler1000  sg13g2_Filler400  sg13g2_Filler200
}

# Routing grid on Metal1 to Metal5, matched to the cell sites
set track_pitch_x           0.48
set track_pitch_y           0.42

# ----------------------------------------------------------------------------
# Floorplan: banks
# ----------------------------------------------------------------------------
# Rows from south to north. Each bank lists its row, its position from west to
# east and the edge its pins face.
set bank_plan {
    drc0  {row S  slot 0  pins north}
    drc1  {row S  slot 1  pins north}
    drc2  {row S  slot 2  pins north}
    drc3  {row S  slot 3  pins north}
    pwu0  {row M  slot 0  pins south}
    pwu1  {row M  slot 1  pins south}
    pwd0  {row M  slot 2  pins north}
    pwd1  {row M  slot 3  pins north}
    hsc0  {row N  slot 0  pins south}
    hsc1  {row N  slot 1  pins south}
    hsc2  {row N  slot 2  pins south}
    hsc3  {row N  slot 3  pins south}
}

# Row N: side gaps and the wider centre gap under the link pads
set bank_gap                90.0
set centre_gap              180.0

# Row M: two pairs with the spine between them, clear of the core edges so
# that wires between the channels also pass at both ends. The gaps inside
# and beside each pair carry the wires between the channels that the spine
# is too far away for (run r06).
set pair_gap                100.0
set spine_width             300.0
set end_gap                 60.0

# Channels hold the logic; below this height the core is grown
set min_channel             200.0

# Halo kept free of cells around every bank, and the density allowed in the
# gaps between banks, which only the pad registers should use
set macro_halo              20.0
set gap_max_density         25.0
set mouth_depth             40.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
# The rings are 10 um wide and run the length of each edge, so the gap between
# the VDD and VSS rings follows the kit's recommended rule TM2.bR (SG13G2
# Layout Rules, section 5.25 TopMetal2: 5.0 um beside a line wider than
# 5.0 um over a parallel run of more than 50.0 um). TopMetal1 has no such
# rule; one spacing serves both layers.
set ring_width              10.0
set ring_spacing            5.0
set ring_offset             4.0
set rail_width              0.44
set tm1_width               2.2
set tm1_pitch               75.6
set tm2_width               2.2
set tm2_pitch               75.6
set pad_strap_width         30.0
set bank_strap_layer        Metal5
set bank_strap_width        2.2
set bank_strap_pitch        15.0
set bank_blocked_layers     {Metal2 Metal3 Metal4 Metal5}
set bank_pin_margin         1.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Eight chains, one clock each, on the PCI-X pads under test mode
set scan_chains {
    0 core_clk    1 core_clk    2 core_clk    3 core_clk
    4 core_clk    5 core_clk    6 pcix_clk    7 lnk_rx_clk
}
set scan_in_ports           {pcix_ad[0] pcix_ad[1] pcix_ad[2] pcix_ad[3] pcix_ad[4] pcix_ad[5] pcix_ad[6] pcix_ad[7]}
set scan_out_ports          {pcix_ad[8] pcix_ad[9] pcix_ad[10] pcix_ad[11] pcix_ad[12] pcix_ad[13] pcix_ad[14] pcix_ad[15]}
set scan_enable_port        pcix_ad[16]
set scan_enable_net         scan_en
set test_mode_port          test_mode

set scan_twins {
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
}
set scan_in_gate            sg13g2_and2_1
set bus_in_gate             sg13g2_nor2b_1
set scan_out_mux            sg13g2_mux2_1
set bus_clock               pcix_clk

# Chains follow a serpentine through columns of this width, along the south
# channel from west to east and back along the north one.
set scan_column_width       25.0

# Register names of synchronizer first stages, which may not end a chain
set sync_first_stages       {{*.stage\[0\]}}

# ----------------------------------------------------------------------------
# Placement and congestion estimate
# ----------------------------------------------------------------------------
# The target density sits this far above the cells' share of the free core,
# so that the logic spreads along the channels to the banks at their ends.
set place_density_margin    0.10
set setup_margin            0.0
set dont_use_cells {
    sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
}

# Tie cells: at most eight loads each (the Liberty fanout limit), every load
# within 50 um of its tie cell once legalized, so that a tie net stays a short
# local net. A bank pin's tie cell stands outside the 20 um halo, so a tighter
# limit would leave it little room. Clusters are built within 30 um, because
# legalization moves a tie cell up to about 23 um where the rows at the banks'
# pin edges are full.
set tie_pins                {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO}
set tie_max_fanout          8
set tie_max_distance        50.0
set tie_cluster_reach       30.0

# Spare groups: gates and scan flip-flops with inputs tied low. The grid's
# diagonal half-pitch stays inside the reach.
set spare_reach             140.0
set spare_pitch_x           180.0
set spare_pitch_y           150.0
set spare_tie_cell          sg13g2_tielo
set spare_tie_pin           sg13g2_tielo/L_LO
set spare_cells {
    sg13g2_nand2_1    nand2a
    sg13g2_nand2_1    nand2b
    sg13g2_nor2_1     nor2a
    sg13g2_nor2_1     nor2b
    sg13g2_inv_2      inva
    sg13g2_inv_2      invb
    sg13g2_mux2_1     mux
    sg13g2_buf_4      buf
    sg13g2_sdfrbpq_1  flopa
    sg13g2_sdfrbpq_1  flopb
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# Liberty's fanout limit of 8 holds on the tree too, so leaf clusters take at
# most eight sinks.
set cts_buffers             {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer         sg13g2_buf_16
set cts_cluster_size        8
set cts_cluster_diameter    60
set cts_gate_cluster_size   6
set cts_gate_cluster_diameter 100
set cts_buffer_distance     300
set bank_clock_pins         {A_CLK A_BIST_CLK}

# Core clock trunk: repeaters from the pad to the spine at this step, then an
# H-tree to eight taps in each channel
set clock_trunk_buffer      sg13g2_buf_16
set clock_feed_step         400.0
set clock_register_root     {sg13g2_buf_16 sg13g2_buf_16 sg13g2_buf_16}
set clock_gate_group        8
set clock_gate_driver       sg13g2_buf_8
set clock_bank_driver       sg13g2_buf_8
set clock_gate_output       sg13g2_buf_8
set clock_split_buffer      sg13g2_buf_16
set clock_fanout_limit      8

# Link port registers and transmit muxes at their pads, with their own
# clock drivers
set link_receive_ports {
    lnk_rx_data[0] lnk_rx_data[1] lnk_rx_data[2] lnk_rx_data[3]
    lnk_rx_data[4] lnk_rx_data[5] lnk_rx_data[6] lnk_rx_data[7] lnk_rx_frame
}
set link_transmit_ports {
    lnk_tx_data[0] lnk_tx_data[1] lnk_tx_data[2] lnk_tx_data[3] lnk_tx_frame
    lnk_tx_clk     lnk_tx_data[4] lnk_tx_data[5] lnk_tx_data[6] lnk_tx_data[7]
}
set link_tree_buffer        sg13g2_buf_16
set link_port_delay         {sg13g2_dlygate4sd3_1}
set link_rise_delay         {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd3_1}
# 4x drivers left the port registers at 152 to 156 ps of clock slew at
# typical in run r24, against 150
set link_rise_driver        sg13g2_buf_8
set link_fall_driver        sg13g2_inv_8
set link_select_buffer      sg13g2_buf_16
set link_select_offset      20.0
set link_mux_cell           sg13g2_mux2_2
set link_pad_driver         sg13g2_buf_16
set hold_margin             0.05
set hold_corner             fast_1p32V_m40C

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Extra rip-up passes against overflow; past ten each pass grew slower on
# this design without clearing the last hot spots.
set groute_iterations       10

# Signals route from Metal2 to Metal5 and reach cell pins on Metal1. Crowded
# lower layers slow detailed routing, so the estimate keeps room on them.
set signal_layers           {Metal2 Metal5}
set layer_adjustments {
    Metal2 0.65
    Metal3 0.50
    Metal4 0.15
    Metal5 0.15
}

# Antenna repair after global route, with a margin on the ratio
set antenna_iterations      5
set antenna_margin          10

# Decap and filler, widest first
set filler_masters {
    sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
set route_iterations        64
set antenna_rounds          2
