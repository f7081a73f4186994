# Clock tree: the planned trunk, the regional gates on it and the regional trees
source [file join [file dirname [info script]] common.tcl]

open_stage 3_place
set_parasitic_model
set_dont_use $dont_use
read_mode func
set block [ord::get_db_block]

proc inst_location {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc sink_centroid {net} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [inst_location [$iterm getInst]] sink_x sink_y
        set x [expr {$x + $sink_x}]
        set y [expr {$y + $sink_y}]
        incr count
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}
proc clock_net_of {name pin} {
    return [[[[ord::get_db_block] findInst $name] findITerm $pin] getNet]
}
# A trunk buffer between a net and some of its loads. The new net is named after the buffer
# with _clock added, since a Verilog netlist cannot hold a net and a cell of one name.
proc trunk_buffer {net loads location name} {
    global trunk_buffer_cell
    if {![llength $loads]} {
        utl::error FLW 71 "$name has no loads"
    }
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $trunk_buffer_cell] $name]
    set output [odb::dbNet_create $block ${name}_clock]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    lassign $location x y
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return [$inst findITerm A]
}
proc loads_of {net {except {}}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] in $except} continue
        lappend loads $iterm
    }
    return $loads
}

# trunk geometry
# The trunk climbs the column west of the keep-out from the clock entry to its centre in the
# middle band, which is the middle of region S1's west edge.
foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
}
set trunk_x [expr {[ord::dbu_to_microns [$keepout xMin]] - 2.16}]
set entry_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMin]] + 2.5}]
lassign [[odb::dbStringProperty_find $block region_S1] getValue] band_x0 band_y0 band_x1 band_y1
set centre_y [expr {($band_y0 + $band_y1) / 2}]
set trunk_buffer_cell BUFx16f_ASAP7_75t_SL

# SRAM clock pins
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from the
# registers, so they leave the clock nets now and join the register tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
}

# clock muxes at their ports
# Each mux and its select inverter sit on the pin, so that the port drives no wire and the
# mux drives only the trunk entry beside it.
foreach {port mux} {clk_core u_clkmux_core clk_dfe u_clkmux_dfe pclk u_clkmux_apb} {
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMin]] + 0.5}]
    place_inst -name $mux.u_mux -location [list $x $y] -status PLACED
    place_inst -name $mux.u_select_inverter -location [list $x [expr {$y + 1.0}]] -status PLACED
    dict set port_x $port $x
}

# regional gates and their enable registers
# Each gate goes to the centroid of its registers, and its enable register beside it, so the
# enable reaches the gate over a few microns and is timed against the gate's early clock.
set core_clock [clock_net_of u_clkmux_core.u_mux Y]
set dfe_clock [clock_net_of u_clkmux_dfe.u_mux Y]
set gates {}
foreach inst [$block getInsts] {
    if {![string match {ICG*} [[$inst getMaster] getName]]} continue
    regexp {^u_gate_([a-z0-9]+)} [$inst getName] -> region
    set gated [[$inst findITerm GCLK] getNet]
    lassign [sink_centroid $gated] x y
    set enable [enable_cells $inst]
    place_inst -name [$inst getName] -location [list $x $y] -status PLACED
    set offset 1.5
    foreach cell $enable {
        place_inst -name [$cell getName] -location [list [expr {$x + $offset}] $y] -status PLACED
        set offset [expr {$offset + 1.0}]
    }
    lappend gates [list $region $inst $x $y $gated $enable]
}

# trunk taps: one for each gate, one for each enable register and one for the ungated
# control branch. An enable register gets a tap of its own beside it, which the branch
# balance below delays to the regional latency, so the register is clocked with the others.
set trunk_nets {}
set tap_pins {}
set taps {}
foreach gate $gates {
    lassign $gate region inst x y gated enable
    set gate_clock [$inst findITerm CLK]
    set tap_input [trunk_buffer [$gate_clock getNet] [list $gate_clock] [list [expr {$x - 1.5}] $y] clock_tap_$region]
    if {$region ne "d"} {
        lappend tap_pins $tap_input
        lappend taps [$tap_input getInst]
    }
    set register_clock [[lindex $enable end] findITerm CLK]
    set tap_input [trunk_buffer $core_clock [list $register_clock] [list [expr {$x + 3.0}] $y] clock_tap_${region}_enable]
    lappend tap_pins $tap_input
    lappend taps [$tap_input getInst]
    lappend trunk_nets clock_tap_${region}_clock clock_tap_${region}_enable_clock
}
lassign [sink_centroid $core_clock] x y
lappend tap_pins [trunk_buffer $core_clock [loads_of $core_clock $taps] [list $x $y] clock_tap_control]

# trunk centre and entry for clk_core, entry for clk_dfe
set centre_pin [trunk_buffer $core_clock $tap_pins [list $trunk_x $centre_y] clock_trunk_centre]
trunk_buffer $core_clock [list $centre_pin] [list [dict get $port_x clk_core] $entry_y] clock_trunk_entry
trunk_buffer $dfe_clock [loads_of $dfe_clock] [list [dict get $port_x clk_dfe] $entry_y] clock_dfe_entry
lappend trunk_nets clock_trunk_centre_clock clock_trunk_entry_clock clock_dfe_entry_clock \
    [$core_clock getName] [$dfe_clock getName]
utl::info FLW 70 "trunk: [llength $tap_pins] taps on clk_core, gate D on clk_dfe"

# The clk_dfe reset synchronizer hangs on the clk_dfe entry buffer, ahead of gate D. It gets a
# tap of its own at its flops' centre, which the branch balance below delays like any branch:
# on the entry buffer it was clocked 229 ps before the other clk_dfe registers.
set dfe_entry_net [clock_net_of clock_dfe_entry Y]
set sync_loads [loads_of $dfe_entry_net [list [$block findInst clock_tap_d]]]
set sync_x 0.0
set sync_y 0.0
foreach iterm $sync_loads {
    lassign [inst_location [$iterm getInst]] lx ly
    set sync_x [expr {$sync_x + $lx / [llength $sync_loads]}]
    set sync_y [expr {$sync_y + $ly / [llength $sync_loads]}]
}
trunk_buffer $dfe_entry_net $sync_loads [list $sync_x $sync_y] clock_tap_dfe_sync
lappend trunk_nets clock_tap_dfe_sync_clock

# The trunk routes at the default width with double spacing on every layer. No layer's width
# table (LEF58_WIDTHTABLE) holds twice the default width, and the next legal width on M6 and
# M7, 0.16 um, left rectangle-only markers that the router did not mend.
set widths {}
set spacings {}
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    lappend widths $name [ord::dbu_to_microns [$layer getWidth]]
    lappend spacings $name [expr {2 * [ord::dbu_to_microns [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}
detailed_placement
foreach gate $gates {
    foreach inst [concat [list [lindex $gate 1]] [lindex $gate 5]] {
        $inst setPlacementStatus FIRM
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^(clock_t|clock_dfe|u_clkmux_)} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# regional trees below the gates, the controller's ungated branch and pclk
set tree_nets [list clock_tap_control_clock [[clock_net_of u_clkmux_apb.u_mux Y] getName]]
foreach gate $gates {
    lappend tree_nets [[lindex $gate 4] getName]
}
# All trees in one call (a second call in one session stops with CTS-0065), default clusters:
# clusters of 40 sinks within 80 um left long leaf wires in region I (82.7 ps of skew).
clock_tree_synthesis -clk_nets $tree_nets -root_buf BUFx12f_ASAP7_75t_SL \
    -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable -balance_levels -repair_clock_nets

# SRAMs hang on their own gate's tree at the level of the leaf buffers. Each gets a buffer of
# its own, driven from the net ahead of the leaf that serves the flop nearest its clock pin:
# hung on the leaf itself, the 25 fF clock pin made the SRAM the latest sink, 70 ps after the
# other registers.
proc clock_source {net} {
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match {BUF*} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}
set sram_index 0
foreach entry $sram_clocks {
    lassign $entry iterm root
    set gate [[$root getFirstOutput] getInst]
    set pin [$iterm getBBox]
    set sram_x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set sram_y [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set best ""
    set best_distance 1e9
    foreach inst [$block getInsts] {
        if {![string match {SDFH*} [[$inst getMaster] getName]]} continue
        lassign [inst_location $inst] x y
        set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
        if {$distance >= $best_distance} continue
        set leaf [[$inst findITerm CLK] getNet]
        if {[clock_source $leaf] eq [$gate getName]} {
            set best $leaf
            set best_distance $distance
            set best_location [list $x $y]
        }
    }
    set leaf_buffer [[$best getFirstOutput] getInst]
    set name clock_sram_$sram_index
    set inst [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$inst findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$inst findITerm Y] connect $net
    $iterm connect $net
    lassign $best_location x y
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    incr sram_index
}

# A register far from its leaf buffer gets a buffer of its own beside it, driven from the
# leaf's input net. In one run a control register 87 um from its leaf saw 106 ps of clock slew.
set far_index 0
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || ![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    set leaf_buffer [$driver getInst]
    if {![string match {BUF*} [[$leaf_buffer getMaster] getName]]} continue
    lassign [inst_location $leaf_buffer] leaf_x leaf_y
    lassign [inst_location $inst] x y
    if {abs($x - $leaf_x) + abs($y - $leaf_y) <= 50.0} continue
    set name clock_far_$far_index
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
    set net [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $clock_pin connect $net
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    utl::info FLW 74 [format "%s: %.1f um from its leaf, gets %s" [$inst getName] \
        [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] $name]
    incr far_index
}

# branch balance
# The tree builder balances each regional tree on its own. Every branch of the trunk whose
# registers see the clock earlier than the latest branch gets delay buffers ahead of its tap,
# so that all regions, the enable registers, the ungated branch and clk_dfe reach their
# registers together.
set ::clock_tree_built 1
read_mode func
estimate_parasitics -placement
source $flow_dir/trunk_report.tcl
set branch_of {D clock_tap_d I clock_tap_i S0 clock_tap_s0 S1 clock_tap_s1 S2 clock_tap_s2
    O clock_tap_o C clock_tap_control}
set sums [dict create]
set means [dict create]
sta::worst_slack_cmd max
foreach inst [$block getInsts] {
    if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
    set property [odb::dbStringProperty_find $inst region]
    if {$property eq "NULL" || ![dict exists $branch_of [$property getValue]]} continue
    set times [clock_arrivals [sta::find_pin [$inst getName]/CLK]]
    if {![dict exists $times $corner_setup max]} continue
    dict lappend sums [$property getValue] [dict get $times $corner_setup max]
}
if {[dict size $sums] < 7} {
    utl::error FLW 73 "clock arrivals found for [dict keys $sums] only"
}
foreach gate $gates {
    lassign $gate region inst x y gated enable
    set times [clock_arrivals [sta::find_pin [[lindex $enable end] getName]/CLK]]
    dict set sums E$region [list [dict get $times $corner_setup max]]
    dict set branch_of E$region clock_tap_${region}_enable
}
set sync_times {}
foreach iterm $sync_loads {
    set times [clock_arrivals [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
    lappend sync_times [dict get $times $corner_setup max]
}
dict set sums F $sync_times
dict set branch_of F clock_tap_dfe_sync
set latest 0.0
dict for {region values} $sums {
    dict set means $region [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set latest [expr {max($latest, [dict get $means $region])}]
}
set delay_cell BUFx4_ASAP7_75t_SL
set delay_step 22.0
dict for {region mean} $means {
    set stages [expr {int(round(($latest - $mean) / $delay_step))}]
    utl::info FLW 72 [format "branch %s: mean register latency %.1f ps, %d delay stages" $region $mean $stages]
    set tap [$block findInst [dict get $branch_of $region]]
    lassign [inst_location $tap] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
        set input [$tap findITerm A]
        set name [dict get $branch_of $region]_delay_$stage
        set inst [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] $name]
        set net [odb::dbNet_create $block ${name}_clock]
        $net setSigType CLOCK
        set source [$input getNet]
        $input disconnect
        $input connect $net
        [$inst findITerm A] connect $source
        [$inst findITerm Y] connect $net
        $inst setLocation [ord::microns_to_dbu [expr {$x - 1.0 - $stage}]] [ord::microns_to_dbu $y]
        $inst setPlacementStatus PLACED
        set tap $inst
    }
}
global_connect
detailed_placement

# timing repair with the built tree; port budgets now count from the mean register arrival
read_mode func
estimate_parasitics -placement
report_clock_latency -clocks [get_clocks {clk_core clk_dfe}] -include_internal_latency -digits 1
repair_timing -setup -repair_tns 100 -setup_margin 5 -max_utilization 75
repair_timing -hold -hold_margin 5 -max_utilization 75
global_connect
detailed_placement
check_placement -verbose
check_supplies

save_stage 4_1_cts

estimate_parasitics -placement
check_constraints func
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
source $flow_dir/trunk_report.tcl
write_trunk_report $reports_dir/trunk_cts.rpt
