# Global route with repair on its parasitics
source [file join [file dirname [info script]] common.tcl]

open_stage 4_cts
set_parasitic_model
set_dont_use $dont_use
set ::clock_tree_built 1
read_mode func

set block [ord::get_db_block]
set ruled_nets [take_off_rules]

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 100 -congestion_report_file $reports_dir/route_congestion.rpt -verbose

# Repair on global-route parasitics, which reroutes each net that it changes. Legalization
# then runs inside an incremental route, so the nets that it moves are routed again too.
# Hold is repaired after detailed routing, on extracted parasitics: here every pass of the
# hold repair legalized the whole block and took about 13 to 20 minutes (1,026 endpoints).
# The repair may resize a fixed trunk cell or gate enable register, which legalization then
# cannot move off a tap: they are released for it and fixed again.
# scan_en is released for the repair as at placement: the tree moved the regional gates and
# their enable registers, and with the constant left on, their test enables kept a long wire.
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -setup_margin 0
global_connect
set fixed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        lappend fixed $inst
        $inst setPlacementStatus PLACED
    }
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/route_congestion_repair.rpt
foreach inst $fixed {
    $inst setPlacementStatus FIRM
}
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
put_back_rules $ruled_nets
save_stage 5_1_global_route
