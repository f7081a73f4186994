# Synthesis: yosys -c flow/synth.tcl
yosys -import
source [file join [file dirname [info script]] setup.tcl]
file mkdir $results_dir $reports_dir

# kit cells and macros as black boxes
set synth_libs [concat $libs(SS) $macro_libs]
foreach lib $synth_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_slang -D SYNTHESIS --top $design --keep-hierarchy --ignore-assertions {*}$rtl_files
hierarchy -check -top $design

# The units under the top (every slice among them) stay modules through synthesis, so
# that regions and cell reports follow them; the clock and reset wrappers dissolve. So does
# the gate controller: nothing reads its gate_was_open bits for regions D and O, and only
# in the flat top are their flops removed as the RTL's are.
set wrappers {clock_gate clock_mux reset_sync sync_bit gate_control}
set top_units [tee -q -s result.string select -list-mod $design/c:* %M A:liberty_cell %d]
foreach module [split [string trim $top_units] "\n"] {
    if {[lindex [split $module {$}] 0] ni $wrappers} {
        setattr -mod -set keep_hierarchy 1 $module
    }
}

# Synchronizer flops are named here so that scan leaves them out of the chains. Each
# wrapper instance becomes a name prefix as OpenROAD will see it: the unit, a slash, and
# the dotted path of the flattened instances below it.
set top_cells [lmap cell [split [string trim [tee -q -s result.string select -list $design/c:*]] "\n"] {
    string range $cell [string length $design/] end
}]
set channel [open $results_dir/1_synth.synchronizers w]
foreach module [split [string trim [tee -q -s result.string select -list-mod sync_bit* reset_sync*]] "\n"] {
    set path [string range [lindex [split $module {$}] 1] [string length $design.] end]
    set prefix $path.
    foreach cell $top_cells {
        if {[string first $cell. $path] == 0} {
            set prefix $cell/[string range $path [string length $cell.] end].
        }
    }
    puts $channel $prefix
}
close $channel

# Adders stay out of the full-adder map and the coarse ABC pass; one ABC pass maps all logic.
# The steps of synth with -keepdc, so that no flop is merged with an equal one, tied to a
# constant or cut as a sign extension on the strength of its unknown power-up value. The RTL
# comparison at sign-off pairs registers by name from a common start.
yosys proc
check
flatten
opt_expr -keepdc
opt_clean
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
set adder_map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
techmap -map +/techmap.v -map $adder_map
opt -fast -keepdc
opt -purge -keepdc
hierarchy -check
check
yosys rename -wire

# Flops with QN only, so each has an SDFH twin.
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set synth_dont_use {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN* DHL* DLL*} {
    lappend synth_dont_use -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$synth_dont_use
opt -keepdc
setundef -zero

# LVT only: SLVT is given later by the timing repair, to keep its share small.
set abc_libs {}
foreach lib $libs(SS) {
    if {[string match {*_LVT_*} $lib]} {
        lappend abc_libs -liberty $lib
    }
}
set abc_constraints $results_dir/abc.constr
set channel [open $abc_constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
# ABC maps for area and then sizes for the period. On one slice (no wires, SS, LVT) this gave
# 4,850 cells and 235 ps of loop slack, against 6,460 cells and 320 ps from the delay map
# (map -B 0.9) and 4,240 cells and 140 ps from the default &nf script.
abc -script "+strash;dch;map -a;topo;stime -c;buffer -c;upsize -c;dnsize -c" \
    {*}$abc_libs {*}$synth_dont_use -constr $abc_constraints -D $core_period

# splitnets makes the new wires in the order of the old wires' addresses, which changes from
# run to run, and opt_clean then keeps other names on the buffered aliases: without the sort,
# two runs of one commit gave netlists that differ in 260 to 318 lines. Sorted, runs in two
# checkouts gave equal netlists.
splitnets
sort
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports
set stat_libs {}
foreach lib [concat $libs(SS) $macro_libs] {
    lappend stat_libs -liberty $lib
}
tee -o $reports_dir/synth_check.rpt check -assert -mapped
tee -o $reports_dir/synth_stat.rpt stat {*}$stat_libs

write_verilog -noattr -noexpr -nohex -nodec $results_dir/1_synth.v
