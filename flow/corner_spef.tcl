# ============================================================================
# corner_spef.tcl
# The extraction read at each timing corner's scale
# ============================================================================

# Sign-off times its slow corner on 12% more capacitance than the nominal
# extraction and its fast corner on 12% less: the C_UNIT of its SPEF. In run
# r17 the nominal extraction read the FIFO word path at -0.241 ns and the
# scaled one at -0.783 ns, as sign-off did. The ECO and sizing stages read
# the extraction at the same scale, each corner from its own copy.
proc read_corner_spefs {nominal stage} {
    global timing_corner hold_corner
    set scales [dict create $timing_corner 1.12 $hold_corner 0.88]
    set channel [open $nominal]
    set text [read $channel]
    close $channel
    dict for {corner scale} $scales {
        if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled] != 1} {
            error "$nominal has no capacitance unit of 1 PF to scale"
        }
        set file $::env(FLOW_BUILD)/${stage}_$corner.spef
        set channel [open $file w]
        puts -nonewline $channel $scaled
        close $channel
        read_spef -corner $corner $file
    }
}
