# ============================================================================
# groute.tcl
# Global route, repair on its parasitics, antennas
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
load_stage [list $timing_corner $hold_corner]

set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Antenna diodes at the banks
# ----------------------------------------------------------------------------
source flow/bank_diodes.tcl
protect_bank_inputs
check_placement -verbose

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Overflow is judged here, before any detailed route: the database is saved
# with it, and the stage then fails. The congestion report lists each
# overflowing routing cell.
set congestion_file [report_file groute_congestion.rpt]
file delete $congestion_file
global_route -congestion_iterations $groute_iterations -allow_congestion \
    -congestion_report_file $congestion_file

estimate_parasitics -global_routing
report_slack_by_clock groute_timing_before_repair.rpt "global route parasitics before repair, propagated clocks, 5% derates" {max min}

# ----------------------------------------------------------------------------
# Repair on global-route parasitics
# ----------------------------------------------------------------------------
# Moved and new cells are routed again incrementally after each step. The
# forwarded clock is left out of setup repair, as in the clock-tree stage.
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental -congestion_report_file [report_file groute_congestion_design.rpt]

estimate_parasitics -global_routing
global_route -start_incremental
set_false_path -to [get_clocks lnk_tx_clk]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -to [get_clocks lnk_tx_clk]
detailed_placement
global_route -end_incremental -congestion_report_file [report_file groute_congestion_timing.rpt]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_margin
check_placement -verbose
check_antennas -report_file [report_file groute_antennas.rpt]

# ----------------------------------------------------------------------------
# Decap and filler
# ----------------------------------------------------------------------------
# Decap cells go in before detailed routing, where they stay clean on
# Metal1. The widest that fits each row gap comes first, so every gap that
# holds a decap gets one.
filler_placement $filler_masters
check_placement -verbose

global_connect
check_supplies
save_stage

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set overflow 0
set hot_spots 0
foreach file [glob -nocomplain [report_file groute_congestion*.rpt]] {
    set channel [open $file]
    foreach {- count} [regexp -all -inline {overflow:(\d+)} [read $channel]] {
        incr overflow $count
        incr hot_spots
    }
    close $channel
}

estimate_parasitics -global_routing
report_slack_by_clock groute_timing.rpt "global route parasitics, propagated clocks, 5% derates" {max min}
report_worst_paths groute_core_paths.rpt core_clk
report_clock_skew -setup -digits 3 > [report_file groute_skew.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file groute_drv.rpt]
report_utilization groute_area.rpt

set report [open [report_file groute_overflow.rpt] w]
puts $report [format "%-20s %8d" "overflow" $overflow]
puts $report [format "%-20s %8d" "routing cells" $hot_spots]
close $report
if {$overflow > 0} {
    error "global route left $overflow overflow in $hot_spots routing cells"
}
