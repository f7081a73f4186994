# Placement: port buffers, global placement in the regions, scan stitch, repair and legalization
source [file join [file dirname [info script]] common.tcl]

open_stage 2_3_scan
set_parasitic_model
set_dont_use $dont_use
read_mode func

buffer_ports
# buffer_ports skips an input held by case analysis. test_mode, 0 in func, drives the three
# clock muxes at the south edge from its port on the east edge: in run 15 that net had no
# buffer and its slew was 0.371 ns at SS. It gets an input buffer here, and the repair below,
# with test_mode released, buffers the net on to the muxes.
insert_buffer -net test_mode -buffer_cell BUFx4_ASAP7_75t_SL -buffer_name test_mode_input \
    -net_name test_mode_buffered

# Each cell of a region starts at a random point of its region, and global placement spreads
# from there without the initial placement, which would pull the regions together again.
expr {srand(7)}
set block [ord::get_db_block]
set seeds [dict create]
foreach name $region_names {
    set property [odb::dbStringProperty_find $block region_$name]
    set boxes {}
    set weights {}
    set total 0.0
    foreach {x0 y0 x1 y1} [$property getValue] {
        lappend boxes [list $x0 $y0 $x1 $y1]
        set total [expr {$total + ($x1 - $x0) * ($y1 - $y0)}]
        lappend weights $total
    }
    dict set seeds $name [list $boxes $weights $total]
}
foreach inst [$block getInsts] {
    set property [odb::dbStringProperty_find $inst region]
    if {$property eq "NULL"} continue
    lassign [dict get $seeds [$property getValue]] boxes weights total
    set pick [expr {rand() * $total}]
    set index 0
    while {[lindex $weights $index] < $pick} {
        incr index
    }
    lassign [lindex $boxes $index] x0 y0 x1 y1
    $inst setLocation [ord::microns_to_dbu [expr {$x0 + rand() * ($x1 - $x0)}]] \
        [ord::microns_to_dbu [expr {$y0 + rand() * ($y1 - $y0)}]]
    $inst setPlacementStatus PLACED
}
# The columns between each output bank and the keep-out are open only to the north: in runs 13
# and 15 global placement filled them with u_collect registers, whose wires all entered at the
# bank's top corner, and the router left a marker against the keep-out there. Global placement
# sees a blockage over each column, taken away again before legalization, so that the trunk,
# the clock muxes at their pins and later buffers may still stand there.
set keepout [[lindex [$block getBlockages] 0] getBBox]
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set bank [$inst getBBox]
    if {[$bank xMax] <= [$keepout xMin]} {
        lappend columns [odb::dbBlockage_create $block [$bank xMax] [$bank yMin] [$keepout xMin] [$bank yMax]]
    } else {
        lappend columns [odb::dbBlockage_create $block [$keepout xMax] [$bank yMin] [$bank xMin] [$bank yMax]]
    }
}
if {[llength $columns] != 2} {
    utl::error FLW 24 "[llength $columns] output bank columns beside the keep-out, not 2"
}
global_placement -skip_initial_place -density 0.62
foreach column $columns {
    odb::dbBlockage_destroy $column
}
gather_region D

source $flow_dir/scan_stitch.tcl

# scan_en and test_mode are constants in the functional constraints, and repair leaves constant
# nets alone. Released for the repair, the 15,000 scan enables get a buffer tree, and test_mode's
# buffered net its repeaters to the clock muxes.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
global_connect

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose
check_macros
check_supplies

# checks and placed timing in both modes
estimate_parasitics -placement
check_constraints func
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format end > $reports_dir/place_func_setup.rpt
report_checks -path_delay max -digits 1 -fields {slew cap fanout} > $reports_dir/place_func_worst.rpt

save_stage 3_place
