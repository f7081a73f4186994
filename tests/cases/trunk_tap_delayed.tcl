# Bad case for the trunk report: ten small buffers ahead of the S2 tap, about 200 ps at SS.
set block [ord::get_db_block]
set tap [$block findInst clock_tap_s2]
lassign [$tap getLocation] x y
for {set stage 0} {$stage < 10} {incr stage} {
    set input [$tap findITerm A]
    set source [$input getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] bad_delay_$stage]
    set net [odb::dbNet_create $block bad_delay_${stage}_clock]
    $input disconnect
    $input connect $net
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set tap $inst
}
