# ============================================================================
# pointer_bound.tcl
# Gray count synchronizers back at the 8 ns bound
# ============================================================================

lappend sdc_files tests/cases/flow/pointer_bound.sdc
