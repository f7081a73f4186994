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
    if {$attempt == 4 || ![regexp {Pin (\S+) does not have access point} [exec tail -50 $log] -> pin]} {
        utl::error FLW 52 "detailed routing stopped: $error"
    }
    set pin [string map {\\ {}} $pin]
    set slash [string last / $pin]
    set iterm [[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]]
    take_up_wire [$iterm getNet]
    utl::warn FLW 53 "no access point at $pin; its net is routed again"
}
if {$property ne "NULL"} {
    $property setValue 0
}

filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

save_stage $stage
