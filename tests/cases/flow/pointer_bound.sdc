# ============================================================================
# pointer_bound.sdc
# Gray count synchronizers of pcix_if at the 8 ns bound
# ============================================================================

set_max_delay 8.0 -ignore_clock_latency -to [get_pins {u_core.u_pcix_if.gen_count_sync*u_sync.stage?0?*/D}]
