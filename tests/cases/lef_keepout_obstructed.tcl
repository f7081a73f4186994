# Copy of a LEF abstract with one M3 obstruction inside the PLL keep-out:
# tclsh tests/cases/lef_keepout_obstructed.tcl GOOD.lef BAD.lef
lassign $argv source target
set channel [open $source]
set text [read $channel]
close $channel
if {![regsub {(\n\s*LAYER M3 ;\n)} $text "\\1     RECT  100 10 110 20 ;\n" text]} {
    error "no M3 obstruction in $source"
}
set channel [open $target w]
puts -nonewline $channel $text
close $channel
