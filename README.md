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
`runs/index.rst` has the table of runs and a record of each run that decided something. Run 17
(RTL 2a82cef, flow 30fce9a, views committed at 4f34a10; `runs/ninth_pass.rst`) is the newest
finished layout. Its whole sign-off, `signoff run signoff/elmira_dsm.toml -j 6 --record` in the
project folder with the pending rows that the same commit as `runs/signoff.csv` records, gave
SIGNOFF OPEN: 26 checks pass, `slack`, `clocks` and `electrical` are open (`signoff/pending`).
The picture shows the cells of run 17's finished layout by region (S0 red, S1 orange, S2 purple,
I blue, D green, O cyan, control pink), the SRAMs in grey and the PLL keep-out in black; `make
picture PICTURE_DB=build/flow/results/6_final.odb` draws it.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 16 samples per cycle | 16.0 | sign-off `bench`, run 17 |
| input-to-DAC latency | at most 740 cycles | 246 cycles in every run | sign-off `bench`, run 17 |
| setup with OCV, every mode and corner | no negative slack | +29.9 ps (`func`, SS) | run 17, sign-off `slack` on `6_final` |
| hold with OCV, every mode and corner | no negative slack | met in `func` (+1.3 ps at FF); in `shift` -9.3 ps at FF on `scan_in` port paths (4 endpoints at FF, 3 at SS, 1 at TT), missed | run 17, sign-off `slack` |
| slew and capacitance | Liberty's and the SDC's limits | capacitance met; slew 0.341 ns against 0.32 ns at SS on 3 pins of one 68 um net (`u_collect/_0076_`), missed; met at TT and FF | run 17, sign-off `electrical` |
| clock slew | 60 ps at TT | 69.8 ps on 16 of 15,700 clock pins at TT, all on one leaf (`clock_tree_s1_8_0`, 37 registers), missed | run 17, sign-off `clocks` |
| port registers' clock arrival | within 5% of the period of the mean | passes in both domains (`clk_core` 22.5 ps against 47.1 ps at SS) | run 17, sign-off `clocks` |
| SLVT share | at most 28% of cells | 1.05% (1,269 of 120,678 cells) | run 17, `make check-slvt-share` on `6_final` |
| insertion delay, `clk_core` and `clk_dfe` | at most 350 ps | `clk_core` 343.3 ps (SS) and 249.4 ps (FF); `clk_dfe` 309.0 ps (SS) and 212.8 ps (FF) | run 17, `views/trunk_SS.rpt` and `views/trunk_FF.rpt` |
| skew within each domain | at most 80 ps | `clk_core` 56.5 ps (SS) and 53.6 ps (FF); `clk_dfe` 9.1 ps (SS) and 10.0 ps (FF) | run 17, as above |
| gated standard-cell power | at most 15% of full load | 1.74% (1.39 of 80.0 mW), of which 0.63 mW in the clock cells outside the regional trees | run 17, `make check-gated-power` on `6_final` |
| static IR drop | at most 3% per rail | 2.61% on VDD (18.3 mV) and 2.16% on VSS (15.2 mV) | run 17, sign-off `ir` |
| layout rules and connectivity | no violation | drc 3 of 3 and lvs 7 of 7 passed on the GDS; sign-off `routing` finds no marker | run 17, sign-off `drc`, `lvs`, `routing` |
| size | planned 50,000 placed instances | 112,100 synthesized cells; 15,776 um2 of standard cells after routing | run 17 |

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
run. The flow builds the block to GDS, and the whole sign-off has run on run 17: every check
passes but `slack`, `clocks` and `electrical`, among them routing (no marker), drc, lvs, power,
ir, crossings, gatesim, rtl, equiv, bench, mutants and rebuilt (the committed views equal those
built from run 17's layout). The clock distribution meets its targets on the finished layout:
`clk_core` 343.3 / 56.5 ps at SS and `clk_dfe` 309.0 / 9.1 ps (`make check-trunk`).

Open, and the design is not signed off (`signoff/pending`):

- `slack`: hold in `shift` on the `scan_in` port paths, -9.3 ps at FF (`scan_in[10]` into
  `gen_slice[16].u_slice/u_terms.sample_current[7]` SI), -4.7 ps at SS and -6.0 ps at TT. Each
  port's budget counts from the register nearest the mean clock arrival, picked when the
  constraints are read. The ECO read them before the extraction and so picked a register that
  the clock reaches at FF 14 ps later than the one sign-off picks; it read +4.7 ps on that path.
  Since commit b46a21b the ECO sessions read the extraction first; sessions on run 17's layout
  then read -10.1 ps (three corners) and -9.3 ps (FF alone), as sign-off does. No layout has
  been built with that commit yet, so `make signoff` from a clean build folder now builds a
  layout other than run 17's. `func` hold is met (+1.3 ps). Run 17's first ECO missed SRAM data
  pins because nets that its slew repair changed kept their old extraction (run 16's two misses
  had the same shape, an inverter and an AO21 with no hold buffer); the ECO now estimates those
  nets again (`runs/ninth_pass.rst`).
- `clocks`: 16 clock pins at up to 69.8 ps of slew against 60 ps at TT, all on leaf
  `clock_tree_s1_8_0` (a BUFx16f driving 37 registers within 13.2 by 20.8 um). The buffer's
  output switches in 15.2 ps; the rest is the leaf wire, which the router laid on M2 and M3,
  while the nets above the leaves lie on M4 and M5 (the flow's clock layers are M4 to M7; read
  from the finished layout's wires). Every other leaf stays at
  57.4 ps or less. Stronger leaf buffers (this run) and span splits (run 16) did not reach it;
  the next step is to split leaves by their wire's resistance, or to route leaves above M3.
- `electrical`: slew 0.341 ns against 0.32 ns at SS on three pins of one 68 um net driven by
  an SDFHx1 (`u_collect/_0076_`), which the ECO's slew repair (12% margin on the first route's
  extraction) left alone and its routing of the whole block lengthened. Routing only the
  changed nets again, so that the other nets keep the wires that the repair saw, is the next
  step.
- Run 17 also had a first ECO (flow ba01874), whose routing routed the clock nets again and
  whose hold repair missed the SRAM data pins; its layout was rebuilt from the route's database
  (`runs/ninth_pass.rst`). Run 14 (the leaf split alone) is recorded but unfinished: its ECO
  routing did not converge (371 markers) and it was stopped once run 15 was under way.
- The scan flush passes on run 17's finished layout (16 chains, 15,689 flops, longest chain
  1,613, 1,536 bits checked, no mismatch), and so do the four-state runs on the RTL and on the
  finished netlist without physical cells, `make check-trunk`, the SLVT share and the gated
  power (run 17). Every failing case failed as it must: the trunk (205.0 ps of skew), SLVT (40.57%),
  gated power (100%), scan flush (chain 3 bit 3) and both four-state cases.
- Four mutants survive the bench; each was tried with a directed case and is listed with its
  reason in `doc/verification.rst`.

## Use

The project needs these tools on the path: `signoff` (the sign-off command), OpenROAD with
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and python3 with numpy. The
ASAP7 platform is read where it lies, in `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs, is

    make -j 4 test

From a clean checkout with an empty HOME it took 12 minutes at commit 6693223 (the flow and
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
a fresh build. The committed views were made from run 17's finished layout, and sign-off's
`rebuilt` passed 5 of 5 on them in run 17. `make check-views` compares each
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
