# ============================================================================
# eco_route.tcl
# Routing of an ECO's changes on the routed database
# ============================================================================

# Sourced by the ECO and sizing stages after their edits and legalization,
# with `before` holding each instance's place and master from before the
# edits, `block` the database block and eco_stage naming the reports. The
# wires of each net on a changed, moved or new instance are taken up and
# routed again, and the row gaps are filled again with decap and filler.

# Fill cells as wide as a decap are left out of the filler, here and in the
# antenna rounds. Given both, filler_placement took a fill cell as often as
# the decap of its width, and run r15 had 10,810 of 24,772 row gaps without
# a decap.
set filler_masters [lsearch -all -inline -not -regexp $filler_masters {^sg13g2_fill_[48]$}]

set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists before($name)]
        && [lindex $before($name) 0] eq [$inst getLocation]
        && [lindex $before($name) 1] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        dict set touched [$net getName] $net
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "$eco_stage: [dict size $touched] nets taken up for routing"
global_route -end_incremental -congestion_report_file [report_file ${eco_stage}_congestion.rpt]

# ----------------------------------------------------------------------------
# Decap, filler and route
# ----------------------------------------------------------------------------
filler_placement $filler_masters
check_placement -verbose
set route_args [list -droute_end_iter $route_iterations -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args -output_drc [report_file ${eco_stage}_drc.rpt]

# Rerouted nets can break antenna rules again.
# Run r15 left one net after two rounds, so the ECO takes a third.
set antenna_stage $eco_stage
set antenna_rounds 3
source flow/antenna.tcl
check_antennas -report_file [report_file ${eco_stage}_antennas.rpt]

global_connect
check_supplies
save_stage
