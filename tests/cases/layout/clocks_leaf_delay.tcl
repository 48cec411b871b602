# ============================================================================
# clocks_leaf_delay.tcl
# Delay chain in one leaf of the core clock tree
# ============================================================================

# Four delay cells go in behind the leaf buffer of the first core_clk
# register by name, so that its sinks arrive about 2.5 ns after the rest of
# the tree at the slow corner.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set registers {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] findMTerm SCD] ne "NULL"} {
        lappend registers [list [$inst getName] $inst]
    }
}
set leaf NULL
foreach entry [lsort -index 0 $registers] {
    set register [lindex $entry 1]
    if {[lindex [register_clock $register] 0] ne "core_clk"} continue
    set driver [net_driver [[$register findITerm CLK] getNet]]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set leaf [$driver getInst]
        break
    }
}
if {$leaf eq "NULL"} {
    error "no core_clk leaf buffer found"
}

# The tree stage holds every clock driver (dont_touch); the case releases
# the leaf it edits.
$leaf setDoNotTouch 0
set output   [$leaf findITerm X]
set leaf_net [$output getNet]
$leaf_net setDoNotTouch 0
$output disconnect
set net [odb::dbNet_create $block case_leaf_delay_0]
$output connect $net
lassign [$leaf getLocation] x y
for {set stage 0} {$stage < 4} {incr stage} {
    set cell [odb::dbInst_create $block $delay_master case_leaf_delay_$stage]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    if {$stage < 3} {
        set net [odb::dbNet_create $block case_leaf_delay_[expr {$stage + 1}]]
    } else {
        set net $leaf_net
    }
    [$cell findITerm X] connect $net
}
puts "case: four delay cells behind [$leaf getName], which drives [plain_name [$register getName]]"
