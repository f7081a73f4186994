# Clock nets' non-default rules, as the released layout has them, back onto the ECO's routed
# database, which was routed with them off (flow/eco_cones.tcl), so that a later routing of these
# nets keeps the rule. Their wires stay as that routing wrote them, at the default width.
source [file join [file dirname [info script]] common.tcl]

set list $::env(ECO_RULES)

# From the released layout: one net and its rule a line
if {[info exists ::env(ECO_RULES_FROM)]} {
    read_libraries
    read_db $::env(ECO_RULES_FROM)
    set channel [open $list w]
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL"} {
            puts $channel [list [$net getName] [$rule getName]]
            incr count
        }
    }
    close $channel
    utl::info FLW 150 "$count nets with a non-default rule in $::env(ECO_RULES_FROM)"
    exit
}

open_stage 7_eco
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set channel [open $list]
set count 0
foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line name rule_name
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 151 "no net $name for its rule $rule_name"
    }
    set rule [$block findNonDefaultRule $rule_name]
    if {$rule eq "NULL"} {
        set rule [$tech findNonDefaultRule $rule_name]
    }
    if {$rule eq "NULL"} {
        utl::error FLW 152 "no non-default rule $rule_name"
    }
    $net setNonDefaultRule $rule
    incr count
}
close $channel
utl::info FLW 153 "$count nets take their non-default rule again"
save_stage 7_eco_ruled
