# ============================================================================
# spares.tcl
# Spare-cell groups on a grid over the free core
# ============================================================================

# Sourced by place.tcl after global placement. Every group holds gates and
# scan flip-flops with all inputs tied low, and the groups are placed so that
# every instance has one within the spare distance. Detailed placement then
# legalizes them with the rest.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Free core
# ----------------------------------------------------------------------------
set keep_out {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keep_out [list \
            [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
            [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
    }
}

proc spare_point_free {x y keep_out} {
    foreach box $keep_out {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}

# ----------------------------------------------------------------------------
# Grid points
# ----------------------------------------------------------------------------
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set points {}
for {set y [expr {$core_y0 + $spare_pitch_y / 2}]} {$y < $core_y1} {set y [expr {$y + $spare_pitch_y}]} {
    for {set x [expr {$core_x0 + $spare_pitch_x / 2}]} {$x < $core_x1} {set x [expr {$x + $spare_pitch_x}]} {
        if {[spare_point_free $x $y $keep_out]} {
            lappend points [list $x $y]
        }
    }
}

# Instances left out of reach by the grid, in the gaps between banks and at
# the ends of the channels, get a group of their own at their location.
set reach2 [expr {$spare_reach * $spare_reach}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore]} continue
    set box [$inst getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set covered 0
    foreach point $points {
        lassign $point px py
        if {($x - $px) * ($x - $px) + ($y - $py) * ($y - $py) <= $reach2} {
            set covered 1
            break
        }
    }
    if {!$covered} {
        lappend points [list $x $y]
    }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# A tie cell drives at most eight inputs, the fanout limit.
set tie_master [[ord::get_db] findMaster $spare_tie_cell]
set group 0
set spare_gates {}
foreach point $points {
    lassign $point x y
    set loads 0
    set tie_count 0
    foreach {master_name label} $spare_cells {
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master spare_${group}_$label]
        $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} continue
            if {$loads % 8 == 0} {
                set tie [odb::dbInst_create $block $tie_master spare_${group}_tie$tie_count]
                $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                $tie setPlacementStatus PLACED
                set tie_net [odb::dbNet_create $block spare_${group}_low$tie_count]
                [$tie findITerm [lindex [split $spare_tie_pin /] 1]] connect $tie_net
                incr tie_count
            }
            $iterm connect $tie_net
            incr loads
        }
        if {![string match *dfr* $master_name]} {
            lappend spare_gates $inst
        }
    }
    incr group
}
puts "spare groups: $group"

# Supplies are joined before the gates are held, since global connection
# skips a dont_touch instance. A spare flip-flop under dont_touch stops the
# tree builder, so only the gates are held.
global_connect
foreach inst $spare_gates {
    $inst setDoNotTouch 1
}
