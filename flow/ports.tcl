# ============================================================================
# ports.tcl
# Delay cells for output hold left by the earlier stages
# ============================================================================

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

# The forwarded link clock's window is judged apart, as in the ECO stage.
set_false_path -to [get_clocks lnk_tx_clk]
report_slack_by_clock ${stage}_timing_before.rpt "routed, extracted, before the port ECO" {max min}

set block [ord::get_db_block]
set port_cell         sg13g2_dlygate4sd1_1
set port_hold_margin  0.05
set port_setup_margin 0.50

# ----------------------------------------------------------------------------
# Misses
# ----------------------------------------------------------------------------
# The ECO stage's port_hold.tcl finds a path's pad by its instance name, which
# fails for the pads of bus bits: in run r33 it left pcix_cbe_n[3] at
# -0.040 ns, and after the sizing and skew stages sign-off read -0.087 ns at
# fast. Here the pad's input pin is taken from the path's own pins. Each
# output still under the margin gets a delay cell at that pin, one a round,
# while its setup keeps the setup margin.
proc output_hold_misses {margin} {
    set block [ord::get_db_block]
    set misses {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
        set port [get_property $path endpoint]
        if {[$block findBTerm [get_full_name $port]] eq "NULL"} continue
        set pad_pin {}
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[string first / [get_full_name $pin]] < 0} continue
            set iterm [sta::sta_to_db_pin $pin]
            if {![string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} continue
            if {[$iterm getIoType] eq "INPUT"} {
                set pad_pin [list [get_full_name $pin] $iterm]
            }
        }
        lappend misses [list [get_full_name $port] [get_property $path slack] $pad_pin $port]
    }
    return $misses
}

set misses [output_hold_misses $port_hold_margin]
foreach miss $misses {
    puts [format "ports: %s hold %.3f ns" {*}[lrange $miss 0 1]]
}

# ----------------------------------------------------------------------------
# Slow clock pins
# ----------------------------------------------------------------------------
# The tree builder can hang a register on a trunk net far from its driver. In
# run r33 one synchronizer's clock pin read 212 ps at typical, against the
# specification's 150 ps, and 260 ps at the slow corner, where the next worst
# register read 176 ps (about 143 ps at typical). A register whose clock pin
# is over the limit below at slow gets its own buffer beside it. The port
# groups' registers are clocked as groups and left as they are.
set clock_slew_limit  0.18
set clock_buffer_cell sg13g2_buf_4
set grouped {}
foreach {group ports} $port_groups {
    foreach name [port_registers $ports] {
        dict set grouped $name 1
    }
}
set slow_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[dict exists $grouped [plain_name [get_full_name $pin]]]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $clock_slew_limit} {
        lappend slow_clock_pins [list [get_full_name $pin] $slew]
        puts [format "ports: clock pin %s slew %.3f ns at %s" [get_full_name $pin] $slew $timing_corner]
    }
}

if {![llength $misses] && ![llength $slow_clock_pins]} {
    puts "ports: no output under the hold margin of $port_hold_margin ns, no clock pin over $clock_slew_limit ns"
    save_stage
    exit
}

# ----------------------------------------------------------------------------
# Delay cells
# ----------------------------------------------------------------------------
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

set inserted_total 0
foreach round {1 2 3} {
    set inserted 0
    foreach miss [output_hold_misses $port_hold_margin] {
        lassign $miss port slack pad_pin port_pin
        if {![llength $pad_pin]} {
            puts [format "ports: %s %.3f ns has no pad input on its path" $port $slack]
            continue
        }
        set setup [get_property [lindex [find_timing_paths -to $port_pin -path_delay max] 0] slack]
        if {$setup < $port_setup_margin} {
            puts [format "ports: %s left at %.3f ns, setup %.3f ns" $port $slack $setup]
            continue
        }
        lassign $pad_pin pad_name pad_iterm
        set driver [net_driver [$pad_iterm getNet]]
        if {$driver eq "NULL"} {
            puts "ports: $port has no driver ahead of its pad"
            continue
        }
        lassign [[$driver getInst] getLocation] x y
        puts [format "ports: %s %.3f ns, setup %.3f ns, %s ahead of %s" $port $slack $setup $port_cell $pad_name]
        insert_buffer -buffer_cell $port_cell -load_pins [get_pins [string map {[ \\[ ] \\]} [string map {\\ {}} $pad_name]]] \
            -location [list [microns $x] [microns $y]] \
            -buffer_name port_hold_$inserted_total -net_name port_hold_${inserted_total}_net
        incr inserted
        incr inserted_total
    }
    if {!$inserted} break
}
puts "ports: $inserted_total delay cells at output pads"

set clock_buffers 0
foreach item $slow_clock_pins {
    set name [string map {\\ {}} [lindex $item 0]]
    set inst [$block findInst [file dirname $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
    }
    lassign [$inst getLocation] x y
    set net [[$inst findITerm [file tail $name]] getNet]
    set net_flag [$net isDoNotTouch]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell $clock_buffer_cell -load_pins [get_pins [string map {[ \\[ ] \\]} $name]] \
        -location [list [microns $x] [microns $y]] \
        -buffer_name port_clock_$clock_buffers -net_name port_clock_${clock_buffers}_net
    $net setDoNotTouch $net_flag
    puts "ports: $clock_buffer_cell port_clock_$clock_buffers ahead of $name"
    incr clock_buffers
}
report_slack_by_clock ${stage}_timing_after.rpt "after the port ECO, on the extraction from before it" {max min}

# Only the new cells move in legalization.
set locked {}
foreach inst [$block getInsts] {
    if {![info exists before([$inst getName])] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set eco_stage $stage
source flow/eco_route.tcl
