# Post-route repair on extracted parasitics, then an incremental route of the touched nets.
# The first round (5_2_eco, 5_3_eco_shift) repairs on the parasitics of the first detailed
# route, the second (5_4_eco_final, 5_5_eco_final_shift) on the first one's routed result and
# its own extraction, since the first round's rerouting moves delays again.
source [file join [file dirname [info script]] common.tcl]

# One mode a session: func repairs slew, setup and hold, shift then repairs the scan paths'
# hold on the func repair's database, before either is routed, so that one detailed route
# serves both. ECO_SPEF names the extraction, ECO_HOLD_MARGIN (ps) and ECO_SLEW_MARGIN (%) the
# repair margins; the defaults are the first round's.
set mode func
set start 5_route
set stage 5_2_eco
set spef 5_route
# Run 15's first round, at 3 ps and 5%, left hold -1.6 ps at FF and data pins up to 0.345 ns at
# SS (the limit is 0.32 ns) once its changes were routed: the margins cover that now.
set hold_margin 6
set slew_margin 12
if {[info exists ::env(ECO_MODE)]} {
    set mode $::env(ECO_MODE)
    set start $::env(ECO_START)
    set stage $::env(ECO_STAGE)
}
if {[info exists ::env(ECO_SPEF)]} {
    set spef $::env(ECO_SPEF)
}
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
    set hold_margin $::env(ECO_HOLD_MARGIN)
}
if {[info exists ::env(ECO_SLEW_MARGIN)]} {
    set slew_margin $::env(ECO_SLEW_MARGIN)
}
# Leaf clock nets over this clock slew at TT (ps) are split in the func session (0: none). The
# 10 ps below sign-off's 60 ps are for the new routes of the split leaves.
set leaf_slew_limit 50
if {[info exists ::env(ECO_LEAF_SLEW)]} {
    set leaf_slew_limit $::env(ECO_LEAF_SLEW)
}
open_stage $start
set_parasitic_model
set_dont_use $dont_use
set ::clock_tree_built 1
# The SPEF of the routed stage comes from flow/extract.tcl, run in a session of its own:
# extraction here would drop the router's patches from the database that this stage saves.
# In the shift session the nets that the func repair changed have no wires yet and no
# extraction. Before the estimate source below was set, their wire delay counted as zero, which
# only shortens hold paths; whether this session now estimates them has not been checked.
foreach corner $corner_names {
    read_spef -corner $corner $results_dir/$spef.spef
}
# Nets that the repair changes get new estimates from their placement; every other net keeps its
# extracted parasitics. Without this a changed net kept the extraction of its old wire: in run 17
# repair_design buffered one of three loads of u_gearbox/_2240_ (an inverter into an input-bank
# data pin), the net kept 22.8 fF of the old 23.7 fF, and the pin read +29.5 ps of hold against
# -9.8 ps with the new estimate (and -11.6 ps once routed), so the hold repair left it alone.
est::set_parasitics_src placement
# The constraints are read after the extraction, as sign-off reads them: each port's budget
# counts from the register nearest the mean clock arrival, and the registers' arrivals decide
# which one. Read before the SPEF, they took another register: in run 17 scan_in[10]'s
# reference at FF saw the clock 14 ps after the one that sign-off takes, and the shift ECO read
# +4.7 ps of hold on a path that sign-off found at -9.3 ps; in a session that reads the SPEF
# first, the same register and -9.3 ps.
read_mode $mode
set block [ord::get_db_block]

# SRAM inputs are repaired to a larger hold margin than register inputs. In run 16 the first
# round left every endpoint at +6.0 ps or more on the first route's extraction, and after its
# changes were routed the two worst hold endpoints at FF were input-bank SRAM data pins at
# -9.5 ps, 15.5 ps lower. The margin goes in as a hold uncertainty on the SRAMs' clock pins,
# in this session only; a pin's uncertainty replaces its clock's (8 ps in the constraints), so
# it is set to the two together.
set sram_hold_margin 15
if {[info exists ::env(ECO_SRAM_HOLD_MARGIN)]} {
    set sram_hold_margin $::env(ECO_SRAM_HOLD_MARGIN)
}
set sram_clock_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set_clock_uncertainty -hold [expr {8.0 + $sram_hold_margin}] [get_pins [$inst getName]/clk]
    incr sram_clock_pins
}
if {$sram_clock_pins != 8} {
    utl::error FLW 28 "$sram_clock_pins SRAM clock pins found, 8 expected"
}
utl::info FLW 29 "SRAM inputs repaired to a hold margin of [expr {$hold_margin + $sram_hold_margin}] ps"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Clock slew at TT, the corner at which sign-off judges clock pins, in ps
proc pin_slew_tt {pin_name} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 90 "no timing pin $pin_name"
    }
    set vertex [lindex [$pin vertices] 0]
    set scene [sta::find_scene TT]
    set worst 0.0
    foreach edge {rise fall} {
        set text [$vertex slew_scenes_string $edge $scene max 0 3]
        set values [regexp -all -inline {[0-9]+\.[0-9]+} $text]
        if {![llength $values]} {
            utl::error FLW 91 "no slew read at $pin_name: '$text'"
        }
        set worst [expr {max($worst, [tcl::mathfunc::max {*}$values])}]
    }
    return $worst
}

# A leaf clock net whose registers see more than limit ps of clock slew at TT on the routed
# extraction gets a second driver of the same cell on the same input net, beside the
# registers that it takes: the half on one side of the leaf's longer extent. Leaf nets are
# routed on the signal layers (the global router's clock layers bind only the nets above the
# leaves), and in run 17 the leaves' wire on M2 and M3 took one leaf of 37 registers from
# 15.2 ps at its buffer's output to 69.9 ps at its registers (sign-off's limit is 60 ps), and
# two more to 56.8 and 53.9 ps. On run 17's first route, split so, the halves read 10 to 35 ps
# on placement estimates. Each half's registers see the clock a little earlier, as their
# buffer drives half the load; the hold repair that follows times them so.
proc split_slow_leaves {limit} {
    set block [ord::get_db_block]
    set split {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set driver_inst [$driver getInst]
        if {![string match BUF* [[$driver_inst getMaster] getName]]} continue
        set sinks {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            if {![regexp {^(SDFH|DFF)} [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
                break
            }
            lappend sinks $iterm
        }
        if {!$leaf || [llength $sinks] < 4} continue
        set worst 0.0
        foreach iterm $sinks {
            set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
            set worst [expr {max($worst, [pin_slew_tt $pin])}]
        }
        if {$worst > $limit} {
            lappend split [list $net $driver_inst $sinks $worst]
        }
    }
    foreach entry $split {
        lassign $entry net driver_inst sinks worst
        set points {}
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] ok x y
            if {!$ok} {
                lassign [[$iterm getInst] getLocation] x y
            }
            lappend points [list $iterm $x $y]
        }
        set xs [lmap point $points {lindex $point 1}]
        set ys [lmap point $points {lindex $point 2}]
        set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set points [lsort -integer -index [expr {$dx >= $dy ? 1 : 2}] $points]
        set moved [lrange $points [expr {[llength $points] / 2}] end]
        set cx 0
        set cy 0
        foreach point $moved {
            incr cx [lindex $point 1]
            incr cy [lindex $point 2]
        }
        set master [$driver_inst getMaster]
        set name [$driver_inst getName]_split
        set new_inst [odb::dbInst_create $block $master $name]
        set new_net [odb::dbNet_create $block [$net getName]_split]
        $new_net setSigType CLOCK
        foreach iterm [$driver_inst getITerms] {
            set mterm [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal]} {
                [$new_inst findITerm $mterm] connect [$iterm getNet]
            } elseif {[$iterm isOutputSignal]} {
                [$new_inst findITerm $mterm] connect $new_net
            }
        }
        foreach point $moved {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $new_net
        }
        # The new driver starts at the moved registers' centre; legalization places it.
        $new_inst setLocation [expr {$cx / [llength $moved] - [$master getWidth] / 2}] \
            [expr {$cy / [llength $moved] - [$master getHeight] / 2}]
        $new_inst setPlacementStatus PLACED
        utl::info FLW 92 [format "leaf %s: %.1f ps of clock slew at TT on %d registers; %d move to %s" \
            [$net getName] $worst [llength $sinks] [llength $moved] $name]
    }
    utl::info FLW 93 "[llength $split] leaf clock nets over $limit ps at TT split"
}

# Pins, cells and locations of every net, to find the nets that the repair changes.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]@[$inst getLocation]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# repair
# Cells that the repair leaves as they were are locked for legalization, so that only new and
# resized cells move and few routed nets change.
set before [net_signatures]
set masters [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set locations [$inst getName] [$inst getLocation]
}
remove_fillers

set ruled_nets [take_off_rules]
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
if {$mode eq "func" && $leaf_slew_limit > 0} {
    split_slow_leaves $leaf_slew_limit
}
if {$mode eq "func"} {
    # Slew on extracted wires, with scan_en released as at placement for its enable tree
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin 3 -repair_tns 100 -skip_gate_cloning
}
repair_timing -hold -hold_margin $hold_margin
# A fixed trunk cell or enable register that the repair resized is released for legalization.
set locked {}
set released {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    set same [expr {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
        && [dict get $locations $name] eq [$inst getLocation]}]
    if {!$same && $status eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        lappend released $inst
    } elseif {$same && $status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
foreach inst $released {
    $inst setPlacementStatus FIRM
}
check_placement -verbose
global_connect

# New nets and nets whose pins changed or moved lose their wires ahead of the incremental
# global route, which gives them new guides. flow/eco_route.tcl then routes every signal net
# again from the guides.
set reroute [dict create]
dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    dict set reroute $name 1
}
dict for {name value} $reroute {
    take_up_wire [$block findNet $name]
}
global_route -end_incremental -congestion_report_file $reports_dir/${stage}_congestion.rpt
utl::info FLW 51 "[dict size $reroute] changed nets to route again"
put_back_rules $ruled_nets
# Detailed routing runs in a session of its own (flow/eco_route.tcl), without the timing data
# and parasitics of this one: with them, routing reached 43 GB on a 47 GB machine.
# The shift session adds its nets to the func session's count.
set property [odb::dbIntProperty_find $block eco_reroute]
if {$property eq "NULL"} {
    odb::dbIntProperty_create $block eco_reroute [dict size $reroute]
} else {
    $property setValue [expr {[$property getValue] + [dict size $reroute]}]
}
save_stage ${stage}_repaired
