# ============================================================================
# clock_trunk.tcl
# Core clock trunk, link clock drivers and bank taps
# ============================================================================

# Sourced by cts.tcl ahead of the tree builder. The core clock runs from its
# pad at the east end along channel 2 to the spine, and from there as an
# H-tree of four levels to eight taps in each channel. The tree builder only
# makes the local trees under the taps. The link's port registers and the
# transmit muxes get drivers of their own at the pads.

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_x1 [microns [$core xMax]]

# A driver placed at x, y (um) whose input joins net, with a new output net
proc clock_driver {name master_name x y net} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $master_name]
    set inst   [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} {
            [$inst findITerm [$mterm getName]] connect $net
        } else {
            [$inst findITerm [$mterm getName]] connect $output
        }
    }
    return $output
}

# The free site nearest the core edge under a north pad: at the core's top
# edge over a gap of Row N, else just below Row N's banks
proc pad_site_y {x} {
    upvar #0 row_bottom row_bottom core core
    foreach inst [dict values [find_banks]] {
        set box [$inst getBBox]
        if {$x > [microns [$box xMin]] - 5 && $x < [microns [$box xMax]] + 5 && [microns [$box yMax]] >= [microns [$core yMax]]} {
            return [expr {[dict get $row_bottom N] - 5}]
        }
    }
    return [expr {[microns [$core yMax]] - 5}]
}


# ----------------------------------------------------------------------------
# Rows and channels
# ----------------------------------------------------------------------------
set row_bottom {}
set row_top    {}
dict for {bank inst} [find_banks] {
    set row [dict get $bank_plan $bank row]
    dict set row_bottom $row [microns [[$inst getBBox] yMin]]
    dict set row_top    $row [microns [[$inst getBBox] yMax]]
}
set channel_y [dict create \
    1 [expr {([dict get $row_top S] + [dict get $row_bottom M]) / 2}] \
    2 [expr {([dict get $row_top M] + [dict get $row_bottom N]) / 2}]]
set row_m_y [expr {([dict get $row_bottom M] + [dict get $row_top M]) / 2}]

# ----------------------------------------------------------------------------
# Core clock: feed from the pad to the spine
# ----------------------------------------------------------------------------
set core_clock_net [core_pin_net core_clk p2c]
set sinks {}
foreach iterm [$core_clock_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    lappend sinks $iterm
}
foreach iterm $sinks {
    $iterm disconnect
}

set tree_x   [expr {($core_x0 + $core_x1) / 2}]
set feed_y   [expr {[dict get $row_top M] + 10.0}]
set feed_net $core_clock_net
set feed_x   [expr {$core_x1 - $clock_feed_step / 2}]
set index    0
while {$feed_x > $tree_x + $clock_feed_step / 2} {
    set feed_net [clock_driver core_clk_feed_$index $clock_trunk_buffer $feed_x $feed_y $feed_net]
    set feed_x [expr {$feed_x - $clock_feed_step}]
    incr index
}
set centre_net [clock_driver core_clk_centre $clock_trunk_buffer $tree_x $row_m_y $feed_net]

# ----------------------------------------------------------------------------
# Core clock: H-tree to eight taps in each channel
# ----------------------------------------------------------------------------
# Levels at a quarter, an eighth and a sixteenth of the core's width from the
# centre, so that the taps split each channel into eight equal sections. The
# first branch of each channel is repeated half way.
set span      [expr {$core_x1 - $core_x0}]
set tap_nets  {}
set tap_x     {}
foreach channel {1 2} {
    set y [dict get $channel_y $channel]
    set channel_net [clock_driver core_clk_ch${channel} $clock_trunk_buffer $tree_x $y $centre_net]
    foreach side1 {0 1} {
        set sign1 [expr {$side1 ? 1 : -1}]
        set x_mid [expr {$tree_x + $sign1 * $span / 8}]
        set x1    [expr {$tree_x + $sign1 * $span / 4}]
        set name1 core_clk_ch${channel}_$side1
        set mid_net [clock_driver ${name1}_mid $clock_trunk_buffer $x_mid $y $channel_net]
        set net1    [clock_driver $name1 $clock_trunk_buffer $x1 $y $mid_net]
        foreach side2 {0 1} {
            set sign2 [expr {$side2 ? 1 : -1}]
            set x2    [expr {$x1 + $sign2 * $span / 8}]
            set name2 ${name1}$side2
            set net2  [clock_driver $name2 $clock_trunk_buffer $x2 $y $net1]
            foreach side3 {0 1} {
                set sign3 [expr {$side3 ? 1 : -1}]
                set x3    [expr {$x2 + $sign3 * $span / 16}]
                set name3 core_clk_tap_${channel}_[expr {int(($x3 - $core_x0) * 8 / $span)}]
                dict set tap_nets $name3 [clock_driver $name3 $clock_trunk_buffer $x3 $y $net2]
            }
        }
    }
}

# A sink goes to the tap of its channel section. Sinks in Row M's gaps and
# spine go to the nearer channel.
proc tap_name {x y} {
    upvar #0 row_m_y row_m_y core_x0 core_x0 span span row_bottom row_bottom row_top row_top
    set channel [expr {$y < $row_m_y ? 1 : 2}]
    set section [expr {int(($x - $core_x0) * 8 / $span)}]
    set section [expr {max(0, min(7, $section))}]
    return core_clk_tap_${channel}_$section
}

# Under each tap, the registers hang on a root of buffers for the tree
# builder, and the clock gates on drivers of their own in groups of eight
# sorted from west to east. The root's buffers after the first stand for the
# gate driver and the gate, so that ungated and gated registers sit at about
# one depth.
set tap_registers {}
set tap_gates     {}
foreach iterm $sinks {
    set tap [tap_name [iterm_x $iterm] [iterm_y $iterm]]
    if {[string match sg13g2_*lgcp_* [[[$iterm getInst] getMaster] getName]]} {
        dict lappend tap_gates $tap [list [iterm_x $iterm] [iterm_y $iterm] $iterm]
    } else {
        dict lappend tap_registers $tap $iterm
    }
}

set register_roots {}
set gate_groups    {}
dict for {tap net} $tap_nets {
    set tap_inst [[net_driver $net] getInst]
    set x [microns [lindex [$tap_inst getLocation] 0]]
    set y [microns [lindex [$tap_inst getLocation] 1]]
    if {[dict exists $tap_registers $tap]} {
        set root  $net
        set index 0
        foreach master $clock_register_root {
            set root [clock_driver ${tap}_regs$index $master $x $y $root]
            incr index
        }
        foreach iterm [dict get $tap_registers $tap] {
            $iterm connect $root
        }
        lappend register_roots $root
    }
    if {![dict exists $tap_gates $tap]} continue
    set gates [lsort -real -index 0 [dict get $tap_gates $tap]]
    set index 0
    for {set first 0} {$first < [llength $gates]} {incr first $clock_gate_group} {
        set group [lrange $gates $first [expr {$first + $clock_gate_group - 1}]]
        set gx 0.0
        set gy 0.0
        foreach entry $group {
            set gx [expr {$gx + [lindex $entry 0] / [llength $group]}]
            set gy [expr {$gy + [lindex $entry 1] / [llength $group]}]
        }
        set group_net [clock_driver ${tap}_gates$index $clock_gate_driver $gx $gy $net]
        foreach entry $group {
            [lindex $entry 2] connect $group_net
        }
        lappend gate_groups $group_net
        incr index
    }
}

# Bank clock pins join a driver at their pin edge, fed from the tap in front
# of their channel, once the local trees are built. They are clocked ahead
# of the registers by the local tree's delay, which the read path takes as
# its margin.
set bank_taps {}
dict for {bank inst} [find_banks] {
    set pins  [dict get $bank_plan $bank pins]
    set row   [dict get $bank_plan $bank row]
    set y     [expr {$pins eq "north" ? [dict get $row_top $row] + 1 : [dict get $row_bottom $row] - 1}]
    set box   [[$inst findITerm [lindex $bank_clock_pins 0]] getBBox]
    set x     [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set tap   [tap_name $x $y]
    set y     [expr {$pins eq "north" ? $y + 5 : $y - 5}]
    dict set bank_taps $bank [clock_driver core_clk_bank_$bank $clock_bank_driver $x $y [dict get $tap_nets $tap]]
}

# ----------------------------------------------------------------------------
# Link receive port registers
# ----------------------------------------------------------------------------
# The registers that take the receive pads' data sit at their pads, clocked
# from the receive clock pad through a common delay cell, then by one buffer
# for the rising edge and one inverter for the falling edge, so that both
# edges reach them at one depth.
set link_clock_net [core_pin_net lnk_rx_clk p2c]
set link_clock_pad [find_pad lnk_rx_clk]
set pad_box [[$link_clock_pad findITerm p2c] getBBox]
set pad_x   [microns [expr {([$pad_box xMin] + [$pad_box xMax]) / 2}]]
set pad_y   [pad_site_y $pad_x]

# The tree builder takes every cell on its root net as a sink, so the rest
# of the link domain hangs on a buffer of its own at the pad.
set link_loads {}
foreach iterm [$link_clock_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
        lappend link_loads $iterm
    }
}
foreach iterm $link_loads {
    $iterm disconnect
}
# The receive pad passes a falling edge about 0.75 ns later than a rising
# one at slow. In run r19 the domain's rising-edge registers without a gate
# were clocked 1.643 ns after the pad, its gated ones about 0.35 ns later,
# and its falling-edge registers, behind inverters at the leaves of the same
# tree, up to 3.087 ns. The falling-edge loads (the inverters) now hang on a
# root buffer of their own, and the rising-edge loads behind one of the
# delay cells that the rising port registers use. Below that, the rising
# registers are built as under a core tap: ungated ones in groups no wider
# than clock_gate_span, each on a root of buffers at its centre (a single
# root left a leaf buffer with sinks 900 um apart), and gates on drivers of
# their own in groups of eight, so that both sit at one depth. The drivers
# stand at the centre of the domain's registers, where the legalizer had
# put r19's root buffer.
set link_x [expr {[mean [lmap i $link_loads {iterm_x $i}]]}]
set link_y [expr {[mean [lmap i $link_loads {iterm_y $i}]]}]
set link_tree_net [clock_driver lnk_rx_clk_tree $link_tree_buffer $link_x $link_y $link_clock_net]
set link_rise_net $link_clock_net
set index 0
foreach master [lrange $link_rise_delay 0 0] {
    set link_rise_net [clock_driver lnk_rx_clk_delay_$index $master $link_x $link_y $link_rise_net]
    incr index
}
set link_rise_net [clock_driver lnk_rx_clk_rise $link_tree_buffer $link_x $link_y $link_rise_net]
set link_gates {}
set link_registers {}
foreach iterm $link_loads {
    set name [[[$iterm getInst] getMaster] getName]
    if {[is_inverter $name]} {
        $iterm connect $link_tree_net
    } elseif {[string match sg13g2_*lgcp_* $name]} {
        lappend link_gates [list [iterm_x $iterm] [iterm_y $iterm] $iterm]
    } else {
        lappend link_registers $iterm
    }
}
set link_register_nets {}
foreach group [gate_groups $link_registers $clock_gate_span] {
    set x [mean [lmap i $group {iterm_x $i}]]
    set y [mean [lmap i $group {iterm_y $i}]]
    set net $link_rise_net
    set index 0
    foreach master $clock_register_root {
        set net [clock_driver lnk_rx_clk_regs[llength $link_register_nets]_$index $master $x $y $net]
        incr index
    }
    foreach iterm $group {
        $iterm connect $net
    }
    lappend link_register_nets $net
}
set link_gate_groups {}
set link_gates [lsort -real -index 0 $link_gates]
for {set first 0} {$first < [llength $link_gates]} {incr first $clock_gate_group} {
    set group [lrange $link_gates $first [expr {$first + $clock_gate_group - 1}]]
    set gx [expr {[mean [lmap entry $group {lindex $entry 0}]]}]
    set gy [expr {[mean [lmap entry $group {lindex $entry 1}]]}]
    set group_net [clock_driver lnk_rx_clk_gates[llength $link_gate_groups] $clock_gate_driver $gx $gy $link_rise_net]
    foreach entry $group {
        [lindex $entry 2] connect $group_net
    }
    lappend link_gate_groups $group_net
}
set rise_ports {}
set fall_ports {}
foreach port $link_receive_ports {
    set pad [find_pad $port]
    set data [[$pad findITerm p2c] getNet]
    foreach iterm [sink_pins $data] {
        if {[[$iterm getMTerm] getName] ne "D"} continue
        set register [$iterm getInst]
        set edge [lindex [register_clock $register] 1]
        if {$edge eq "rise"} {
            lappend rise_ports $register
        } elseif {$edge eq "fall"} {
            lappend fall_ports $register
        } else {
            error "link port register [$register getName] has no clock"
        }
        set pin_box [[$pad findITerm p2c] getBBox]
        set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
        set y [pad_site_y $x]
        $register setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    }
}
if {[llength $rise_ports] != [llength $link_receive_ports] || [llength $fall_ports] != [llength $link_receive_ports]} {
    error "link port registers: [llength $rise_ports] rising and [llength $fall_ports] falling for [llength $link_receive_ports] ports"
}

# Both edges first pass a common delay cell. In run r23 the port registers
# were clocked 1.69 to 2.05 ns after the pad at slow, against a mean of
# 2.591 ns over the link domain's registers, which stand below the domain's
# delay cell, a root buffer and the tree builder's leaves; sign-off holds
# port registers within 0.6 ns of that mean. One dlygate4sd3 (about 0.6 ns
# at slow, 0.3 ns at fast) takes them to about 2.3 to 2.65 ns. The input
# budgets count from the ideal clock, and the 2.5 ns hold budget at the pads
# leaves room for the later capture.
set port_net $link_clock_net
set index    0
foreach master $link_port_delay {
    set port_net [clock_driver lnk_rx_port_common_$index $master $pad_x $pad_y $port_net]
    incr index
}
# The receive pad passes a falling edge about 1 ns later than a rising one
# at every corner, so the rising edge's driver follows delay cells that
# take up most of that difference.
set rise_net $port_net
set index    0
foreach master $link_rise_delay {
    set rise_net [clock_driver lnk_rx_port_delay_$index $master $pad_x $pad_y $rise_net]
    incr index
}
foreach {edge registers master input} [list rise $rise_ports $link_rise_driver $rise_net fall $fall_ports $link_fall_driver $port_net] {
    # Two drivers per edge keep each within the fanout limit
    set half [expr {([llength $registers] + 1) / 2}]
    foreach part {0 1} {
        set group [lrange $registers [expr {$part * $half}] [expr {$part * $half + $half - 1}]]
        set net [clock_driver lnk_rx_port_${edge}_$part $master $pad_x $pad_y $input]
        foreach register $group {
            set pin [$register findITerm CLK]
            $pin disconnect
            $pin connect $net
        }
    }
}

# Inverters left without loads by the move
foreach inst [$block getInsts] {
    if {![is_inverter [[$inst getMaster] getName]]} continue
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || [llength [$out getITerms]] > 1} continue
    set in [[$inst findITerm A] getNet]
    if {$in ne $link_tree_net} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
}

# ----------------------------------------------------------------------------
# Link transmit selects
# ----------------------------------------------------------------------------
# The ten output muxes sit at their pads. The clock reaches their selects
# through one path to the centre of the transmit pads and two equal leaf
# drivers, so that the forwarded clock and the data share everything up to
# the leaves.
set muxes {}
foreach port $link_transmit_ports {
    set pad  [find_pad $port]
    set net  [[$pad findITerm c2p] getNet]
    set mux  [[net_driver $net] getInst]
    while {[is_buffer [[$mux getMaster] getName]]} {
        set mux [[net_driver [[$mux findITerm A] getNet]] getInst]
    }
    if {[[$mux getMaster] getName] ne $link_mux_cell} {
        error "transmit mux of $port not found"
    }
    set select_net [[$mux findITerm S] getNet]
    set select [[net_driver $select_net] getInst]
    set pin_box [[$pad findITerm c2p] getBBox]
    set x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set y [pad_site_y $x]
    $mux setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $select setLocation [expr {round($x * $dbu)}] [expr {round(($y - 4) * $dbu)}]
    lappend muxes [list $x $select]

    # A mux2_2 into the wire to its pad gave the pad a 0.6 ns edge, whose
    # rise and fall the pad passes 0.5 ns apart (run r08). Each mux now
    # drives its pad through a buffer of its own, in place of any repair
    # buffers.
    set pad_pin [$pad findITerm c2p]
    set mux_net [[$mux findITerm X] getNet]
    set net     [$pad_pin getNet]
    $pad_pin disconnect
    while {$net ne $mux_net} {
        set buffer [[net_driver $net] getInst]
        set input  [[$buffer findITerm A] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        set net $input
    }
    set pad_net [clock_driver lnk_tx_pad_driver_[llength $muxes] $link_pad_driver $x [expr {$y + 4}] $mux_net]
    $pad_pin connect $pad_net
}
set muxes [lsort -real -index 0 $muxes]
set first_x [lindex $muxes 0 0]
set last_x  [lindex $muxes end 0]
set centre_x [expr {($first_x + $last_x) / 2}]
set select_y [expr {[dict get $row_bottom N] - $link_select_offset}]
set root_net [clock_driver lnk_tx_select_root $link_select_buffer $pad_x $select_y $link_clock_net]
set trunk_net [clock_driver lnk_tx_select_trunk $link_select_buffer $centre_x $select_y $root_net]
set half [expr {[llength $muxes] / 2}]
foreach part {0 1} {
    set group [lrange $muxes [expr {$part * $half}] [expr {$part * $half + $half - 1}]]
    set group_x [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
    set net [clock_driver lnk_tx_select_$part $link_select_buffer $group_x $select_y $trunk_net]
    foreach entry $group {
        set pin [[lindex $entry 1] findITerm B_N]
        $pin disconnect
        $pin connect $net
    }
}

# ----------------------------------------------------------------------------
# Nets for the tree builder
# ----------------------------------------------------------------------------
# The taps' register roots, the PCI-X and link clock roots, and every net
# behind a clock gate or inverter below them. The trunk, the link port drivers and the transmit
# selects stay as built here.
proc nets_below {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
            set nets [concat $nets [nets_below [[$inst findITerm GCLK] getNet]]]
        } elseif {[is_inverter $name] && ![string match lnk_rx_port_* [$inst getName]]} {
            set nets [concat $nets [nets_below [[$inst findITerm Y] getNet]]]
        }
    }
    return $nets
}

set tree_nets {}
foreach net [concat $register_roots [list [core_pin_net pcix_clk p2c] $link_tree_net] $link_register_nets] {
    foreach below [nets_below $net] {
        lappend tree_nets [$below getName]
    }
}
foreach net [concat $gate_groups $link_gate_groups] {
    foreach below [lrange [nets_below $net] 1 end] {
        lappend tree_nets [$below getName]
    }
}
puts "clock trunk: [dict size $tap_nets] taps, [llength $sinks] core sinks, [llength $tree_nets] nets for local trees"
