# Functional ECO on the released layout: the changed cones of the patched synthesis go into the
# finished database, every other cell stays where it is, and only the touched nets lose their
# wires. flow/eco_route.tcl then routes them (ECO_ROUTE_SCOPE=changed) and fills.
source [file join [file dirname [info script]] common.tcl]

set release_results [file normalize $::env(ECO_RELEASE)]
set edits $::env(ECO_EDITS)
set stage $::env(ECO_STAGE)
set db [ord::get_db]

read_libraries
read_db $release_results/6_final.odb
set block [ord::get_db_block]
utl::info FLW 120 "released layout $release_results/6_final.odb, edits from $edits"

# Names as the netlist gives them; the database escapes the brackets of flattened hierarchy.
proc find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        utl::error FLW 121 "no instance $name in the released layout"
    }
    return $inst
}

proc iterm_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 122 "no pin $pin on [$inst getName]"
    }
    return $iterm
}

# Touched nets lose their wires before the incremental global route
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
}

set ruled_nets [take_off_rules]
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental

# Edit list procedures (flow/eco_cones.py writes the calls)
set new_insts {}
set new_gates {}
set new_nets [dict create]
set unused {}
set prefix ""

proc eco_module {path} {
    set ::prefix $path
}

proc flat_name {cell} {
    return [expr {$::prefix eq "" ? $cell : "$::prefix/$cell"}]
}

# A new gate takes its netlist name with the ECO's tag as prefix (ECO_TAG, eco unless set),
# since the released cells, and the gates of an earlier ECO, hold the same numbers.
set eco_tag [expr {[info exists ::env(ECO_TAG)] ? $::env(ECO_TAG) : "eco"}]
proc new_name {cell} {
    return [flat_name $::eco_tag[string trimright $cell _]]
}

proc output_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "OUTPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

proc eco_gate {cell master_name} {
    global db block new_insts new_nets
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 123 "no cell $master_name"
    }
    set name [new_name $cell]
    set inst [odb::dbInst_create $block $master $name]
    foreach pin [output_pins $master] {
        set net [odb::dbNet_create $block ${name}_$pin]
        [iterm_of $inst $pin] connect $net
        dict set new_nets [list [flat_name $cell] $pin] $net
        touch $net
    }
    lappend new_insts $inst
    lappend ::new_gates $inst
    utl::info FLW 124 "new gate $name ($master_name)"
}

# The net that carries a reference of the edit list
proc reference_net {reference} {
    global block new_nets
    set kind [lindex $reference 0]
    switch -- $kind {
        new {
            set key [list [flat_name [lindex $reference 1]] [lindex $reference 2]]
            if {![dict exists $new_nets $key]} {
                utl::error FLW 125 "no new gate [lindex $reference 1] for $reference"
            }
            return [dict get $new_nets $key]
        }
        pin {
            set net [[iterm_of [find_inst [lindex $reference 1]] [lindex $reference 2]] getNet]
            if {$net eq "NULL"} {
                utl::error FLW 126 "[lindex $reference 1]/[lindex $reference 2] drives no net"
            }
            return $net
        }
        port {
            set name [lindex $reference 1]
            if {[lindex $reference 2] ne "None"} {
                append name "\[[lindex $reference 2]\]"
            }
            set bterm [$block findBTerm $name]
            if {$bterm eq "NULL"} {
                utl::error FLW 127 "no port $name"
            }
            # Input ports feed the block through a buffer, whose output the new logic takes.
            set net [$bterm getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
                set net [[iterm_of [[lindex $loads 0] getInst] Y] getNet]
            }
            return $net
        }
        default {
            utl::error FLW 128 "reference $reference is not supported"
        }
    }
}

# Gate inputs are joined once the new gates are placed, so that each can take the nearest net
# of its driver's buffer tree.
set gate_inputs {}
proc eco_gate_input {cell master pin reference} {
    lappend ::gate_inputs [list $::prefix $cell $pin $reference]
}

# A new register is the scan flop of its synthesized cell, clocked from the leaf net of a
# released register of the same clock, and stitched into that register's chain below. A
# synchronizer flop (chain none) keeps its cell and stays out of the chains.
set new_registers {}
proc eco_register {cell master_name clock_reference {chain scan}} {
    global db block new_insts new_nets new_registers
    if {$chain eq "none"} {
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            utl::error FLW 123 "no cell $master_name"
        }
    } elseif {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} {
        utl::error FLW 129 "register $cell is a $master_name, which has no scan twin here"
    } else {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set name [flat_name $cell]
    set inst [odb::dbInst_create $block $master $name]
    set reference [find_inst $clock_reference]
    set clock [[iterm_of $reference CLK] getNet]
    [iterm_of $inst CLK] connect $clock
    touch $clock
    set net [odb::dbNet_create $block ${name}_QN]
    [iterm_of $inst QN] connect $net
    dict set new_nets [list [flat_name $cell] QN] $net
    touch $net
    lappend new_insts $inst
    if {$chain ne "none"} {
        lappend new_registers [list $inst $reference]
    }
    $inst setLocation {*}[$reference getLocation]
    $inst setPlacementStatus PLACED
    utl::info FLW 130 "new register $name ([$master getName]) on clock net [$clock getName]"
}

# A constant comes from the nearest tie cell of its value
proc tie_net {value inst} {
    set block [ord::get_db_block]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach other [$block getInsts] {
        set master [[$other getMaster] getName]
        if {![string match [expr {$value ? "TIEHI*" : "TIELO*"}] $master]} continue
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 152 "no tie cell for a constant $value at [$inst getName]"
    }
    return [[iterm_of $best [expr {$value ? "H" : "L"}]] getNet]
}

proc eco_register_input {cell pin reference} {
    global unused
    set inst [find_inst [flat_name $cell]]
    set iterm [iterm_of $inst $pin]
    set old [$iterm getNet]
    if {[lindex $reference 0] eq "const"} {
        set net [tie_net [lindex $reference 1] $inst]
    } else {
        set net [reference_net $reference]
    }
    $iterm disconnect
    $iterm connect $net
    touch $net
    touch $old
    if {$old ne "NULL"} {
        set driver [$old getFirstOutput]
        if {$driver ne "NULL"} {
            lappend unused [$driver getInst]
        }
    }
    utl::info FLW 131 "[$inst getName]/$pin from [$net getName], was [expr {$old eq "NULL" ? "open" : [$old getName]}]"
}

# A released cell's input moved to another net
proc eco_input {cell pin reference} {
    eco_register_input $cell $pin $reference
}

proc eco_rename {old_name new_name} {
    set inst [find_inst [flat_name $old_name]]
    $inst rename [flat_name $new_name]
    utl::info FLW 142 "register [flat_name $old_name] renamed [$inst getName], as the patched synthesis names it"
}

source $edits
utl::info FLW 132 "[llength $new_insts] new cells"

# Placement: each new cell starts at the centre of the cells that its outputs drive (the
# changed registers and, behind them, other new cells), and its inputs then take the nearest
# net of each driver's buffer tree. The legalizer moves only new cells, with every released
# cell locked.
proc centre {insts} {
    set xs {}
    set ys {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc output_loads {inst} {
    set loads {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getInst] getPlacementStatus] ne "NONE"} {
                lappend loads [$load getInst]
            }
        }
    }
    return $loads
}
# A new gate that feeds another new gate finds that load through the edit list, since gate
# inputs are joined only after placement.
set new_gate_loads [dict create]
foreach entry $gate_inputs {
    lassign $entry prefix cell pin reference
    if {[lindex $reference 0] eq "new"} {
        dict lappend new_gate_loads [new_name [lindex $reference 1]] [find_inst [new_name $cell]]
    }
}
set unplaced $new_gates
while {[llength $unplaced]} {
    set still {}
    foreach inst $unplaced {
        set loads [output_loads $inst]
        if {[dict exists $new_gate_loads [$inst getName]]} {
            foreach load [dict get $new_gate_loads [$inst getName]] {
                if {[$load getPlacementStatus] ne "NONE"} {
                    lappend loads $load
                }
            }
        }
        if {![llength $loads]} {
            lappend still $inst
            continue
        }
        $inst setLocation {*}[centre $loads]
        $inst setPlacementStatus PLACED
    }
    if {[llength $still] == [llength $unplaced]} {
        utl::error FLW 135 "[llength $still] new cells drive no placed cell: [lmap inst $still {$inst getName}]"
    }
    set unplaced $still
}

# Nets of a driver's buffer tree: its own output net and those behind its buffers
proc tree_nets {net} {
    set nets [list $net]
    for {set index 0} {$index < [llength $nets]} {incr index} {
        foreach load [[lindex $nets $index] getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set output [[iterm_of $inst Y] getNet]
            if {$output ne "NULL"} {
                lappend nets $output
            }
        }
    }
    return $nets
}
proc driver_distance {net x y} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 1e12
    }
    lassign [[$driver getInst] getLocation] dx dy
    return [expr {abs($dx - $x) + abs($dy - $y)}]
}
foreach entry $gate_inputs {
    lassign $entry prefix cell pin reference
    set inst [find_inst [new_name $cell]]
    lassign [$inst getLocation] x y
    set root [reference_net $reference]
    set best $root
    if {[lindex $reference 0] ne "new"} {
        foreach net [tree_nets $root] {
            if {[driver_distance $net $x $y] < [driver_distance $best $x $y]} {
                set best $net
            }
        }
    }
    [iterm_of $inst $pin] connect $best
    touch $best
    utl::info FLW 143 "[$inst getName]/$pin on [$best getName] ([llength [tree_nets $root]] nets in the tree of [$root getName])"
}

# Released gates that no longer drive anything go, with the repair buffers and inverters that
# only served them. Registers, clock gates and macros never go.
proc unloaded {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                return 0
            }
        }
    }
    return 1
}

set removed 0
set removed_ids [dict create]
while {[llength $unused]} {
    set inst [lindex $unused 0]
    set unused [lrange $unused 1 end]
    if {[dict exists $removed_ids $inst]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG)} [$master getName]]} continue
    if {![unloaded $inst]} continue
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        if {[$iterm isOutputSignal]} {
            odb::dbNet_destroy $net
            continue
        }
        touch $net
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lappend unused [$driver getInst]
        }
    }
    dict set removed_ids $inst 1
    odb::dbInst_destroy $inst
    incr removed
    utl::info FLW 133 "removed $name ([$master getName]), unused"
}
dict for {name value} $touched {
    if {[$block findNet $name] eq "NULL"} {
        dict unset touched $name
    }
}
utl::info FLW 134 "$removed released cells removed"

# Fill and decaps make room within a few microns of each new cell and come back around it
# afterwards; all other fill stays as released.
set fill_masters [lmap name $fill_cells {$db findMaster $name}]
proc free_room {microns_x microns_y} {
    global block new_insts fill_masters
    set room_x [ord::microns_to_dbu $microns_x]
    set room_y [ord::microns_to_dbu $microns_y]
    set freed 0
    foreach inst $new_insts {
        lassign [$inst getLocation] x y
        set x1 [expr {$x + [[$inst getMaster] getWidth]}]
        set y1 [expr {$y + [[$inst getMaster] getHeight]}]
        foreach other [$block getInsts] {
            if {[lsearch -exact $fill_masters [$other getMaster]] < 0} continue
            set box [$other getBBox]
            if {[$box xMax] <= $x - $room_x || [$box xMin] >= $x1 + $room_x
                || [$box yMax] <= $y - $room_y || [$box yMin] >= $y1 + $room_y} continue
            utl::info FLW 144 "fill [$other getName] ([[$other getMaster] getName]) taken out beside [$inst getName]"
            odb::dbInst_destroy $other
            incr freed
        }
    }
    return $freed
}
proc lock_released {} {
    global block new_insts
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_insts $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}
utl::info FLW 145 "[free_room 1.0 0.3] fill and decap cells taken out"

# Where several new cells start on one load, their room can be too small to legalize them.
# They get a wider room on the next try.
set locked [lock_released]
foreach {room_x room_y} {3.0 0.6 6.0 1.2 {} {}} {
    if {![catch {detailed_placement} message]} break
    if {$room_x eq ""} {
        utl::error FLW 150 "detailed placement of the new cells failed: $message"
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set freed [free_room $room_x $room_y]
    utl::warn FLW 149 "detailed placement failed, $freed more fill and decap cells taken out within $room_x um and $room_y um of the new cells"
    set locked [lock_released]
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
filler_placement -prefix [string toupper $eco_tag]_FILLER_ $fill_cells
check_placement -verbose
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    utl::info FLW 136 [format "placed %s at (%.3f, %.3f)" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# The chain of a register, traced back through SI, and through the buffers that repair put
# between chain registers, to its scan_in port
proc chain_of {inst} {
    set net [[iterm_of $inst SI] getNet]
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} {
                return $chain
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            utl::error FLW 140 "the chain through [$inst getName] has no driver on [$net getName]"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            set net [[iterm_of $inst SI] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[iterm_of $inst A] getNet]
        } else {
            utl::error FLW 146 "the chain through [$inst getName] ($master) does not lead to a scan_in port"
        }
    }
}

# Scan: a new register goes into the chain of its clock's reference register, right after the
# chain register nearest to it on the same leaf clock net.
set stitched 0
set added_to_chain [dict create]
foreach entry $new_registers {
    lassign $entry inst reference
    set clock [[iterm_of $inst CLK] getNet]
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach iterm [$clock getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]]} continue
        set next {}
        foreach load [[[iterm_of $other QN] getNet] getITerms] {
            if {[[$load getMTerm] getName] eq "SI"} {
                lappend next $load
            }
        }
        if {[llength $next] != 1} continue
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list $other [lindex $next 0]]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 137 "no chain register on [$clock getName] to stitch [$inst getName] after"
    }
    lassign $best previous next_input
    set chain_net [[iterm_of $previous QN] getNet]
    [iterm_of $inst SI] connect $chain_net
    set enable [[iterm_of $previous SE] getNet]
    [iterm_of $inst SE] connect $enable
    touch $enable
    $next_input disconnect
    $next_input connect [[iterm_of $inst QN] getNet]
    touch $chain_net
    touch [[iterm_of $inst QN] getNet]
    dict incr added_to_chain [chain_of $inst]
    incr stitched
    utl::info FLW 138 "stitched [$inst getName] after [$previous getName], before [[$next_input getInst] getName]"
}
utl::info FLW 139 "$stitched new registers stitched into their chains"

# The chain report that the scan flush reads, with the new registers counted
set channel [open $release_results/../reports/scan_chains.rpt]
set lines [split [string trimright [read $channel]] "\n"]
close $channel
set channel [open $reports_dir/scan_chains.rpt w]
foreach line $lines {
    if {[regexp {^(\d+)\s} $line -> chain] && [dict exists $added_to_chain $chain]} {
        lassign $line chain region clock flops
        set line [format "%-6d %-6s %-40s %6d" $chain $region $clock [expr {$flops + [dict get $added_to_chain $chain]}]]
        utl::info FLW 147 "chain $chain: $flops + [dict get $added_to_chain $chain] flops"
    }
    puts $channel $line
}
close $channel

global_connect
check_supplies

dict for {name value} $touched {
    take_up_wire [$block findNet $name]
}
global_route -end_incremental -congestion_report_file $reports_dir/${stage}_congestion.rpt

# The clock nets' non-default rule stays off for the detailed routing that follows. With it on,
# the router read 97 markers across the die on its first pass over the released wires, 88 after
# the second, every one an M2 spacing between a clock wire and a rail or a neighbour at the
# rule's double spacing, and it routed 118 nets again to clear them, 68 of them clock nets, which
# took a scan hold path at FF from +1.0 to -0.4 ps. With the rule off the router keeps every
# clock net's path, but writes its wires back at the default width. flow/eco_rules.tcl puts the
# rule back on the nets afterwards, from the list written here.
set channel [open $results_dir/${stage}_rules.txt w]
foreach entry $ruled_nets {
    lassign $entry net rule
    puts $channel [list [$net getName] [$rule getName]]
}
close $channel
utl::info FLW 148 "[llength $ruled_nets] nets keep their wires without their non-default rule"
utl::info FLW 141 "[dict size $touched] touched nets to route again: [lsort [dict keys $touched]]"
set property [odb::dbIntProperty_find $block eco_reroute]
if {$property eq "NULL"} {
    odb::dbIntProperty_create $block eco_reroute [dict size $touched]
} else {
    $property setValue [dict size $touched]
}
save_stage ${stage}_repaired
