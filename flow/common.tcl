# OpenROAD procedures shared by the stages
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] plan.tcl]
set_thread_count $threads
file mkdir $results_dir $reports_dir

# The kit's Liberty has output pins with timing groups, which OpenSTA notes once per cell.
suppress_message STA 1212

proc read_libraries {} {
    global corner_names libs macro_libs tech_lef cell_lefs macro_lefs
    define_corners {*}$corner_names
    # The SRAMs have one typical view, which serves every corner.
    foreach corner $corner_names {
        foreach lib [concat $libs($corner) $macro_libs] {
            read_liberty -corner $corner $lib
        }
    }
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}

proc open_stage {name} {
    global results_dir
    read_libraries
    read_db $results_dir/$name.odb
}

proc save_stage {name} {
    global results_dir
    write_db $results_dir/$name.odb
    utl::info FLW 1 "saved $results_dir/$name.odb"
}

proc set_parasitic_model {} {
    global platform_dir
    source $platform_dir/setRC.tcl
    # The stock clock wire estimate is 51 ohm/um, while the clock layers (M5) have 19.
    set_wire_rc -clock -layer M5
}

# Reads a mode's constraints and stops on any query that matches nothing. One mode a session:
# the shift mode's copy for the flow leaves scan_en free (::scan_en_free).
proc read_mode {mode} {
    global func_sdc shift_sdc
    if {$mode eq "shift"} {
        set ::scan_en_free 1
    }
    set file [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
    set failed [catch {tee -variable messages -quiet [list read_sdc $file]} error]
    puts $messages
    if {$failed} {
        utl::error FLW 15 "$file in mode $mode: $error"
    }
    if {[regexp {STA-\d+\]} $messages]} {
        utl::error FLW 2 "$file: a constraint matches nothing or is malformed in mode $mode"
    }
}

# Every endpoint constrained, every input and output budgeted, no loop.
proc check_constraints {mode} {
    set clean [tee -variable messages -quiet {check_setup -verbose}]
    puts $messages
    if {!$clean} {
        utl::error FLW 3 "check_setup is not clean in mode $mode"
    }
    utl::info FLW 4 "mode $mode: check_setup clean"
}

# Macros inside the core, in R0 or MY, on the site and row grid, overlapping nothing.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set rows [$block getRows]
    set row_origin [[lindex $rows 0] getOrigin]
    set site [[lindex $rows 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set boxes {}
    set failures 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        set box [$inst getBBox]
        set orient [$inst getOrient]
        set x [$box xMin]
        set y [$box yMin]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
            utl::warn FLW 5 "$name is not placed"
            incr failures
        }
        if {$orient ni {R0 MY}} {
            utl::warn FLW 6 "$name has orientation $orient"
            incr failures
        }
        if {$x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            utl::warn FLW 7 "$name lies outside the core"
            incr failures
        }
        if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
            utl::warn FLW 8 "$name at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) is off the placement grid"
            incr failures
        }
        foreach other $boxes {
            lassign $other other_name x0 y0 x1 y1
            if {$x < $x1 && $x0 < [$box xMax] && $y < $y1 && $y0 < [$box yMax]} {
                utl::warn FLW 9 "$name overlaps $other_name"
                incr failures
            }
        }
        lappend boxes [list $name $x $y [$box xMax] [$box yMax]]
    }
    if {$failures} {
        utl::error FLW 10 "$failures macro placement faults"
    }
    utl::info FLW 11 "[llength $boxes] macros legal"
}

# Every supply pin of every instance on VDD or VSS.
proc check_supplies {} {
    set block [ord::get_db_block]
    set failures 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
            if {$net eq "NULL" || [$net getName] ne $expected} {
                if {$failures < 20} {
                    utl::warn FLW 12 "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
                }
                incr failures
            }
        }
    }
    if {$failures} {
        utl::error FLW 13 "$failures supply pins unconnected"
    }
    utl::info FLW 14 "every supply pin connected"
}

# The enable register of a clock gate and any buffers or inverters between it and ENA.
proc enable_cells {gate} {
    set cells {}
    set net [[$gate findITerm ENA] getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend cells $inst
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF)} $master] || ![regexp {^(INV|BUF)} $master]} break
        set net [[$inst findITerm A] getNet]
    }
    return $cells
}

# A net left with no load and no port goes, and with it the buffers and tie cells that only
# drove it.
proc remove_unloaded {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} return
            lappend drivers $iterm
        }
        odb::dbNet_destroy $net
        if {[llength $drivers] != 1} return
        set inst [[lindex $drivers 0] getInst]
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
    }
}

# A net loses its routed wire, to be routed again from its guides.
proc take_up_wire {net} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Registers of region D that global placement pulled out of the region's column go back into
# it, at the nearest point. The word_valid and toggle registers, which feed the core side, were
# placed 130 um away and made the latest clk_dfe sinks.
proc gather_region {name} {
    set block [ord::get_db_block]
    lassign [[odb::dbStringProperty_find $block region_$name] getValue] x0 y0 x1 y1
    set moved 0
    foreach inst [$block getInsts] {
        set property [odb::dbStringProperty_find $inst region]
        if {$property eq "NULL" || [$property getValue] ne $name} continue
        if {![regexp {^(SDFH|DFF)} [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [$box xMin]]
        set y [ord::dbu_to_microns [$box yMin]]
        set width [ord::dbu_to_microns [$box getDX]]
        set height [ord::dbu_to_microns [$box getDY]]
        set inside_x [expr {min(max($x, $x0), $x1 - $width)}]
        set inside_y [expr {min(max($y, $y0), $y1 - $height)}]
        if {abs($inside_x - $x) + abs($inside_y - $y) < 1.0} continue
        $inst setLocation [ord::microns_to_dbu $inside_x] [ord::microns_to_dbu $inside_y]
        incr moved
    }
    utl::info FLW 16 "$moved region $name registers moved into the region"
}

# The trunk's non-default rule comes off for global routing and repair, and goes back on for
# detailed routing: incremental routing during repair stopped with GRT-0228 (an edge usage of
# 65535) on a database whose trunk carried the rule.
proc take_off_rules {} {
    set ruled_nets {}
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            lappend ruled_nets [list $net $rule]
            $net setNonDefaultRule NULL
        }
    }
    return $ruled_nets
}
proc put_back_rules {ruled_nets} {
    foreach entry $ruled_nets {
        lassign $entry net rule
        $net setNonDefaultRule $rule
    }
}
