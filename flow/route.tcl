# ============================================================================
# route.tcl
# Detailed route and antenna repair
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
load_stage [list $timing_corner $hold_corner]
set_routing_layers -signal [join $signal_layers -]

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# The layers are set_routing_layers' above; cell pins are reached on Metal1.
set route_args [list \
    -droute_end_iter      $route_iterations \
    -drc_report_iter_step 10 \
    -verbose              1]
detailed_route {*}$route_args -output_drc [report_file route_drc.rpt]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
set antenna_stage route
source flow/antenna.tcl
check_antennas -report_file [report_file route_antennas.rpt]

global_connect
check_supplies
save_stage

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
set drc_count 0
set channel [open [lindex [lsort [glob [report_file route_drc*.rpt]]] end]]
set drc_count [regexp -all -line {^violation type} [read $channel]]
close $channel
set report [open [report_file route_summary.rpt] w]
puts $report [format "%-20s %8d" "router violations" $drc_count]
close $report
