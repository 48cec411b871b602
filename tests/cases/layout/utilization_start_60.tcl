# ============================================================================
# utilization_start_60.tcl
# Floorplan report of a core sized for 60% utilization
# ============================================================================

# The same cells and banks in a core about 13% smaller than planned
set floorplan_report tests/cases/layout/floorplan_60.rpt
