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

The block is not released. Run 18 (RTL 2a82cef, flow 406a70f, views committed at 000fbdc;
`runs/tenth_pass.rst`) passes the whole sign-off: `signoff run signoff/elmira_dsm.toml -j 6
--record` in the project folder at commit 36ae2ec gave SIGNOFF PASS with 29 checks passing and
no pending row, and wrote `runs/signoff.csv`. Run 18 was built in a build folder that held run
17's stages, and `make` found every stage up to detailed routing unchanged, so it started at the
ECO. The release run, `make signoff` in a clean clone of commit 6665515 (run 19,
`runs/release_run.rst`), built another layout, because synthesis did not repeat, and gave
SIGNOFF FAIL with 28 checks passing: only `rebuilt` failed, as its Liberty views differ from
the committed ones of run 18; its other figures lie within 2% of run 18's. Release 1.0 has
therefore not been made. Synthesis is repeatable since commit e1c130d, which has not been built
through a layout yet. Figures come from the runs named in the last column, and `runs/index.rst` has the table of runs and a record of each run that
decided something. The picture shows the cells of run 18's finished layout by region (S0 red,
S1 orange, S2 purple, I blue, D green, O cyan, control pink), the SRAMs in grey and the PLL
keep-out in black. `make picture PICTURE_DB=build/flow/results/6_final.odb` draws it.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 16 samples per cycle | 16.0 | sign-off `bench`, run 18 |
| input-to-DAC latency | at most 740 cycles | 246 cycles in every run | sign-off `bench`, run 18 |
| setup with OCV, every mode and corner | no negative slack | +30.1 ps (`func`, SS) | run 18, sign-off `slack` on `6_final` |
| hold with OCV, every mode and corner | no negative slack | +0.3 ps at FF in `func` and `shift` (`u_read_lanes/region_data[307]` D); `scan_in` paths +10.9 ps | run 18, sign-off `slack` |
| slew and capacitance | Liberty's and the SDC's limits | met, slew 0.295 ns at most at SS against 0.32 ns | run 18, sign-off `electrical` |
| clock slew | 60 ps at TT | 48.7 ps at most, 0 of 15,700 clock pins over | run 18, sign-off `clocks` |
| port registers' clock arrival | within 5% of the period of the mean | passes in both domains (`clk_core` 23.6 ps against 47.1 ps at SS) | run 18, sign-off `clocks` |
| SLVT share | at most 28% of cells | 1.06% (1,274 of 120,659 cells) | run 18, `make check-slvt-share` on `6_final` |
| insertion delay, `clk_core` and `clk_dfe` | at most 350 ps | `clk_core` 341.3 ps (SS) and 245.9 ps (FF); `clk_dfe` 308.8 ps (SS) and 212.7 ps (FF) | run 18, `views/trunk_SS.rpt` and `views/trunk_FF.rpt` |
| skew within each domain | at most 80 ps | `clk_core` 55.7 ps (SS) and 49.8 ps (FF); `clk_dfe` 9.1 ps (SS) and 10.0 ps (FF) | run 18, as above |
| gated standard-cell power | at most 15% of full load | 1.74% (1.39 of 80.0 mW), of which 0.63 mW in the clock cells outside the regional trees | run 18, `make check-gated-power` on `6_final` |
| static IR drop | at most 3% per rail | 2.61% on VDD (18.3 mV) and 2.16% on VSS (15.2 mV) | run 18, sign-off `ir` |
| layout rules and connectivity | no violation | drc 3 of 3 and lvs 7 of 7 passed on the GDS; sign-off `routing` finds no marker | run 18, sign-off `drc`, `lvs`, `routing` |
| size | planned 50,000 placed instances | 112,100 synthesized cells; 15,775.5 um2 of standard cells after routing | run 18 |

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
run. The flow builds the block to GDS, and run 18's whole sign-off passes every check
(`signoff/pending` holds no row), among them slack, clocks, electrical, routing (no marker),
drc, lvs, power, ir, crossings, gatesim, rtl, equiv, bench, mutants and rebuilt (the committed
views equal those built from run 18's layout). The clock distribution meets its targets on the
finished layout (`make check-trunk` at SS and FF). The project's own checks pass on run 18's
finished layout: the scan flush, the four-state runs on the RTL and on the finished netlist,
`make check-trunk`, the SLVT share and the gated power.

What the last run changed (`runs/tenth_pass.rst`): the ECO splits leaf clock nets that its
extraction reads over 50 ps of clock slew at TT (three in run 18, whose halves then read 13.0 to
20.6 ps), the ECO sessions read the extraction before the constraints so that each port's budget
takes the register that sign-off takes (the `scan_in` hold misses of run 17 are gone), and a
stage after the ECO's routing swaps the drivers of data pins near the slew limit to SLVT without
routing again (two registers in run 18).

Still open, or weak:

- Release 1.0. The release run at 6665515 (run 19) failed `rebuilt` only: synthesis gave
  another netlist in every run, so no commit before e1c130d can rebuild its committed views.
  The cause was `splitnets` making wires in address order, and a `sort` after it is the fix
  (`make check-synth-repeat` now compares two syntheses in CI). With it, two clean clones built
  synthesis through placement to equal databases; the later stages have not been repeated so.
  The views must be rebuilt and committed from a build at the fixed commit, and the release
  run repeated there. Until then `make signoff` at the current commit builds a layout other
  than run 18's, and `rebuilt` stands in `signoff/pending` with run 19's figures.
- The hold margin at FF is 0.3 ps in both modes (run 19: 1.9 ps). The ECO repairs hold to
  6 ps on the first route's extraction, and its routing of the whole block takes most of that
  back.
- A second ECO round that routes only the nets it changes (`make flow-eco-final`) did not
  converge in run 18 (102 markers, most on clock nets, cause not traced), and finish does not
  read it.
- Four mutants survive the bench; each was tried with a directed case and is listed with its
  reason in `doc/verification.rst`.
- The requirement exempts only the gate controller and the APB registers from the regional
  gates, while the plan also leaves the reset synchronizers ungated (`doc/design_review.rst`,
  K8), a difference of wording that stays open.

## Use

The project needs these tools on the path: `signoff` (the sign-off command), OpenROAD with
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and python3 with numpy. The
ASAP7 platform is read where it lies, in `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs, is

    make -j 4 test

From a clean checkout with an empty HOME (`.ci/run`) it took 13 minutes at commit d494c8f,
with the function checks running beside the flow and a layout build running on the same machine.

It runs the reference model's checks, the function part of sign-off (lock, design, bench,
coverage, mutants), the flow through global placement with the floorplan and scan check and
the early sign-off run, and a second synthesis in a folder of its own whose netlist must equal
the flow's (`make check-synth-repeat`). `make signoff` builds the layout to GDS and the hand-off views, runs the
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
a fresh build. The committed views were made from run 18's finished layout, and sign-off's
`rebuilt` passed 5 of 5 on them in run 18. `make check-views` compares each
Liberty view's 1,671 port arcs with the block's own timing of the same paths. On run 18 the
worst difference was 0.478 ps at SS and FF and 0.481 ps at TT against a 2 ps bound, and its bad
case (one arc 50 ps late, `make check-views-bad`) and the LEF read-back's bad case (an
obstruction in the keep-out, `make check-views-lef-bad`) failed as they must.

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
