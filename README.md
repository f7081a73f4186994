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
`runs/index.rst` has the table of runs and a record of each run that decided something. Run 8
is the third full pass, at RTL 2a82cef, rebuilt from synthesis with the flow of commit 9d333be
and the global route of 68128e0; its post-route ECO has not finished, so its figures come
from the routed database before the ECO (`5_route`). The fourth pass (runs 9 and 10) has not
yet reached a sign-off run beyond the checks named under Status, so the table still gives
run 8. The picture shows the cells of run 8's
routed database by region (S0 red, S1 orange, S2 purple, I blue, D green, O cyan, control
pink), the SRAMs in grey and the PLL keep-out in black;
`make picture PICTURE_DB=build/flow/results/5_route.odb` draws it.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 16 samples per cycle | 16.0 | bench `test=workload`, commit 150739f |
| input-to-DAC latency | at most 740 cycles | 246 cycles in every run | bench, commit 150739f |
| setup with OCV, every mode and corner | no negative slack | +130.4 ps (`func`, SS) after detailed routing, before the ECO | run 8, sign-off timing on `5_route` |
| hold with OCV, every mode and corner | no negative slack | -45.4 ps (`func`, FF, 191 endpoints) and -50.5 ps (`shift`, SS, 7 endpoints) before the ECO, missed; the ECO that repairs them has not finished | run 8, sign-off timing on `5_route` |
| gate enables, setup and hold at every regional gate, SS and FF | no negative slack | `func` setup +427.6 to +572.4 ps at SS and +647.5 to +719.5 ps at FF, hold +220.4 to +371.7 ps at SS and +114.5 to +202.5 ps at FF; `shift` met too | run 8, sign-off timing on `5_route`, `timing/MODE/CORNER/sta.tsv` |
| SLVT share | at most 28% of cells | 2.81% (3,461 of 123,112 cells) after detailed routing | run 8, `scripts/slvt_share.tcl` on `5_route` |
| insertion delay, `clk_core` and `clk_dfe` | at most 350 ps | 427.0 and 449.8 ps at SS, extracted after detailed routing, missed | run 8, `make check-trunk TRUNK_STAGE=5_route` |
| skew within each domain | at most 80 ps | 102.9 ps (`clk_core`, SS), 95.8 ps (`clk_core`, FF) and 85.5 ps (`clk_dfe`, SS), extracted after detailed routing, missed | run 8 |
| gated standard-cell power | at most 15% of full load | 1.55% (1.38 of 89.0 mW) after detailed routing | run 8, `make check-gated-power` on `5_route` |
| static IR drop | at most 3% per rail | 2.57% on VDD (18.0 mV) and 2.24% on VSS (15.7 mV) | run 8, sign-off `ir` on `5_route` |
| size | planned 50,000 placed instances | 112,183 synthesized, 123,112 after the tree, repair and routing at 20 slices | run 8 |

The planned size was an estimate. At 20 slices, the smallest count that keeps up with the DAC,
the design synthesizes to about 110,000 cells (`runs/synthesis_mapping.rst`), and that is now
the planned size; nothing was added or cut to reach it. Synthesis that keeps every register
(run 8) adds 2%.

## Status

The RTL is frozen at 2a82cef, with the outline (die 213.84 um square, 45,727.5 um2) fixed in
`doc/plan.rst`.

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/schedule.rst`), the
reference model (`model/`), the full RTL at 20 slices, the top-level testbench (eleven runs,
all passing on the RTL), coverage (100% of lines, 99.6% of branches) and mutants (29 of 30 and
17 of 20 caught), both modes' constraints, and the flow through global placement with 16 scan
chains stitched, checked in CI by the floorplan check, the SLVT share and the early sign-off
run.

Open, and the design is not signed off:

- No final layout exists yet, so `make signoff` has not run whole. Run 8 routed the block with
  no router marker (`runs/third_pass.rst`); sign-off of its routed database before the ECO
  (`--only timing` and `--only layout`) passed placement, grid, macros, power, IR drop,
  routing, parasitics and corners, met setup everywhere and missed hold and slew, as the table
  and `signoff/pending` say. Its `clocks`, `sdc`, `constrained` and `exceptions` checks were
  not judged. Runs 9 and 10, the fourth pass at flow commit 5f5d202, repair `func` and `shift`
  on one unrouted database and route both at once (`runs/fourth_pass.rst`). Run 9's routed
  database before the ECO passed `lvs` (7 of 7), and at the tree stage `structure`, `crossings`
  and `equiv`; its ECO routing was lost when the machine was shut down. Run 10, on a new
  machine, routed to one marker (an M4 spacing against an obstruction), repaired hold at 365
  `func` and 58 `shift` endpoints, and its ECO routing stopped at the third iteration with
  DRT-1231 on two scan inputs, where the stage's retry looked the pins' instance up by the wrong
  name. That lookup is mended (commit 98b8cbe) but has not yet run; the ECO routing, the finish
  stage with its GDS, the views and the whole sign-off are still to run.
- The clock misses insertion and skew after routing. The spread inside the large regions
  doubles once they are routed (S2 from 46.2 to 96.6 ps at SS), and it lies between the leaf
  buffers, whose sinks agree within 7 ps, so the upper levels of the regional trees need a
  balance on global-route or routed parasitics, and insertion a shallower tree below the
  gates.
- Sign-off's `rtl` check on run 8's placed netlist matched every register but one
  (`gate_was_open`, 1 of 15,719; 454 were unmatched before run 8): its bits for regions D and
  O are read by nobody, so the check's reading of the RTL drops their flops, while synthesis
  kept them inside the gate controller's hierarchy. Synthesis now flattens that module into
  the top (commit e0df9be), and the check proves all 15,722 registers on the floorplan
  netlist of that synthesis, built apart from run 8. Run 8's layout still has the two extra flops;
  runs 9 and 10 are built from the new synthesis.
- The scan flush passes on run 8's placed netlist (16 chains, 15,691 flops, longest chain
  1,613, 1,536 bits checked, no mismatch), through the new scan port buffers.
- Four mutants survive the bench; each was tried with a directed case and is listed with its
  reason in `doc/verification.rst`.

## Use

The project needs these tools on the path: `signoff` (the sign-off command), OpenROAD with
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and python3 with numpy. The
ASAP7 platform is read where it lies, in `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs, is

    make -j 4 test

From a clean checkout with an empty HOME it took 17.1 minutes (1,027 s) at commit b310506, with
the function checks running beside the flow.

It runs the reference model's checks, the function part of sign-off (lock, design, bench,
coverage, mutants), and the flow through global placement with the floorplan and scan check and
the early sign-off run. `make signoff` builds the layout to GDS and the hand-off views, runs the
whole sign-off, and then the project's own checks on the finished layout with each one's
failing case (`scripts/checks.mk`). Every flow stage reruns only when the content of its inputs
changes, and the stage thread counts are pinned in `flow/flow.mk` (8, and 12 for detailed
routing and the ECO stage), since results differ between thread counts.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `elmira_dsm` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model, schedule checker and vector generator |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the implementation flow, one Tcl file per stage, driven by `flow/flow.mk` |
| `scripts/` | the project's own checks that the sign-off command does not make |
| `signoff/` | the sign-off configuration, the specification's locked limits and the open items |
| `doc/` | specification, interface, schedule, design review and verification |
| `runs/` | the run table and run records |
| `tests/` | test inputs the project writes (`tests/cases/`) and simulation models |
