# Detailed route on M2-M7 and fill
source [file join [file dirname [info script]] common.tcl]

open_stage 5_1_global_route
set_routing_layers -signal $signal_layers -clock $clock_layers

# detailed route
# Stubborn iterations took about ten minutes each here: ten iterations end the stage with
# whatever is left, for the ECO stage to mend.
detailed_route -output_drc $reports_dir/route_drc.rpt -droute_end_iter 10 -verbose 1

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

save_stage 5_route
