# ============================================================================
# final.tcl
# Metal fill and the final database, netlist and DEF
# ============================================================================

source flow/common.tcl
set ::clock_tree_built 1
load_stage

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
