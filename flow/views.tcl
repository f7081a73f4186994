# Liberty view of the routed block at one corner (FLOW_CORNER), in a session of its own:
# with several corners loaded, the fast view took the slow clock-to-output
source [file join [file dirname [info script]] setup.tcl]
set_thread_count $threads
suppress_message STA 1212

set corner $::env(FLOW_CORNER)
foreach lib [concat $libs($corner) $macro_libs] {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $results_dir/6_final.odb
read_spef $results_dir/6_final.spef
set ::clock_tree_built 1
# The view is written without the ports' driving cell, which write_timing_model would count
# into every arc (about 25 ps); the top's own drivers take its place.
set view_sdc $results_dir/${design}_${corner}_view.sdc
set channel [open $view_sdc w]
puts $channel [join [lsearch -all -inline -not -regexp [split [exec cat $func_sdc] \n] {^\s*set_driving_cell}] \n]
close $channel
read_sdc $view_sdc
write_timing_model -library_name ${design}_$corner -cell_name $design $results_dir/${design}_$corner.lib
