# Bad case for the trunk report: ten small buffers ahead of gate S2's clock pin, about 200 ps at SS.
set block [ord::get_db_block]
set gate [$block findInst u_gate_s2.u_icg]
lassign [$gate getLocation] x y
set input [$gate findITerm CLK]
for {set stage 0} {$stage < 10} {incr stage} {
    set source [$input getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] bad_delay_$stage]
    set net [odb::dbNet_create $block bad_delay_${stage}_clock]
    $input disconnect
    $input connect $net
    [$inst findITerm A] connect $source
    [$inst findITerm Y] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set input [$inst findITerm A]
}
