# Detailed route on M2-M7 and fill
source [file join [file dirname [info script]] common.tcl]

open_stage 5_1_global_route
set_routing_layers -signal $signal_layers -clock $clock_layers

# The trunk rule's 0.16 um on M6 and M7 left 24 rectangle-only markers on M6 that two
# iterations did not mend, so the trunk takes the default width there too, with double
# spacing kept on every layer.
set block [ord::get_db_block]
set rule [$block findNonDefaultRule clock_trunk]
foreach name {M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    [$rule getLayerRule $layer] setWidth [$layer getWidth]
}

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
