# Post-route repair on extracted parasitics, then an incremental route of the touched nets
source [file join [file dirname [info script]] common.tcl]

open_stage 5_route
set_dont_use $dont_use
set ::clock_tree_built 1
read_mode func
set block [ord::get_db_block]

proc read_extracted {} {
    global rcx_rules corner_names results_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $results_dir/5_2_eco_before.spef
    foreach corner $corner_names {
        read_spef -corner $corner $results_dir/5_2_eco_before.spef
    }
}

# Pins, cells and locations of every net, to find the nets that the repair changes.
proc net_signatures {} {
    set signatures [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]@[$inst getLocation]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

read_extracted
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# repair
# Cells that the repair leaves as they were are locked for legalization, so that only new and
# resized cells move and few routed nets change.
set before [net_signatures]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_gate_cloning
repair_timing -hold -hold_margin 3
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# Wires of new nets and of nets whose pins changed or moved are routed again.
set changed 0
dict for {name pins} [net_signatures] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
utl::info FLW 51 "$changed nets to route again"

global_route -end_incremental -congestion_report_file $reports_dir/eco_congestion.rpt
if {$changed} {
    detailed_route -output_drc $reports_dir/eco_drc.rpt -droute_end_iter 64 -verbose 1
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

save_stage 5_2_eco
