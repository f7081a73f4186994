# Floorplan: outline, PLL keep-out, macros, pins and regions
source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $results_dir/1_synth.v
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_mode func
check_constraints func

# one tie cell for each constant input
foreach tie [list $tie_low $tie_high] {
    set cell [lindex [get_lib_cells */[lindex $tie 0]] 0]
    set library [get_name [get_property $cell library]]
    repair_tie_fanout -separation 1.0 $library/[lindex $tie 0]/[lindex $tie 1]
}

# outline
# The core is a square sized so that cells and macros fill 53% of it, keep-out included.
# Every coordinate below is a multiple of 2.16 um in y (rows of 0.27 and M4 tracks of 0.048)
# and of 0.108 um in x (sites of 0.054 and M3 tracks of 0.036), so that macro pins land on tracks.
set margin 2.16
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {$core_side_frozen ne ""} {
    set core_side $core_side_frozen
} else {
    set core_side [expr {round(sqrt(($cell_area + $macro_area) / $core_utilization) / 2.16) * 2.16}]
}
set die_side [expr {$core_side + 2 * $margin}]
utl::info FLW 20 [format "cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_side $core_side [expr {100.0 * ($cell_area + $macro_area) / ($core_side * $core_side)}]]
initialize_floorplan -die_area [list 0 0 $die_side $die_side] \
    -core_area [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]] \
    -site $site
source $platform_dir/openRoad/make_tracks.tcl

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}
proc dbu {microns} {
    return [ord::microns_to_dbu $microns]
}
set core_top [expr {$margin + $core_side}]
set core_right $core_top

# PLL keep-out: a fifth of the width and a quarter of the height, centred on the south edge
# Its edges are rounded outward to the site grid. The top edge ends half a row above a rail,
# because an obstruction edge on a rail cuts the rail of the row above it.
set keepout_x0 [expr {floor(0.5 * (1 - $keepout_width_fraction) * $die_side / 0.108) * 0.108}]
set keepout_x1 [expr {ceil(0.5 * (1 + $keepout_width_fraction) * $die_side / 0.108) * 0.108}]
set keepout_y1 [expr {ceil(($keepout_height_fraction * $die_side - $margin - 0.135) / 0.27) * 0.27 + $margin + 0.135}]
odb::dbBlockage_create $block [dbu $keepout_x0] 0 [dbu $keepout_x1] [dbu $keepout_y1]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
        [dbu $keepout_x0] 0 [dbu $keepout_x1] [dbu $keepout_y1]
}

# input banks
# Six banks along the north edge as three pairs. The left bank of a pair is mirrored, so
# both banks' pins face the pair's channel, which holds its write registers and read taps.
set input_width 16.72
set input_height 84.0
set pair_channel 12.096
set row_x0 [expr {$margin + 24.084}]
set row_y0 [expr {floor(($core_top - $input_height) / 2.16) * 2.16}]
set input_banks [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? [$inst getName] : [continue]}
}]]
set x $row_x0
set pair_channels {}
foreach {left right} $input_banks {
    place_macro -macro_name $left -location [list $x $row_y0] -orientation MY -exact
    set channel_x0 [expr {$x + $input_width}]
    set x [snap [expr {$channel_x0 + $pair_channel}] 0.108]
    lappend pair_channels [list $channel_x0 $x]
    place_macro -macro_name $right -location [list $x $row_y0] -orientation R0 -exact
    set x [snap [expr {$x + $input_width + 0.108}] 0.108]
}
set row_x1 $x

# output banks
# Bank A (lanes 0-7) west of the keep-out with its pins facing west, bank B (lanes 8-15)
# mirrored east of it. A column of 4.32 um between each bank and the keep-out holds the
# clock entry and the trunk; the pin channel of each bank lies on its far side.
set output_width 16.72
set output_height 42.0
set trunk_gap 4.32
set output_channel 6.048
set output_banks [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? [$inst getName] : [continue]}
}]]
lassign $output_banks bank_a bank_b
set bank_a_x [snap [expr {$keepout_x0 - $trunk_gap - $output_width}] 0.108]
set bank_b_x [snap [expr {$keepout_x1 + $trunk_gap}] 0.108]
place_macro -macro_name $bank_a -location [list $bank_a_x $margin] -orientation R0 -exact
place_macro -macro_name $bank_b -location [list $bank_b_x $margin] -orientation MY -exact
set bank_b_x1 [expr {$bank_b_x + $output_width}]
foreach name [concat $input_banks $output_banks] {
    [$block findInst $name] setPlacementStatus FIRM
}
check_macros

# rows and taps
# Rows are split around the keep-out, so that no rail, tap or cell enters it.
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= [dbu $keepout_y1] || [$box xMax] <= [dbu $keepout_x0] || [$box xMin] >= [dbu $keepout_x1]} continue
    set name [$row getName]
    set row_site [$row getSite]
    set orient [$row getOrient]
    lassign [$row getOrigin] x y
    set site_width [$row getSpacing]
    set west_sites [expr {([dbu $keepout_x0] - $x) / $site_width}]
    set east_x [expr {$x + int(ceil(double([dbu $keepout_x1] - $x) / $site_width)) * $site_width}]
    set east_sites [expr {([$box xMax] - $east_x) / $site_width}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block ${name}_west $row_site $x $y $orient HORIZONTAL $west_sites $site_width
    odb::dbRow_create $block ${name}_east $row_site $east_x $y $orient HORIZONTAL $east_sites $site_width
}
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x 0.54 -halo_width_y 0.27

# pins
# West and east pins are on M4, north and south pins on M5, each bus in index order.
proc place_edge {edge layer pitch start names} {
    global die_side
    set position $start
    foreach name $names {
        switch $edge {
            west { set location [list 0 $position]; set size {0.192 0.024} }
            east { set location [list $die_side $position]; set size {0.192 0.024} }
            south { set location [list $position 0]; set size {0.024 0.192} }
            north { set location [list $position $die_side]; set size {0.024 0.192} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}
proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# DFE input: west edge around the lower edge of the bank row, dfe_data[0] to the south
set dfe_pitch 0.192
set dfe_pins [concat dfe_valid [bus dfe_data 320]]
set dfe_y0 [snap [expr {$row_y0 - 12.0 - 0.5 * $dfe_pitch * [llength $dfe_pins]}] 0.048]
set dfe_y1 [expr {$dfe_y0 + $dfe_pitch * [llength $dfe_pins]}]
place_edge west M4 $dfe_pitch $dfe_y0 $dfe_pins

# clock entry: south edge, just west of the keep-out
place_edge south M5 0.96 [expr {$keepout_x0 - 3.84}] {scan_clk pclk clk_dfe clk_core}

# DAC lanes: south edge, lanes 0-7 and dac_valid west of bank A's channel, lanes 8-15 east of bank B's
set dac_pitch 0.96
set dac_west [concat dac_valid [bus dac_lane 16]]
set dac_east [lrange [bus dac_lane 32] 16 end]
set dac_west_x1 [expr {$bank_a_x - $output_channel}]
place_edge south M5 $dac_pitch [expr {$dac_west_x1 - $dac_pitch * [llength $dac_west]}] $dac_west
place_edge south M5 $dac_pitch [expr {$bank_b_x1 + $output_channel + $dac_pitch}] $dac_east

# APB, tx_on and resets: north edge over the control corner east of the bank row
set north_pins [concat rst_n tx_on presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr \
    [bus apb_paddr 12] [bus apb_pwdata 32] [bus apb_prdata 32]]
place_edge north M5 0.384 [expr {$row_x1 + 1.92}] $north_pins

# test ports: east edge, centred
set test_pins [concat test_mode scan_en [bus scan_in 16] [bus scan_out 16]]
place_edge east M4 0.96 [expr {0.5 * $die_side - 0.48 * [llength $test_pins]}] $test_pins

set unplaced [lmap bterm [$block getBTerms] {
    expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
    utl::error FLW 21 "pins without a place: $unplaced"
}

# regions
# Boxes in microns {x0 y0 x1 y1}. The middle band lies between the keep-out and the read
# lanes under the bank row. Unfenced columns are left for the trunk, the regional gates
# and their enable registers: one beside the keep-out and one between S1 and S2.
set lane_band 4.32
set band_y0 [expr {$keepout_y1 + 0.135}]
set band_y1 [expr {$row_y0 - $lane_band - 2.16}]
set capture_x1 [expr {$margin + 8.64}]
set corner_y0 [expr {$core_top - 30.24}]
set s1_x0 $keepout_x0
set s1_x1 [snap [expr {$keepout_x1 + 0.64 * ($core_right - $keepout_x1)}] 0.108]
set s2_x0 [expr {$s1_x1 + $trunk_gap}]
set lane_strip 4.32
set regions [dict create]
dict set regions D [list [list $margin $dfe_y0 $capture_x1 $dfe_y1]]
dict set regions I [concat \
    [list [list $capture_x1 [expr {$band_y1 + 2.16}] $row_x0 $core_top]] \
    [list [list $row_x0 [expr {$band_y1 + 2.16}] $row_x1 $row_y0]] \
    [lmap channel $pair_channels { list [lindex $channel 0] $row_y0 [lindex $channel 1] $core_top }]]
dict set regions S0 [list \
    [list $margin [expr {$margin + $lane_strip}] [expr {$bank_a_x - $output_channel}] $band_y0] \
    [list $margin $band_y0 [expr {$keepout_x0 - $trunk_gap}] $dfe_y0] \
    [list $capture_x1 $dfe_y0 [expr {$keepout_x0 - $trunk_gap}] $band_y1]]
dict set regions S1 [list [list $s1_x0 $band_y0 $s1_x1 $band_y1]]
dict set regions S2 [list \
    [list [expr {$bank_b_x1 + $output_channel}] [expr {$margin + $lane_strip}] $core_right $band_y0] \
    [list $s2_x0 $band_y0 $core_right $band_y1] \
    [list $row_x1 $band_y1 $core_right $corner_y0]]
dict set regions O [list \
    [list [expr {$bank_a_x - $output_channel}] $margin $bank_a_x [expr {$margin + $output_height}]] \
    [list $margin $margin [expr {$bank_a_x - $output_channel}] [expr {$margin + $lane_strip}]] \
    [list $bank_b_x1 $margin [expr {$bank_b_x1 + $output_channel}] [expr {$margin + $output_height}]] \
    [list [expr {$bank_b_x1 + $output_channel}] $margin $core_right [expr {$margin + $lane_strip}]]]
dict set regions C [list [list $row_x1 $corner_y0 $core_right $core_top]]
dict set regions T [list [list [expr {$keepout_x0 - $trunk_gap}] $margin $keepout_x0 $band_y1]]

# Every register joins the region of the gate that clocks it, and the logic in its fan-in joins
# with it; the registers on ungated clocks, which are the gate controller's and the APB
# block's, form region C. Synthesis flattens the gate controller, so its registers are found
# by their clock and not by name.
# The gate enable registers start in the trunk column (T), to sit beside their gates once the
# trunk is built. The reset synchronizers, the clock gates and the clock muxes join no region.
proc is_register {master} {
    return [regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram)} [$master getName]]
}
set gate_regions [dict create]
set enable_registers [dict create]
foreach inst [$block getInsts] {
    if {![string match {ICG*} [[$inst getMaster] getName]]} continue
    if {![regexp {^u_gate_([a-z0-9]+)[./]} [$inst getName] -> suffix]} {
        utl::error FLW 23 "clock gate [$inst getName] is not one of the regional gates"
    }
    dict set gate_regions [[$inst findITerm GCLK] getNet] [string toupper $suffix]
    foreach cell [enable_cells $inst] {
        dict set enable_registers $cell 1
    }
}
set region_of [dict create]
foreach cell [dict keys $enable_registers] {
    dict set region_of $cell T
}
set pending {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF|SDF)} [$master getName]] || [dict exists $enable_registers $inst]} continue
    if {[string match {DFFASRHQN*} [$master getName]]} continue
    set clock [[$inst findITerm CLK] getNet]
    if {[dict exists $gate_regions $clock]} {
        set region [dict get $gate_regions $clock]
    } else {
        set region C
    }
    dict set region_of $inst $region
    lappend pending $inst
}
while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lreplace $pending end end]
    set region [dict get $region_of $inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set source [$driver getInst]
        if {[dict exists $region_of $source] || [is_register [$source getMaster]]} continue
        if {[regexp {^u_(gate|clkmux|rst_sync)_} [$source getName]] || [dict exists $enable_registers $source]} continue
        dict set region_of $source $region
        lappend pending $source
    }
}

# Regions guide placement but fence nothing: their boxes are kept as block properties and each
# cell's region as a property of the cell, and placement seeds each cell inside its region.
# Fences would bar the repair, clock and hold buffers of later stages from the regions.
dict for {name boxes} $regions {
    odb::dbStringProperty_create $block region_$name [join $boxes]
}
set members [dict create]
dict for {inst region} $region_of {
    odb::dbStringProperty_create $inst region $region
    dict lappend members $region $inst
}

# region utilization
set report [open $reports_dir/floorplan_regions.rpt w]
dict for {name boxes} $regions {
    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set used 0.0
    set cells [expr {[dict exists $members $name] ? [dict get $members $name] : {}}]
    foreach inst $cells {
        set master [$inst getMaster]
        set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set line [format "%-3s %6d cells %8.0f um2 of %8.0f um2  %5.1f%%" $name [llength $cells] \
        $used $area [expr {100.0 * $used / $area}]]
    puts $report $line
    utl::info FLW 22 $line
}
close $report

save_stage 2_1_floorplan
