# Clock nets' non-default rules, as the released layout has them (listed by flow/eco_cones.tcl,
# which takes them off), back onto the ECO's routed database, so that a later routing of these
# nets keeps the rule. Their wires stay as that routing wrote them, at the default width.
source [file join [file dirname [info script]] common.tcl]

set list $::env(ECO_RULES)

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
