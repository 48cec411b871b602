# ============================================================================
# port_hold.tcl
# Delay cells ahead of output pads whose hold repair_timing leaves
# ============================================================================

# repair_timing puts no buffer ahead of a port: in run r24 it left the
# output hold of pcix_par at -0.025 ns (RSZ-0064), and sign-off read -0.020 ns
# at fast. Each output whose hold stays under the margin gets a delay cell at
# its pad's input pin, one a round, while its setup keeps twice the setup
# margin. Sourced by eco.tcl, which sets eco_hold_margin, eco_setup_margin
# and dbu. A timing path is read out whole before the next query, since a
# later query or edit frees it.
set port_hold_cell sg13g2_dlygate4sd1_1
set port_hold_cells 0

proc port_hold_misses {margin} {
    set block [ord::get_db_block]
    set misses {}
    foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000 -endpoint_path_count 1] {
        set port [get_full_name [get_property $path endpoint]]
        if {[$block findBTerm $port] eq "NULL"} continue
        set pad_pin ""
        foreach point [get_property $path points] {
            set name [string map {\\ {}} [get_full_name [get_property $point pin]]]
            set inst [$block findInst [file dirname $name]]
            if {[string first / $name] < 0 || $inst eq "NULL"} continue
            if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} continue
            if {[[$inst findITerm [file tail $name]] getIoType] eq "INPUT"} {
                set pad_pin $name
            }
        }
        lappend misses [list $port [get_property $path slack] $pad_pin]
    }
    return $misses
}

foreach round {1 2 3} {
    set inserted 0
    foreach miss [port_hold_misses $eco_hold_margin] {
        lassign $miss port slack pad_pin
        if {$pad_pin eq ""} {
            puts [format "port hold: %s %.3f ns has no pad input on its path" $port $slack]
            continue
        }
        set escaped [string map {[ \\[ ] \\]} $port]
        set setup [get_property [lindex [find_timing_paths -to [get_ports $escaped] -path_delay max] 0] slack]
        if {$setup < 2 * $eco_setup_margin} {
            puts [format "port hold: %s left at %.3f ns, setup %.3f ns" $port $slack $setup]
            continue
        }
        # The cell goes beside the pad net's driver, inside the core
        set iterm [[[ord::get_db_block] findInst [file dirname $pad_pin]] findITerm [file tail $pad_pin]]
        set driver NULL
        foreach other [[$iterm getNet] getITerms] {
            if {[$other getIoType] eq "OUTPUT"} {
                set driver [$other getInst]
            }
        }
        if {$driver eq "NULL"} {
            puts "port hold: $port has no driver ahead of its pad"
            continue
        }
        lassign [$driver getLocation] x y
        puts [format "port hold: %s %.3f ns, setup %.3f ns, %s ahead of %s" $port $slack $setup $port_hold_cell $pad_pin]
        insert_buffer -buffer_cell $port_hold_cell -load_pins [get_pins [string map {[ \\[ ] \\]} $pad_pin]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_port_hold_$port_hold_cells -net_name eco_port_hold_${port_hold_cells}_net
        incr port_hold_cells
        incr inserted
    }
    if {!$inserted} break
}
puts "ECO: $port_hold_cells delay cells at output pads for hold"
