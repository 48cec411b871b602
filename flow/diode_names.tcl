# ============================================================================
# diode_names.tcl
# Antenna diodes of earlier stages numbered from 1 without gaps
# ============================================================================

# Sourced by the stages on a routed database right after they load it, before
# any tool reads the design. repair_antennas names its diodes ANTENNA_1,
# ANTENNA_2 and so on. In a new session it starts after the last number that
# follows 1 without a gap, and counts on from there without looking, so it
# meets a diode further on and crashes (dbInst::create gives no instance). A
# round of flow/antenna.tcl that takes its diodes out and repairs again
# leaves such a gap, since the retry counts on in its session.
proc close_diode_name_gaps {} {
    set block [ord::get_db_block]
    set numbered {}
    foreach inst [$block getInsts] {
        if {[regexp {^ANTENNA_(\d+)$} [$inst getName] - number]} {
            lappend numbered [list $number $inst]
        }
    }
    set next 1
    set renamed 0
    foreach entry [lsort -integer -index 0 $numbered] {
        lassign $entry number inst
        if {$number != $next} {
            if {![$inst rename ANTENNA_$next]} {
                error "antenna: cannot rename [$inst getName] to ANTENNA_$next"
            }
            incr renamed
        }
        incr next
    }
    puts "antenna: [llength $numbered] diodes ANTENNA_1 to ANTENNA_[expr {$next - 1}], $renamed numbered again"
}
close_diode_name_gaps
