# Hand-off trunk report of the routed block at one corner (FLOW_CORNER), in a session of its
# own, with the extracted parasitics. It stops with an error on a miss of the clock targets.
source [file join [file dirname [info script]] common.tcl]

set corner $::env(FLOW_CORNER)
set corner_names [list $corner]
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "6_final"}]
open_stage $stage
set ::clock_tree_built 1
read_mode func
if {[file exists $results_dir/$stage.spef]} {
    read_spef $results_dir/$stage.spef
} else {
    set_parasitic_model
    estimate_parasitics -placement
}

# a bad case for the check, applied in this session only
if {[info exists ::env(TRUNK_EDIT)]} {
    source $::env(TRUNK_EDIT)
}

source $flow_dir/trunk_report.tcl
set report [expr {[info exists ::env(TRUNK_REPORT)] ? $::env(TRUNK_REPORT) : "$reports_dir/trunk_$corner.rpt"}]
set misses [write_trunk_report $report]
puts [exec cat $report]
if {[llength $misses]} {
    utl::error FLW 61 "[llength $misses] clock target misses at $corner"
}
