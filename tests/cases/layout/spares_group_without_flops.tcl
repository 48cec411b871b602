# ============================================================================
# spares_group_without_flops.tcl
# One spare group left with gates only
# ============================================================================

# The scan flip-flops of the first spare group by name are removed, so the
# group can no longer serve a register change.
set block [ord::get_db_block]
set groups {}
foreach inst [$block getInsts] {
    if {[regexp $spare_group_pattern [$inst getName] -> group]} {
        dict lappend groups $group $inst
    }
}
if {![dict size $groups]} {
    error "no spare groups to alter"
}
set group [lindex [lsort [dict keys $groups]] 0]
set removed 0
foreach inst [dict get $groups $group] {
    if {[string match $spare_flop_masters [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "case: $removed scan flip-flops removed from $group"
