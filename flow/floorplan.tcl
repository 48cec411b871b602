# ============================================================================
# floorplan.tcl
# Die, pad ring, rows, banks and keep-outs
# ============================================================================

source flow/common.tcl
source flow/pads.tcl
load_stage

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Sizes from the libraries and the netlist
# ----------------------------------------------------------------------------
set bank_master  [$db findMaster $sram_master]
set bank_width   [microns [$bank_master getWidth]]
set bank_height  [microns [$bank_master getHeight]]
set pad_width    [microns [[$db findMaster sg13g2_IOPadIn] getWidth]]
set pad_depth    [microns [[$db findMaster sg13g2_IOPadIn] getHeight]]
set corner_size  [microns [[$db findMaster $corner_master] getHeight]]
set bondpad_size [microns [[$db findMaster $bondpad_master] getHeight]]
set row_height   [microns [[[$db findMaster sg13g2_inv_1] getSite] getHeight]]

lassign [cell_areas] cell_area bank_area

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------
set io_offset   [expr {$sealring_offset + $bondpad_size}]
set ring_depth  [expr {$io_offset + $pad_depth + $core_margin}]
set core_x      [snap_up $ring_depth $track_pitch_x]
set core_y      [snap_up $ring_depth $track_pitch_y]

# The width follows from Rows N and M with their gaps; Row S spreads the same
# width over its three gaps.
set row_n_width [expr {4 * $bank_width + 2 * $bank_gap + $centre_gap}]
set row_m_width [expr {4 * $bank_width + 2 * $pair_gap + $spine_width + 2 * $end_gap}]
set core_width  [snap_up [expr {max($row_n_width, $row_m_width)}] $track_pitch_x]

# The height follows from the utilization, with two channels of at least the
# minimum height, and with room for the pads of the east and west edges.
set end_pads    [expr {max([dict size [dict get $pad_ring west]], [dict size [dict get $pad_ring east]])}]
set end_height  [expr {2 * ($io_offset + $corner_size - $core_y) + $end_pads * ($pad_width + $pad_space)}]
set area_height [expr {($cell_area + $bank_area) / ($target_utilization * $core_width)}]
set rows_height [expr {3 * $bank_height + 2 * $min_channel}]
set core_height [snap_up [expr {max($area_height, $rows_height, $end_height)}] $row_height]

# The outline was fixed at the RTL freeze, and the specification holds the die
# to it. A netlist that has grown since keeps that height, and the check of
# the starting utilization judges what the growth costs.
if {$frozen_core_height > 0} {
    puts [format "floorplan: core height %.2f um from the utilization, %.2f um as frozen" $core_height $frozen_core_height]
    set core_height $frozen_core_height
}
set channel     [expr {($core_height - 3 * $bank_height) / 2}]

set die_width   [expr {$core_width + 2 * $core_x}]
set die_height  [expr {$core_height + 2 * $core_y}]
set core_right  [expr {$core_x + $core_width}]
set core_top    [expr {$core_y + $core_height}]

initialize_floorplan -site CoreSite \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y $core_right $core_top]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD   -pin_pattern {^VDD$}       -power
add_global_connection -net VSS   -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD   -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD   -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS   -pin_pattern {^VSS!$}      -ground
add_global_connection -net VDD   -pin_pattern {^vdd$}       -power
add_global_connection -net VSS   -pin_pattern {^vss$}       -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$}     -power
add_global_connection -net IOVSS -pin_pattern {^iovss$}     -ground
global_connect

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------
make_fake_io_site -name IOLibSite  -width 1            -height $pad_depth
make_fake_io_site -name IOLibCSite -width $corner_size -height $corner_size
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset $io_offset

# Pads of a run share the stretch from start to end evenly, in list order
proc place_pad_run {row pads start end} {
    global pad_width
    set pitch [expr {($end - $start) / [llength $pads]}]
    set at $start
    foreach inst $pads {
        set location [expr {round($at + ($pitch - $pad_width) / 2)}]
        place_pad -row $row -location $location [$inst getName]
        set at [expr {$at + $pitch}]
    }
}

set placed_pads {}
foreach edge {south north west east} {
    set pads {}
    set names {}
    foreach {name cell} [dict get $pad_ring $edge] {
        set inst [find_pad $name]
        if {$inst eq "NULL"} {
            error "pad for $name not found"
        }
        if {[[$inst getMaster] getName] ne $cell} {
            error "pad for $name is [[$inst getMaster] getName], planned $cell"
        }
        lappend pads $inst
        lappend names $name
        lappend placed_pads $inst
    }

    set row   IO_[string toupper $edge]
    set start [expr {$io_offset + $corner_size}]
    set end   [expr {($edge in {south north} ? $die_width : $die_height) - $start}]
    if {$edge ne "north"} {
        place_pad_run $row $pads $start $end
        continue
    }

    # North: the link group at the centre, the supplies either side of it
    set first [lsearch -exact $names [lindex $pad_group_north 0]]
    set last  [expr {$first + [llength $pad_group_north] - 1}]
    if {$first < 0 || [lrange $names $first $last] ne [lrange $pad_group_north 0 end]} {
        error "the north pad group is not one run of the north edge"
    }
    set span        [expr {([llength $pad_group_north] - 1) * $pad_group_pitch + $pad_width}]
    set group_start [expr {round(($start + $end - $span) / 2)}]
    set group_end   [expr {$group_start + $span}]
    place_pad_run $row [lrange $pads 0 [expr {$first - 1}]] $start $group_start
    set at $group_start
    foreach inst [lrange $pads $first $last] {
        place_pad -row $row -location $at [$inst getName]
        set at [expr {$at + $pad_group_pitch}]
    }
    place_pad_run $row [lrange $pads [expr {$last + 1}] end] $group_end $end
}

# Every pad of the netlist must be in the plan.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isPad] && [string match sg13g2_IOPad* [$master getName]] && $inst ni $placed_pads} {
        error "pad [$inst getName] ([$master getName]) is not in the pad plan"
    }
}

place_corners $corner_master
foreach row {IO_NORTH IO_SOUTH IO_EAST IO_WEST} {
    place_io_fill -row $row {*}$io_filler_masters
}
connect_by_abutment
place_bondpad -bond $bondpad_master \
    -offset [list [expr {($pad_width - $bondpad_size) / 2}] [expr {-$bondpad_size}]] \
    [get_cells -filter "ref_name =~ sg13g2_IOPad*" *]
remove_io_rows

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# Three rows of four, every pin edge facing a channel. Rows S and N sit on
# the core edges, Row M between the channels. Banks go on the track grid, so
# that the strap vias over them land on the manufacturing grid.
set banks [find_banks]
if {[lsort [dict keys $banks]] ne [lsort [dict keys $bank_plan]]} {
    error "banks found: [lsort [dict keys $banks]], planned: [lsort [dict keys $bank_plan]]"
}

set row_y(S) $core_y
set row_y(M) [expr {$core_y + $bank_height + $channel}]
set row_y(N) [expr {$core_top - $bank_height}]

set pitch_s      [expr {($core_width - $bank_width) / 3}]
set centre_gap_n [expr {$core_width - 4 * $bank_width - 2 * $bank_gap}]
set slot_x(S) [list $core_x \
                    [expr {$core_x + $pitch_s}] \
                    [expr {$core_x + 2 * $pitch_s}] \
                    [expr {$core_right - $bank_width}]]
set slot_x(M) [list [expr {$core_x + $end_gap}] \
                    [expr {$core_x + $end_gap + $bank_width + $pair_gap}] \
                    [expr {$core_right - $end_gap - 2 * $bank_width - $pair_gap}] \
                    [expr {$core_right - $end_gap - $bank_width}]]
set slot_x(N) [list $core_x \
                    [expr {$core_x + $bank_width + $bank_gap}] \
                    [expr {$core_x + 2 * $bank_width + $bank_gap + $centre_gap_n}] \
                    [expr {$core_right - $bank_width}]]

set pin_edge [master_pin_edge $bank_master]
dict for {bank plan} $bank_plan {
    set inst   [dict get $banks $bank]
    set row    [dict get $plan row]
    set x      [snap_down [lindex $slot_x($row) [dict get $plan slot]] $track_pitch_x]
    set y      [snap_down $row_y($row) $track_pitch_y]
    set orient [expr {[dict get $plan pins] eq $pin_edge ? "R0" : "MX"}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Rows, halos and blockages
# ----------------------------------------------------------------------------
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
dict for {bank inst} $banks {
    odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Gaps of Rows S and N carry pad signals to the channels. Only pad registers
# should sit in them, and the mouth in front of each gap stays free for the
# wires that fan out from it.
dict for {bank plan} $bank_plan {
    set box [[dict get $banks $bank] getBBox]
    set bank_box([dict get $plan row],[dict get $plan slot]) \
        [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
foreach row {S N} {
    foreach left {0 1 2} {
        lassign $bank_box($row,$left) - y0 x0 y1
        set x1 [lindex $bank_box($row,[expr {$left + 1}]) 0]
        create_blockage -region [list $x0 $y0 $x1 $y1] -max_density $gap_max_density
        if {$row eq "S"} {
            create_blockage -region [list $x0 $y1 $x1 [expr {$y1 + $mouth_depth}]] -soft
        } else {
            create_blockage -region [list $x0 [expr {$y0 - $mouth_depth}] $x1 $y0] -soft
        }
    }
}

# Row M's narrow gaps carry the wires between the channels that do not pass
# through the spine, so they hold no cells and their mouths on both channels
# stay free too. Cells in a gap left routing cells at the banks' edges with
# no horizontal room (runs r10 and r11).
foreach gap [row_m_gaps] {
    lassign $gap x0 y0 x1 y1
    create_blockage -region [list $x0 $y0 $x1 $y1]
    create_blockage -region [list $x0 [expr {$y0 - $mouth_depth}] $x1 $y0] -soft
    create_blockage -region [list $x0 $y1 $x1 [expr {$y1 + $mouth_depth}]] -soft
}

# ----------------------------------------------------------------------------
# Record
# ----------------------------------------------------------------------------
set report [open [report_file floorplan.rpt] w]
puts $report [format "%-24s %10.2f x %8.2f um" die $die_width $die_height]
puts $report [format "%-24s %10.2f x %8.2f um" core $core_width $core_height]
puts $report [format "%-24s %10.2f um" channel $channel]
puts $report [format "%-24s %10.2f um" "Row S gap" [expr {$pitch_s - $bank_width}]]
puts $report [format "%-24s %10.2f um" "Row N centre gap" $centre_gap_n]
puts $report [format "%-24s %10.2f um" "Row M spine" [expr {[lindex $slot_x(M) 2] - [lindex $slot_x(M) 1] - $bank_width}]]
puts $report [format "%-24s %10.0f um2" "cell area" $cell_area]
puts $report [format "%-24s %10.0f um2" "bank area" $bank_area]
puts $report [format "%-24s %10.3f" utilization [expr {($cell_area + $bank_area) / ($core_width * $core_height)}]]
close $report

save_stage
