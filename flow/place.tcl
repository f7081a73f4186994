# Placement: port buffers, global placement in the regions, scan stitch, repair and legalization
source [file join [file dirname [info script]] common.tcl]

open_stage 2_3_scan
set_parasitic_model
set_dont_use $dont_use
read_mode func

buffer_ports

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
# The columns between each output bank and the keep-out are open only to the north. In run 14's
# placement, which run 15 used, 466 cells other than taps stood in the west column, u_collect
# registers among them, whose wires all enter at the bank's top corner; runs 13 and 15 left a
# router marker against the keep-out at that corner. For global placement each column is
# filled with fixed decap cells, taken away again before repair and legalization, so that the
# trunk, the clock muxes at their pins and later buffers may still stand there. In run 16's
# placement 6 repair buffers stand in the west column.
set keepout [[lindex [$block getBlockages] 0] getBBox]
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
    set bank [$inst getBBox]
    if {[$bank xMax] <= [$keepout xMin]} {
        lappend columns [list [$bank xMax] [$bank yMin] [$keepout xMin] [$bank yMax]]
    } else {
        lappend columns [list [$keepout xMax] [$bank yMin] [$bank xMin] [$bank yMax]]
    }
}
if {[llength $columns] != 2} {
    utl::error FLW 24 "[llength $columns] output bank columns beside the keep-out, not 2"
}
set column_master [[ord::get_db] findMaster DECAPx10_ASAP7_75t_L]
set column_cells {}
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach column $columns {
        lassign $column x0 y0 x1 y1
        if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        set step [$column_master getWidth]
        for {set x $x0} {$x < $x1} {incr x $step} {
            set cell [odb::dbInst_create $block $column_master column_fill_[llength $column_cells]]
            $cell setOrient [$row getOrient]
            $cell setLocation [expr {min($x, $x1 - $step)}] [$box yMin]
            $cell setPlacementStatus FIRM
            lappend column_cells $cell
        }
    }
}
utl::info FLW 25 "[llength $column_cells] fixed cells hold the output bank columns during global placement"
global_placement -skip_initial_place -density 0.62
foreach cell $column_cells {
    odb::dbInst_destroy $cell
}

# test_mode, held at 0 by case analysis in func, drives the three clock muxes, which the tree
# stage puts on their pins at the south edge west of the keep-out, from its port on the east
# edge, about 216 um away. buffer_ports skips an input under case analysis and repair leaves a
# constant net alone, so in run 15 the net had no buffer and reached the muxes at 0.371 ns of
# slew at SS. It gets a buffer at its port and repeaters at most 50 um apart along the path
# west above the keep-out and then down the trunk column.
set port_box [[lindex [[$block findBTerm test_mode] getBPins] 0] getBBox]
set core [$block getCoreArea]
set clock_pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set start_x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin] + 1000), [$core xMax] - 2000)}]
set start_y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin] + 1000), [$core yMax] - 1000)}]
set end_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set end_y [expr {[$core yMin] + 2000}]
set corner_length [expr {abs($start_x - $end_x)}]
set path_length [expr {$corner_length + abs($start_y - $end_y)}]
set stages [expr {int(ceil($path_length / 50000.0))}]
set net [[$block findBTerm test_mode] getNet]
for {set stage 0} {$stage < $stages} {incr stage} {
    set distance [expr {$stage * $path_length / $stages}]
    if {$distance <= $corner_length} {
        set x [expr {$start_x + ($end_x > $start_x ? 1 : -1) * $distance}]
        set y $start_y
    } else {
        set x $end_x
        set y [expr {$start_y + ($end_y > $start_y ? 1 : -1) * ($distance - $corner_length)}]
    }
    insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_SL \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name test_mode_buffer_$stage -net_name test_mode_$stage
    # insert_buffer appends a number to the name that it is given
    set buffer ""
    foreach inst [$block getInsts] {
        if {[string match test_mode_buffer_${stage}* [$inst getName]]} {
            set buffer $inst
        }
    }
    if {$buffer eq ""} {
        utl::error FLW 27 "test_mode buffer $stage was not inserted"
    }
    set net [[$buffer findITerm Y] getNet]
}
utl::info FLW 26 [format "test_mode: %d buffers over %.0f um to the clock muxes" $stages \
    [ord::dbu_to_microns $path_length]]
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
