# elmira-dsm

elmira-dsm is the band-pass delta-sigma encoder of one direct-RF transmit chain. It takes 32
ten-bit samples from the DFE on every `clk_dfe` cycle (531.25 MHz) and gives a 16:1 multiplexed
2-bit RF DAC 16 codes on every `clk_core` cycle (1062.5 MHz), 17 GS/s in all, with the
quantization noise shaped out of the 3.3-4.2 GHz band. One fourth-order loop cannot decide every
59 ps, so the stream is cut into blocks of 192 samples, and each of 20 slices encodes one block
after a 48-sample warm-up over the tail of the block before. Six 256x128 input banks and two
256x64 output banks put the blocks out and back in time order. Six regional clock gates on a
planned trunk stop the datapath in TDD receive slots. The block is one flat level in ASAP7, so
flat timing across a hierarchy does not apply to it: sign-off times the whole block at once.

![layout](doc/layout.png)

## Targets and results

The design is not signed off. Figures come from the runs named in the last column;
`runs/index.rst` has the table of runs and a record of each run that decided something. Run 12
(RTL 2a82cef, flow ea087ae) is the last layout that was finished to GDS and signed off whole
(`make signoff`, whose `signoff run` wrote `runs/signoff.csv`; `runs/fifth_pass.rst`). Run 13
(RTL 2a82cef, flow 105ce9e, then the ECO changes recorded in `runs/sixth_pass.rst`) is the
first with the clock distribution drawn by `flow/cts.tcl`; it was routed clean once, and its
clock figures below are measured on that route with the flow's extraction. Its post-route ECO
stopped on one routing marker at the keep-out's edge, so it has no finished layout and no
sign-off yet. The picture
shows the cells of run 13's first detailed route by region (S0 red, S1 orange, S2 purple, I
blue, D green, O cyan, control pink), the SRAMs in grey and the PLL keep-out in black; region
I's registers stand in the channels between the input banks, which is where its clock leaves
run long. `make picture PICTURE_DB=build/flow/results/5_route.odb` draws it.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 16 samples per cycle | 16.0 | bench `test=workload`, commit 150739f; sign-off `bench` in run 12 |
| input-to-DAC latency | at most 740 cycles | 246 cycles in every run | bench, commit 150739f; sign-off `bench` in run 12 |
| setup with OCV, every mode and corner | no negative slack | +27.7 ps (`func`, SS) | run 12, sign-off `slack` on `6_final` |
| hold with OCV, every mode and corner | no negative slack | -14.4 ps at FF on three endpoints (`func` and `shift`) and -0.4 ps at SS on one `shift` endpoint, missed | run 12, sign-off `slack` on `6_final` |
| gate enables, setup and hold at every regional gate, SS and FF | no negative slack | `func` setup +458.3 to +565.6 ps at SS and +665.2 to +714.9 ps at FF, hold +190.5 to +344.7 ps at SS and +97.3 to +188.0 ps at FF; `shift` hold +185.8 to +344.7 ps at SS and +93.2 to +188.0 ps at FF | run 12, sign-off `timing/MODE/CORNER/sta.tsv` |
| slew and capacitance | Liberty's and the SDC's limits | slew over 0.32 ns on seven pins at SS (worst 0.363 ns) and one at TT and FF, missed | run 12, sign-off `electrical` |
| port registers' clock arrival | within 5% of the period of the mean | `clk_core` 19 of 62 registers over, worst 67.1 ps against 47.1 ps; `clk_dfe` one register at 144.6 ps against 94.1 ps, missed | run 12, sign-off `clocks` |
| SLVT share | at most 28% of cells | 2.81% (3,482 of 123,994 cells) | run 12, `make check-slvt-share` on `6_final` |
| insertion delay, `clk_core` and `clk_dfe` | at most 350 ps | `clk_core` 396.7 ps at SS, missed (region I's gearbox leaves and the input banks' leaves; every other region 304 to 334 ps); `clk_dfe` 325.9 ps | run 13, `flow/trunk.tcl` on the first detailed route (`5_route`) with the flow's extraction; run 12's finished layout read 435.8 and 537.0 ps |
| skew within each domain | at most 80 ps | `clk_core` 106.0 ps (SS) and 109.7 ps (FF), missed; `clk_dfe` 6.9 ps (SS) and 9.9 ps (FF) | run 13, as above; run 12: 107.6 / 94.6 and 160.0 / 134.9 ps |
| gated standard-cell power | at most 15% of full load | 1.56% (1.39 of 89.0 mW) | run 12, `make check-gated-power` on `6_final` |
| static IR drop | at most 3% per rail | 2.68% on VDD (18.8 mV) and 2.20% on VSS (15.4 mV) | run 12, sign-off `ir` |
| layout rules and connectivity | no violation | drc 3 of 3 and lvs 7 of 7 passed on the GDS | run 12, sign-off `drc` and `lvs` |
| size | planned 50,000 placed instances | 112,108 synthesized, 123,994 standard cells after the tree, repair and routing at 20 slices | run 12 |

The planned size was an estimate. At 20 slices, the smallest count that keeps up with the DAC,
the design synthesizes to about 110,000 cells (`runs/synthesis_mapping.rst`), and that is now
the planned size; nothing was added or cut to reach it. Synthesis that keeps every register
(run 8 on) adds 2%.

## Status

The RTL is frozen at 2a82cef, with the outline (die 213.84 um square, 45,727.5 um2) fixed in
`doc/plan.rst`; the flow's floorplan stage takes the core side as a fixed setting.

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/schedule.rst`), the
reference model (`model/`), the full RTL at 20 slices, the top-level testbench (twelve runs,
all passing on the RTL), coverage (100% of lines, 99.6% of branches) and mutants (29 of 30 and
17 of 20 caught), both modes' constraints, and the flow through global placement with 16 scan
chains stitched, checked in CI by the floorplan check, the SLVT share and the early sign-off
run. The flow builds the block to GDS with no router marker, and the whole sign-off has run on
it (run 12): 25 checks pass, among them drc, lvs, power, ir, gatesim, rtl and equiv.

Open, and the design is not signed off:

- Sign-off leaves `slack`, `electrical` and `clocks` open on run 12 (`signoff/pending`): hold
  misses of 14.4 ps or less at four endpoints and slew over the limit at eight pins, left by
  the rerouting of the first post-route ECO, and port registers whose clock arrives too far
  from their clock's mean. Run 13 has not been signed off.
- The clock. Run 13's drawn distribution (branches from the entry with repeaters, tree roots
  where the longest entry-to-register path is shortest, three-level trees, leaf and branch
  balance) met 350 ps and 80 ps at the tree stage on placement parasitics (`clk_core` 337.9 /
  42.7 ps, `clk_dfe` 334.1 / 4.4 ps at SS). Routed, `clk_dfe` and every `clk_core` region but
  one stay inside (304 to 334 ps), while region I's gearbox leaves reach 396.7 ps and the input
  banks' clock pins 352.3 ps: their buffers were placed on the input banks and legalization
  moved them up to 58 um from their registers. The leaves' registers lie in channels on both sides of
  the banks, so their wires run round the banks. `flow/cts.tcl` now moves a buffer that falls on
  an SRAM to the SRAM's side nearest its registers; tried at the tree stage after run 13 it gave
  336.4 / 32.1 ps there, but region I's leaves still span up to 71 um across the banks. The
  next fix is a split that keeps the banks' sides apart, as it already keeps the keep-out's
  (`runs/sixth_pass.rst`).
- Run 13's first post-route ECO: incremental routing of the changed nets stalled at 10,217
  markers, and routing the whole block from its guides left one marker, an M4 wire 0.06 um from
  the keep-out's edge, that rerouting in its old guide did not move. `flow/eco_route.tcl` now
  stops on any marker left (FLW-0058) and gives a marker's nets new guides before routing them
  again, which did not move that wire in any of its three rounds, so the stage stopped there; a setup miss of 26.9 ps on a reset path into the DAC lanes is taken by an SLVT swap
  (`flow/eco_vt.tcl`). The second ECO round (`make flow-eco-final`) is not read by the finish
  stage and has not run.
- The scan flush passes on run 12's finished layout (16 chains, 15,689 flops, longest chain
  1,613, 1,536 bits checked, no mismatch), and so does the four-state run on the RTL. The
  four-state run on the finished netlist first stopped in Icarus on the taps, fill and decaps
  that the finish stage's netlist holds; `make signoff` now gives it the netlist without them,
  and on that it passed.
- Four mutants survive the bench; each was tried with a directed case and is listed with its
  reason in `doc/verification.rst`.

## Use

The project needs these tools on the path: `signoff` (the sign-off command), OpenROAD with
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and python3 with numpy. The
ASAP7 platform is read where it lies, in `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs, is

    make -j 4 test

From a clean checkout with an empty HOME it took 17.8 minutes (1,065 s) at commit ed57ae9, with
the function checks running beside the flow.

It runs the reference model's checks, the function part of sign-off (lock, design, bench,
coverage, mutants), and the flow through global placement with the floorplan and scan check and
the early sign-off run. `make signoff` builds the layout to GDS and the hand-off views, runs the
whole sign-off, and then the project's own checks on the finished layout with each one's
failing case (`scripts/checks.mk`). Every flow stage reruns only when the content of its inputs
changes, and the stage thread counts are pinned in `flow/flow.mk` (8, and 12 for detailed
routing and the ECO stage), since results differ between thread counts.

`make views` builds the hand-off views from the finished layout, each in an OpenROAD session
of its own (`flow/views.mk`): the GDS, a LEF abstract whose M1 to M7 obstructions leave the
PLL keep-out open, Liberty views at SS, TT and FF in `func` written without the ports' driving
cell, the netlists with and without physical cells, the SPEF, the SDC for `func` and `shift`,
the pin order and the trunk report at SS and FF. It copies the LEF, the Liberty views, the pin
order and the trunk reports into `views/`, and sign-off's `rebuilt` check compares those with
a fresh build. The committed views were made from run 12's finished layout, so they will
differ from run 13's until `make views` is run on it. `make check-views` compares each
Liberty view's 1,671 port arcs with the block's own timing of the same paths; on run 12 the
worst difference was 0.25 ps at every corner against a 2 ps bound, and its bad case (one arc
50 ps late, `make check-views-bad`) and the LEF read-back's bad case (an obstruction in the
keep-out, `make check-views-lef-bad`) failed as they must.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `elmira_dsm` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model, schedule checker and vector generator |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the implementation flow, one Tcl file per stage, driven by `flow/flow.mk` |
| `scripts/` | the project's own checks that the sign-off command does not make |
| `signoff/` | the sign-off configuration, the specification's locked limits and the open items |
| `doc/` | specification, interface, schedule, design review, verification and integration notes |
| `runs/` | the run table and run records |
| `views/` | the committed hand-off views, made by `make views` |
| `tests/` | test inputs the project writes (`tests/cases/`) and simulation models |
