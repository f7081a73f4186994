# Detailed routing of the nets that the ECO changed or took up, and fill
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

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

save_stage $stage
