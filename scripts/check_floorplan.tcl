# ============================================================================
# check_floorplan.tcl
# Placed design against the floorplan and scan plan
# ============================================================================

if {![info exists ::env(FLOW_BUILD)]} {
    set ::env(FLOW_BUILD) build/flow
}
source flow/common.tcl
source flow/pads.tcl

# A test case changes the plan in files read after the flow's own settings.
if {[info exists ::env(CHECK_SETTINGS)]} {
    foreach file $::env(CHECK_SETTINGS) {
        source $file
    }
}
foreach file $liberty_files {
    read_liberty $file
}
read_db $::env(FLOW_DB)

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set passed 0
set failed 0

proc result {item problems summary} {
    global passed failed
    if {[llength $problems]} {
        incr failed
        puts "FAIL  $item: [lindex $problems 0]"
        foreach problem [lrange $problems 1 9] {
            puts "      $item: $problem"
        }
        if {[llength $problems] > 10} {
            puts "      $item: and [expr {[llength $problems] - 10}] more"
        }
    } else {
        incr passed
        puts "PASS  $item: $summary"
    }
}

proc um {value} {
    global dbu
    return [format %.2f [expr {double($value) / $dbu}]]
}

proc overlaps {a b} {
    expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
lassign [cell_areas] cell_area bank_area
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {($cell_area + $bank_area) / $core_area}]
lassign $utilization_limits low high
set problems {}
if {$utilization < $low || $utilization > $high} {
    lappend problems [format "%.3f is outside %.2f to %.2f" $utilization $low $high]
}
result utilization $problems [format "%.3f (cells %.0f um2, banks %.0f um2, core %.0f um2)" \
    $utilization $cell_area $bank_area $core_area]

# ----------------------------------------------------------------------------
# Banks: rows, order and pin edges
# ----------------------------------------------------------------------------
set problems {}
if {[catch {find_banks} banks]} {
    lappend problems $banks
    set banks {}
}
if {[lsort [dict keys $banks]] ne [lsort [dict keys $bank_plan]]} {
    lappend problems "banks found: [lsort [dict keys $banks]], planned: [lsort [dict keys $bank_plan]]"
}

# Rows from south to north and slots from west to east, as placed
dict for {bank plan} $bank_plan {
    if {![dict exists $banks $bank]} continue
    set inst [dict get $banks $bank]
    set box  [$inst getBBox]
    set row_of($bank) [dict get $plan row]
    set y_of($bank)   [$box yMin]
    set x_of($bank)   [$box xMin]
    if {![$inst isFixed]} {
        lappend problems "$bank is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
        lappend problems "$bank lies outside the core"
    }
}
foreach {lower upper} {S M M N} {
    foreach a [array names row_of] {
        foreach b [array names row_of] {
            if {$row_of($a) eq $lower && $row_of($b) eq $upper && $y_of($a) >= $y_of($b)} {
                lappend problems "$a (Row $lower) is not south of $b (Row $upper)"
            }
        }
    }
}
foreach a [array names row_of] {
    foreach b [array names row_of] {
        if {$row_of($a) ne $row_of($b)} continue
        if {$y_of($a) != $y_of($b)} {
            lappend problems "$a and $b of Row $row_of($a) are not level"
        }
        set slot_a [dict get $bank_plan $a slot]
        set slot_b [dict get $bank_plan $b slot]
        if {$slot_a < $slot_b && $x_of($a) >= $x_of($b)} {
            lappend problems "$a is not west of $b in Row $row_of($a)"
        }
    }
}
result bank_rows $problems "[dict size $banks] banks in Rows S, M and N as planned"

# A bank's pin edge is read from its placed signal pins. It must face the
# planned side, and a channel of logic must lie in front of it.
set problems {}
set faces {}
dict for {bank inst} $banks {
    set box    [$inst getBBox]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    set north  0
    set south  0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {[$pin yMin] >= $middle} { incr north } else { incr south }
    }
    set edge [expr {$north > $south ? "north" : "south"}]
    set planned [dict get $bank_plan $bank pins]
    dict set faces $bank "$edge ([$inst getOrient])"
    if {$edge ne $planned} {
        lappend problems "$bank pins face $edge ([$inst getOrient]), planned $planned"
        continue
    }
    set front [expr {$edge eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]
    if {[um $front] < $min_channel} {
        lappend problems "$bank pins face $edge onto [um $front] um of core, less than a channel ($min_channel um)"
    }
    dict for {other other_inst} $banks {
        if {$other eq $bank} continue
        set obox [$other_inst getBBox]
        set x_overlap [expr {[$obox xMin] < [$box xMax] && [$box xMin] < [$obox xMax]}]
        if {!$x_overlap} continue
        set gap [expr {$edge eq "north" ? [$obox yMin] - [$box yMax] : [$box yMin] - [$obox yMax]}]
        if {$gap >= 0 && [um $gap] < $min_channel} {
            lappend problems "$bank pins face $other [um $gap] um away, less than a channel"
        }
    }
}
result bank_pins $problems "every bank's pins face a channel: [join [lmap {k v} $faces {string cat $k " " $v}] {, }]"

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set halo_dbu [expr {round($macro_halo * $dbu)}]
set problems {}
dict for {bank inst} $banks {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        lappend problems "$bank has no halo"
        continue
    }
    foreach side {xMin yMin xMax yMax} {
        if {[$halo $side] < $halo_dbu} {
            lappend problems "$bank halo $side is [um [$halo $side]] um, planned $macro_halo um"
        }
    }
    set box [$inst getBBox]
    set keep [odb::new_Rect [expr {[$box xMin] - $halo_dbu + 1}] [expr {[$box yMin] - $halo_dbu + 1}] \
        [expr {[$box xMax] + $halo_dbu - 1}] [expr {[$box yMax] + $halo_dbu - 1}]]
    foreach row [$block getRows] {
        if {[overlaps [$row getBBox] $keep]} {
            lappend problems "row [$row getName] enters the halo of $bank"
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    dict for {bank bank_inst} $banks {
        set bank_box [$bank_inst getBBox]
        if {[$box xMax] > [$bank_box xMin] - $halo_dbu + 1 && [$box xMin] < [$bank_box xMax] + $halo_dbu - 1
            && [$box yMax] > [$bank_box yMin] - $halo_dbu + 1 && [$box yMin] < [$bank_box yMax] + $halo_dbu - 1} {
            lappend problems "cell [$inst getName] is placed in the halo of $bank"
        }
    }
}
result halos $problems "every bank has a $macro_halo um halo, free of rows and cells"

# Each gap of Rows S and N holds a density-limited blockage, and its mouth on
# the channel side a soft one.
set problems {}
set found 0
foreach row {S N} {
    set members [lsort -integer -index 1 [lmap bank [array names row_of] {
        if {$row_of($bank) ne $row} continue
        list $bank [dict get $bank_plan $bank slot]
    }]]
    foreach left [lrange $members 0 end-1] right [lrange $members 1 end] {
        set a [[dict get $banks [lindex $left 0]] getBBox]
        set b [[dict get $banks [lindex $right 0]] getBBox]
        set gap [odb::new_Rect [$a xMax] [$a yMin] [$b xMin] [$a yMax]]
        if {$row eq "S"} {
            set mouth [odb::new_Rect [$a xMax] [$a yMax] [$b xMin] [expr {[$a yMax] + 1}]]
        } else {
            set mouth [odb::new_Rect [$a xMax] [expr {[$a yMin] - 1}] [$b xMin] [$a yMin]]
        }
        set gap_blocked 0
        set mouth_blocked 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {[$blockage isSoft] && [$box xMin] <= [$mouth xMin] && [$box xMax] >= [$mouth xMax]
                && [$box yMin] <= [$mouth yMin] && [$box yMax] >= [$mouth yMax]} {
                set mouth_blocked 1
            }
            if {![$blockage isSoft] && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] <= $gap_max_density
                && [$box xMin] <= [$gap xMin] && [$box xMax] >= [$gap xMax]
                && [$box yMin] <= [$gap yMin] && [$box yMax] >= [$gap yMax]} {
                set gap_blocked 1
            }
        }
        set pair "[lindex $left 0]-[lindex $right 0]"
        if {!$gap_blocked} {
            lappend problems "gap $pair has no blockage of at most $gap_max_density% density"
        }
        if {!$mouth_blocked} {
            lappend problems "mouth of gap $pair has no soft blockage"
        }
        incr found
    }
}
if {$found != 6} {
    lappend problems "$found gaps found in Rows S and N, planned 6"
}
result blockages $problems "$found gaps with density-limited blockages and soft blockages at their mouths"

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------
# The edge a pad stands on, from its place between the die and the core
proc pad_edge {inst} {
    global core
    set box [$inst getBBox]
    if {[$box yMax] <= [$core yMin]} { return south }
    if {[$box yMin] >= [$core yMax]} { return north }
    if {[$box xMax] <= [$core xMin]} { return west }
    if {[$box xMin] >= [$core xMax]} { return east }
    return core
}

set problems {}
set planned {}
set count 0
foreach edge {south north west east} {
    set along {}
    foreach {name cell} [dict get $pad_ring $edge] {
        set inst [find_pad $name]
        if {$inst eq "NULL"} {
            lappend problems "$name: no pad found"
            continue
        }
        lappend planned $inst
        incr count
        if {[[$inst getMaster] getName] ne $cell} {
            lappend problems "$name is [[$inst getMaster] getName], planned $cell"
        }
        if {![$inst isFixed]} {
            lappend problems "$name is not fixed"
        }
        set placed [pad_edge $inst]
        if {$placed ne $edge} {
            lappend problems "$name stands on the $placed edge, planned $edge"
            continue
        }
        set box [$inst getBBox]
        lappend along [list $name [expr {$edge in {south north} ? [$box xMin] : [$box yMin]}]]
    }
    set order [lmap item [lsort -integer -index 1 $along] {lindex $item 0}]
    set plan_order [lmap item $along {lindex $item 0}]
    if {$order ne $plan_order} {
        lappend problems "$edge edge order differs from the plan: [lrange $order 0 5] ..."
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match sg13g2_IOPad* [$master getName]] && $inst ni $planned} {
        lappend problems "pad [$inst getName] ([$master getName]) is not in the plan"
    }
}
result pads $problems "$count pads on their planned edges, in order"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
# Signals use Metal1 to Metal5; TopMetal1 and TopMetal2 carry the grid.
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set problems {}
foreach layer $signal_layers {
    if {$layer ni $allowed} {
        lappend problems "signal_layers names $layer, outside Metal1 to Metal5"
    }
}
if {[lindex $signal_layers end] ne "Metal5"} {
    lappend problems "signal_layers ends at [lindex $signal_layers end], not Metal5"
}
foreach layer $allowed {
    set routing [$tech findLayer $layer]
    if {[$block findTrackGrid $routing] eq "NULL"} {
        lappend problems "$layer has no tracks"
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        set layer [[$shape getTechLayer] getName]
        if {$layer ni $allowed && ![$shape isVia]} {
            lappend problems "net [$net getName] has wire on $layer"
            break
        }
    }
}
foreach net {VDD VSS} {
    set layers {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    foreach layer {TopMetal1 TopMetal2} {
        if {![dict exists $layers $layer]} {
            lappend problems "$net has no $layer grid"
        }
    }
}
result layers $problems "signals on [join $signal_layers -], grid on TopMetal1 and TopMetal2"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains are traced in the netlist from each scan-in pad, past buffers, to
# the scan-out pad's mux, and held to the plan and to the chain list that
# the shift simulation reads.
set flops {}
set plain {}
foreach cell [get_cells -quiet [all_registers -edge_triggered -cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} continue
    lappend flops $inst
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
        lappend plain [plain_name [$inst getName]]
    }
}

set problems {}
foreach name $plain {
    lappend problems "flip-flop $name is not a scan flip-flop"
}
if {[llength $scan_in_ports] != [dict size $scan_chains] || [llength $scan_out_ports] != [dict size $scan_chains]} {
    lappend problems "[dict size $scan_chains] chains for [llength $scan_in_ports] scan inputs and [llength $scan_out_ports] scan outputs"
}
foreach clock {core_clk pcix_clk lnk_rx_clk} {
    if {$clock ni [dict values $scan_chains]} {
        lappend problems "no chain on $clock"
    }
}

# A spare register, whose clock pin is tied low, is never clocked and is in
# no chain.
proc spare_register {inst} {
    global spare_tie_cell
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
        return 0
    }
    set driver [net_driver [$clock getNet]]
    return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $spare_tie_cell}]
}

# Scan enable: the test-mode gate of the scan enable pad, on every register
# and clock gate
proc input_cone {net depth} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || $depth == 0} {
        return [list $net]
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isPad] || [[$inst getMaster] findMTerm CLK] ne "NULL"} {
        return [list $net]
    }
    set cone [list $net]
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
            set cone [concat $cone [input_cone [$iterm getNet] [expr {$depth - 1}]]]
        }
    }
    return $cone
}

set scan_enable [$block findNet $scan_enable_net]
if {$scan_enable eq "NULL" || [net_driver $scan_enable] eq "NULL"} {
    lappend problems "no driven scan enable net $scan_enable_net"
} else {
    set cone [input_cone $scan_enable 8]
    foreach port [list $scan_enable_port $test_mode_port] {
        if {[core_pin_net $port p2c] ni $cone} {
            lappend problems "$scan_enable_net is not gated by the $port pad"
        }
    }
}
set gates 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCE] eq "NULL" || [$master isBlock]} continue
    if {[spare_register $inst]} continue
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL" || [source_net $enable] ne $scan_enable} {
        lappend problems "[plain_name [$inst getName]] does not take $scan_enable_net as its scan enable"
    }
    if {[$master findMTerm SCD] eq "NULL"} {
        incr gates
    }
}

# Each chain from its scan-in pad to the mux of its scan-out pad
set test_mode_net [core_pin_net $test_mode_port p2c]
set on_chain {}
set lengths {}
dict for {chain clock} $scan_chains {
    set name "chain $chain"
    set mux [net_driver [core_pin_net [lindex $scan_out_ports $chain] c2p]]
    if {$mux eq "NULL" || ![string match sg13g2_mux2_* [[[$mux getInst] getMaster] getName]]
        || [source_net [[[$mux getInst] findITerm S] getNet]] ne $test_mode_net} {
        lappend problems "$name: [lindex $scan_out_ports $chain] has no test-mode mux"
        continue
    }
    set mux_input [[$mux getInst] findITerm A1]

    # The head takes the pad through a gate that scan enable opens.
    set net NULL
    foreach iterm [sink_pins [core_pin_net [lindex $scan_in_ports $chain] p2c]] {
        set gate [$iterm getInst]
        if {[string match sg13g2_and2_* [[$gate getMaster] getName]] && [[$gate findITerm X] getNet] ne "NULL"} {
            set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
            if {[source_net [[$gate findITerm $other] getNet]] eq $scan_enable} {
                set net [[$gate findITerm X] getNet]
            }
        }
    }
    if {$net eq "NULL"} {
        lappend problems "$name: [lindex $scan_in_ports $chain] has no scan-enable gate"
        continue
    }

    # On another clock than the bus, scan enable also closes the bus side.
    if {$clock ne $bus_clock} {
        foreach iterm [sink_pins [core_pin_net [lindex $scan_in_ports $chain] p2c]] {
            set load [$iterm getInst]
            if {[$load findITerm X] ne "NULL" && [[$load findITerm X] getNet] eq $net} continue
            if {[string match sg13g2_nor2b_* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "B_N"
                && [source_net [[$load findITerm A] getNet]] eq $scan_enable} continue
            lappend problems "$name: [lindex $scan_in_ports $chain] reaches [plain_name [$load getName]] without the scan-enable gate"
        }
    }

    set elements {}
    set ended 0
    while {!$ended} {
        set next {}
        foreach iterm [sink_pins $net] {
            if {[[$iterm getMTerm] getName] eq "SCD" || $iterm eq $mux_input} {
                lappend next $iterm
            }
        }
        if {[llength $next] != 1} {
            lappend problems "$name breaks after [llength $elements] registers: [llength $next] scan loads on [$net getName]"
            break
        }
        if {[lindex $next 0] eq $mux_input} {
            set ended 1
            break
        }
        set inst [[lindex $next 0] getInst]
        if {[dict exists $on_chain $inst]} {
            lappend problems "$name reaches [plain_name [$inst getName]] a second time"
            break
        }
        dict set on_chain $inst $chain
        lappend elements $inst
        set net [[$inst findITerm Q] getNet]
    }
    if {!$ended} continue
    set chain_elements($chain) $elements
    dict lappend lengths $clock [llength $elements]

    set edges {}
    foreach inst $elements {
        lassign [register_clock $inst] register_clock edge
        if {$register_clock ne $clock} {
            lappend problems "$name on $clock holds [plain_name [$inst getName]] on [expr {$register_clock eq {} ? {no clock} : $register_clock}]"
        }
        lappend edges $edge
    }
    if {[string first "rise fall" $edges] >= 0} {
        lappend problems "$name has a falling-edge register after a rising-edge one"
    }
    if {[llength $elements] && [first_stage [lindex $elements end]]} {
        lappend problems "$name ends on a synchronizer first stage, [plain_name [[lindex $elements end] getName]]"
    }
}

foreach inst $flops {
    if {[spare_register $inst]} continue
    if {[lsearch -exact $plain [plain_name [$inst getName]]] < 0 && ![dict exists $on_chain $inst]} {
        lappend problems "[plain_name [$inst getName]] is on no chain"
    }
}
dict for {clock counts} $lengths {
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
        lappend problems "chains on $clock are unbalanced: [join $counts {, }]"
    }
}

# The chain list that the shift simulation reads must match the netlist.
set chain_list $::env(FLOW_BUILD)/scan_chains.txt
if {![file exists $chain_list]} {
    lappend problems "no chain list $chain_list"
} else {
    set listed {}
    set file [open $chain_list]
    while {[gets $file line] >= 0} {
        if {[regexp {^chain (\d+) } $line -> chain]} {
            dict set listed $chain {}
        } elseif {[regexp {^\s+\d+\s+\S+\s+(\S+)} $line -> instance]} {
            dict lappend listed $chain $instance
        }
    }
    close $file
    dict for {chain clock} $scan_chains {
        if {![info exists chain_elements($chain)]} continue
        set traced [lmap inst $chain_elements($chain) {plain_name [$inst getName]}]
        if {![dict exists $listed $chain] || [dict get $listed $chain] ne $traced} {
            lappend problems "chain $chain differs from $chain_list"
        }
    }
}

set summary [lmap {chain clock} $scan_chains {
    expr {[info exists chain_elements($chain)] ? "$chain $clock [llength $chain_elements($chain)]" : "$chain $clock -"}
}]
result scan $problems "[llength $flops] scan flip-flops and $gates clock gates on $scan_enable_net, chains [join $summary {, }]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "floorplan: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
