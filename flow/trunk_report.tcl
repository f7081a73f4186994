# Trunk report: latency at each regional gate, insertion and skew per clock and region

# {corner {min max}} of the clock's rising arrival at a pin
proc clock_arrivals {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner clock]} continue
            set time [expr {[$path arrival] * 1e12}]
            if {![dict exists $found $corner $side]} {
                dict set found $corner $side $time
            } elseif {$side eq "min"} {
                dict set found $corner $side [expr {min($time, [dict get $found $corner $side])}]
            } else {
                dict set found $corner $side [expr {max($time, [dict get $found $corner $side])}]
            }
        }
        $paths finish
    }
    return $found
}

# clock of a sink pin, from its propagated arrival
proc sink_clock {pin} {
    set vertex [lindex [$pin vertices] 0]
    set paths [$vertex path_iterator rise max]
    set clock ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} break
    }
    $paths finish
    return $clock
}

# Insertion is the latest late arrival at a register or SRAM clock pin of the domain. Skew is
# the spread of the late arrivals over those pins at one corner; the OCV derates scale every
# arrival alike and are timed separately, so they are not counted into it.
set trunk_insertion_limit 350.0
set trunk_skew_limit 80.0

# Writes the report for every loaded corner and returns its misses of the limits above.
proc write_trunk_report {file} {
    global corner_names trunk_insertion_limit trunk_skew_limit
    set channel [open $file w]
    sta::worst_slack_cmd max
    set block [ord::get_db_block]

    puts $channel "Regional gates: clock arrival at CLK (ps)"
    set header [list gate clock]
    foreach corner $corner_names {
        lappend header "$corner early" "$corner late"
    }
    puts $channel [join [lmap field $header {format %-10s $field}] " "]
    foreach inst [lsort [lmap inst [$block getInsts] {
        expr {[string match {ICG*} [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
    }]] {
        set times [clock_arrivals [get_pins $inst/CLK]]
        set row [list [lindex [split $inst .] 0] [sink_clock [get_pins $inst/CLK]]]
        foreach corner $corner_names {
            foreach side {min max} {
                lappend row [expr {[dict exists $times $corner $side] ? [format %.1f [dict get $times $corner $side]] : "-"}]
            }
        }
        puts $channel [join [lmap field $row {format %-10s $field}] " "]
    }

    # registers and SRAMs by clock, region and corner
    set latency [dict create]
    set sinks 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set pin [get_pins [$inst getName]/clk]
        } elseif {[regexp {^(SDFH|DFF)} [$master getName]]} {
            set pin [get_pins [$inst getName]/CLK]
        } else {
            continue
        }
        set clock [sink_clock $pin]
        if {$clock ni {clk_core clk_dfe}} continue
        incr sinks
        set property [odb::dbStringProperty_find $inst region]
        set region [expr {$property eq "NULL" ? "-" : [$property getValue]}]
        dict for {corner sides} [clock_arrivals $pin] {
            set value [dict get $sides max]
            foreach key [list [list $clock $region $corner] [list $clock all $corner]] {
                if {![dict exists $latency $key]} {
                    dict set latency $key [list $value $value 0]
                }
                lassign [dict get $latency $key] low high count
                dict set latency $key [list [expr {min($low, $value)}] [expr {max($high, $value)}] [incr count]]
            }
        }
    }
    puts $channel ""
    puts $channel "Register and SRAM clock latency, late arrivals (ps)"
    puts $channel [format "%-9s %-6s %-6s %7s %10s %10s %10s" clock region corner sinks earliest latest skew]
    set misses {}
    foreach key [lsort [dict keys $latency]] {
        lassign $key clock region corner
        lassign [dict get $latency $key] low high count
        set skew [expr {$high - $low}]
        puts $channel [format "%-9s %-6s %-6s %7d %10.1f %10.1f %10.1f" $clock $region $corner $count $low $high $skew]
        if {$region ne "all"} continue
        if {$high > $trunk_insertion_limit} {
            lappend misses [format "%s insertion %.1f ps at %s (limit %.0f)" $clock $high $corner $trunk_insertion_limit]
        }
        if {$skew > $trunk_skew_limit} {
            lappend misses [format "%s skew %.1f ps at %s (limit %.0f)" $clock $skew $corner $trunk_skew_limit]
        }
    }
    puts $channel ""
    foreach corner $corner_names {
        foreach clock {clk_core clk_dfe} {
            if {![dict exists $latency [list $clock all $corner]]} {
                lappend misses "$clock has no sinks at $corner"
            }
        }
    }
    if {$sinks == 0} {
        lappend misses "no register or SRAM clock pin found"
    }
    foreach miss $misses {
        puts $channel "MISS $miss"
    }
    if {![llength $misses]} {
        puts $channel "insertion and skew within [format %.0f $trunk_insertion_limit] ps and [format %.0f $trunk_skew_limit] ps"
    }
    close $channel
    utl::info FLW 60 "trunk report in $file"
    return $misses
}
