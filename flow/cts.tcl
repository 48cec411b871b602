# ============================================================================
# cts.tcl
# Clock trees, setup and hold repair, legalization
# ============================================================================

source flow/common.tcl
load_stage [list $timing_corner $hold_corner]

set_routing_layers -signal [join $signal_layers -]
set_dont_use $dont_use_cells

# ----------------------------------------------------------------------------
# Bank clock pins
# ----------------------------------------------------------------------------
# The banks leave the clock net here and join their taps once the local
# trees are built.
set block [ord::get_db_block]
set bank_pins {}
dict for {bank inst} [find_banks] {
    foreach pin $bank_clock_pins {
        set iterm [$inst findITerm $pin]
        lappend bank_pins $bank $iterm
        $iterm disconnect
    }
}

# ----------------------------------------------------------------------------
# Clock gates at their registers
# ----------------------------------------------------------------------------
# Placement puts a clock gate where its enable logic pulls it, up to 500 um
# from its registers, and in run r19 such gates gave the latest core clock
# pins (u_seq_table's drain gate, 3.455 ns at slow against 2.622 for the
# earliest) and the only clock pins over the slew limit (u_pcix_rx's write
# gate, whose 46 registers stand in groups 1 mm apart on both sides of Row
# M). Each gate's registers are split by halves along the longer side until
# no group spans more than clock_gate_span or a half would hold fewer than
# clock_gate_least; the gate moves to the centre of its first group, and
# each further group gets a copy of the gate on the same clock, enable and
# test enable. The trunk then finds the gates where their registers are.
# A span of 250 um made 695 copies and no better skew at the tree stage
# than 500 um with 184.
proc mean {values} {
    return [expr {[::tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc iterm_x {iterm} {
    set box [[$iterm getInst] getBBox]
    return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc iterm_y {iterm} {
    set box [[$iterm getInst] getBBox]
    return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# In run r24 the latest clock pins (191 ps at typical) were two leaves of
# u_tlp_tx's c_fields gate whose registers stood on both sides of Row M
# (y 871 to 1174 um), as u_pcix_rx's write gate in r19: the banks of Row M
# lie between them. So a gate's registers are first split by the side of
# Row M's centre line, whatever their number, and then by span.
set row_m_bottom {}
set row_m_top    {}
dict for {bank inst} [find_banks] {
    if {[dict get $bank_plan $bank row] ne "M"} continue
    lappend row_m_bottom [microns [[$inst getBBox] yMin]]
    lappend row_m_top    [microns [[$inst getBBox] yMax]]
}
set ::row_m_centre [expr {([tcl::mathfunc::min {*}$row_m_bottom] + [tcl::mathfunc::max {*}$row_m_top]) / 2.0}]

proc gate_groups {loads span {sides 1}} {
    if {$sides} {
        set south [lmap iterm $loads {expr {[iterm_y $iterm] < $::row_m_centre ? $iterm : [continue]}}]
        set north [lmap iterm $loads {expr {[iterm_y $iterm] >= $::row_m_centre ? $iterm : [continue]}}]
        if {[llength $south] && [llength $north]} {
            return [concat [gate_groups $south $span 0] [gate_groups $north $span 0]]
        }
    }
    set xs [lmap iterm $loads {iterm_x $iterm}]
    set ys [lmap iterm $loads {iterm_y $iterm}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] < 2 * $::clock_gate_least || max($width, $height) <= $span} {
        return [list $loads]
    }
    set keyed {}
    foreach iterm $loads x $xs y $ys {
        lappend keyed [list [expr {$width >= $height ? $x : $y}] $iterm]
    }
    set sorted [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [gate_groups [lrange $sorted 0 [expr {$half - 1}]] $span 0] \
                   [gate_groups [lrange $sorted $half end] $span 0]]
}

proc place_at_centre {inst loads} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set x [expr {[mean [lmap i $loads {iterm_x $i}]]}]
    set y [expr {[mean [lmap i $loads {iterm_y $i}]]}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

set clock_gate_span  500.0
set clock_gate_least 4
set gates [lmap inst [$block getInsts] {expr {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]] ? $inst : [continue]}}]
set moved  0
set copies 0
foreach inst $gates {
    set gclk [[$inst findITerm GCLK] getNet]
    if {$gclk eq "NULL"} continue
    set loads [lmap iterm [$gclk getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
    if {![llength $loads]} continue
    set groups [gate_groups $loads $clock_gate_span]
    place_at_centre $inst [lindex $groups 0]
    incr moved
    set index 0
    foreach group [lrange $groups 1 end] {
        set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_part[incr index]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
            [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        }
        set output [odb::dbNet_create $block [$copy getName]_gclk]
        $output setSigType CLOCK
        [$copy findITerm GCLK] connect $output
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $output
        }
        place_at_centre $copy $group
        incr copies
    }
    if {[llength $groups] > 1} {
        puts "clock gate [$inst getName]: [llength $loads] registers in [llength $groups] groups"
    }
}
puts "clock gates: $moved placed at their registers, $copies copies for distant groups"

# ----------------------------------------------------------------------------
# Trunk and link drivers
# ----------------------------------------------------------------------------
# Each inverter of the link's falling-edge clock is copied next to its
# registers, so the tree builder buffers the inverted net below it.
repair_clock_inverters
source flow/clock_trunk.tcl

# ----------------------------------------------------------------------------
# Local trees
# ----------------------------------------------------------------------------
# The tree's non-default rules stop repair_timing with ODB-0445, so the
# trees route on default rules. The trunk, the link port drivers and the
# transmit selects are left out of the list, so the builder keeps them.
clock_tree_synthesis \
    -clk_nets                       [join $tree_nets] \
    -buf_list                       $cts_buffers \
    -root_buf                       $cts_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size           $cts_cluster_size \
    -sink_clustering_max_diameter   $cts_cluster_diameter \
    -macro_clustering_size          $cts_gate_cluster_size \
    -macro_clustering_max_diameter  $cts_gate_cluster_diameter \
    -distance_between_buffers       $cts_buffer_distance \
    -repair_clock_nets \
    -apply_ndr                      none

foreach {bank iterm} $bank_pins {
    $iterm connect [dict get $bank_taps $bank]
}

# ----------------------------------------------------------------------------
# Clock nets within the fanout limit
# ----------------------------------------------------------------------------
# The tree builder leaves some root buffers with 16 to 32 loads and lets a
# clock gate drive its registers straight, which breaks the fanout limit of
# 8 and the clock pin slew at typical (run r08). Every gate's output gets a
# buffer of its own, also with a single register, so that gated registers
# stand at one depth, and a net over the limit gets a level of buffers, each
# for a group of loads split by halves along the longer side.
proc load_groups {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs [lmap iterm $loads {iterm_x $iterm}]
    set ys [lmap iterm $loads {iterm_y $iterm}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed {}
    foreach iterm $loads x $xs y $ys {
        lappend keyed [list [expr {$width >= $height ? $x : $y}] $iterm]
    }
    set sorted [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [load_groups [lrange $sorted $half end] $limit]]
}

proc clock_nets_below {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[is_buffer $name] || [is_inverter $name]} {
            set output [[$inst findITerm [expr {[is_inverter $name] ? "Y" : "X"}]] getNet]
        } elseif {[string match sg13g2_*lgcp_* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
            set output [[$inst findITerm GCLK] getNet]
        } else {
            continue
        }
        if {$output ne "NULL"} {
            set nets [concat $nets [clock_nets_below $output]]
        }
    }
    return $nets
}

set clock_nets {}
foreach port {core_clk pcix_clk lnk_rx_clk} {
    set clock_nets [concat $clock_nets [clock_nets_below [core_pin_net $port p2c]]]
}
set added 0
foreach net $clock_nets {
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] {expr {[$iterm getIoType] eq "INPUT" ? $iterm : [continue]}}]
    set gate [string match sg13g2_*lgcp_* [[[$driver getInst] getMaster] getName]]
    if {$gate && [llength $loads] >= 1} {
        set inst [$driver getInst]
        foreach iterm $loads {
            $iterm disconnect
        }
        set output [clock_driver [$inst getName]_out $clock_gate_output \
            [microns [lindex [$inst getLocation] 0]] [microns [lindex [$inst getLocation] 1]] $net]
        foreach iterm $loads {
            $iterm connect $output
        }
        incr added
        set net $output
    }
    set level 0
    while {[llength $loads] > $clock_fanout_limit} {
        set groups [load_groups $loads $clock_fanout_limit]
        set loads {}
        set index 0
        foreach group $groups {
            set x [expr {([tcl::mathfunc::max {*}[lmap i $group {iterm_x $i}]] + [tcl::mathfunc::min {*}[lmap i $group {iterm_x $i}]]) / 2}]
            set y [expr {([tcl::mathfunc::max {*}[lmap i $group {iterm_y $i}]] + [tcl::mathfunc::min {*}[lmap i $group {iterm_y $i}]]) / 2}]
            foreach iterm $group {
                $iterm disconnect
            }
            set name [string map {\\ {} [ _ ] _ . _} [$net getName]]_split${level}_$index
            set output [clock_driver $name $clock_split_buffer $x $y $net]
            foreach iterm $group {
                $iterm connect $output
            }
            lappend loads [[[net_driver $output] getInst] findITerm A]
            incr index
            incr added
        }
        incr level
    }
}
puts "clock nets: $added buffers added for the fanout limit and behind clock gates"

# Taps whose section holds no sink and no bank
dict for {tap net} $tap_nets {
    if {[llength [$net getITerms]] > 1} continue
    set driver [[net_driver $net] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    puts "clock trunk: $tap removed, no sinks"
}
detailed_placement

# ----------------------------------------------------------------------------
# Constraints on the built tree
# ----------------------------------------------------------------------------
# Port budgets count from the propagated clocks from here on.
set ::clock_tree_built 1
foreach file $sdc_files {
    read_constraints $file
}
check_timing_setup
estimate_parasitics -placement

report_clock_latency -digits 3 > [report_file cts_latency_before_repair.rpt]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_design

# Where the link clock is the data, through the ddr_out muxes to the pads,
# repair_timing crashes in its required-time search, so repair leaves those
# paths alone. They are judged with one corner loaded: with two, the
# forwarded clock's latency mixes the corners.
set_false_path -to [get_clocks lnk_tx_clk]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin

# The first hold pass stops on a few scan paths between far branches of the
# core tree (RSZ-0064); a second pass from the repaired state takes them.
repair_timing -hold -hold_margin $hold_margin
unset_path_exceptions -to [get_clocks lnk_tx_clk]

detailed_placement
optimize_mirroring
check_placement -verbose

global_connect

# The tree is held from here on. Repair in the global-route stage took the
# level added for the fanout limit out again (run r13: clock buffers with 14
# and 15 loads). A held cell would miss its supply connection, so this
# comes after the global connection. Clock gates stay free, because their
# enables are data pins that repair may have to buffer (RSZ-3006 in runs
# r14 and r15).
set held 0
foreach port {core_clk pcix_clk lnk_rx_clk} {
    foreach net [clock_nets_below [core_pin_net $port p2c]] {
        set driver [net_driver $net]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] isPad]} continue
        if {[string match sg13g2_*lgcp_* [[[$driver getInst] getMaster] getName]]} continue
        [$driver getInst] setDoNotTouch 1
        incr held
    }
}
puts "clock nets: $held drivers held"

check_supplies
save_stage

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement
report_slack_by_clock cts_timing.rpt "clock trees built, placement parasitics, 5% derates" {max min}
report_worst_paths cts_core_paths.rpt core_clk
report_clock_latency -digits 3 > [report_file cts_latency.rpt]
report_clock_skew -setup -digits 3 > [report_file cts_skew.rpt]
report_clock_skew -hold -digits 3 >> [report_file cts_skew.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [report_file cts_drv.rpt]
report_utilization cts_area.rpt
