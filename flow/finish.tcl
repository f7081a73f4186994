# Finish: parasitics, netlist, DEF, LEF abstract, GDS and the timing report
source [file join [file dirname [info script]] common.tcl]

# A functional ECO finishes its own routed stage in its own build folder (FINISH_START).
set start 5_4_eco_vt
if {[info exists ::env(FINISH_START)]} {
    set start $::env(FINISH_START)
}
open_stage $start
set_parasitic_model
set ::clock_tree_built 1

# The platform gives M8 and M9 no resistance, which stops the drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

save_stage 6_final
write_def $results_dir/6_final.def
write_verilog $results_dir/6_final.v
write_verilog -include_pwr_gnd $results_dir/6_final_pg.v
write_abstract_lef -bloat_occupied_layers $results_dir/$design.lef

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $results_dir/6_final.spef
foreach corner $corner_names {
    read_spef -corner $corner $results_dir/6_final.spef
}
# The constraints come after the extraction, as sign-off reads them, so that each port's budget
# takes the same reference register (flow/eco.tcl says why).
read_mode func
check_constraints func
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 10 -format end > $reports_dir/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $reports_dir/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/final_electrical.rpt

# GDS: KLayout merges the cell and SRAM layouts under the DEF. Its LEF paths must be
# given from the DEF's folder, or the signal vias are lost with only a warning.
set klayout_lyt $results_dir/klayout.lyt
exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py --template $klayout_tech \
    --output $klayout_lyt --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs --reference-dir $results_dir
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=$design -rd in_def=$results_dir/6_final.def \
    -rd in_files=[join $cell_gds] -rd seal_file= -rd out_file=$results_dir/6_final.gds \
    -rd tech_file=$klayout_lyt -rd layer_map= -rm $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
