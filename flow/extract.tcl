# ============================================================================
# extract.tcl
# Parasitics of the routed database for the ECO
# ============================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and saves no database.
source flow/common.tcl
read_db $::env(FLOW_INPUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT)
