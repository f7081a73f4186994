# Setup misses left after an ECO's repair: cells on the failing paths swap to their SLVT twin
source [file join [file dirname [info script]] common.tcl]

set start $::env(ECO_START)
set stage $::env(ECO_STAGE)
set spef $::env(ECO_SPEF)
set margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 3.0}]
open_stage $start
set ::clock_tree_built 1
# The extraction comes first, as in flow/eco.tcl: the ports' budgets take their reference
# register from the clock arrivals at the time the constraints are read.
foreach corner $corner_names {
    read_spef -corner $corner $results_dir/$spef.spef
}
read_mode func
report_worst_slack -max -digits 1

# The twins share the footprint and the pins, so the routed wires stay as they are. A cell on
# the clock network keeps its Vt: its delay is balanced against the other branches. Slack is
# given in ps, the libraries' time unit.
set swapped 0
for {set pass 1} {$pass <= 4} {incr pass} {
    set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
        -slack_max $margin -corner $corner_setup]
    if {![llength $ends]} break
    set cells [dict create]
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set inst [$pin instance]
            if {$inst eq "NULL"} continue
            dict set cells [get_full_name $inst] 1
        }
    }
    set count 0
    dict for {name value} $cells {
        set inst [[ord::get_db_block] findInst $name]
        if {$inst eq "NULL"} continue
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base] || [regexp {^(SDFH|DFF|ICG)} $master]} continue
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} continue
        set clock_net 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                set clock_net 1
            }
        }
        if {$clock_net} continue
        $inst swapMaster $twin
        incr count
    }
    utl::info FLW 80 "pass $pass: [llength $ends] endpoints under $margin ps, $count cells to SLVT"
    incr swapped $count
    if {!$count} break
}
utl::info FLW 81 "$swapped cells swapped to SLVT"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
save_stage ${stage}
