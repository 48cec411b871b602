# ============================================================================
# antenna.tcl
# Antenna repair rounds on a routed database
# ============================================================================

# Sourced after a detailed route, with antenna_stage naming the reports and
# route_args holding the router's options.
# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Decap and filler fill every row gap, so the diodes would find no site. The
# filler beside each failing gate is taken out first, and the gaps that the
# diodes leave are filled again before the changed nets are routed.
proc clear_filler_near_pins {report clearance_x clearance_y} {
    global macro_halo
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set channel [open $report]
    set names [regexp -all -inline -line {^\s+Pin:\s+(\S+)/(\S+)} [read $channel]]
    close $channel

    # A bank's pins lie beyond its halo from the nearest row.
    set boxes {}
    foreach {- name pin} $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        }
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
            error "antenna report names $name/$pin, which is not in the design"
        }
        set reach_y [expr {[[$inst getMaster] isBlock] ? $macro_halo + $clearance_y : $clearance_y}]
        set box [[$inst findITerm $pin] getBBox]
        lappend boxes [list [expr {[$box xMin] - round($clearance_x * $dbu)}] [expr {[$box yMin] - round($reach_y * $dbu)}] \
                            [expr {[$box xMax] + round($clearance_x * $dbu)}] [expr {[$box yMax] + round($reach_y * $dbu)}]]
    }

    set removed 0
    foreach inst [$block getInsts] {
        if {![is_filler [$inst getMaster]]} continue
        set box [$inst getBBox]
        foreach near $boxes {
            lassign $near x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    puts "filler removed beside [expr {[llength $names] / 3}] antenna pins: $removed"
}

for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set antenna_report [report_file ${antenna_stage}_antennas_$round.rpt]
    if {![check_antennas -report_file $antenna_report]} break
    clear_filler_near_pins $antenna_report 10.0 4.0
    repair_antennas
    filler_placement $filler_masters
    check_placement -verbose
    detailed_route {*}$route_args -output_drc [report_file ${antenna_stage}_drc_$round.rpt]
}
