# ============================================================================
# check_layout.tcl
# Final layout against utilization, clock, spare and decap targets
# ============================================================================

# ----------------------------------------------------------------------------
# Budgets
# ----------------------------------------------------------------------------
# Starting utilization is the specification's 52%. The clock trees, hold
# repair and spares add cells after placement (0.63 at the clock-tree stage
# against 0.58 placed), so the final bound lies above the placement limit.
# At 0.70 the cells still take only about 54% of the core beside the banks.
set start_utilization       {0.52 0.02}
set final_utilization_limits {0.45 0.70}

# Skew is the spread of the sinks' clock arrivals, insertion delay the latest
# arrival, both from the clock pad with 5% late derate. Insertion delay is
# judged at the slow corner only, against the figures of the specification's
# clock-tree section. The banks and the port groups are clocked at designed
# offsets, so they are judged apart from their domain's skew.
set skew_budget {
    core_clk                0.50
    pcix_clk                1.00
    lnk_rx_clk              0.50
}
set insertion_budget {
    core_clk                3.6
    pcix_clk                4.0
    lnk_rx_clk              4.0
}
set insertion_corner        slow_1p08V_125C
set bank_offset_budget      {0.00 1.50}
set port_skew_budget        0.60
# The port groups and their registers: flow/port_groups.tcl, which the skew
# stage uses too.
set spare_distance          150.0
set spare_group_pattern     {^(spare_.+)_[^_]+$}
set spare_flop_masters      sg13g2_sdfrbpq_*
set tie_masters             sg13g2_tie*
set decap_masters           sg13g2_decap_*

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
if {![info exists ::env(FLOW_BUILD)]} {
    set ::env(FLOW_BUILD) build/flow
}
source flow/common.tcl
source flow/port_groups.tcl
set_thread_count [expr {[info exists ::env(LAYOUT_THREADS)] ? $::env(LAYOUT_THREADS) : 4}]

if {![dict exists $liberty_corners typ_1p20V_25C]} {
    dict set liberty_corners typ_1p20V_25C [list \
        $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
        $::env(FLOW_BUILD)/lib/${sram_master}_typ_1p20V_25C.lib]
}
set corners [expr {[info exists ::env(LAYOUT_CORNERS)] ? $::env(LAYOUT_CORNERS) : "slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"}]
# LAYOUT_SPEF lists one file per corner, or says placement for the placement
# estimate of a database before routing.
set spef_files [expr {[info exists ::env(LAYOUT_SPEF)] ? $::env(LAYOUT_SPEF) : ""}]
if {$spef_files ne "placement" && [llength $spef_files] != [llength $corners]} {
    error "LAYOUT_SPEF names [llength $spef_files] files for [llength $corners] corners"
}
set floorplan_report [expr {[info exists ::env(LAYOUT_FLOORPLAN_REPORT)] ? $::env(LAYOUT_FLOORPLAN_REPORT) : "$::env(FLOW_BUILD)/reports/floorplan.rpt"}]

define_corners {*}$corners
foreach corner $corners {
    foreach file [dict get $liberty_corners $corner] {
        read_liberty -corner $corner $file
    }
}
read_db $::env(LAYOUT_DB)

# Test cases alter the design or the inputs here, before anything is timed.
if {[info exists ::env(LAYOUT_CASE)]} {
    foreach file $::env(LAYOUT_CASE) {
        source $file
    }
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failed {}

proc verdict {item problems summary} {
    global failed
    if {[llength $problems]} {
        lappend failed $item
        foreach problem $problems {
            puts "FAIL  $item: $problem"
        }
    } else {
        puts "PASS  $item: $summary"
    }
    puts ""
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Fillers and decaps are LEF class CORE SPACER; taps CORE WELLTAP.
set cell_area 0.0
set bank_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set bank_area [expr {$bank_area + $area}]
    } elseif {[$master isCore] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set final_utilization [expr {($cell_area + $bank_area) / $core_area}]

set start_figure {}
if {[file readable $floorplan_report]} {
    set report [open $floorplan_report]
    regexp -line {^utilization\s+([0-9.]+)} [read $report] -> start_figure
    close $report
}

lassign $start_utilization target tolerance
lassign $final_utilization_limits low high
puts [format "%-22s %10s %14s" utilization figure allowed]
puts [format "%-22s %10s %6.3f - %.3f" "start (floorplan)" [expr {$start_figure eq "" ? "-" : $start_figure}] \
    [expr {$target - $tolerance}] [expr {$target + $tolerance}]]
puts [format "%-22s %10.3f %6.3f - %.3f" "final" $final_utilization $low $high]
puts [format "%-22s %10.0f um2" "cells" $cell_area]
puts [format "%-22s %10.0f um2" "banks" $bank_area]
puts [format "%-22s %10.0f um2" "core" $core_area]

set problems {}
if {$start_figure eq ""} {
    lappend problems "no utilization figure in $floorplan_report"
} elseif {abs($start_figure - $target) > $tolerance + 1e-9} {
    lappend problems "starting utilization $start_figure is outside $target +/- $tolerance"
}
if {$final_utilization < $low || $final_utilization > $high} {
    lappend problems [format "final utilization %.3f is outside %.2f to %.2f" $final_utilization $low $high]
}
verdict utilization $problems [format "start %s, final %.3f" $start_figure $final_utilization]

# ----------------------------------------------------------------------------
# Clock skew and insertion delay
# ----------------------------------------------------------------------------
# report_clock_skew adds uncertainty and the early-late derate spread, and
# reads far worse than the arrivals on this kit. Each sink's latency is taken
# here from its own late arrival, less the arrival of the same clock edge at
# the clock pad, per corner.
set ::clock_tree_built 1
read_constraints constraints/gorse_pxb_func.sdc
source $platform_dir/setRC.tcl
if {$spef_files eq "placement"} {
    estimate_parasitics -placement
    set parasitics "placement estimate"
} else {
    foreach corner $corners file $spef_files {
        read_spef -corner $corner $file
    }
    set parasitics "SPEF [join $spef_files {, }]"
}
sta::find_timing 1

# STA gives a path's corner and clock edge in Tcl only through its tag, whose
# text names them (for example "13054 slow_1p08V_125C ^max lnk_rx_clk v").
set sinks [all_registers -edge_triggered -clock_pins]
set latency {}
set sink_clock {}
foreach pin $sinks {
    set name [plain_name [get_full_name $pin]]
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    set paths [sta::Vertex_path_iterator $vertex rise max]
    while {[sta::VertexPathIterator_has_next $paths]} {
        set path [sta::VertexPathIterator_next $paths]
        if {![regexp {^\d+ (\S+) \S+ (\S+) [v^] \(clock} [$path tag] -> corner clock]} continue
        set value [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
        if {![dict exists $latency $corner $name] || $value > [dict get $latency $corner $name]} {
            dict set latency $corner $name $value
        }
        dict set sink_clock $name $clock
    }
}

proc spread {corner names} {
    global latency
    set values {}
    foreach name $names {
        if {[dict exists $latency $corner $name]} {
            lappend values [dict get $latency $corner $name]
        }
    }
    if {![llength $values]} {
        return {}
    }
    set values [lsort -real $values]
    return [list [llength $values] [lindex $values 0] [lindex $values end]]
}

set bank_pins {}
foreach name [dict keys $sink_clock] {
    if {[string match *u_sram/A_CLK $name]} {
        lappend bank_pins $name
    }
}

set problems {}
puts "Register clock pins, banks and port groups left out"
puts [format "%-11s %-16s %6s %9s %9s %9s %7s %9s" clock corner sinks "min (ns)" "max (ns)" skew budget insertion]
set port_pins {}
foreach {group ports} $port_groups {
    set port_pins [concat $port_pins [port_registers $ports]]
}
foreach {clock budget} $skew_budget {
    set names [lmap name [dict keys $sink_clock] {expr {[dict get $sink_clock $name] eq $clock && $name ni $bank_pins && $name ni $port_pins ? $name : [continue]}}]
    foreach corner $corners {
        set result [spread $corner $names]
        if {![llength $result]} {
            lappend problems "$clock reaches no register at $corner"
            continue
        }
        lassign $result count first last
        set skew [expr {$last - $first}]
        set limit [expr {$corner eq $insertion_corner ? [format %.2f [dict get $insertion_budget $clock]] : "-"}]
        puts [format "%-11s %-16s %6d %9.3f %9.3f %9.3f %7.2f %9s" $clock $corner $count $first $last $skew $budget $limit]
        if {$skew > $budget} {
            lappend problems [format "%s skew %.3f ns at %s over its %.2f ns budget" $clock $skew $corner $budget]
        }
        if {$limit ne "-" && $last > $limit} {
            lappend problems [format "%s insertion delay %.3f ns at %s over its %.1f ns budget" $clock $last $corner $limit]
        }
    }
}

# The banks are clocked ahead of the core registers by design; the offset is
# the earliest register's latency less the latest bank pin's.
puts ""
puts "Bank clock pins against the core registers"
puts [format "%-16s %6s %9s %9s %11s %13s" corner pins "min (ns)" "max (ns)" "offset (ns)" budget]
set core_names [lmap name [dict keys $sink_clock] {expr {[dict get $sink_clock $name] eq "core_clk" && $name ni $bank_pins ? $name : [continue]}}]
foreach corner $corners {
    set result [spread $corner $bank_pins]
    if {![llength $result]} {
        lappend problems "no bank clock pin timed at $corner"
        continue
    }
    lassign $result count first last
    set offset [expr {[lindex [spread $corner $core_names] 1] - $last}]
    lassign $bank_offset_budget low high
    puts [format "%-16s %6d %9.3f %9.3f %11.3f %6.2f to %.2f" $corner $count $first $last $offset $low $high]
    if {$offset < $low || $offset > $high} {
        lappend problems [format "bank clock offset %.3f ns at %s outside %.2f to %.2f ns" $offset $corner $low $high]
    }
}
if {[llength $bank_pins] != [dict size [find_banks]]} {
    lappend problems "[llength $bank_pins] bank clock pins timed for [dict size [find_banks]] banks"
}

# Port register groups
puts ""
puts "Port register groups"
puts [format "%-16s %-16s %6s %9s %9s %9s %7s" group corner pins "min (ns)" "max (ns)" skew budget]
foreach {group ports} $port_groups {
    set names [port_registers $ports]
    foreach corner $corners {
        set result [spread $corner $names]
        if {![llength $result]} {
            lappend problems "port group $group has no timed register at $corner"
            continue
        }
        lassign $result count first last
        set skew [expr {$last - $first}]
        puts [format "%-16s %-16s %6d %9.3f %9.3f %9.3f %7.2f" $group $corner $count $first $last $skew $port_skew_budget]
        if {$skew > $port_skew_budget} {
            lappend problems [format "port group %s skew %.3f ns at %s over %.2f ns" $group $skew $corner $port_skew_budget]
        }
    }
}
puts "$parasitics"
verdict clocks $problems "skew, insertion delay, bank offset and port groups within budget at [join $corners {, }]"

# ----------------------------------------------------------------------------
# Spare-cell groups
# ----------------------------------------------------------------------------
proc centre {inst} {
    global dbu
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

set members {}
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[string match $tie_masters [$master getName]]} continue
    if {[regexp $spare_group_pattern [$inst getName] -> group]} {
        dict lappend members $group $inst
    } else {
        lappend others $inst
    }
}

set problems {}
set groups {}
dict for {group insts} $members {
    set gates 0
    set flops 0
    set x 0.0
    set y 0.0
    foreach inst $insts {
        if {[string match $spare_flop_masters [[$inst getMaster] getName]]} {
            incr flops
        } else {
            incr gates
        }
        lassign [centre $inst] cx cy
        set x [expr {$x + $cx}]
        set y [expr {$y + $cy}]
    }
    if {!$gates || !$flops} {
        lappend problems "group $group holds $gates gates and $flops scan flip-flops"
    }
    lappend groups [list $group [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

set worst_distance 0.0
set worst_inst -
set worst_group -
if {[llength $groups]} {
    foreach inst $others {
        lassign [centre $inst] x y
        set nearest Inf
        foreach entry $groups {
            lassign $entry group gx gy
            set distance [expr {hypot($x - $gx, $y - $gy)}]
            if {$distance < $nearest} {
                set nearest $distance
                set nearest_group $group
            }
        }
        if {$nearest > $worst_distance} {
            set worst_distance $nearest
            set worst_inst [plain_name [$inst getName]]
            set worst_group $nearest_group
        }
    }
} else {
    lappend problems "no spare groups (instances matching $spare_group_pattern)"
}

puts [format "%-30s %s" "spare groups" [llength $groups]]
puts [format "%-30s %s" "instances judged" [llength $others]]
puts [format "%-30s %.1f um (limit %.0f um)" "farthest from a group" $worst_distance $spare_distance]
puts [format "%-30s %s" "instance" $worst_inst]
puts [format "%-30s %s" "its nearest group" $worst_group]
if {$worst_distance > $spare_distance} {
    lappend problems [format "%s lies %.1f um from the nearest group %s, over %.0f um" $worst_inst $worst_distance $worst_group $spare_distance]
}
verdict spares $problems [format "%d groups, every instance within %.1f um of one" [llength $groups] $worst_distance]

# ----------------------------------------------------------------------------
# Decaps in row gaps
# ----------------------------------------------------------------------------
# A row gap is a run of abutting filler and decap cells between two other
# cells or a row end. Every gap at least as wide as the narrowest decap must
# hold a decap.
set spacers {}
set decap_width Inf
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    dict lappend spacers $y [list $x [expr {$x + [$master getWidth]}] [string match $decap_masters [$master getName]]]
    if {[string match $decap_masters [$master getName]]} {
        set decap_width [expr {min($decap_width, [$master getWidth])}]
    }
}

set problems {}
set gaps 0
set with_decap 0
set too_narrow 0
if {$decap_width == Inf} {
    lappend problems "no decap cell (masters $decap_masters) in the layout"
}
dict for {y row} $spacers {
    set run_start -1
    set run_end -1
    set run_decap 0
    foreach cell [concat [lsort -integer -index 0 $row] {{-1 -1 0}}] {
        lassign $cell x0 x1 decap
        if {$x0 == $run_end} {
            set run_end $x1
            set run_decap [expr {$run_decap || $decap}]
            continue
        }
        if {$run_start >= 0} {
            if {$run_end - $run_start < $decap_width} {
                incr too_narrow
            } else {
                incr gaps
                if {$run_decap} {
                    incr with_decap
                } elseif {[llength $problems] < 10} {
                    lappend problems [format "gap of %.2f um at (%.2f, %.2f) um holds no decap" \
                        [expr {double($run_end - $run_start) / $dbu}] [expr {double($run_start) / $dbu}] [expr {double($y) / $dbu}]]
                }
            }
        }
        set run_start $x0
        set run_end $x1
        set run_decap $decap
    }
}
puts [format "%-30s %s" "row gaps wide enough" $gaps]
puts [format "%-30s %s" "of them with a decap" $with_decap]
puts [format "%-30s %s" "narrower gaps" $too_narrow]
if {$with_decap < $gaps && [llength $problems] == 10} {
    lappend problems "[expr {$gaps - $with_decap}] gaps in all hold no decap"
}
verdict decaps $problems [format "%d of %d row gaps wide enough for a decap hold one" $with_decap $gaps]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if {[llength $failed]} {
    error "layout check failed: [join $failed {, }]"
}
puts "layout: utilization, clocks and spares pass"
