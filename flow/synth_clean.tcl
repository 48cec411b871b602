# ============================================================================
# synth_clean.tcl
# Synthesized netlist without ABC's buffers
# ============================================================================

source flow/common.tcl
load_stage

# ABC's buffers go before the netlist is handed on. Repair at the floorplan
# and in placement puts back what the placed design needs.
remove_buffers

write_db      $::env(FLOW_OUTPUT)
write_verilog $::env(FLOW_BUILD)/synth.v
