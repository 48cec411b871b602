# ============================================================================
# extract.tcl
# Parasitics of a routed database, for the ECO and the sizing stage
# ============================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and saves no database.
source flow/common.tcl
read_db $::env(FLOW_INPUT)

# Sign-off sets each cut layer's resistance to the technology LEF's value
# before it extracts; so does this stage, so that both read the same network.
# On run r17's routed database the SPEF came out the same with and without
# it, since the rules file carries the via resistances.
set tech [ord::get_db_tech]
set lef [open $platform_dir/lef/sg13g2_tech.lef]
set layer ""
set type ""
set cuts 0
while {[gets $lef line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        LAYER      { set layer [lindex $words 1]; set type "" }
        TYPE       { set type [lindex $words 1] }
        RESISTANCE {
            if {$type eq "CUT" && [string is double -strict [lindex $words 1]]} {
                set cut [$tech findLayer $layer]
                if {$cut eq "NULL"} {
                    error "the technology LEF's cut layer $layer is not in the database"
                }
                $cut setResistance [lindex $words 1]
                incr cuts
            }
        }
    }
}
close $lef
if {$cuts == 0} {
    error "no cut resistance in the technology LEF"
}
puts "extract: $cuts cut layers take the technology LEF's resistance"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $::env(FLOW_OUTPUT).new

# The SPEF's date is blanked (the header needs the line), so that a stage
# that reads it runs again only when the parasitics change.
set in  [open $::env(FLOW_OUTPUT).new]
set out [open $::env(FLOW_OUTPUT) w]
while {[gets $in line] >= 0} {
    if {[string match {\*DATE *} $line]} {
        set line {*DATE ""}
    }
    puts $out $line
}
close $in
close $out
file delete $::env(FLOW_OUTPUT).new
