# ============================================================================
# common.tcl
# Set-up common to the physical stages
# ============================================================================

source flow/settings.tcl
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Stage database in and out
# ----------------------------------------------------------------------------
# FLOW_CASE names a test case that alters the design or the constraint list
# before the constraints are read.
proc load_stage {{corners {}}} {
    global liberty_files liberty_corners platform_dir sdc_files
    if {[llength $corners]} {
        define_corners {*}$corners
        foreach corner $corners {
            foreach file [dict get $liberty_corners $corner] {
                read_liberty -corner $corner $file
            }
        }
    } else {
        foreach file $liberty_files {
            read_liberty $file
        }
    }
    read_db $::env(FLOW_INPUT)
    if {[info exists ::env(FLOW_CASE)]} {
        uplevel #0 [list source $::env(FLOW_CASE)]
    }
    foreach file $sdc_files {
        read_constraints $file
    }
    source $platform_dir/setRC.tcl
}

# A name that matches nothing only draws a warning and drops its constraint,
# so every warning while the constraints are read stops the stage.
proc read_constraints {file} {
    utl::teeStringBegin
    set failed [catch {read_sdc $file} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        error "$file: $message"
    }
    set warnings [regexp -all -inline -line {^\[WARNING .*$} $log]
    if {[llength $warnings]} {
        error "$file: [llength $warnings] warnings while reading constraints, first: [lindex $warnings 0]"
    }
}

proc save_stage {} {
    write_db $::env(FLOW_OUTPUT)
}

proc report_file {name} {
    return $::env(FLOW_BUILD)/reports/$name
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Area of the standard cells and of the banks, in um2
proc cell_areas {} {
    set cells 0.0
    set banks 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set banks [expr {$banks + $area}]
        } elseif {[$master isCore] && ![is_filler $master]} {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $banks]
}

# Decap and filler cells, which the utilization leaves out
proc is_filler {master} {
    global filler_masters
    return [expr {[lsearch -exact $filler_masters [$master getName]] >= 0}]
}

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# ----------------------------------------------------------------------------
# Objects found by query
# ----------------------------------------------------------------------------
# The banks by name (drc0 and so on), from the instance path of each SRAM
proc find_banks {} {
    global sram_master
    set banks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $sram_master} continue
        if {![regexp {u_bank_([a-z]+[0-9]+)} [$inst getName] -> bank]} {
            error "bank name not found in instance [$inst getName]"
        }
        if {[dict exists $banks $bank]} {
            error "bank $bank found twice"
        }
        dict set banks $bank $inst
    }
    return $banks
}

# Row M's gaps narrower than a channel: between the core edges and the
# banks, and between the banks of a pair. They hold no cells.
proc row_m_gaps {} {
    global bank_plan min_channel
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set banks [find_banks]
    set edges [list [$core xMin]]
    set y0 {}
    set y1 {}
    foreach bank [dict keys $bank_plan] {
        if {[dict get $bank_plan $bank row] ne "M"} continue
        set box [[dict get $banks $bank] getBBox]
        lappend edges [$box xMin] [$box xMax]
        set y0 [$box yMin]
        set y1 [$box yMax]
    }
    lappend edges [$core xMax]
    set gaps {}
    foreach {x0 x1} [lsort -integer $edges] {
        if {$x1 > $x0 && [microns [expr {$x1 - $x0}]] < $min_channel} {
            lappend gaps [list [microns $x0] [microns $y0] [microns $x1] [microns $y1]]
        }
    }
    return $gaps
}

# The pad instance of a pad list entry: a signal pad by the port net on its pad
# pin, a supply pad by its instance name
proc find_pad {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        return [$block findInst $name]
    }
    set pads {}
    foreach iterm [[$port getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "pad" && [[[$iterm getInst] getMaster] isPad]} {
            lappend pads [$iterm getInst]
        }
    }
    if {[llength $pads] != 1} {
        return NULL
    }
    return [lindex $pads 0]
}

# The edge of a bank master that carries its signal pins, before rotation
proc master_pin_edge {master} {
    set low  0
    set high 0
    set middle [expr {[$master getHeight] / 2}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box yMax] <= $middle} { incr low } else { incr high }
            }
        }
    }
    return [expr {$low >= $high ? "south" : "north"}]
}

# ----------------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------------
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc core_pin_net {port pin} {
    set pad [find_pad $port]
    if {$pad eq "NULL"} {
        error "no pad for $port"
    }
    return [[$pad findITerm $pin] getNet]
}

# Repair and hold buffers pass a signal unchanged; inverters flip it.
proc is_buffer {master} {
    return [expr {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]}]
}

proc is_inverter {master} {
    return [string match sg13g2_inv_* $master]
}

# Clock port and active edge of a register, traced from its clock pin back
# through buffers, inverters and clock gates to a pad. Results are kept by
# net, since thousands of registers share a few clock nets.
proc register_clock {inst} {
    global clock_of_net
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    if {[info exists clock_of_net($net)]} {
        return $clock_of_net($net)
    }
    set start    $net
    set inverted 0
    set result   {}
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set cell   [$driver getInst]
        set master [$cell getMaster]
        set name   [$master getName]
        if {[$master isPad]} {
            set port [[[$cell findITerm pad] getNet] getName]
            set result [list $port [expr {$inverted ? "fall" : "rise"}]]
            break
        } elseif {[is_buffer $name]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[is_inverter $name]} {
            set inverted [expr {!$inverted}]
            set net [[$cell findITerm A] getNet]
        } elseif {[string match sg13g2_*lgcp_* $name]} {
            set net [[$cell findITerm CLK] getNet]
        } else {
            break
        }
        if {$net eq "NULL"} break
    }
    set clock_of_net($start) $result
    return $result
}

# A synchronizer first stage is named as one, or takes its data straight
# from a register of another clock.
proc first_stage {inst} {
    global sync_first_stages
    set q [[$inst findITerm Q] getNet]
    if {$q ne "NULL"} {
        foreach pattern $sync_first_stages {
            if {[string match $pattern [plain_name [$q getName]]]} {
                return 1
            }
        }
    }
    set d [[$inst findITerm D] getNet]
    if {$d eq "NULL"} {
        return 0
    }
    set driver [net_driver [source_net $d]]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] findMTerm SCD] eq "NULL"} {
        return 0
    }
    return [expr {[lindex [register_clock [$driver getInst]] 0] ne [lindex [register_clock $inst] 0]}]
}

# The database escapes bus brackets in instance and net names.
proc plain_name {name} {
    return [string map {\\[ [ \\] ]} $name]
}

# The net a signal comes from, past any buffers
proc source_net {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_buffer [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# Input pins reached from a net, past any buffers
proc sink_pins {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set cell [$iterm getInst]
        if {[is_buffer [[$cell getMaster] getName]]} {
            set out [[$cell findITerm X] getNet]
            if {$out ne "NULL"} {
                set sinks [concat $sinks [sink_pins $out]]
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# ----------------------------------------------------------------------------
# Design checks that stop a stage
# ----------------------------------------------------------------------------
proc require {item problems} {
    if {![llength $problems]} {
        puts "check $item: clean"
        return
    }
    foreach problem [lrange $problems 0 19] {
        puts "check $item: $problem"
    }
    if {[llength $problems] > 20} {
        puts "check $item: and [expr {[llength $problems] - 20}] more"
    }
    error "check $item failed: [llength $problems] problems"
}

# Unclocked registers, unconstrained endpoints, outputs without a budget,
# loops and clock faults. The pin that a generated clock is defined on ends
# no data path, so it is allowed to stand unconstrained, and so may scan data
# pins that are still open before the chains are stitched.
# A spare register's clock pin is tied low, so it is never clocked.
proc tied_clock {pin_name} {
    global spare_tie_cell
    set net [[sta::sta_to_db_pin [get_pins $pin_name]] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set driver [net_driver $net]
    return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $spare_tie_cell}]
}

proc check_timing_setup {{chains stitched}} {
    set clock_pins {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_pins [get_full_name $source]
        }
    }
    set problems {}
    foreach {category flags} {
        "unclocked register"     {0 0 0 1 0 0 0}
        "unconstrained endpoint" {0 0 0 0 1 0 0}
        "output without budget"  {0 1 0 0 0 0 0}
        "register on two clocks" {0 0 1 0 0 0 0}
        "combinational loop"     {0 0 0 0 0 1 0}
        "generated clock"        {0 0 0 0 0 0 1}
    } {
        foreach error [sta::check_timing_cmd {*}$flags] {
            foreach object [lrange $error 1 end] {
                if {$category in {"unconstrained endpoint" "output without budget"} && $object in $clock_pins} continue
                if {$chains eq "unstitched" && [string match */SCD $object]
                    && [[sta::sta_to_db_pin [get_pins $object]] getNet] eq "NULL"} continue
                if {$category eq "unclocked register" && [tied_clock $object]} continue
                lappend problems "$category: $object"
            }
        }
    }
    require timing_setup $problems
}

# Gray counts leaving the core may step again one core period later, so the
# first stage of each of their synchronizers must be held to the pointer
# bound of the crossing constraints, not the 8 ns of other crossings.
proc check_pointer_bounds {} {
    global pointer_sync_pins pointer_bound
    set problems {}
    foreach pattern $pointer_sync_pins {
        set pins [get_pins -quiet $pattern]
        if {![llength $pins]} {
            lappend problems "no synchronizer stage matches $pattern"
            continue
        }
        foreach pin $pins {
            set path [find_timing_paths -to $pin -path_delay max]
            if {![llength $path]} {
                lappend problems "[get_full_name $pin]: no timed path"
                continue
            }
            set arrival  [get_property [lindex [get_property $path points] end] arrival]
            set required [expr {$arrival + [get_property $path slack]}]
            if {$required > $pointer_bound + 0.001} {
                lappend problems "[get_full_name $pin]: required [format %.3f $required] ns, bound $pointer_bound ns"
            }
        }
    }
    require pointer_bounds $problems
}

# Banks and other blocks: placed and fixed, inside the core, on the
# manufacturing and routing grids, unrotated and clear of one another.
proc check_macros {} {
    global track_pitch_x track_pitch_y
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set grid  [[[ord::get_db] getTech] getManufacturingGrid]
    set pitch_x [expr {round($track_pitch_x * $dbu)}]
    set pitch_y [expr {round($track_pitch_y * $dbu)}]
    set core  [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set problems {}
    foreach inst $macros {
        set name [$inst getName]
        set box  [$inst getBBox]
        if {![$inst isFixed]} {
            lappend problems "$name is [$inst getPlacementStatus], not fixed"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend problems "$name lies outside the core"
        }
        foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
            if {$value % $grid} {
                lappend problems "$name edge at [microns $value] um is off the [microns $grid] um manufacturing grid"
                break
            }
        }
        if {[$box xMin] % $pitch_x || [$box yMin] % $pitch_y} {
            lappend problems "$name at [microns [$box xMin]] [microns [$box yMin]] um is off the routing track grid"
        }
        if {[$inst getOrient] ni {R0 MX MY R180}} {
            lappend problems "$name is rotated ([$inst getOrient])"
        }
    }
    foreach a $macros {
        foreach b $macros {
            if {[$a getId] >= [$b getId]} continue
            set p [$a getBBox]
            set q [$b getBBox]
            if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
                lappend problems "[$a getName] overlaps [$b getName]"
            }
        }
    }
    require macros $problems
}

# Every supply pin of every instance on a supply net of its own kind
proc check_supplies {} {
    set problems {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            } elseif {[$net getSigType] ne $kind} {
                lappend problems "[$inst getName]/[[$iterm getMTerm] getName] ($kind) is on [$net getName] ([$net getSigType])"
            }
        }
    }
    require supplies $problems
}

# ----------------------------------------------------------------------------
# Stage reports
# ----------------------------------------------------------------------------
# Worst and total negative slack of each capture clock, setup and hold
proc report_slack_by_clock {name title {delays max}} {
    set report [open [report_file $name] w]
    puts $report $title
    foreach delay $delays {
        set worst {}
        set total {}
        foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set clock [get_property $path endpoint_clock]
            set group [expr {$clock eq "" || $clock eq "NULL" ? "no clock" : [get_name $clock]}]
            set slack [get_property $path slack]
            if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
                dict set worst $group $slack
            }
            dict set total $group [expr {([dict exists $total $group] ? [dict get $total $group] : 0.0) + min($slack, 0.0)}]
        }
        puts $report ""
        puts $report [format "%-12s %10s %12s" [expr {$delay eq "max" ? "setup" : "hold"}] "WNS (ns)" "TNS (ns)"]
        foreach group [lsort [dict keys $worst]] {
            puts $report [format "%-12s %10.3f %12.3f" $group [dict get $worst $group] [dict get $total $group]]
        }
    }
    close $report
}

# The ten worst setup endpoints of a clock, with their start points
proc report_worst_paths {name group} {
    set report [open [report_file $name] w]
    puts $report [format "%8s  %-60s %s" slack startpoint endpoint]
    foreach path [find_timing_paths -path_delay max -path_group $group -group_path_count 10 -endpoint_path_count 1] {
        puts $report [format "%8.3f  %-60s %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
    close $report
}

proc report_utilization {name} {
    set core [[ord::get_db_block] getCoreArea]
    lassign [cell_areas] cell_area bank_area
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set report [open [report_file $name] w]
    puts $report [format "%-20s %12.0f um2" "cell area" $cell_area]
    puts $report [format "%-20s %12.0f um2" "bank area" $bank_area]
    puts $report [format "%-20s %12.0f um2" "core area" $core_area]
    puts $report [format "%-20s %12.3f" "utilization" [expr {($cell_area + $bank_area) / $core_area}]]
    close $report
}
