# ============================================================================
# size.tcl
# Sizing on the routed ECO database, timed on its own extraction
# ============================================================================

# The ECO times nets that it makes without parasitics (EST-0027) and ends on
# placement estimates, so its last view is not sign-off's. In run r17 the
# ECO's slack was -0.381 ns where sign-off read -0.783 ns, on a
# sg13g2_buf_1 into 223 fF across Row M that the ECO left as it was. This
# stage reads a fresh extraction of the routed database at sign-off's corner
# scales and changes only cell sizes, so every net keeps its extracted
# parasitics while it works. Only the resized cells move, and only their
# nets are routed again.

source flow/common.tcl
set ::clock_tree_built 1
load_stage [list $timing_corner $hold_corner]
source flow/diode_names.tcl
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

# The stage runs twice. The second pass sizes what the first one's routing
# changed: on run r17's ECO database one path read +0.301 ns after sizing and
# -0.064 ns once routed and extracted, because two of its nets, taken up for
# the resized cells, came back 20% longer.
set stage [file rootname [file tail $::env(FLOW_OUTPUT)]]
source flow/corner_spef.tcl
read_corner_spefs [file rootname $::env(FLOW_INPUT)].spef $stage
report_slack_by_clock ${stage}_timing_before.rpt "routed, extracted, before sizing" {max min}

# Setup keeps a margin for the metal fill, which the extraction does not see:
# with the fill grounded on run r17's layout the FIFO word path lost 0.104 ns
# and the core's worst path 0.287 ns on the nominal extraction, about
# 0.32 ns at the slow corner's scale (specification, fill and its load).
# Bank input pins are sized to 80% of their slew limit, since the banks'
# limit (0.5952 ns at slow) is four times tighter than the cells'.
set size_setup_margin 0.35
set size_slew_share   0.8

set block [ord::get_db_block]

# A legalization that fails inside repair_antennas (DPL-0036) leaves every
# standard cell FIRM, and the legalization below would then move none of the
# resized cells. flow/antenna.tcl gives each cell back its status after such
# a round; standard cells that are still FIRM on input are made PLACED here.
# Pads, bond pads and banks keep their status.
set freed 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "FIRM" || ![string match CORE* [[$inst getMaster] getType]]} continue
    $inst setPlacementStatus PLACED
    incr freed
}
puts "size: $freed standard cells FIRM on input, made PLACED"

array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Setup
# ----------------------------------------------------------------------------
set_false_path -to [get_clocks lnk_tx_clk]
repair_timing -setup -setup_margin $size_setup_margin -repair_tns 100 \
    -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap
unset_path_exceptions -to [get_clocks lnk_tx_clk]

# ----------------------------------------------------------------------------
# Bank input slew
# ----------------------------------------------------------------------------
# The limit is the bank Liberty's max_transition on its input pins, read
# from the slow corner's file. A buffer or inverter that drives a pin over
# its share of the limit becomes the 8x cell; any other driver gets a
# sg13g2_buf_8 beside it, whose short input net is the only net without
# extracted parasitics.
set bank_liberty [lindex [dict get $liberty_corners $timing_corner] \
    [lsearch -glob [dict get $liberty_corners $timing_corner] *${sram_master}*]]
set channel [open $bank_liberty]
set limits [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)"?\s*;} [read $channel]]
close $channel
set bank_limit ""
foreach {- value} $limits {
    if {$value < 1.0 && ($bank_limit eq "" || $value < $bank_limit)} {
        set bank_limit $value
    }
}
if {$bank_limit eq ""} {
    error "no input slew limit in $bank_liberty"
}
set slew_target [expr {$size_slew_share * $bank_limit}]

proc worst_bank_pins {target} {
    set block [ord::get_db_block]
    set over {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            if {$pin eq "NULL" || $pin eq ""} {
                error "no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
            }
            set slew [get_property $pin slew_max]
            if {$slew > $target} {
                lappend over [list $iterm $slew]
            }
        }
    }
    return $over
}

set resized 0
set buffered 0
set done {}
foreach entry [worst_bank_pins $slew_target] {
    lassign $entry iterm slew
    set net [$iterm getNet]
    if {[$net getName] in $done} continue
    lappend done [$net getName]
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || [regexp {^sg13g2_(buf|inv)_(8|16)$} $master]} continue
    if {[is_buffer $master] && ![string match sg13g2_dlygate* $master]} {
        replace_cell [$inst getName] sg13g2_buf_8
        incr resized
    } elseif {[is_inverter $master]} {
        replace_cell [$inst getName] sg13g2_inv_8
        incr resized
    } else {
        lassign [$inst getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        set pin [sta::find_pin [$inst getName]/[[$driver getMTerm] getName]]
        insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name ${stage}_bank_$buffered
        incr buffered
    }
    puts "size: [$net getName] at [format %.3f $slew] ns, driver [$inst getName] $master"
}
puts "size: bank pins over [format %.3f $slew_target] ns: $resized drivers resized, $buffered buffered"
set left [worst_bank_pins $bank_limit]
puts "size: [llength $left] bank pins over the limit of $bank_limit ns after sizing"

report_slack_by_clock ${stage}_timing_after.rpt "after sizing, on the extraction from before it" {max min}

# ----------------------------------------------------------------------------
# Legalization of the changed cells only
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

set eco_stage $stage
source flow/eco_route.tcl

report_utilization ${stage}_area.rpt
