# ============================================================================
# final.tcl
# Metal fill and the final database, netlist and DEF
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
load_stage

# ----------------------------------------------------------------------------
# Nets that the extraction splits
# ----------------------------------------------------------------------------
# In run r22 the first detailed route wrote the tie net of one spare group in
# two parts without a junction between them; the extraction left a pin of
# the net apart from its driver, and sign-off failed its parasitics check,
# while LVS, which reads the shapes, passed. Each net that the last stage's
# extraction splits is taken up and routed again here.
set status [catch {exec python3 flow/split_nets.py [file rootname $::env(FLOW_INPUT)].spef} split]
if {$status && [lindex $::errorCode 0] ne "CHILDSTATUS"} {
    error "split_nets.py did not run: $split"
}
set split [lsearch -all -inline -not -exact [split $split \n] "child process exited abnormally"]
if {$status && ![llength $split]} {
    error "split_nets.py failed without naming a net"
}
set block [ord::get_db_block]
if {[llength $split]} {
    set_routing_layers -signal [join $signal_layers -]
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -start_incremental
    foreach name $split {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "split_nets.py names $name, which is not in the database"
        }
        odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    detailed_route -droute_end_iter $route_iterations -verbose 1 -output_drc [report_file final_drc.rpt]
}
puts "final: [llength $split] nets routed again where the extraction split them"

# ----------------------------------------------------------------------------
# Metal fill
# ----------------------------------------------------------------------------
# Fill goes into the database, so that the extraction sees it. Activ and
# GatPoly fill are added in the GDS, where they load no wire.
density_fill -rules $platform_dir/fill.json
global_connect
check_supplies

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
# The database and DEF are written before any extraction, which would drop
# the router's patches.
save_stage
set base [file rootname $::env(FLOW_OUTPUT)]
write_def     $base.def
write_verilog $base.v
write_verilog -include_pwr_gnd $base.pwr.v
write_sdc     $base.sdc

report_utilization final_area.rpt
