# Copy of a Liberty view with the clock-to-output arc of dac_lane[16] 50 ps later at every load:
# tclsh tests/cases/view_arc_shifted.tcl GOOD.lib BAD.lib
lassign $argv source target
set channel [open $source]
set lines [split [read $channel] \n]
close $channel

set pin ""
set table ""
set shifted 0
set edited {}
foreach line $lines {
    if {[regexp {^\s*pin\("(.+)"\)} $line -> pin]} {
    } elseif {[regexp {^\s*(\w+)\(\w+\) \{$} $line -> table]} {
    } elseif {$pin eq "dac_lane\[16\]" && $table in {cell_rise cell_fall}
              && [regexp {^(\s*values\(")(.+)("\);)$} $line -> head numbers tail]} {
        set numbers [lmap number [split $numbers ,] {format %.5f [expr {[string trim $number] + 50.0}]}]
        set line "$head[join $numbers ,]$tail"
        set table ""
        incr shifted
    }
    lappend edited $line
}
if {$shifted != 2} {
    error "expected the rise and fall tables of dac_lane\[16\] in $source, shifted $shifted"
}
set channel [open $target w]
puts -nonewline $channel [join $edited \n]
close $channel
