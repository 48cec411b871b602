# ============================================================================
# gds_def.tcl
# Final database written as DEF for streaming
# ============================================================================

read_db $::env(FLOW_INPUT)
write_def $::env(GDS_DEF)

# Core box in microns, where the database's metal fill ends
set block [ord::get_db_block]
set unit  [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set channel [open $::env(GDS_CORE) w]
puts $channel [format "%.3f %.3f %.3f %.3f" [expr {double([$core xMin]) / $unit}] [expr {double([$core yMin]) / $unit}] \
    [expr {double([$core xMax]) / $unit}] [expr {double([$core yMax]) / $unit}]]
close $channel
