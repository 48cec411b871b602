# ============================================================================
# eco.tcl
# Electrical and timing repair on the routed database
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
load_stage [list $timing_corner $hold_corner]
source flow/diode_names.tcl
set_routing_layers -signal [join $signal_layers -]
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use_cells

# The kit's extraction rules are nominal; each corner reads the extraction
# at sign-off's scale (corner_spef.tcl). Nets that repair makes have no
# extracted parasitics (EST-0027), and weak drivers of long nets went from
# just inside the slew limit to 3.7 ns and cost 0.5 ns of setup in sign-off
# (run r08), so slew, capacitance and setup are repaired with margins. Hold
# has a margin for the fill, which the extraction does not see. A second
# hold pass takes the endpoints that the first leaves (RSZ-0064).
set eco_setup_margin 0.25
set eco_hold_margin  0.15
set eco_slew_margin  25
set eco_cap_margin   20

source flow/corner_spef.tcl
read_corner_spefs [file rootname $::env(FLOW_INPUT)].spef eco
report_slack_by_clock eco_timing_before.rpt "routed, extracted, before the ECO" {max min}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every instance's place and master are noted, so that the wires of each net
# on a changed, moved or new instance can be taken up for routing again.
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
    set before([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# ----------------------------------------------------------------------------
# Nets across a bank row
# ----------------------------------------------------------------------------
# Repair can't buffer a net along its way over a bank row (RSZ-0075), so weak
# drivers were left with the whole crossing (run r15: a sg13g2_o21ai_1 into
# 231 fF, 3.4 ns at slow). Each such net still over the slew margin gets a
# sg13g2_buf_8 at its driver.
# 2.507 ns is the slow corner's limit on cell pins.
set slew_limit [expr {(1.0 - $eco_slew_margin / 100.0) * 2.507}]
set dbu [$block getDbUnitsPerMicron]
set rows {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set span [list [[$inst getBBox] yMin] [[$inst getBBox] yMax]]
    if {$span ni $rows} {
        lappend rows $span
    }
}
set crossing 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isPad] || [$inst isDoNotTouch]
        || [regexp {^sg13g2_(buf|inv)_(8|16)$} [$master getName]]} continue
    set pin [sta::find_pin [$inst getName]/[[$driver getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} {
        error "no timing pin for [$inst getName]"
    }
    if {[get_property $pin slew_max] < $slew_limit} continue
    set drive_y [lindex [$inst getLocation] 1]
    set crosses 0
    foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set load_y [lindex [[$load getInst] getLocation] 1]
        foreach span $rows {
            lassign $span low high
            if {($drive_y < $low && $load_y > $high) || ($drive_y > $high && $load_y < $low)} {
                set crosses 1
            }
        }
    }
    if {!$crosses} continue
    lassign [$inst getLocation] x y
    puts "cross: [$net getName] [$inst getName] [$master getName] [format %.2f [get_property $pin slew_max]]"
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name eco_cross_$crossing
    incr crossing
}
puts "ECO: $crossing nets across bank rows buffered at their drivers"

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
set_false_path -to [get_clocks lnk_tx_clk]
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -hold -hold_margin $eco_hold_margin
source flow/port_hold.tcl
unset_path_exceptions -to [get_clocks lnk_tx_clk]

# Nets that repair makes have no extracted parasitics, so repair sized their
# drivers as if they had no wire (EST-0027). In run r15 sg13g2_buf_1 cells
# drove bank pins 600 um away at 1.5 ns against the bank's 0.6 ns. A last
# pass repairs every net on placement estimates.
estimate_parasitics -placement
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
detailed_placement

set eco_stage eco
source flow/eco_route.tcl

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
report_utilization eco_area.rpt
