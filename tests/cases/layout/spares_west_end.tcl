# ============================================================================
# spares_west_end.tcl
# Every spare group moved to the west end of the core
# ============================================================================

# The groups keep their rows but stand 10 um inside the west core edge, so
# the logic at the east end is far from all of them.
set block [ord::get_db_block]
set west  [expr {[[$block getCoreArea] xMin] + 10 * [$block getDbUnitsPerMicron]}]
set moved 0
foreach inst [$block getInsts] {
    if {[regexp $spare_group_pattern [$inst getName]]} {
        $inst setLocation $west [lindex [$inst getLocation] 1]
        incr moved
    }
}
puts "case: $moved spare instances moved to x = [microns $west] um"
