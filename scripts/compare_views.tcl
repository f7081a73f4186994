# Liberty view against the finished block's own port timing at one corner:
# openroad -exit scripts/compare_views.tcl (FLOW_BUILD, FLOW_CORNER, and VIEW_LIB for another view)
source [file join [file dirname [info script]] .. flow setup.tcl]
set_thread_count $threads
suppress_message STA 1212

set corner $::env(FLOW_CORNER)
set view_dir $build_dir/views
set view [expr {[info exists ::env(VIEW_LIB)] ? $::env(VIEW_LIB) : "$view_dir/${design}_$corner.lib"}]
set view_sdc $view_dir/${design}_${corner}_view.sdc
foreach file [list $view $view_sdc $results_dir/6_final.odb $results_dir/6_final.spef] {
    if {![file exists $file]} {
        puts "FAIL compare_views: no $file"
        exit 1
    }
}

# A view agrees with the block to within its printed digits, except on the outputs. There the
# view rebuilds each clock-to-output delay from the driver's lumped load table, which put every
# output of run 12 within 0.25 ps of the delay calculator's figure at 3 fF, at every corner. The
# tolerance of 2 ps leaves room for longer output wires and stays well below the smallest faults
# that this finds: the outputs' load left in the view SDC (8 ps at SS), the ports' driving cell
# (25 ps) and the slow clock-to-output in a fast view.
set tolerance 2.0

# view arcs: {port related_pin timing_type table} -> {index values}
set arcs [dict create]
set timed [dict create]
set channel [open $view]
set pin ""
set related ""
set type ""
set table ""
set index {}
while {[gets $channel line] >= 0} {
    set line [string trim $line]
    if {[regexp {^pin\("(.+)"\)} $line -> pin]} {
        set related ""
        set type ""
    } elseif {$line eq "timing() \{"} {
        set related ""
        set type ""
    } elseif {[regexp {^related_pin : "(.+)";} $line -> related]} {
    } elseif {[regexp {^timing_type : (\w+);} $line -> type]} {
    } elseif {[regexp {^(\w+)\((\w+)\) \{$} $line -> table]} {
        set index {}
    } elseif {[regexp {^index_1\("(.+)"\);} $line -> numbers]} {
        set index [lmap number [split $numbers ,] {string trim $number}]
    } elseif {[regexp {^values\("(.+)"\);} $line -> numbers]} {
        if {$table in {rise_constraint fall_constraint cell_rise cell_fall}} {
            set numbers [lmap number [split $numbers ,] {string trim $number}]
            dict set arcs [list $pin $related $type $table] [list $index $numbers]
            dict set timed $pin 1
        }
        set table ""
    }
}
close $channel
if {![dict size $arcs]} {
    puts "FAIL compare_views: no timing arc read from $view"
    exit 1
}

# the block as the view was written from it
foreach lib [concat $libs($corner) $macro_libs] {
    read_liberty $lib
}
read_db $results_dir/6_final.odb
read_spef $results_dir/6_final.spef
set ::clock_tree_built 1
read_sdc $view_sdc

# write_timing_model sets the derates aside, so the view carries no OCV and the top applies its
# own. Outputs are timed at the load that the block's SDC gives them.
unset_timing_derate
set channel [open $func_sdc]
set constraints [read $channel]
close $channel
if {![regexp -line {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]} $constraints -> load]} {
    puts "FAIL compare_views: no output load in $func_sdc"
    exit 1
}
set_load $load [all_outputs]
sta::worst_slack_cmd max

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set clock_ports [get_full_name $source] [get_name $clock]
    }
}

# Input to register: setup is the data delay less the capture clock's early latency plus the
# library setup time, hold the late latency less the data delay plus the hold time. The delay
# counts from the port's own arrival, so its input delay and the launch edge drop out.
proc input_checks {port side rf} {
    set found {}
    set ends [find_timing_paths -${rf}_from [get_ports $port] -path_delay $side -group_path_count 50 \
        -endpoint_path_count 1]
    foreach end $ends {
        if {[$end is_output_delay] || [$end is_unconstrained] || [$end target_clk] eq "NULL"} continue
        set clock [get_name [$end target_clk]]
        set delay [expr {[[$end path] arrival] - [[[$end path] start_path] arrival]}]
        set latency [$end target_clk_delay]
        if {$side eq "max"} {
            set margin [expr {($delay - $latency + [$end margin]) * 1e12}]
        } else {
            set margin [expr {($latency - $delay + [$end margin]) * 1e12}]
        }
        if {![dict exists $found $clock] || $margin > [dict get $found $clock]} {
            dict set found $clock $margin
        }
    }
    return $found
}

# Register to output: the latest arrival at the port from a rising edge of each clock.
proc output_delays {port rf} {
    set found {}
    set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
    set paths [$vertex path_iterator $rf max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[string match {*(clock *} [$path tag]]} continue
        if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) } [$path tag] -> clock edge]} continue
        set time [expr {[$path arrival] * 1e12}]
        if {$edge ne "^"} {
            dict set found "$clock falling" $time
        } elseif {![dict exists $found $clock] || $time > [dict get $found $clock]} {
            dict set found $clock $time
        }
    }
    $paths finish
    return $found
}

# Clock pin: the earliest and latest arrival of each edge at any register clock pin.
set latency [dict create]
foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        foreach rf {rise fall} {
            set paths [$vertex path_iterator $rf $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ ([\^v])\S+ (\S+) ([\^v]) \(clock prop} [$path tag] -> mark clock edge]} continue
                if {$mark ne $edge} continue
                set time [expr {([$path arrival] - [[sta::find_clock $clock] time $rf]) * 1e12}]
                set key [list $clock $side $rf]
                if {![dict exists $latency $key]} {
                    dict set latency $key $time
                } else {
                    dict set latency $key [tcl::mathfunc::$side $time [dict get $latency $key]]
                }
            }
            $paths finish
        }
    }
}

proc table_at {index values load} {
    if {![llength $index]} {
        return [lindex $values 0]
    }
    set i 1
    while {$i < [llength $index] - 1 && [lindex $index $i] < $load} {
        incr i
    }
    set x0 [lindex $index [expr {$i - 1}]]
    set x1 [lindex $index $i]
    set y0 [lindex $values [expr {$i - 1}]]
    set y1 [lindex $values $i]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Every arc of the view against the block, and every port of the block against the view
set compared 0
set failures 0
set worst 0.0
set worst_arc ""
set counts [dict create]
set worst_of_kind [dict create]
proc compare {kind arc view block} {
    global compared failures worst worst_arc tolerance counts worst_of_kind
    incr compared
    dict incr counts $kind
    set difference [expr {$view - $block}]
    if {abs($difference) > abs($worst)} {
        set worst $difference
        set worst_arc $arc
    }
    if {![dict exists $worst_of_kind $kind] || abs($difference) > abs([lindex [dict get $worst_of_kind $kind] 0])} {
        dict set worst_of_kind $kind [list $difference $arc]
    }
    if {abs($difference) > $tolerance} {
        puts [format "DIFF %-48s view %9.2f block %9.2f difference %+8.2f ps" $arc $view $block $difference]
        incr failures
    }
}
proc missing {message} {
    global failures
    puts "MISSING $message"
    incr failures
}

# A path search from an input that the view gives no arc can take hours on the clock network
# (scan_clk feeds the clock muxes), so such inputs are listed instead, with their constant.
set measured [dict create]
set without {}
set ports 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction in {power ground}} continue
    incr ports
    if {[dict exists $clock_ports $name]} {
        set clock [dict get $clock_ports $name]
        foreach side {min max} {
            foreach rf {rise fall} {
                set key [list $name "" ${side}_clock_tree_path cell_$rf]
                if {![dict exists $latency [list $clock $side $rf]]} {
                    missing "$name: no register clock pin reached by $clock"
                } elseif {![dict exists $arcs $key]} {
                    missing "$name: the view has no $side clock latency for a $rf edge"
                } else {
                    set measure [dict get $latency [list $clock $side $rf]]
                    compare latency "$name $side latency $rf" [lindex [dict get $arcs $key] 1 0] $measure
                    dict set measured $key 1
                }
            }
        }
    } elseif {$direction eq "input" && ![dict exists $timed $name]} {
        lappend without $name
    } elseif {$direction eq "input"} {
        foreach {side type} {max setup_rising min hold_rising} {
            foreach rf {rise fall} {
                dict for {clock margin} [input_checks $name $side $rf] {
                    set key [list $name $clock $type ${rf}_constraint]
                    if {![dict exists $arcs $key]} {
                        missing "$name: no $type $rf arc to $clock in the view, [format %.2f $margin] ps in the block"
                    } else {
                        compare [lindex [split $type _] 0] "$name $type $rf $clock" [lindex [dict get $arcs $key] 1 0] $margin
                        dict set measured $key 1
                    }
                }
            }
        }
    } elseif {$direction eq "output"} {
        foreach rf {rise fall} {
            dict for {clock arrival} [output_delays $name $rf] {
                set key [list $name $clock rising_edge cell_$rf]
                if {![dict exists $arcs $key]} {
                    missing "$name: no clock-to-output $rf arc from $clock in the view, [format %.2f $arrival] ps in the block"
                } else {
                    lassign [dict get $arcs $key] index values
                    compare clock-to-output "$name clock-to-output $rf $clock" [table_at $index $values $load] $arrival
                    dict set measured $key 1
                }
            }
        }
    } else {
        missing "$name: direction $direction is not compared"
    }
}
# The view times each input from no clock, so it keeps the hold arcs that the block's SDC cuts
# between asynchronous clocks (scan_in into pclk registers). Those are listed where the block
# times the same path for setup.
set cut 0
foreach key [dict keys $arcs] {
    if {[dict exists $measured $key]} continue
    lassign $key name clock type table
    if {$type eq "hold_rising" && [dict exists $measured [list $name $clock setup_rising $table]]} {
        puts "HOLD CUT [join $key], no hold path in the block"
        incr cut
    } else {
        missing "the view's arc [join $key] has no path in the block"
    }
}

set listed [lmap name $without {
    set value [sta::pin_case_logic_value [sta::get_port_pin [get_ports $name]]]
    expr {$value in {0 1} ? "$name (held at $value)" : $name}
}]
puts "NO ARC in the view for [llength $without] inputs: [join $listed {, }]"
dict for {kind count} $counts {
    lassign [dict get $worst_of_kind $kind] difference arc
    puts [format "FIGURE compare_views_%s %s %d arcs, worst %+.3f ps (%s)" $kind $corner $count $difference $arc]
}
puts [format "FIGURE compare_views_arcs %s %d, %d hold arcs cut in the block" $corner $compared $cut]
puts [format "FIGURE compare_views_worst_ps %s %+.3f (%s)" $corner $worst $worst_arc]
if {$failures || !$compared} {
    puts "FAIL compare_views: $failures of $compared arcs at $corner off by over $tolerance ps or unmatched ($view)"
    exit 1
}
puts "PASS compare_views: $compared arcs of $ports ports at $corner within $tolerance ps, worst [format %.3f $worst] ps"
