# ============================================================================
# bank_diodes.tcl
# Antenna diodes beside the banks' input pins
# ============================================================================

# Sourced by groute.tcl once the clock tree is built, before global routing.
# Each gate behind a bank input pin lies inside the bank, and the sign-off
# antenna check and the kit's antenna deck take the bank's own wiring as
# protection. A stricter copy of the kit's deck, which counts a driver only
# from the metal level where it joins the gate, marked such gates in run
# r35's layout at cumulative ratios up to 242.4, against a limit of 200.
#
# Every bank input pin that logic drives gets an sg13g2_antennanp on its net,
# in the first row outside the halo, in front of the pin, so that the router
# joins the diode to the pin on the low metals. A diode already on the net
# within diode_reach of the pin counts. Pins driven by a tie cell are left
# alone: their tie cells stand within about 56 um of them (run r35), so
# those nets stay short and local. The clock pins, which the LEF gives as
# clock and not as signal pins, are driven by a clock buffer about 30 um away
# (run r35) and are left alone too.

# The diode cell, and the reach within which a diode on the net counts as the
# pin's own
set bank_diode_master sg13g2_antennanp
set bank_diode_reach  40.0

proc bank_input_protected {iterm net reach} {
    global bank_diode_master
    lassign [$iterm getAvgXY] - px py
    foreach other [$net getITerms] {
        if {[[[$other getInst] getMaster] getName] ne $bank_diode_master} continue
        lassign [$other getAvgXY] - dx dy
        if {abs($dx - $px) + abs($dy - $py) <= $reach} {
            return 1
        }
    }
    return 0
}

# The bank input pins that logic drives, each as {x y iterm net}, sorted by x
proc bank_logic_inputs {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            error "bank input [$inst getName]/[$mterm getName] has no driver"
        }
        if {[string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
        lassign [$iterm getAvgXY] - px py
        lappend pins [list $px $py $iterm $net]
    }
    return [lsort -integer -index 0 $pins]
}

# Row segments at the first row height outside the halo on the pin edge of a
# bank, then the next height out, each as a list of rows sorted by x
proc bank_diode_rows {inst south} {
    global macro_halo
    set block [ord::get_db_block]
    set box   [$inst getBBox]
    set halo  [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    set heights {}
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMax] <= [$box xMin] || [$rbox xMin] >= [$box xMax]} continue
        if {$south && [$rbox yMax] <= [$box yMin] - $halo} {
            dict lappend heights [expr {[$box yMin] - [$rbox yMax]}] $row
        } elseif {!$south && [$rbox yMin] >= [$box yMax] + $halo} {
            dict lappend heights [expr {[$rbox yMin] - [$box yMax]}] $row
        }
    }
    set levels {}
    foreach gap [lsort -integer [dict keys $heights]] {
        set rows {}
        foreach row [dict get $heights $gap] {
            lappend rows [list [[$row getBBox] xMin] $row]
        }
        lappend levels [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}]
    }
    return $levels
}

# Spans of a row that fixed instances already hold
proc fixed_spans {row} {
    set rbox [$row getBBox]
    set spans {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMax] <= [$rbox yMin] || [$box yMin] >= [$rbox yMax]} continue
        if {[$box xMax] <= [$rbox xMin] || [$box xMin] >= [$rbox xMax]} continue
        lappend spans [list [$box xMin] [$box xMax]]
    }
    return $spans
}

# The first site at or right of x in the row segments, clear of fixed spans,
# or {} when the level is full
proc next_diode_site {rows x width spans} {
    foreach row $rows {
        set rbox [$row getBBox]
        set site [[$row getSite] getWidth]
        if {$x < [$rbox xMin]} { set x [$rbox xMin] }
        set x [expr {[$rbox xMin] + (($x - [$rbox xMin] + $site - 1) / $site) * $site}]
        while {$x + $width <= [$rbox xMax]} {
            set clear 1
            foreach span $spans {
                lassign $span s0 s1
                if {$x < $s1 && $x + $width > $s0} {
                    set clear 0
                    set x [expr {[$rbox xMin] + (($s1 - [$rbox xMin] + $site - 1) / $site) * $site}]
                    break
                }
            }
            if {$clear} {
                return [list $x $row]
            }
        }
    }
    return {}
}

proc protect_bank_inputs {} {
    global bank_diode_master bank_diode_reach
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $bank_diode_master]
    set width  [$master getWidth]
    set reach  [expr {round($bank_diode_reach * $dbu)}]
    set added  {}
    set inputs 0
    set before 0
    dict for {bank inst} [find_banks] {
        set pins [bank_logic_inputs $inst]
        incr inputs [llength $pins]
        set box [$inst getBBox]
        set south [expr {[lindex $pins 0 1] < ([$box yMin] + [$box yMax]) / 2}]
        set levels [bank_diode_rows $inst $south]
        set level 0
        set rows [lindex $levels $level]
        set spans {}
        foreach row $rows { lappend spans {*}[fixed_spans $row] }
        set free_x -1
        set count 0
        foreach pin $pins {
            lassign $pin px py iterm net
            if {[bank_input_protected $iterm $net $reach]} {
                incr before
                continue
            }
            set want [expr {max($px - $width / 2, $free_x)}]
            set site [next_diode_site $rows $want $width $spans]
            while {$site eq {}} {
                incr level
                if {$level >= [llength $levels]} {
                    error "bank $bank: no row left for the diode of [[$iterm getMTerm] getName]"
                }
                set rows [lindex $levels $level]
                set spans {}
                foreach row $rows { lappend spans {*}[fixed_spans $row] }
                set site [next_diode_site $rows [expr {$px - $width / 2}] $width $spans]
            }
            lassign $site x row
            set diode [odb::dbInst_create $block $master "bank_diode_${bank}_$count"]
            incr count
            $diode setOrient [$row getOrient]
            $diode setLocation $x [[$row getBBox] yMin]
            $diode setPlacementStatus FIRM
            [$diode findITerm A] connect $net
            lappend added $diode
            set free_x [expr {$x + $width}]
            if {abs($x - ($px - $width / 2)) > $reach} {
                error "bank $bank: diode of [[$iterm getMTerm] getName] [format %.1f [microns [expr {abs($x - $px)}]]] um from its pin"
            }
        }
        puts "bank diodes: $bank, $count added"
    }
    # The diodes hold their sites while the cells around them are legalized,
    # and are then free again like every other cell.
    detailed_placement
    foreach diode $added {
        $diode setPlacementStatus PLACED
    }
    global_connect
    puts "bank diodes: [llength $added] added for $inputs bank inputs that logic drives; $before already had one within $::bank_diode_reach um"
    return [llength $added]
}
