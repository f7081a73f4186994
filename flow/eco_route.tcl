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

# Every signal net is routed again from its guides. Routing only the changed nets and their
# neighbours stalled at 10,217 markers in run 13, after a pin without access point; the first
# detailed route of that run, from the same guides, ended clean in 23 minutes.
proc take_up_signal_wire {net} {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        take_up_wire $net
    }
}
if {$reroute} {
    foreach net [$block getNets] {
        take_up_signal_wire $net
    }
}

# A pin that still has no access point has its own net's wires taken up too, and routing
# starts again, three times at most.
set command [list detailed_route -output_drc $reports_dir/${stage}_drc.rpt -droute_end_iter 10 -verbose 1]
for {set attempt 1} {$reroute && $attempt <= 4} {incr attempt} {
    set log $reports_dir/${stage}_route_$attempt.log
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
if {$property ne "NULL"} {
    $property setValue 0
}

# Nets named in a marker that routing left get new guides and are routed again, three times at
# most. In run 13 one M4 wire ran 0.06 um from the keep-out's edge, up the trunk column, after
# ten iterations, and routing it again inside its old guide put it back there.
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
set markers [expr {$reroute ? [marker_count $reports_dir/${stage}_drc.rpt] : 0}]
for {set round 1} {$markers && $round <= 3} {incr round} {
    set nets [marker_nets $reports_dir/${stage}_drc.rpt]
    utl::warn FLW 59 "$markers markers left; [llength $nets] nets routed again: [lrange $nets 0 9]"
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
    tee -file $reports_dir/${stage}_marker_route_$round.log $command
    set markers [marker_count $reports_dir/${stage}_drc.rpt]
}

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

save_stage $stage
if {$markers} {
    utl::error FLW 58 "detailed routing left $markers markers ($reports_dir/${stage}_drc.rpt)"
}
