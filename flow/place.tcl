# ============================================================================
# place.tcl
# Global placement, electrical repair and legalization
# ============================================================================

source flow/common.tcl
load_stage

set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Design checks
# ----------------------------------------------------------------------------
check_timing_setup unstitched
check_pointer_bounds
check_macros
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Free core: the core less the banks and their halos
set block [ord::get_db_block]
set halo  [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
set core  [$block getCoreArea]
set free_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set free_area [expr {$free_area - [microns [expr {[$box getDX] + 2 * $halo}]] * [microns [expr {[$box getDY] + 2 * $halo}]]}]
    }
}
lassign [cell_areas] cell_area
set place_density [format %.2f [expr {$cell_area / $free_area + $place_density_margin}]]
puts "placement density $place_density for [format %.0f $cell_area] um2 of cells in [format %.0f $free_area] um2"

# Routability mode stays off: the blocked layers over the banks read as
# overflow that no move can cure, and it does not converge.
global_placement -density $place_density -timing_driven

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
source flow/stitch.tcl
check_timing_setup

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
source flow/ties.tcl

# Before the tree the forwarded clock reaches its pad with no delay while
# its data pays for the mux and the pad, a miss of several nanoseconds that
# the propagated tree removes. Repair leaves those paths alone until then.
set_false_path -to [get_clocks lnk_tx_clk]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_path_exceptions -to [get_clocks lnk_tx_clk]

# ----------------------------------------------------------------------------
# Spare cells and legalization
# ----------------------------------------------------------------------------
source flow/spares.tcl
detailed_placement
optimize_mirroring
check_placement -verbose
check_ties

global_connect
check_supplies
save_stage

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_slack_by_clock place_timing.rpt \
    "Setup at $timing_corner, placement parasitics, 5% derates, ideal clocks"
report_worst_paths place_core_paths.rpt core_clk
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > [report_file place_paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file place_drv.rpt]
report_utilization place_area.rpt
