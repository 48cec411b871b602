# ============================================================================
# gorse_pxb_crossings.sdc
# Bounds on clock-domain crossings and asynchronous resets
# ============================================================================

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------
# Gray pointers and handshakes into the core settle within one core period,
# less the first synchronizer stage's setup. Hold is meaningless across
# asynchronous clocks.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks {pcix_clk lnk_rx_clk}] -to [get_clocks core_clk]
set_false_path -hold                    -from [get_clocks {pcix_clk lnk_rx_clk}] -to [get_clocks core_clk]

# Pointers leaving the core change at most once per core cycle, so their bits
# must arrive within one core period of each other.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks {pcix_clk lnk_rx_clk}]
set_false_path -hold                    -from [get_clocks core_clk] -to [get_clocks {pcix_clk lnk_rx_clk}]

# The link-disable bit of configuration space holds the link domain in reset.
# It asserts that reset asynchronously, and the link side synchronizes its
# release, so only the arrival is bounded, as for the other crossings.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks pcix_clk] -to [get_clocks lnk_rx_clk]
set_false_path -hold                    -from [get_clocks pcix_clk] -to [get_clocks lnk_rx_clk]

# A Gray pointer or count launched in the core may change again one core
# period later. Its bits must reach the far side's first stages in order,
# which those stages' own clock skew and the core registers' skew would upset
# near the 8 ns bound, so these paths are held to 6 ns: 8.51 ns less 1 ns of
# launch skew and 1.5 ns of capture skew. The counts of pcix_if cross from
# the core only.
set_max_delay 6.0 -ignore_clock_latency -to [get_pins {u_core.u_fifo_*.gen_*_gray_sync*u_sync.stage?0?*/D}]
set_max_delay 6.0 -ignore_clock_latency -to [get_pins {u_core.u_pcix_if.gen_count_sync*u_sync.stage?0?*/D}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Each reset pad asserts asynchronously at its synchronizers on both sides of
# every crossing. One core period keeps both sides within a cycle of each
# other; release is synchronized inside.
set reset_ports [get_ports {rst_n pcix_rst_n lnk_rst_n}]
set_input_transition 1.0 $reset_ports
if {$gorse_mode ne "shift"} {
    # Assertion is asynchronous, so only its arrival is bounded.
    set_max_delay 8.0 -ignore_clock_latency -from $reset_ports
    set_false_path -hold                    -from $reset_ports
}
