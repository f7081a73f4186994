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
`runs/index.rst` has the table of runs and a record of each run that decided something. Run 15
(RTL 2a82cef, flow bc29ede, views committed at b0cbda8; `runs/seventh_pass.rst`) is the newest
finished layout: `make signoff SIGNOFF_FLAGS=--record` on it wrote `runs/signoff.csv` and gave
SIGNOFF FAIL with 24 checks passing, `routing` failed on one router marker at the keep-out's
edge, and `slack`, `clocks` and `electrical` open by small margins. That sign-off ran in a
second checkout of the same commit, outside the project folder, where `lock` has nothing to
compare (N/A); `signoff run --only lock` in the project folder passed. The picture shows the
cells of run 15's finished layout by region (S0 red, S1 orange, S2 purple, I blue, D green, O
cyan, control pink), the SRAMs in grey and the PLL keep-out in black; `make picture
PICTURE_DB=build/flow/results/6_final.odb` draws it.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 16 samples per cycle | 16.0 | sign-off `bench`, run 15 |
| input-to-DAC latency | at most 740 cycles | 246 cycles in every run | sign-off `bench`, run 15 |
| setup with OCV, every mode and corner | no negative slack | +18.6 ps (`func`, SS) | run 15, sign-off `slack` on `6_final` |
| hold with OCV, every mode and corner | no negative slack | -1.6 ps at FF on 4 `func` endpoints between slice registers and 5 `shift` endpoints (those and `u_read_lanes/lane_start[0]`; worst a scan path into `gen_slice[13].u_slice/current_word[20]` SI), missed; +3.6 ps or more elsewhere | run 15, sign-off `slack` |
| slew and capacitance | Liberty's and the SDC's limits | 13 pins over 0.32 ns at SS and 6 at TT and FF, missed: the `test_mode` net at the clock muxes (0.371 ns at SS; the port is held by case analysis, so the flow did not buffer it) and seven data pins up to 0.345 ns | run 15, sign-off `electrical` |
| clock slew | 60 ps at TT | 66.9 ps on 19 of 15,700 clock pins at TT, missed | run 15, sign-off `clocks` |
| port registers' clock arrival | within 5% of the period of the mean | passes in both domains | run 15, sign-off `clocks` |
| SLVT share | at most 28% of cells | 1.23% (1,478 of 120,273 cells) | run 15, `make check-slvt-share` on `6_final` |
| insertion delay, `clk_core` and `clk_dfe` | at most 350 ps | `clk_core` 352.5 ps at SS (region S0), missed by 2.5 ps; 251.6 ps at FF; `clk_dfe` 339.6 ps (SS) and 234.3 ps (FF) | run 15, `views/trunk_SS.rpt` and `views/trunk_FF.rpt` (`make check-trunk`) |
| skew within each domain | at most 80 ps | `clk_core` 63.0 ps (SS) and 47.9 ps (FF); `clk_dfe` 14.8 ps (SS) and 16.0 ps (FF) | run 15, as above |
| gated standard-cell power | at most 15% of full load | 1.71% (1.35 of 79.0 mW) | run 15, `make check-gated-power` on `6_final` |
| static IR drop | at most 3% per rail | 2.78% on VDD (19.4 mV) and 2.43% on VSS (17.0 mV) | run 15, sign-off `ir` |
| layout rules and connectivity | no violation | drc 3 of 3 and lvs 7 of 7 passed on the GDS; sign-off `routing` failed on one router marker (an M4 wire of `net6129` 0.061 um from the keep-out's routing obstruction at (85.5, 44.0)) | run 15, sign-off `drc`, `lvs`, `routing` |
| size | planned 50,000 placed instances | 112,100 synthesized cells; 15,735 um2 of standard cells after routing | run 15 |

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
run. The flow builds the block to GDS, and the whole sign-off has run on run 15: 24 checks
pass, among them drc, lvs, power, ir, gatesim, rtl, equiv, bench, mutants and rebuilt (the
committed views equal those built from run 15's layout).

Open, and the design is not signed off (`signoff/pending`):

- `routing`: the ECO's whole-block routing left one M4 wire of `net6129` 0.061 um from the
  PLL keep-out's routing obstruction, as run 13's did at the same edge; three rounds that
  rerouted every net guided within 2 um of it did not move it. The GDS deck does not see it
  (the obstruction draws no shape), but the PLL's own shapes at the keep-out's edge would.
  A placement and routing halo along the keep-out's west edge is the next step.
- `clk_core` insertion 352.5 ps at SS against 350 ps, set by region S0; skew (63.0 ps) and
  `clk_dfe` meet their targets. The tree stage's placement estimate (346.3 ps) does not see
  the routed wires; region S0's latest leaves are the next to shorten.
- `slack`: hold -0.1 to -1.6 ps at FF on four `func` endpoints between slice registers; `electrical`: the `test_mode` port drives the
  three clock muxes unbuffered (0.371 ns of slew at SS), since port buffering skips an input
  held by case analysis, and seven data pins lie 2 to 25 ps over; `clocks`: 19 clock pins at
  66.9 ps of slew against 60 ps at TT. Each needs a change ahead of routing (a buffer on
  `test_mode` by insert_buffer, a larger ECO slew margin, the leaf's buffer size) and a new
  route; none has run yet.
- Run 14 (the leaf split alone) is recorded but unfinished: its ECO routing did not converge
  (371 markers, most beside region D's capture registers after 1,540 hold buffers) and it was
  stopped once run 15 was under way.
- The scan flush passes on run 15's finished layout (16 chains, 15,689 flops, longest chain
  1,613, 1,536 bits checked, no mismatch), and so do the four-state runs on the RTL and on the
  finished netlist without physical cells (`make signoff`, run 15).
- Four mutants survive the bench; each was tried with a directed case and is listed with its
  reason in `doc/verification.rst`.

## Use

The project needs these tools on the path: `signoff` (the sign-off command), OpenROAD with
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and python3 with numpy. The
ASAP7 platform is read where it lies, in `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs, is

    make -j 4 test

From a clean checkout with an empty HOME it took 16.5 minutes at commit bc29ede (the flow and
scripts that later commits leave unchanged), with the function checks running beside the flow.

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
a fresh build. The committed views were made from run 15's finished layout, and sign-off's
`rebuilt` passed 5 of 5 on them in run 15. `make check-views` compares each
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
