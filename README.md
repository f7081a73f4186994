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

Release 1.0 is commit 401957e. `make signoff` in a fresh clone of it, with an empty build
folder, built the layout, the views and the own checks (run 21, `runs/release_1_0.rst`), and
its sign-off with the release bars (`signoff run signoff/elmira_dsm.toml -j 6 --release`,
from `make signoff SIGNOFF_FLAGS=--release` in the same clone) gave SIGNOFF PASS with 29
checks passing and nothing open. Every database of run 21 from the clock tree on is byte-equal to run 20's, the build
in the project folder at 3ce93ee from which the views in `views/` were committed, and the
views that run 21 built equal the committed ones (`rebuilt` 5 of 5). `runs/signoff.csv` was
written by `--record` on run 20 at 401957e (SIGNOFF PASS, 29 passed), so it holds run 21's
figures too. Figures come from the runs named in the last column, and `runs/index.rst` has
the table of runs and a record of each run that decided something. The picture shows the
cells of run 20's finished layout by region (S0 red, S1 orange, S2 purple, I blue, D green, O
cyan, control pink), the SRAMs in grey and the PLL keep-out in black. `make picture
PICTURE_DB=build/flow/results/6_final.odb` draws it.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 16 samples per cycle | 16.0 | sign-off `bench`, runs 20 and 21 |
| input-to-DAC latency | at most 740 cycles | 246 cycles in every run | sign-off `bench`, runs 20 and 21 |
| setup with OCV, every mode and corner | no negative slack | +30.4 ps (`func`, SS) | runs 20 and 21, sign-off `slack` on `6_final` |
| hold with OCV, every mode and corner | no negative slack | +1.0 ps at FF in `func` and `shift` (`gen_slice[19].u_slice/word_b[49]` SI); `scan_in` paths +17.0 ps | runs 20 and 21, sign-off `slack` |
| slew and capacitance | Liberty's and the SDC's limits | met, slew 0.286 ns at most at SS against 0.32 ns | runs 20 and 21, sign-off `electrical` |
| clock slew | 60 ps at TT | 47.5 ps at most, 0 of 15,700 clock pins over | runs 20 and 21, sign-off `clocks` |
| port registers' clock arrival | within 5% of the period of the mean | passes in both domains (`clk_core` 16.1 ps against 47.1 ps at SS) | runs 20 and 21, sign-off `clocks` |
| SLVT share | at most 28% of cells | 1.04% (1,257 of 120,701 cells) | run 21, `make check-slvt-share` on `6_final` |
| insertion delay, `clk_core` and `clk_dfe` | at most 350 ps | `clk_core` 328.8 ps (SS) and 234.6 ps (FF); `clk_dfe` 304.0 ps (SS) and 209.4 ps (FF) | run 20, `views/trunk_SS.rpt` and `views/trunk_FF.rpt`; run 21 `make check-trunk` |
| skew within each domain | at most 80 ps | `clk_core` 46.2 ps (SS) and 39.2 ps (FF); `clk_dfe` 7.7 ps (SS) and 8.5 ps (FF) | as above |
| gated standard-cell power | at most 15% of full load | 1.70% (1.36 of 80.0 mW), of which 0.60 mW in the clock cells outside the regional trees | run 21, `make check-gated-power` on `6_final` |
| static IR drop | at most 3% per rail | 2.86% on VDD (20.0 mV) and 2.17% on VSS (15.2 mV) | runs 20 and 21, sign-off `ir` |
| layout rules and connectivity | no violation | drc 3 of 3 and lvs 7 of 7 passed on the GDS; sign-off `routing` finds no marker | runs 20 and 21, sign-off `drc`, `lvs`, `routing` |
| size | planned 50,000 placed instances | 112,100 synthesized cells; 15,773.3 um2 of standard cells after routing | runs 20 and 21 |

The planned size was an estimate. At 20 slices, the smallest count that keeps up with the DAC,
the design synthesizes to about 110,000 cells (`runs/synthesis_mapping.rst`), and that is now
the planned size; nothing was added or cut to reach it. Synthesis that keeps every register
(run 8 on) adds 2%.

## Status

Release 1.0 (commit 401957e) is signed off: SIGNOFF PASS with the release bars on the release
run, and nothing in `signoff/pending`. The RTL is frozen at 2a82cef, with the outline (die
213.84 um square, 45,727.5 um2) fixed in `doc/plan.rst`; the flow's floorplan stage takes the
core side as a fixed setting.

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/schedule.rst`), the
reference model (`model/`), the full RTL at 20 slices, the top-level testbench (twelve runs,
all passing on the RTL), coverage (100% of lines, 99.6% of branches) and mutants (29 of 30 and
17 of 20 caught), both modes' constraints, and the flow to GDS with 16 scan chains stitched,
checked in CI through global placement by the floorplan check, the SLVT share, the early
sign-off run and the synthesis repeat check. The release run's sign-off passes every check,
among them slack, clocks, electrical, routing (no marker), drc, lvs, power, ir, crossings,
gatesim, rtl, equiv, bench, mutants, record and rebuilt. The clock distribution meets its
targets on the finished layout (`make check-trunk` at SS and FF). The project's own checks pass
on the release run's finished layout: the scan flush, the four-state runs on the RTL and on the
finished netlist, `make check-trunk`, the SLVT share and the gated power, and each one's
failing case fails.

What the last runs changed (`runs/release_1_0.rst`): synthesis is repeatable since e1c130d
(a sort after `splitnets`), so a clean clone now builds the same databases as the project folder did,
from the clock tree to `6_final.odb`, and the committed views are rebuilt equal. The flow
itself is run 18's (`runs/tenth_pass.rst`).

Still open, or weak:

- The hold margin at FF is 1.0 ps in both modes (runs 18 and 19: 0.3 and 1.9 ps). The ECO
  repairs hold to 6 ps on the first route's extraction, and its routing of the whole block
  takes most of that back. The path is inside the block, so the Liberty views do not carry it,
  but a chip that times the block flat with its own extraction can read it a few picoseconds
  lower (`doc/integration.rst`).
- Static IR drop on VDD is 2.86% against the 3% limit, which leaves little of the limit for
  the chip's own bumps and package (`doc/integration.rst`, Power).
- A second ECO round that routes only the nets it changes (`make flow-eco-final`) did not
  converge in run 18 (102 markers, most on clock nets, cause not traced), and finish does not
  read it.
- Four mutants survive the bench; each was tried with a directed case and is listed with its
  reason in `doc/verification.rst`.
- The requirement exempts only the gate controller and the APB registers from the regional
  gates, while the plan also leaves the reset synchronizers ungated (`doc/design_review.rst`,
  K8), a difference of wording that stays open.
- The placed database did not repeat exactly between run 20 and the release run: two cells'
  orientations differ (`runs/release_1_0.rst`). The clock tree stage evened them out, and every
  later database was equal, but a tie elsewhere might not be evened out. Cause not traced.
- `make check-synth-repeat` writes the flow's yosys command line again instead of sharing it
  with `flow/flow.mk`, so the two must be kept alike by hand.

## Use

The project needs these tools on the path: `signoff` (the sign-off command), OpenROAD with
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and python3 with numpy. The
ASAP7 platform is read where it lies, in `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs, is

    make -j 4 test

From a clean checkout with an empty HOME (`.ci/run`) it took 16 minutes at commit fdafe11,
with the function checks running beside the flow and a sign-off run on the same machine.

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
a fresh build. The committed views were made from run 20's finished layout, and sign-off's
`rebuilt` passed 5 of 5 on them in run 20 and in the release run. `make check-views` compares
each Liberty view's 1,671 port arcs with the block's own timing of the same paths. On run 20 the
worst difference was 0.488 ps at SS and FF and 0.491 ps at TT against a 2 ps bound, and its bad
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
