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

# The diodes are legalized inside repair_antennas, where only the cleared
# sites are free. In run r26 the ECO's second round found no site for one
# diode (DPL-0036). Such a round's diodes are taken out again, the filler is
# cleared over a wider box, and the repair runs once more. A round that
# legalizes at once is unchanged. The legalization that fails leaves every
# cell that it held FIRM, where no later legalization would move it, so each
# cell gets back the placement status that it had before the round.
proc repair_antennas_with_room {report} {
    set block [ord::get_db_block]
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getPlacementStatus]
    }
    if {![catch {repair_antennas} message]} return
    if {![string match *DPL-0036* $message]} {
        error $message
    }
    set added {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend added $inst
        }
    }
    foreach inst $added {
        odb::dbInst_destroy $inst
    }
    puts "antenna: no site for a diode (DPL-0036); [llength $added] diodes of the round taken out, filler cleared 40 x 12 um"
    clear_filler_near_pins $report 40.0 12.0
    repair_antennas

    set restored 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] ne [dict get $before $name]} {
            $inst setPlacementStatus [dict get $before $name]
            incr restored
        }
    }
    puts "antenna: $restored cells given back their placement status from before the round"
}

for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set antenna_report [report_file ${antenna_stage}_antennas_$round.rpt]
    if {![check_antennas -report_file $antenna_report]} break
    clear_filler_near_pins $antenna_report 10.0 4.0
    repair_antennas_with_room $antenna_report
    filler_placement $filler_masters
    check_placement -verbose
    detailed_route {*}$route_args -output_drc [report_file ${antenna_stage}_drc_$round.rpt]
}
