# Detailed routing after an ECO, from the guides, and fill
source [file join [file dirname [info script]] common.tcl]

set stage 5_2_eco
if {[info exists ::env(ECO_STAGE)]} {
    set stage $::env(ECO_STAGE)
}
open_stage ${stage}_repaired
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set property [odb::dbIntProperty_find $block eco_reroute]
set reroute [expr {$property eq "NULL" ? 1 : [$property getValue]}]

# ECO_ROUTE_SCOPE says what is routed again. "block" (the first round): every signal net but
# the clock nets, from its guides. Routing only the changed nets and their neighbours stalled at
# 10,217 markers in run 13, after a pin without access point, with about 1,500 changed nets;
# the first detailed route of that run, from the same guides, ended clean in 23 minutes. Its
# cost: each net takes a new route, and in run 17 one data net came back 33% slower (0.257 to
# 0.341 ns at SS). "changed" (the second round, a few nets): only the nets that the repair took
# up, every other wire stays; if markers are left, the whole block is routed as in "block".
set scope block
if {[info exists ::env(ECO_ROUTE_SCOPE)]} {
    set scope $::env(ECO_ROUTE_SCOPE)
}
if {$scope ni {block changed}} {
    utl::error FLW 56 "ECO_ROUTE_SCOPE is $scope, not block or changed"
}
proc take_up_signal_wire {net} {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        take_up_wire $net
    }
}
# Clock nets keep their wires: routed again they moved. In run 17's first ECO routing a leaf net
# of 37 registers, at 69.1 ps of slew at TT on the first route's extraction, came back at
# 79.4 ps (sign-off's limit is 60 ps). Clock nets that the repair changed (split leaves and the
# nets that feed them) had their wires taken up by the repair and are routed here.
proc take_up_block {} {
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "CLOCK"} continue
        take_up_signal_wire $net
    }
}
if {$reroute && $scope eq "block"} {
    take_up_block
}

# A pin that still has no access point has its own net's wires taken up too, and routing
# starts again, three times at most.
set command [list detailed_route -output_drc $reports_dir/${stage}_drc.rpt -droute_end_iter 10 -verbose 1]
proc route_taken_up {tag} {
    global command reports_dir stage
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        set log $reports_dir/${stage}_route${tag}_$attempt.log
        if {![catch {tee -file $log $command} error]} {
            break
        }
        set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} [exec cat $log]]]
        if {$attempt == 4 || $pins eq ""} {
            utl::error FLW 52 "detailed routing stopped: $error"
        }
        # The database keeps the escaped names of flattened hierarchy (gen_slice\[18\].u_slice/...)
        # as the router prints them; a name without escapes is tried second.
        foreach line $pins {
            set pin [lindex [split $line] 1]
            set slash [string last / $pin]
            set inst_name [string range $pin 0 [expr {$slash - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL"} {
                utl::error FLW 54 "detailed routing stopped: no instance $inst_name for the pin without access"
            }
            set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
            if {$iterm eq "NULL"} {
                utl::error FLW 55 "detailed routing stopped: no pin $pin"
            }
            take_up_wire [$iterm getNet]
            utl::warn FLW 53 "no access point at $pin; its net is routed again"
        }
    }
}

# Nets named in a marker that routing left, and every net with a guide within 2 um of it, lose
# their wires, get new guides and are routed again, three times at most. In run 13 one M4 wire
# ran 0.06 um from the keep-out's edge, up the trunk column, after ten iterations; routing that
# net alone again, inside its old guide or a new one, put it back there each time, since its
# neighbours' wires stayed where they were.
proc marker_count {report} {
    return [regexp -all -line {^violation type:} [exec cat $report]]
}
proc marker_nets {report} {
    set nets {}
    foreach {line names} [regexp -all -inline -line {^\s*srcs:(.*)$} [exec cat $report]] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $names] {
            lappend nets $name
        }
    }
    return [lsort -unique $nets]
}
proc marker_boxes {report} {
    set boxes {}
    foreach {line x0 y0 x1 y1} [regexp -all -inline -line \
            {^\s*bbox = \(\s*(\S+),\s*(\S+)\s*\) - \(\s*(\S+),\s*(\S+)\s*\)} [exec cat $report]] {
        lappend boxes [list $x0 $y0 $x1 $y1]
    }
    return $boxes
}
proc nets_near {boxes reach} {
    set block [ord::get_db_block]
    set bloated [lmap box $boxes {
        lassign $box x0 y0 x1 y1
        lmap value [list [expr {$x0 - $reach}] [expr {$y0 - $reach}] [expr {$x1 + $reach}] [expr {$y1 + $reach}]] {
            ord::microns_to_dbu $value
        }
    }]
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set near 0
            foreach area $bloated {
                lassign $area x0 y0 x1 y1
                if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                    set near 1
                    break
                }
            }
            if {$near} {
                lappend nets [$net getName]
                break
            }
        }
    }
    return $nets
}
proc mend_markers {tag} {
    global command reports_dir stage
    set block [ord::get_db_block]
    set markers [marker_count $reports_dir/${stage}_drc.rpt]
    for {set round 1} {$markers && $round <= 3} {incr round} {
        set report $reports_dir/${stage}_drc.rpt
        set nets [lsort -unique [concat [marker_nets $report] [nets_near [marker_boxes $report] 2.0]]]
        utl::warn FLW 59 "$markers markers left; [llength $nets] nets in and near them routed again: [lrange $nets 0 9]"
        set ruled_nets [take_off_rules]
        global_route -start_incremental
        foreach name $nets {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {\\ {}} $name]]
            }
            if {$net ne "NULL"} {
                take_up_signal_wire $net
            }
        }
        global_route -end_incremental
        put_back_rules $ruled_nets
        tee -file $reports_dir/${stage}_marker_route${tag}_$round.log $command
        set markers [marker_count $reports_dir/${stage}_drc.rpt]
    }
    return $markers
}

set markers 0
if {$reroute} {
    route_taken_up ""
    set markers [mend_markers ""]
    if {$markers && $scope eq "changed"} {
        utl::warn FLW 57 "$markers markers left after routing the changed nets; the whole block is routed again"
        take_up_block
        route_taken_up _block
        set markers [mend_markers _block]
    }
}
if {$property ne "NULL"} {
    $property setValue 0
}

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Markers still left stand in the routing report and the log; the layout goes on to finish,
# and sign-off's design-rule check judges the GDS. Each is written down with the run's records.
save_stage $stage
if {$markers} {
    utl::warn FLW 58 "detailed routing left $markers markers ($reports_dir/${stage}_drc.rpt)"
}
