# ============================================================================
# skew.tcl
# Clock skew ECO on the routed, sized database
# ============================================================================

# The clock trunk and the tree builder leave each domain's register arrivals
# spread by their tails: in run r27 at slow, core_clk from 2.568 ns (collar
# registers of the western banks, on their taps' register chains) to
# 3.103 ns (the 72 registers under u_tlp_tx's header gate), and lnk_rx_clk
# from 2.468 to 3.018 ns, against the specification's 0.5 ns. The tails are
# small subtrees at the ends of the distribution, so this stage trims them
# on the routed database, one subtree at a time, and routes only the nets
# it changes:
#
# - A late subtree gets a sg13g2_buf_16 at the top of the part that serves
#   only late registers, where a smaller buffer stands, such as a gate
#   driver: lnk_rx_clk_gates1 from sg13g2_buf_8 brought the receive FIFO's
#   latest storage registers 0.18 ns earlier on r28's routed extraction.
#   Failing that, it loses a series clock buffer, one that its driving
#   buffer feeds alone, such as the tree builder's root buffer behind a
#   clock gate's output buffer (0.12 ns on the header gate's registers in a
#   trial on r27's database, 0.07 ns once routed in r28, but only 0.01 ns
#   where that buffer fed eight leaves). Its loads move to the driving
#   buffer's net.
# - An early subtree gets a smaller buffer at the top of the part that
#   serves only it, the size that brings its earliest register closest to
#   the window from below (0.05 ns for sg13g2_buf_4 on a trunk register
#   chain in the same trial).
#
# Only subtrees whose loads are all counted registers of the domain are
# changed: the banks, the port-group registers, the link's output cells and
# the clock pads keep their designed offsets. Arrivals are measured as the
# own clock check measures them (late arrival at the slow corner less the
# clock's own at its pad), on the last sizing stage's extraction at
# sign-off's scale.

source flow/common.tcl
source flow/port_groups.tcl
set ::clock_tree_built 1
load_stage [list $timing_corner $hold_corner]
source flow/diode_names.tcl
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

set stage [file rootname [file tail $::env(FLOW_OUTPUT)]]
source flow/corner_spef.tcl
read_corner_spefs [file rootname $::env(FLOW_INPUT)].spef $stage
report_slack_by_clock ${stage}_timing_before.rpt "routed, extracted, before the skew ECO" {max min}

# The window that the stage aims at lies 0.1 ns inside the specification's
# 0.5 ns: nets that it joins keep only the parasitics of the driving
# buffer's old net until they are routed and extracted again, and the
# trial read the header gate's registers 0.12 ns earlier on such nets.
set skew_domains {core_clk lnk_rx_clk}
set skew_target  0.40
set skew_edits   24
set early_masters {sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set late_master  sg13g2_buf_16
# A bypass is made only where the subtree's earliest register stays this
# far above the domain's earliest after it, more than any saving seen.
set bypass_room  0.20
# Hold is repaired after the edits only where they leave less than this.
set skew_hold_floor 0.05
# An edit is kept only if the worst setup slack of the captured clocks stays
# at or above the size stage's fill margin (0.35 ns, specification, fill and
# its load), or, where it stood below before the edit, gets no worse. In
# run r29, without this rule, the edits took core setup from +0.390 to
# +0.217 ns on the stage's view (u_seq_table.grant[0] to
# u_tlp_tx.header_word[9], whose registers two edits brought earlier).
set skew_setup_floor 0.35

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock structure
# ----------------------------------------------------------------------------
proc is_clock_cell {master} {
    return [expr {[is_buffer $master] || [is_inverter $master] || [string match sg13g2_*lgcp_* $master]}]
}

proc clock_input {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return NULL
}

proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Every load below a clock cell's output, through clock cells, as
# "instance/pin" names in the database's form
proc loads_below {inst} {
    set out [clock_output $inst]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        return {}
    }
    set loads {}
    foreach iterm [[$out getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set cell [$iterm getInst]
        if {[is_clock_cell [[$cell getMaster] getName]] && [$iterm getMTerm] eq [[clock_input $cell] getMTerm]} {
            set loads [concat $loads [loads_below $cell]]
        } else {
            lappend loads "[$cell getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $loads
}

# The clock cells above a register, nearest first
proc cells_above {name} {
    global block
    set inst [$block findInst [lindex [split $name /] 0]]
    set cells {}
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} break
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set cell [$driver getInst]
        if {![is_clock_cell [[$cell getMaster] getName]]} break
        lappend cells $cell
        set iterm [clock_input $cell]
    }
    return $cells
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Late arrival of the rising clock at a pin at the timing corner, less the
# same edge's arrival at the clock's pad, with the clock's name
proc clock_arrival {pin_name} {
    global timing_corner
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "skew: no timing pin $pin_name"
    }
    set vertex [lindex [sta::Pin_vertices $pin] 0]
    set paths [sta::Vertex_path_iterator $vertex rise max]
    set best {}
    while {[sta::VertexPathIterator_has_next $paths]} {
        set path [sta::VertexPathIterator_next $paths]
        if {![regexp {^\d+ (\S+) \S+ (\S+) [v^] \(clock} [$path tag] -> corner clock]} continue
        if {$corner ne $timing_corner} continue
        set value [expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}]
        if {![llength $best] || $value > [lindex $best 0]} {
            set best [list $value $clock]
        }
    }
    return $best
}

# Counted registers of each domain: every register clock pin but the banks'
# and the port groups'
set excluded {}
foreach {group ports} $port_groups {
    foreach name [port_registers $ports] {
        dict set excluded $name 1
    }
}
# Registers that launch data to an output pad through one cell, such as the
# link's transmit registers into their ddr_out multiplexers, set the
# transmit window against the forwarded clock: their subtrees are left as
# they are too.
proc drives_pad {inst} {
    set q [$inst findITerm Q]
    if {$q eq "NULL" || [$q getNet] eq "NULL"} {
        return 0
    }
    foreach sink [sink_pins [$q getNet]] {
        set cell [$sink getInst]
        if {[[$cell getMaster] isPad]} {
            return 1
        }
        foreach iterm [$cell getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [sink_pins [$iterm getNet]] {
                if {[[[$load getInst] getMaster] isPad]} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Pins are named in the database's form ("instance/pin", with its escapes),
# which sta::find_pin reads. A domain's arrivals count every register but
# the banks and the port groups' registers, as the own check counts them;
# a subtree is changed only when all its loads are counted and none drives
# a pad.
set counted {}
set editable {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set name "[$inst getName]/[lindex [split [get_full_name $pin] /] end]"
    if {[string match */A_CLK $name] || [dict exists $excluded [plain_name $name]]} continue
    set result [clock_arrival $name]
    if {![llength $result] || [lindex $result 1] ni $skew_domains} continue
    dict set counted [lindex $result 1] $name 1
    if {![drives_pad $inst]} {
        dict set editable $name 1
    }
}
foreach domain $skew_domains {
    if {![dict exists $counted $domain]} {
        error "skew: no register of $domain found"
    }
    puts "skew: [dict size [dict get $counted $domain]] registers of $domain counted"
}
puts "skew: [dict size $editable] registers in subtrees that may change"

proc domain_arrivals {domain} {
    global counted
    set values {}
    foreach pin [dict keys [dict get $counted $domain]] {
        lappend values [list $pin [lindex [clock_arrival $pin] 0]]
    }
    return [lsort -real -index 1 $values]
}

# Earliest and latest arrival of the loads below a clock cell, or {} when a
# load is not a counted register of the domain
proc subtree_span {inst domain} {
    global counted
    global editable
    set loads [loads_below $inst]
    foreach load $loads {
        if {![dict exists $counted $domain $load] || ![dict exists $editable $load]} {
            return {}
        }
    }
    set low {}
    set high {}
    foreach load $loads {
        set value [lindex [clock_arrival $load] 0]
        if {$low eq {} || $value < $low} { set low $value }
        if {$high eq {} || $value > $high} { set high $value }
    }
    return [list $low $high]
}

proc span_text {values} {
    set low [lindex $values 0 1]
    set high [lindex $values end 1]
    return [format "%.3f to %.3f ns, skew %.3f ns, %d registers" $low $high [expr {$high - $low}] [llength $values]]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# Runs a script with the instances' dont_touch flags cleared, and restores
# them after it
proc with_touch {insts script} {
    set flags {}
    foreach inst $insts {
        lappend flags [$inst isDoNotTouch]
        $inst setDoNotTouch 0
    }
    uplevel 1 $script
    foreach inst $insts flag $flags {
        $inst setDoNotTouch $flag
    }
}

# A series buffer: a buffer whose input net it alone loads, driven by a
# buffer. Its loads move to the driving buffer's net.
proc is_series_buffer {inst} {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
        return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { incr sinks }
    }
    set driver [net_driver $net]
    return [expr {$sinks == 1 && $driver ne "NULL" && [is_buffer [[[$driver getInst] getMaster] getName]]}]
}

# A bypass is made in two steps so that the setup rule can undo it: the
# loads move to the driving buffer's net first, and the buffer and its net
# are removed only once the edit is kept.
set joined_nets {}
proc move_loads {from to} {
    set loads {}
    set cells {}
    foreach iterm [$from getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
            lappend cells [$iterm getInst]
        }
    }
    with_touch $cells {
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $to
        }
    }
    # Timing is found again in full: on this build, with only the timing
    # graph's own update, the moved loads read the clock at their new net
    # as if it arrived at 0 ns.
    sta::find_timing 1
}

proc bypass_try {inst} {
    set in  [[$inst findITerm A] getNet]
    set out [[$inst findITerm X] getNet]
    $in setDoNotTouch 0
    $out setDoNotTouch 0
    $inst setDoNotTouch 0
    # The moved loads are returned, so that the move can be undone.
    set moved {}
    foreach iterm [$out getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend moved $iterm
        }
    }
    move_loads $out $in
    return $moved
}

proc bypass_undo {inst moved} {
    set out [[$inst findITerm X] getNet]
    set cells {}
    foreach iterm $moved {
        lappend cells [$iterm getInst]
    }
    with_touch $cells {
        foreach iterm $moved {
            $iterm disconnect
            $iterm connect $out
        }
    }
    sta::find_timing 1
}

proc bypass_commit {inst} {
    global joined_nets
    set in  [[$inst findITerm A] getNet]
    set out [[$inst findITerm X] getNet]
    [$inst findITerm A] disconnect
    [$inst findITerm X] disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    lappend joined_nets $in
    sta::find_timing 1
}

# Worst setup slack of the captured clocks; the forwarded link clock's
# window is judged apart and stays false for the stage.
proc setup_worst {} {
    return [worst_slack -max]
}

set setup_last {}
proc setup_worst_last {} {
    global setup_last
    return $setup_last
}

proc setup_kept {before} {
    global skew_setup_floor
    global setup_last
    set after [setup_worst]
    set setup_last $after
    return [expr {$after >= min($skew_setup_floor, $before) - 0.001}]
}

proc resize {inst master} {
    with_touch [list $inst] {
        replace_cell [$inst getName] $master
    }
    sta::find_timing 1
}

# ----------------------------------------------------------------------------
# Trimming
# ----------------------------------------------------------------------------
set report [open [report_file ${stage}_clock.rpt] w]
proc note {text} {
    global report
    puts $report $text
    flush $report
    puts "skew: $text"
}
note "Skew ECO at $timing_corner, window $skew_target ns"
set edits 0
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# The forwarded link clock's window is judged apart, as in the ECO stage.
set_false_path -to [get_clocks lnk_tx_clk]
note [format "worst setup before the edits: %.3f ns, floor %.2f ns" [setup_worst] $skew_setup_floor]
# Each round works both ends of the domain, the latest register's subtree
# and then the earliest's. A late tail of small gated subtrees gives a few
# picoseconds an edit, while a few early registers under one root can gain
# a tenth of a nanosecond.
set over {}
foreach domain $skew_domains {
    set values [domain_arrivals $domain]
    note "$domain before: [span_text $values]"
    set stuck {}
    set upsized {}
    set ending "count of $skew_edits rounds reached"
    for {set round 0} {$round < $skew_edits} {incr round} {
        set low  [lindex $values 0 1]
        set high [lindex $values end 1]
        if {$high - $low <= $skew_target} {
            set ending "window reached"
            break
        }

        # Late end: the largest buffer at the top of the part that serves
        # only late registers, if that buffer is smaller; failing that, a
        # series buffer less.
        set late_done 0
        set late [lindex $values end 0]
        if {$late ni $stuck} {
            set top {}
            foreach cell [cells_above $late] {
                if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} continue
                set span [subtree_span $cell $domain]
                if {![llength $span] || [lindex $span 0] - $bypass_room < $low} break
                set top [list $cell $span]
            }
            if {[llength $top]} {
                lassign $top cell span
                set original [[$cell getMaster] getName]
                if {$original ne $late_master && [$cell getName] ni $upsized} {
                    lappend upsized [$cell getName]
                    set setup_before [setup_worst]
                    resize $cell $late_master
                    set trial [domain_arrivals $domain]
                    set gain [expr {[lindex $trial end 1] < $high - 0.005 && [lindex $trial 0 1] >= $low - 0.001}]
                    set kept [expr {$gain && [setup_kept $setup_before]}]
                    if {$kept} {
                        set values $trial
                        note [format "  resize %s %s to %s (%s, registers %.3f to %.3f ns before): domain now %s" \
                            [$cell getName] $original $late_master [plain_name $late] {*}$span [span_text $values]]
                        set late_done 1
                    } else {
                        resize $cell $original
                        if {$gain} {
                            note [format "  resize %s to %s not kept (setup %.3f ns after it)" \
                                [$cell getName] $late_master [setup_worst_last]]
                        }
                    }
                }
            }
        }
        if {!$late_done && $late ni $stuck} {
            foreach cell [cells_above $late] {
                if {![is_series_buffer $cell]} continue
                set span [subtree_span $cell $domain]
                if {![llength $span] || [lindex $span 0] - $bypass_room < $low} continue
                set name [$cell getName]
                set setup_before [setup_worst]
                set moved [bypass_try $cell]
                if {![setup_kept $setup_before]} {
                    note [format "  bypass %s not kept (setup %.3f ns after it)" $name [setup_worst_last]]
                    bypass_undo $cell $moved
                    continue
                }
                bypass_commit $cell
                set values [domain_arrivals $domain]
                note [format "  bypass %s (%s, registers %.3f to %.3f ns): domain now %s" \
                    $name [plain_name $late] {*}$span [span_text $values]]
                set late_done 1
                break
            }
            if {!$late_done} {
                lappend stuck $late
            }
        }
        if {$late_done} {
            incr edits
            set low  [lindex $values 0 1]
            set high [lindex $values end 1]
            if {$high - $low <= $skew_target} {
                set ending "window reached"
                break
            }
        }

        # Early end: a smaller buffer at the top of the part that serves
        # only the earliest register's subtree.
        set early_done 0
        set early [lindex $values 0 0]
        if {$early ni $stuck} {
            set top {}
            foreach cell [cells_above $early] {
                if {![string match sg13g2_buf_* [[$cell getMaster] getName]]} continue
                set span [subtree_span $cell $domain]
                if {![llength $span]} break
                set top [list $cell $span]
            }
            if {[llength $top]} {
                lassign $top cell span
                set original [[$cell getMaster] getName]
                set goal [expr {$high - $skew_target}]
                set best {}
                set setup_before [setup_worst]
                foreach master $early_masters {
                    if {$master eq $original} continue
                    if {[lsearch $early_masters $master] < [lsearch $early_masters $original]} continue
                    resize $cell $master
                    set trial [subtree_span $cell $domain]
                    if {[lindex $trial 1] > $high || ![setup_kept $setup_before]} continue
                    set best [list $master $trial]
                    if {[lindex $trial 0] >= $goal} break
                }
                if {[llength $best] && [lindex $best 1 0] > [lindex $span 0] + 0.005} {
                    resize $cell [lindex $best 0]
                    set values [domain_arrivals $domain]
                    note [format "  resize %s %s to %s (%s, registers %.3f to %.3f ns before): domain now %s" \
                        [$cell getName] $original [lindex $best 0] [plain_name $early] {*}$span [span_text $values]]
                    set early_done 1
                } else {
                    resize $cell $original
                }
            }
            if {!$early_done} {
                lappend stuck $early
            }
        }
        if {$early_done} {
            incr edits
        }
        if {!$late_done && !$early_done && $late in $stuck && $early in $stuck} {
            set ending "no subtree at either end can be changed"
            break
        }
    }
    note "$domain after:  [span_text $values] ($ending)"
    set skew [expr {[lindex $values end 1] - [lindex $values 0 1]}]
    if {$skew > $skew_target} {
        lappend over [format "%s %.3f ns" $domain $skew]
    }
}
puts "skew: $edits clock edits"

# A domain left over the window stops the flow, since sign-off's extraction
# can put the latest registers some 0.04 ns later than this stage does.
if {[llength $over]} {
    note "over the $skew_target ns window: [join $over {, }]"
    close $report
    error "skew: [join $over {, }] over the stage's $skew_target ns window"
}

# ----------------------------------------------------------------------------
# Forwarded clock delay
# ----------------------------------------------------------------------------
# Clock and data of the link transmitter are matched cell for cell, but the
# 30 mA pad into 10 pF rises 0.67 ns slower than it falls at slow (4.422 ns
# against 3.752 ns in r30), so the data sat at the late end of the window:
# setup -0.084 ns and hold +0.634 ns at slow on sign-off's extraction. One
# delay cell ahead of the clock's pad driver moves the forwarded clock
# later. It goes ahead of the driver, not of the pad: driving the pad's wire
# itself, it took the clock 1.4 ns later at slow in run r31's first pass.
set tx_clock_delay_cell sg13g2_dlygate4sd1_1
if {[$block findInst lnk_tx_clock_delay] ne "NULL"} {
    error "skew: lnk_tx_clock_delay is already in the database"
}
set tx_clock_pin [[$block findInst pad_lnk_tx_clk] findITerm c2p]
set tx_clock_driver [[net_driver [$tx_clock_pin getNet]] getInst]
set tx_clock_net [[$tx_clock_driver findITerm A] getNet]
lassign [$tx_clock_driver getLocation] x y
set tx_clock_flags [list [$tx_clock_net isDoNotTouch] [$tx_clock_driver isDoNotTouch]]
$tx_clock_net setDoNotTouch 0
$tx_clock_driver setDoNotTouch 0
insert_buffer -buffer_cell $tx_clock_delay_cell -load_pins [get_pins [$tx_clock_driver getName]/A] \
    -location [list [microns $x] [expr {[microns $y] - 4}]] \
    -buffer_name lnk_tx_clock_delay -net_name lnk_tx_clock_delay_net
$tx_clock_net setDoNotTouch [lindex $tx_clock_flags 0]
$tx_clock_driver setDoNotTouch [lindex $tx_clock_flags 1]
note "$tx_clock_delay_cell lnk_tx_clock_delay ahead of [$tx_clock_driver getName], which drives pad_lnk_tx_clk"

# ----------------------------------------------------------------------------
# Timing after the edits
# ----------------------------------------------------------------------------
# Registers that now capture earlier or launch later can lose hold; those
# left under the floor are repaired, as the ECO stage repairs them.
note [format "worst setup after the edits: %.3f ns" [setup_worst]]
unset_path_exceptions -to [get_clocks lnk_tx_clk]
report_slack_by_clock ${stage}_timing_after.rpt "after the skew edits, on the extraction from before them" {max min}
set_false_path -to [get_clocks lnk_tx_clk]
set hold_worst [worst_slack -min]
note [format "worst hold after the edits: %.3f ns" $hold_worst]
if {$hold_worst < $skew_hold_floor} {
    repair_timing -hold -hold_margin $skew_hold_floor
    note [format "worst hold after repair: %.3f ns" [worst_slack -min]]
}
unset_path_exceptions -to [get_clocks lnk_tx_clk]
close $report

# ----------------------------------------------------------------------------
# Legalization and routing of the changes
# ----------------------------------------------------------------------------
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists before($name)] || [lindex $before($name) 1] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The joined nets gained loads without any of their cells changing, so
# their wires are taken up here; eco_route.tcl takes up the rest.
foreach net $joined_nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set eco_stage $stage
source flow/eco_route.tcl

report_utilization ${stage}_area.rpt
