# Scan chains: 16 chains, each inside one region and on one clock net, ordered by placement
set block [ord::get_db_block]
set chain_count $scan_chain_count

# The clock net seen at a flop before the tree is built, through any buffers.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set master [[$driver getInst] getMaster]
        if {![string match {BUF*} [$master getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# scan flops by region and clock
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match {SDFH*} [[$inst getMaster] getName]]} continue
    set property [odb::dbStringProperty_find $inst region]
    set region [expr {$property eq "NULL" ? "top" : [$property getValue]}]
    set key [list $region [clock_root [$inst findITerm CLK]]]
    dict lappend domains $key $inst
}

# Every domain gets one chain; the rest go where they shorten the longest chain.
set chains_of [dict map {key flops} $domains { expr 1 }]
if {[dict size $domains] > $chain_count} {
    utl::error FLW 40 "[dict size $domains] scan domains for $chain_count chains"
}
for {set spare [expr {$chain_count - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
    set longest ""
    set longest_length 0
    dict for {key flops} $domains {
        set length [expr {double([llength $flops]) / [dict get $chains_of $key]}]
        if {$length > $longest_length} {
            set longest $key
            set longest_length $length
        }
    }
    dict incr chains_of $longest
}

# A buffer beside a scan port, between it and the chain. Port buffers go in ahead of placement,
# when the scan ports still have no chain, so these come here.
proc scan_port_buffer {port} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set name [string map {[ _ ] {}} [$port getName]]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set outer [$port getNet]
    set inner [odb::dbNet_create $block ${name}_inner]
    if {[$port getIoType] eq "INPUT"} {
        foreach iterm [$outer getITerms] {
            $iterm connect $inner
        }
    } else {
        $port disconnect
        $port connect $inner
    }
    [$buffer findITerm A] connect $outer
    [$buffer findITerm Y] connect $inner
    set box [$port getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
}

# Flops are taken in rows of 5.4 um, alternately west to east and back, and cut into equal chains.
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $reports_dir/scan_chains.rpt w]
puts $report [format "%-6s %-6s %-40s %6s" chain region clock flops]
set chain 0
dict for {key flops} $domains {
    lassign $key region clock
    set ordered [lsort -integer -index 0 [lmap inst $flops {
        lassign [$inst getLocation] x y
        set row [expr {int($y / [ord::microns_to_dbu 5.4])}]
        list [expr {$row * 100000000 + ($row % 2 ? -$x : $x)}] $inst
    }]]
    set count [dict get $chains_of $key]
    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
            [$block findBTerm "scan_in\[$chain\]"] connect $previous
        }
        foreach entry [lrange $ordered $first $last] {
            set inst [lindex $entry 1]
            [$inst findITerm SI] connect $previous
            [$inst findITerm SE] connect $scan_enable
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
                $output connect $previous
            }
        }
        # The RTL ties scan_out low through a port buffer, which goes with its tie cell.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tied [$port getNet]
        $port disconnect
        $port connect $previous
        remove_unloaded $tied
        scan_port_buffer [$block findBTerm "scan_in\[$chain\]"]
        scan_port_buffer $port
        puts $report [format "%-6d %-6s %-40s %6d" $chain $region $clock [expr {$last - $first + 1}]]
        incr chain
    }
}
close $report
utl::info FLW 41 "$chain scan chains stitched"
