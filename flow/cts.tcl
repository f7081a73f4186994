# Clock distribution: the trunk, the regional gates on it and the regional trees, drawn by script
source [file join [file dirname [info script]] common.tcl]

open_stage 3_place
set_parasitic_model
set_dont_use $dont_use
read_mode func
set block [ord::get_db_block]
if {[info exists ::env(CTS_TRIAL)]} {
    gather_region D
    detailed_placement
}

proc inst_location {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 1]}]
        set y [expr {$y + [lindex $point 2]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
proc clock_net_of {name pin} {
    return [[[[ord::get_db_block] findInst $name] findITerm $pin] getNet]
}
proc loads_of {net {except {}}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] in $except} continue
        lappend loads $iterm
    }
    return $loads
}
# sinks as {iterm x y}
proc sink_points {loads} {
    return [lmap iterm $loads {concat [list $iterm] [inst_location [$iterm getInst]]}]
}

# A clock buffer between a net and some of its loads. The new net is named after the buffer
# with _clock added, since a Verilog netlist cannot hold a net and a cell of one name.
proc clock_buffer {net loads location name master} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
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
    return $inst
}

# trunk geometry
# Every branch leaves its clock entry at the south edge, climbs the column west of the
# keep-out and turns towards its gate at the gate's height.
foreach blockage [$block getBlockages] {
    set keepout [$blockage getBBox]
}
set keepout_x0 [ord::dbu_to_microns [$keepout xMin]]
set keepout_x1 [ord::dbu_to_microns [$keepout xMax]]
set keepout_y1 [ord::dbu_to_microns [$keepout yMax]]
set trunk_x [expr {$keepout_x0 - 2.16}]
set entry_y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMin]] + 2.5}]
set trunk_buffer_cell BUFx16f_ASAP7_75t_SL
set trunk_segment 75.0

# A clock buffer placed on an SRAM moves to the SRAM's side nearest the point it serves. Left
# on it, legalization moved region I's leaf buffers up to 58 um from their registers in run 13.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        ord::dbu_to_microns $value
    }]
}
proc on_macro {x y} {
    global macro_boxes
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - 0.5 && $x < $x1 + 0.5 && $y > $y0 - 0.5 && $y < $y1 + 0.5} {
            return $box
        }
    }
    return ""
}
proc off_macros {x y toward_x toward_y} {
    set box [on_macro $x $y]
    if {$box eq ""} {
        return [list $x $y]
    }
    lassign $box x0 y0 x1 y1
    set best ""
    set best_distance 1e9
    foreach candidate [list [list [expr {$x0 - 1.0}] $y] [list [expr {$x1 + 1.0}] $y] \
            [list $x [expr {$y0 - 1.0}]] [list $x [expr {$y1 + 1.0}]]] {
        lassign $candidate cx cy
        set distance [expr {abs($cx - $toward_x) + abs($cy - $toward_y)}]
        if {$distance < $best_distance && [on_macro $cx $cy] eq ""} {
            set best $candidate
            set best_distance $distance
        }
    }
    return [expr {$best eq "" ? [list $x $y] : $best}]
}
# A location in the keep-out moves just above it, one on an SRAM off the SRAM.
proc free_location {x y toward_x toward_y} {
    global keepout_x0 keepout_x1 keepout_y1
    if {$x > $keepout_x0 && $x < $keepout_x1 && $y < $keepout_y1} {
        set y [expr {$keepout_y1 + 1.0}]
    }
    return [off_macros $x $y $toward_x $toward_y]
}

# The SRAMs that overlap the box of some registers
proc macros_among {points} {
    global macro_boxes
    set xs [lsort -real [lmap point $points {lindex $point 1}]]
    set ys [lsort -real [lmap point $points {lindex $point 2}]]
    set macros {}
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x1 > [lindex $xs 0] && $x0 < [lindex $xs end] && $y1 > [lindex $ys 0] && $y0 < [lindex $ys end]} {
            lappend macros $box
        }
    }
    return $macros
}
# An SRAM that stands between some of the registers, as {axis box}: some west and some east of
# it within its height (axis 1), or some south and some north of it within its width (axis 2)
proc across_macro {points macros} {
    foreach box $macros {
        lassign $box x0 y0 x1 y1
        set sides 0
        foreach point $points {
            lassign $point iterm x y
            if {$y > $y0 && $y < $y1} {
                if {$x < $x0} {
                    set sides [expr {$sides | 1}]
                } elseif {$x > $x1} {
                    set sides [expr {$sides | 2}]
                }
            } elseif {$x > $x0 && $x < $x1} {
                if {$y < $y0} {
                    set sides [expr {$sides | 4}]
                } elseif {$y > $y1} {
                    set sides [expr {$sides | 8}]
                }
            }
            if {($sides & 3) == 3} {
                return [list 1 $box]
            }
            if {($sides & 12) == 12} {
                return [list 2 $box]
            }
        }
    }
    return ""
}
# SRAM clock pins
# They leave the clock nets now and join their region's tree at the leaf level afterwards:
# on a leaf with flops, the 25 fF clock pin made the SRAM the latest sink.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    lappend sram_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
}

# clock muxes at their ports
# Each mux and its select inverter sit on the pin, so that the port drives no wire and the
# mux drives only the entry buffer beside it.
foreach {port mux} {clk_core u_clkmux_core clk_dfe u_clkmux_dfe pclk u_clkmux_apb} {
    set pin [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    set x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set y [expr {[ord::dbu_to_microns [[$block getCoreArea] yMin]] + 0.5}]
    place_inst -name $mux.u_mux -location [list $x $y] -status PLACED
    place_inst -name $mux.u_select_inverter -location [list $x [expr {$y + 1.0}]] -status PLACED
    dict set port_x $port $x
}
set core_clock [clock_net_of u_clkmux_core.u_mux Y]
set dfe_clock [clock_net_of u_clkmux_dfe.u_mux Y]
set apb_clock [clock_net_of u_clkmux_apb.u_mux Y]

# Root of a tree: the point above the keep-out's top edge that gives the shortest longest path
# from the clock entry up the trunk column and on to the registers, nearest their centroid
# among equals. A gate at its registers' centroid sent the clock past its nearer registers and
# back to them: region S2's registers east of the keep-out saw it after 280 um of wire, where
# 150 um reach them.
proc tree_root {points} {
    lassign [centroid $points] centre_x centre_y
    set extremes {}
    foreach {a b} {1 1 1 -1 -1 1 -1 -1} {
        lappend extremes [tcl::mathfunc::max {*}[lmap point $points {
            expr {$a * [lindex $point 1] + $b * [lindex $point 2]}
        }]] $a $b
    }
    set xs [lsort -real [lmap point $points {lindex $point 1}]]
    set ys [lsort -real [lmap point $points {lindex $point 2}]]
    # Registers on both sides of an SRAM take their root outside the SRAM's height, where the
    # wires to both sides need not cross it. In run 14 region I's root stood in a channel
    # between input banks, and its routed net went 45 um down under the bank row and back up
    # the other channels, 74 ps to the far ones at SS.
    set barred {}
    foreach box [macros_among $points] {
        if {[lindex [across_macro $points [list $box]] 0] == 1} {
            lappend barred [list [expr {[lindex $box 1] - 1.0}] [expr {[lindex $box 3] + 1.0}]]
        }
    }
    set best ""
    if {$barred ne ""} {
        set best [tree_root_search $points $extremes $xs $ys $centre_x $centre_y $barred]
    }
    if {$best eq ""} {
        set best [tree_root_search $points $extremes $xs $ys $centre_x $centre_y {}]
    }
    return $best
}
proc tree_root_search {points extremes xs ys centre_x centre_y barred} {
    global trunk_x entry_y keepout_y1 port_x
    set start_x [dict get $port_x clk_core]
    set best ""
    set best_cost 1e9
    for {set x [lindex $xs 0]} {$x <= [lindex $xs end]} {set x [expr {$x + 2.0}]} {
        for {set y [expr {max([lindex $ys 0], $keepout_y1 + 1.0)}]} {$y <= max([lindex $ys end], $keepout_y1 + 1.0)} \
                {set y [expr {$y + 2.0}]} {
            if {[on_macro $x $y] ne ""} continue
            set inside 0
            foreach range $barred {
                if {$y > [lindex $range 0] && $y < [lindex $range 1]} {
                    set inside 1
                }
            }
            if {$inside} continue
            set reach 0.0
            foreach {extreme a b} $extremes {
                set reach [expr {max($reach, $extreme - $a * $x - $b * $y)}]
            }
            set trunk [expr {abs($start_x - $trunk_x) + abs($y - $entry_y) + abs($x - $trunk_x)}]
            set cost [expr {$trunk + $reach + 0.05 * (abs($x - $centre_x) + abs($y - $centre_y))}]
            if {$cost < $best_cost} {
                set best [list $x $y]
                set best_cost $cost
            }
        }
    }
    return $best
}

# regional gates and their enable registers
# Each gate stands at its tree's root, and its enable register beside it.
set gates {}
foreach inst [$block getInsts] {
    if {![string match {ICG*} [[$inst getMaster] getName]]} continue
    regexp {^u_gate_([a-z0-9]+)} [$inst getName] -> region
    set gated [[$inst findITerm GCLK] getNet]
    lassign [tree_root [sink_points [loads_of $gated]]] x y
    set enable [enable_cells $inst]
    place_inst -name [$inst getName] -location [list $x $y] -status PLACED
    set offset 1.5
    foreach cell $enable {
        place_inst -name [$cell getName] -location [list [expr {$x + $offset}] $y] -status PLACED
        set offset [expr {$offset + 1.0}]
    }
    lappend gates [list $region $inst $x $y $gated $enable]
}

# trunk branches
# A branch has a driver of its own beside the entry and repeaters every trunk segment or less
# along its path; the last segment ends on its loads.
proc trunk_branch {source loads target name} {
    global trunk_x entry_y trunk_segment trunk_buffer_cell
    set start_x [lindex [inst_location [[$source getFirstOutput] getInst]] 0]
    lassign $target x y
    set corners [list [list $start_x [expr {$entry_y + 2.0}]] [list $trunk_x [expr {$entry_y + 2.0}]] \
        [list $trunk_x $y] [list $x $y]]
    set length 0.0
    set lengths {0.0}
    foreach a [lrange $corners 0 end-1] b [lrange $corners 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
        lappend lengths $length
    }
    set stages [expr {max(1, int(ceil($length / $trunk_segment)))}]
    set net $source
    set buffers {}
    for {set stage 0} {$stage < $stages} {incr stage} {
        set distance [expr {$length * $stage / $stages}]
        set index 0
        while {[lindex $lengths [expr {$index + 1}]] < $distance} {
            incr index
        }
        lassign [lindex $corners $index] x0 y0
        lassign [lindex $corners [expr {$index + 1}]] x1 y1
        set span [expr {[lindex $lengths [expr {$index + 1}]] - [lindex $lengths $index]}]
        set part [expr {$span > 0 ? ($distance - [lindex $lengths $index]) / $span : 0.0}]
        set location [list [expr {$x0 + $part * ($x1 - $x0)}] [expr {$y0 + $part * ($y1 - $y0)}]]
        set inst [clock_buffer $net {} $location ${name}_$stage $trunk_buffer_cell]
        set net [[$inst findITerm Y] getNet]
        lappend buffers $inst
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    utl::info FLW 70 [format "%s: %.1f um, %d buffers" $name $length $stages]
    return $buffers
}

set entry_core [clock_buffer $core_clock [loads_of $core_clock] \
    [list [dict get $port_x clk_core] $entry_y] clock_trunk_entry $trunk_buffer_cell]
set entry_dfe [clock_buffer $dfe_clock [loads_of $dfe_clock] \
    [list [dict get $port_x clk_dfe] $entry_y] clock_dfe_entry $trunk_buffer_cell]
set core_trunk [[$entry_core findITerm Y] getNet]
set dfe_trunk [[$entry_dfe findITerm Y] getNet]

# The ungated control branch (gate controller, APB core side and the clk_core reset
# synchronizer) and the clk_dfe reset synchronizer's branch end on the roots of their trees.
set gate_cells [concat [lmap gate $gates {lindex $gate 1}] [lmap gate $gates {lindex [lindex $gate 5] end}]]
set control_loads [loads_of $core_trunk $gate_cells]
set sync_loads [loads_of $dfe_trunk $gate_cells]

# Each enable register is clocked from a tap beside its gate, off the gate's branch, and the
# branch balance delays the tap to the regional latency, so the register is clocked with the
# others. Gate D's enable register is a clk_core register beside a clk_dfe gate, so it gets a
# clk_core branch of its own.
set branches [dict create]
set branch_sinks [dict create]
set roots [dict create]
foreach gate $gates {
    lassign $gate region inst x y gated enable
    set register_clock [[lindex $enable end] findITerm CLK]
    set target [list [expr {$x - 1.5}] $y]
    set name [string toupper $region]
    if {$region eq "d"} {
        dict set branches D [trunk_branch $dfe_trunk [list [$inst findITerm CLK]] $target clock_branch_d]
        dict set branches ED [trunk_branch $core_trunk [list $register_clock] $target clock_branch_d_enable]
    } else {
        set buffers [trunk_branch $core_trunk [list [$inst findITerm CLK] $register_clock] $target clock_branch_$region]
        dict set branches $name $buffers
        set tap [clock_buffer [[[lindex $buffers end] findITerm Y] getNet] [list $register_clock] \
            [list [expr {$x + 3.0}] $y] clock_tap_${region}_enable $trunk_buffer_cell]
        dict set branches E$name [list $tap]
    }
    dict set branch_sinks E$name [list [list [[lindex $enable end] getName] CLK]]
    dict set roots $name [list $gated [list $x $y]]
}
foreach {name source loads} [list C $core_trunk $control_loads F $dfe_trunk $sync_loads] {
    set target [tree_root [sink_points $loads]]
    set buffers [trunk_branch $source $loads $target clock_branch_[string tolower $name]]
    dict set branches $name $buffers
    dict set roots $name [list [[[lindex $buffers end] findITerm Y] getNet] $target]
}

# pclk: one branch to the APB registers' tree root
set apb_loads [loads_of $apb_clock]
set target [tree_root [sink_points $apb_loads]]
set buffers [trunk_branch $apb_clock $apb_loads $target clock_branch_apb]
dict set roots A [list [[[lindex $buffers end] findITerm Y] getNet] $target]

# regional trees
# Every tree has the same number of buffer levels, root beside its gate or branch end, leaves
# of at most leaf_size registers. Each level splits its registers into equal counts across the
# longer side of their box and places a buffer at the middle of each part's box.
# Leaf buffers are BUFx16f: BUFx12f leaves of 40 registers left 67.3 ps of clock slew at TT on a
# compact region S0 leaf in run 16 (sign-off's limit is 60 ps). Leaves of 32 registers, tried
# first, gave region S2's root 13 children over the region's 170 um height; the farthest
# subtrees saw the clock up to 58 ps after the nearest, and leaf balance lifted clk_core to
# 340.3 ps at SS on placement parasitics (327.9 ps in run 16).
set tree_levels [expr {[info exists ::env(CTS_TREE_LEVELS)] ? $::env(CTS_TREE_LEVELS) : 3}]
set leaf_size [expr {[info exists ::env(CTS_LEAF_SIZE)] ? $::env(CTS_LEAF_SIZE) : 40}]
set tree_cells [lrange {BUFx24_ASAP7_75t_SL BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} 0 [expr {$tree_levels - 2}]]
lappend tree_cells BUFx16f_ASAP7_75t_SL
set leaf_cell [lindex $tree_cells end]

proc split_points {points parts} {
    global keepout_x0 keepout_x1 keepout_y1
    set count [llength $points]
    if {$parts <= 1 || $count <= 1} {
        return [list $points]
    }
    # Registers on both sides of the keep-out go to different parts first: a buffer between
    # them would stand in the keep-out and its wires would run round it.
    set middle [expr {($keepout_x0 + $keepout_x1) / 2}]
    set west 0
    set east {}
    set rest {}
    foreach point $points {
        lassign $point iterm x y
        if {$x > $middle} {
            lappend east $point
        } else {
            lappend rest $point
        }
        if {$y < $keepout_y1 + 5.0 && $x < $keepout_x0} {
            set west 1
        }
    }
    set straddles 0
    if {$west} {
        foreach point $east {
            if {[lindex $point 2] < $keepout_y1 + 5.0 && [lindex $point 1] > $keepout_x1} {
                set straddles 1
                break
            }
        }
    }
    if {$straddles} {
        set first [expr {max(1, min($parts - 1, int(round($parts * double([llength $east]) / $count))))}]
        return [concat [split_points $east $first] [split_points $rest [expr {$parts - $first}]]]
    }
    # Then the cut: equal counts across the longer side of the box, unless that leaves registers
    # on both sides of an SRAM in one part. In run 13, leaves whose registers lay in the channels
    # on both sides of an input bank stood up to 57 um from them, and their routed wires ran
    # round the bank (region I, 84 ps of spread). Cuts from a tenth to nine tenths of the count
    # along either side are tried, and the nearest to the equal cut that parts no register
    # from its neighbours by an SRAM is taken; the parts below it get buffers in proportion.
    set xs [lsort -real [lmap point $points {lindex $point 1}]]
    set ys [lsort -real [lmap point $points {lindex $point 2}]]
    set long_axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set first [expr {$parts / 2}]
    set equal [expr {double($first) / $parts}]
    set macros [macros_among $points]
    set best ""
    foreach axis [list $long_axis [expr {3 - $long_axis}]] {
        set sorted [lsort -real -index $axis $points]
        set fractions [expr {[llength $macros] ? {0.5 0.1 0.15 0.2 0.25 0.3 0.35 0.4 0.45 0.55 0.6 0.65 0.7 0.75 0.8 0.85 0.9} : {0.5}}]
        foreach fraction $fractions {
            set target [expr {$fraction == 0.5 ? $equal : $fraction}]
            set cut [expr {max(1, min($count - 1, int(round($count * $target))))}]
            set low [lrange $sorted 0 [expr {$cut - 1}]]
            set high [lrange $sorted $cut end]
            set cost [expr {10 * (([across_macro $low $macros] ne "") + ([across_macro $high $macros] ne ""))
                + abs(double($cut) / $count - $equal) + ($axis == $long_axis ? 0.0 : 0.01)}]
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $cut $low $high]
            }
        }
        if {![llength $macros]} break
    }
    lassign $best cost cut low high
    if {$cut != max(1, min($count - 1, int(round($count * $equal))))} {
        set first [expr {max(1, min($parts - 1, int(round($parts * double($cut) / $count))))}]
    }
    return [concat [split_points $low $first] [split_points $high [expr {$parts - $first}]]]
}
# Registers split at the middle of each SRAM that stands between them, until none does
proc macro_groups {points} {
    set across [across_macro $points [macros_among $points]]
    if {$across eq ""} {
        return [list $points]
    }
    lassign $across axis box
    lassign $box x0 y0 x1 y1
    set middle [expr {$axis == 1 ? ($x0 + $x1) / 2 : ($y0 + $y1) / 2}]
    set low {}
    set high {}
    foreach point $points {
        if {[lindex $point $axis] < $middle} {
            lappend low $point
        } else {
            lappend high $point
        }
    }
    return [concat [macro_groups $low] [macro_groups $high]]
}
# A leaf's registers: split by the SRAMs between them, then at the widest gap along the longer
# side of their box while its half perimeter exceeds leaf_span. Equal-count splits leave a
# few registers far from the rest: in a tree-stage trial, a region S1 leaf served registers
# in the trunk column 47 um below the others. In run 15 (leaf_span 50), a region S0 leaf of 39
# registers over 6.5 by 36.2 um drove its clock pins at up to 66.9 ps of slew at TT, where 60 is
# the limit.
set leaf_span 40.0
proc leaf_groups {points} {
    global leaf_span
    set groups {}
    foreach group [macro_groups $points] {
        set xs [lsort -real [lmap point $group {lindex $point 1}]]
        set ys [lsort -real [lmap point $group {lindex $point 2}]]
        set width [expr {[lindex $xs end] - [lindex $xs 0]}]
        set height [expr {[lindex $ys end] - [lindex $ys 0]}]
        if {[llength $group] < 2 || $width + $height <= $leaf_span} {
            lappend groups $group
            continue
        }
        set axis [expr {$width >= $height ? 1 : 2}]
        set sorted [lsort -real -index $axis $group]
        set cut 1
        set widest -1.0
        for {set index 1} {$index < [llength $sorted]} {incr index} {
            set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
            if {$gap > $widest} {
                set widest $gap
                set cut $index
            }
        }
        set groups [concat $groups [leaf_groups [lrange $sorted 0 [expr {$cut - 1}]]] \
            [leaf_groups [lrange $sorted $cut end]]]
    }
    return $groups
}
proc box_middle {points} {
    set xs [lsort -real [lmap point $points {lindex $point 1}]]
    set ys [lsort -real [lmap point $points {lindex $point 2}]]
    set x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    lassign [centroid $points] centre_x centre_y
    return [free_location $x $y $centre_x $centre_y]
}
# An edge longer than the trunk segment gets repeaters on its way, across first where it starts
# above the keep-out and down first elsewhere.
proc tree_edge {input location name} {
    global trunk_segment trunk_buffer_cell keepout_y1
    lassign [inst_location [[$input getFirstOutput] getInst]] x0 y0
    lassign $location x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set stages [expr {int(ceil($length / $trunk_segment)) - 1}]
    set corner [expr {$y0 >= $keepout_y1 ? [list $x1 $y0] : [list $x0 $y1]}]
    set first [expr {abs([lindex $corner 0] - $x0) + abs([lindex $corner 1] - $y0)}]
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set distance [expr {$length * $stage / ($stages + 1)}]
        if {$distance <= $first} {
            set part [expr {$first > 0 ? $distance / $first : 0.0}]
            set x [expr {$x0 + $part * ([lindex $corner 0] - $x0)}]
            set y [expr {$y0 + $part * ([lindex $corner 1] - $y0)}]
        } else {
            set part [expr {($distance - $first) / ($length - $first)}]
            set x [expr {[lindex $corner 0] + $part * ($x1 - [lindex $corner 0])}]
            set y [expr {[lindex $corner 1] + $part * ($y1 - [lindex $corner 1])}]
        }
        lassign [free_location $x $y $x1 $y1] x y
        set inst [clock_buffer $input {} [list $x $y] ${name}_repeater_$stage $trunk_buffer_cell]
        set input [[$inst findITerm Y] getNet]
    }
    return $input
}
proc tree_node {points level input location name branch} {
    global tree_levels leaf_size tree_cells tree_nodes tree_leaves
    set cell [lindex $tree_cells $level]
    set input [tree_edge $input $location $name]
    if {$level == $tree_levels - 1} {
        # A leaf whose registers an SRAM parts, or which spans more than leaf_span, becomes a
        # leaf for each group, each at its own box's middle: the splits above count registers
        # and can leave a few across a bank or far from the rest.
        set groups [leaf_groups $points]
        if {[llength $groups] == 1} {
            set inst [clock_buffer $input [lmap point $points {lindex $point 0}] $location $name $cell]
            dict lappend tree_leaves $branch $inst
            return
        }
        set index 0
        foreach group $groups {
            set inst [clock_buffer $input [lmap point $group {lindex $point 0}] [box_middle $group] \
                ${name}_side_$index $cell]
            dict lappend tree_leaves $branch $inst
            incr index
        }
        return
    }
    set inst [clock_buffer $input {} $location $name $cell]
    dict lappend tree_nodes $branch [list $level $inst]
    set net [[$inst findITerm Y] getNet]
    set below [expr {$tree_levels - 1 - $level}]
    set leaves [expr {ceil(double([llength $points]) / $leaf_size)}]
    set parts [expr {max(1, min([llength $points], int(ceil(pow($leaves, 1.0 / $below) - 1e-6))))}]
    # A part that an SRAM parts becomes a child for each side: in run 14 the routed edges from
    # region I's level-one buffers to leaves across an input bank ran round the bank row.
    set children {}
    foreach part [split_points $points $parts] {
        set children [concat $children [macro_groups $part]]
    }
    set index 0
    foreach part $children {
        tree_node $part [expr {$level + 1}] $net [box_middle $part] ${name}_$index $branch
        incr index
    }
}

set tree_nodes [dict create]
set tree_leaves [dict create]
dict for {name root} $roots {
    lassign $root net location
    set points [sink_points [loads_of $net]]
    dict set branch_sinks $name [lmap point $points {
        set iterm [lindex $point 0]
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]
    tree_node $points 0 $net $location clock_tree_[string tolower $name] $name
    utl::info FLW 75 [format "tree %s: %d registers" $name [llength $points]]
}

# SRAMs hang on their region's tree at the leaf level, each on a leaf buffer of its own beside
# its clock pin, driven by the nearest buffer of the level above the leaves if one stands within
# 30 um.
set sram_index 0
foreach entry $sram_clocks {
    lassign $entry iterm root
    set branch ""
    dict for {name value} $roots {
        if {[lindex $value 0] eq $root} {
            set branch $name
        }
    }
    if {$branch eq ""} {
        utl::error FLW 77 "[[$iterm getInst] getName] is clocked by no regional tree"
    }
    set pin [$iterm getBBox]
    set sram_x [ord::dbu_to_microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    set sram_y [ord::dbu_to_microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
    set best ""
    set best_distance 1e9
    foreach node [dict get $tree_nodes $branch] {
        lassign $node level inst
        if {$level != $tree_levels - 2} continue
        lassign [inst_location $inst] x y
        set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
        if {$distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set location [off_macros $sram_x $sram_y $sram_x $sram_y]
    set input [[$best findITerm Y] getNet]
    if {$best_distance > 30.0} {
        # No buffer of that level stands near the SRAM: it gets a path of its own from the
        # tree's root, with the same buffer levels as the registers. In run 13 the input banks'
        # pins on the row's top edge lay 36 to 86 um from the nearest such buffer.
        foreach node [dict get $tree_nodes $branch] {
            lassign $node level inst
            if {$level == 0} {
                set input [[$inst findITerm Y] getNet]
            }
        }
        lassign $location x y
        set near [free_location $x [expr {$y - 1.5}] $x $y]
        for {set level 1} {$level < $tree_levels - 1} {incr level} {
            set name clock_sram_${sram_index}_$level
            set input [tree_edge $input $near $name]
            set inst [clock_buffer $input {} $near $name [lindex $tree_cells $level]]
            set input [[$inst findITerm Y] getNet]
        }
    }
    dict lappend tree_leaves $branch [clock_buffer $input [list $iterm] $location clock_sram_$sram_index $leaf_cell]
    dict lappend branch_sinks $branch [list [[$iterm getInst] getName] clk]
    incr sram_index
}

# The trunk, the trees' roots and their long edges route at the default width with double spacing on every
# layer. No layer's width table (LEF58_WIDTHTABLE) holds twice the default width, and the next
# legal width on M6 and M7, 0.16 um, left rectangle-only markers that the router did not mend.
set widths {}
set spacings {}
foreach name {M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    lappend widths $name [ord::dbu_to_microns [$layer getWidth]]
    lappend spacings $name [expr {2 * [ord::dbu_to_microns [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net [$block getNets] {
    if {[regexp {^(clock_branch_|clock_trunk_entry|clock_dfe_entry|clock_tree_[a-z0-9]+_clock$)|_repeater_[0-9]+_clock$} [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
    }
}
foreach net [list $core_clock $dfe_clock $apb_clock] {
    assign_ndr -ndr clock_trunk -net [$net getName]
}

detailed_placement
foreach inst [$block getInsts] {
    if {[regexp {^(clock_branch_|clock_trunk_entry|clock_dfe_entry|u_clkmux_|u_gate_)} [$inst getName]]} {
        $inst setPlacementStatus FIRM
    }
}

# leaf and branch balance
# Within each tree, every leaf whose registers see the clock more than about 7 ps before the
# tree's latest leaf gets delay stages ahead of it. Then every branch whose registers see the
# clock earlier than the latest branch's gets delay stages ahead of its driver, in two rounds:
# the first aims at 85% of the difference, since a long chain's error grows with its length,
# and the second at the rest. An enable register's tap hangs on its gate's branch,
# so it is balanced after the branches.
set ::clock_tree_built 1
read_mode func
source $flow_dir/trunk_report.tcl
proc mean_arrival {pins} {
    global corner_setup
    set values {}
    foreach pin $pins {
        set times [clock_arrivals [sta::find_pin $pin]]
        if {[dict exists $times $corner_setup max]} {
            lappend values [dict get $times $corner_setup max]
        }
    }
    if {![llength $values]} {
        return ""
    }
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
proc update_timing {} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
}
proc branch_means {} {
    global branch_sinks
    update_timing
    set means [dict create]
    dict for {name sinks} $branch_sinks {
        if {$name eq "A"} continue
        set mean [mean_arrival [lmap sink $sinks {join $sink /}]]
        if {$mean eq ""} {
            utl::error FLW 73 "branch $name: no clock arrival found"
        }
        dict set means $name $mean
    }
    return $means
}
# Delay stages for a given delay: BUFx4 stages of about 23 ps and BUFx12f stages of about
# 14 ps (at SS, each driving the next or a BUFx16f), the count whose sum comes nearest.
set delay_cells {BUFx4_ASAP7_75t_SL 23.0 BUFx12f_ASAP7_75t_SL 14.0}
proc delay_ahead {driver delay} {
    global delay_count delay_cells
    lassign $delay_cells long_cell long_step short_cell short_step
    set best {0 0}
    set best_error $delay
    for {set long 0} {$long <= 12} {incr long} {
        for {set short 0} {$short <= 3} {incr short} {
            set error [expr {abs($delay - $long * $long_step - $short * $short_step)}]
            if {$error < $best_error - 0.01} {
                set best [list $long $short]
                set best_error $error
            }
        }
    }
    lassign $best long short
    set input [$driver findITerm A]
    lassign [inst_location $driver] x y
    set cells [concat [lrepeat $short $short_cell] [lrepeat $long $long_cell]]
    set stage 0
    foreach cell $cells {
        set location [list [expr {$x - 1.0 - 0.6 * $stage}] $y]
        set inst [clock_buffer [$input getNet] [list $input] $location clock_delay_$delay_count $cell]
        set input [$inst findITerm A]
        incr delay_count
        incr stage
    }
    return [llength $cells]
}
set delay_count 0

update_timing
set padded 0
dict for {name leaves} $tree_leaves {
    if {$name eq "A"} continue
    set means [dict create]
    set reach 0.0
    foreach leaf $leaves {
        set pins {}
        lassign [inst_location $leaf] leaf_x leaf_y
        foreach iterm [loads_of [[$leaf findITerm Y] getNet]] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            if {[[[$iterm getInst] getMaster] isBlock]} continue
            lassign [inst_location [$iterm getInst]] x y
            set reach [expr {max($reach, abs($x - $leaf_x) + abs($y - $leaf_y))}]
        }
        set mean [mean_arrival $pins]
        if {$mean ne ""} {
            dict set means $leaf $mean
        }
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set earliest [tcl::mathfunc::min {*}[dict values $means]]
    dict for {leaf mean} $means {
        incr padded [delay_ahead $leaf [expr {$latest - $mean}]]
    }
    utl::info FLW 78 [format "tree %s: leaf means %.1f to %.1f ps, farthest register %.1f um from its leaf buffer" \
        $name $earliest $latest $reach]
}
utl::info FLW 79 "$padded leaf delay stages"

foreach share {0.85 1.0} {
    set means [branch_means]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    foreach pass {branches taps} {
        if {$pass eq "taps"} {
            set means [branch_means]
        }
        dict for {name mean} $means {
            if {[string match E* $name] != ($pass eq "taps")} continue
            set stages [delay_ahead [lindex [dict get $branches $name] 0] [expr {$share * ($latest - $mean)}]]
            utl::info FLW 72 [format "branch %s: mean register latency %.1f ps, %d delay stages" $name $mean $stages]
        }
    }
}
dict for {name mean} [branch_means] {
    utl::info FLW 76 [format "branch %s: mean register latency %.1f ps after balance" $name $mean]
}
global_connect
detailed_placement
if {[info exists ::env(CTS_TRIAL)]} {
    write_trunk_report $reports_dir/trunk_trial.rpt
    puts [exec cat $reports_dir/trunk_trial.rpt]
    save_stage 4_0_trial
    exit
}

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
