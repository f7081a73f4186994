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

# With ECO_SLEW_MARGIN (%) set, the drivers of data pins whose slew comes within that margin of
# the limit swap to their SLVT twin too, which drives harder on the same footprint and pins and
# needs no new route. This serves after the ECO's routing of the whole block, where a new route
# can make a net slower than the repair saw it: in run 17 and run 18 the 68 um net from
# u_collect's held_a_data[52] (SDFHx1, QN) read 0.257 ns at SS on the first route and 0.340 ns
# once routed again (the limit is 0.32 ns). Registers may swap here: only their clock pin is on
# the clock network, and the swap changes their clock-to-output, which the report below times.
proc slew_violators {} {
    tee -quiet -variable text {report_check_types -max_slew -violators}
    set pins {}
    foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $text] {
        lappend pins $pin
    }
    set violations [regexp -all {\(VIOLATED\)} $text]
    if {[llength $pins] != $violations} {
        utl::error FLW 89 "slew report lines not read: $violations violations, [llength $pins] read"
    }
    return $pins
}
if {[info exists ::env(ECO_SLEW_MARGIN)]} {
    set slew_margin $::env(ECO_SLEW_MARGIN)
    set block [ord::get_db_block]
    utl::info FLW 82 "[llength [slew_violators]] pins over the slew limit"
    # The limit (0.32 ns) comes from the Liberty views; the constraints set none.
    set_max_transition [expr {320.0 * (1.0 - $slew_margin / 100.0)}] [current_design]
    set pins [slew_violators]
    set drivers [dict create]
    foreach name $pins {
        set slash [string last / $name]
        # The database keeps the escaped names of flattened hierarchy, the timer prints them
        # without the escapes.
        set inst_name [string range $name 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} {
            utl::error FLW 83 "no instance for the pin $name"
        }
        set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
        if {$iterm eq "NULL"} {
            utl::error FLW 88 "no pin $name"
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            dict set drivers [[$driver getInst] getName] 1
        }
    }
    set count 0
    dict for {name value} $drivers {
        set inst [$block findInst $name]
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_[LR]$} $master -> base]} continue
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
        if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} continue
        $inst swapMaster $twin
        utl::info FLW 84 "$name: $master to [$twin getName] for slew"
        incr count
    }
    utl::info FLW 85 "[llength $pins] pins within $slew_margin% of the slew limit; $count drivers swapped to SLVT"
    utl::info FLW 86 "[llength [slew_violators]] pins within $slew_margin% of the slew limit after the swap"
    set_max_transition 320.0 [current_design]
    utl::info FLW 87 "[llength [slew_violators]] pins over the slew limit after the swap"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
save_stage ${stage}
