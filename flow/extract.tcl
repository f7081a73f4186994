# Extracted parasitics of a routed stage (FLOW_STAGE), written as its SPEF
source [file join [file dirname [info script]] common.tcl]

# Extraction drops the router's patches from the database, so it runs in a session of its own
# that saves nothing.
set stage $::env(FLOW_STAGE)
open_stage $stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/$stage.spef
