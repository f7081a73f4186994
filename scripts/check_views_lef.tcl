# LEF abstract read back against the finished layout: openroad -exit scripts/check_views_lef.tcl
# (FLOW_BUILD, and VIEW_LEF for another abstract than the built one)
source [file join [file dirname [info script]] .. flow setup.tcl]

set lef [expr {[info exists ::env(VIEW_LEF)] ? $::env(VIEW_LEF) : "$build_dir/views/$design.lef"}]
foreach file [list $results_dir/6_final.odb $lef] {
    if {![file exists $file]} {
        puts "FAIL views_lef: no $file"
        exit 1
    }
}
read_db $results_dir/6_final.odb
read_lef -library $lef
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    puts "FAIL views_lef: $lef has no macro $design"
    exit 1
}
set keepout [[lindex [$block getBlockages] 0] getBBox]
set failures 0

proc fail {message} {
    global failures
    puts "FAIL views_lef: $message"
    incr failures
}

proc box_text {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

proc overlaps {box other} {
    return [expr {[$box xMin] < [$other xMax] && [$box xMax] > [$other xMin]
        && [$box yMin] < [$other yMax] && [$box yMax] > [$other yMin]}]
}

# outline
set die [$block getDieArea]
if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
    set size [lmap length [list [$master getWidth] [$master getHeight]] {ord::dbu_to_microns $length}]
    fail "size [join $size { by }] um, the die [box_text $die]"
}

# every shape over the keep-out, by layer
set shapes {}
foreach box [$master getObstructions] {
    lappend shapes [list obstruction $box]
}
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list "pin [$mterm getName]" $box]
        }
    }
}
set above {}
foreach shape $shapes {
    lassign $shape owner box
    if {![overlaps $box $keepout]} continue
    set layer [$box getTechLayer]
    if {[$layer getName] in {M8 M9}} {
        dict incr above "[$layer getName] $owner"
    } else {
        fail "$owner on [$layer getName] at [box_text $box] lies over the keep-out [box_text $keepout]"
    }
}
dict for {key count} $above {
    puts "over the keep-out: $count shapes, $key"
}
if {![dict size $above]} {
    fail "no M8 or M9 strap crosses the keep-out"
}

# every pin of the layout, on its layer and with its shape
set pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set mterm [$master findMTerm [$bterm getName]]
    if {$mterm eq "NULL"} {
        fail "no pin [$bterm getName]"
        continue
    }
    set expected [lsort [lmap bpin [$bterm getBPins] {
        set box [lindex [$bpin getBoxes] 0]
        list [[$box getTechLayer] getName] {*}[box_text $box]
    }]]
    set found [lsort [lmap mpin [$mterm getMPins] {
        set box [lindex [$mpin getGeometry] 0]
        list [[$box getTechLayer] getName] {*}[box_text $box]
    }]]
    if {$found ne $expected} {
        fail "pin [$bterm getName] is $found in the abstract and $expected in the layout"
    }
    incr pins
}
puts "$pins signal pins checked against the layout"

if {$failures} {
    puts "FAIL views_lef: $failures faults in $lef"
    exit 1
}
puts "PASS views_lef: nothing of $lef over the keep-out below M8, $pins signal pins as in the layout"
