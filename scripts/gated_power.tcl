# Standard-cell power of one activity window: openroad -exit scripts/gated_power.tcl
# (CHECK_DB, POWER_ACTIVITY, POWER_REPORT)
source [file join [file dirname [info script]] .. flow setup.tcl]

foreach variable {CHECK_DB POWER_ACTIVITY POWER_REPORT} {
    if {![info exists ::env($variable)]} {
        puts "FAIL gated_power: $variable is not set"
        exit 1
    }
}
foreach file [list $::env(CHECK_DB) $::env(POWER_ACTIVITY)] {
    if {![file exists $file]} {
        puts "FAIL gated_power: no file $file"
        exit 1
    }
}

# Typical corner, as for the power figures of sign-off
foreach lib [concat $libs(TT) $macro_libs] {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
read_sdc $func_sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Pins by their flat names, which hold slashes that no pattern reaches
set pins [dict create]
foreach cell [get_cells -hierarchical *] {
    set cell_name [get_full_name $cell]
    foreach pin [get_pins -of_objects $cell] {
        dict set pins "$cell_name/[get_property $pin lib_pin_name]" $pin
    }
}

set annotated 0
set ports 0
set channel [open $::env(POWER_ACTIVITY)]
while {[gets $channel line] >= 0} {
    lassign $line kind name activity duty
    if {$kind eq "port"} {
        set port [get_ports -quiet $name]
        if {$port ne "" && [get_property $port direction] eq "input"} {
            set_power_activity -input_ports $port -activity $activity -duty $duty -clock clk_core
            incr ports
        }
    } elseif {[dict exists $pins $name]} {
        set_power_activity -pins [dict get $pins $name] -activity $activity -duty $duty -clock clk_core
        incr annotated
    }
}
close $channel

set annotation [open $::env(POWER_REPORT).annotation w]
puts $annotation "pins annotated $annotated of [dict size $pins], input ports $ports"
close $annotation
report_power > $::env(POWER_REPORT)

# The clock cells outside the regional trees (entry, branch drivers and their repeaters, delay
# stages, clock muxes), one line each: those ahead of the gates keep running while every gate
# is closed. A database from before the tree stage has none, and no such report is written.
set outside {}
foreach cell [get_cells -hierarchical *] {
    if {[regexp {^(clock_trunk_entry|clock_dfe_entry|clock_branch_|clock_delay_|u_clkmux_)} [get_full_name $cell]]} {
        lappend outside $cell
    }
}
if {[llength $outside]} {
    report_power -instances $outside > $::env(POWER_REPORT).outside_trees
}
