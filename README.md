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
`runs/index.rst` has the table of runs and a record of each run that decided something. Run 16
(RTL 2a82cef, flow 6693223, views committed at 3aaf07d; `runs/eighth_pass.rst`) is the newest
finished layout. Its whole sign-off, `signoff run signoff/elmira_dsm.toml -j 6 --record` in the
project folder on 3aaf07d with the sign-off configuration and pending rows that the next commit
records, wrote `runs/signoff.csv` and gave SIGNOFF OPEN: 27 checks pass, `slack` and `clocks`
are open (`signoff/pending`). The picture shows the cells of
run 16's finished layout by region (S0 red, S1 orange, S2 purple, I blue, D green, O cyan,
control pink), the SRAMs in grey and the PLL keep-out in black; `make picture
PICTURE_DB=build/flow/results/6_final.odb` draws it.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 16 samples per cycle | 16.0 | sign-off `bench`, run 16 |
| input-to-DAC latency | at most 740 cycles | 246 cycles in every run | sign-off `bench`, run 16 |
| setup with OCV, every mode and corner | no negative slack | +22.3 ps (`func`, SS) | run 16, sign-off `slack` on `6_final` |
| hold with OCV, every mode and corner | no negative slack | -9.5 ps at FF on 2 input-bank data pins (`u_inbanks/u_bank_1.u_ram/wd_in[90]` and `wd_in[71]`) in `func` and `shift`, missed; every other endpoint met | run 16, sign-off `slack` |
| slew and capacitance | Liberty's and the SDC's limits | met at SS, TT and FF (the `test_mode` net now buffered to the clock muxes) | run 16, sign-off `electrical` |
| clock slew | 60 ps at TT | 67.3 ps on 25 of 15,700 clock pins at TT (one leaf of 40 registers), missed | run 16, sign-off `clocks` |
| port registers' clock arrival | within 5% of the period of the mean | passes in both domains (`clk_core` 23.6 ps against 47.1 ps at SS) | run 16, sign-off `clocks` |
| SLVT share | at most 28% of cells | 1.14% (1,370 of 120,418 cells) | run 16, `make check-slvt-share` on `6_final` |
| insertion delay, `clk_core` and `clk_dfe` | at most 350 ps | `clk_core` 338.4 ps (SS) and 240.5 ps (FF); `clk_dfe` 314.6 ps (SS) and 216.3 ps (FF) | run 16, `views/trunk_SS.rpt` and `views/trunk_FF.rpt` |
| skew within each domain | at most 80 ps | `clk_core` 51.8 ps (SS) and 41.1 ps (FF); `clk_dfe` 14.1 ps (SS) and 13.3 ps (FF) | run 16, as above |
| gated standard-cell power | at most 15% of full load | 1.73% (1.37 of 79.0 mW), of which 0.64 mW in the clock cells outside the regional trees | run 16, `make check-gated-power` on `6_final` |
| static IR drop | at most 3% per rail | 2.51% on VDD (17.6 mV) and 2.28% on VSS (15.9 mV) | run 16, sign-off `ir` |
| layout rules and connectivity | no violation | drc 3 of 3 and lvs 7 of 7 passed on the GDS; sign-off `routing` finds no marker | run 16, sign-off `drc`, `lvs`, `routing` |
| size | planned 50,000 placed instances | 112,100 synthesized cells; 15,735 um2 of standard cells after routing | run 16 |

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
run. The flow builds the block to GDS, and the whole sign-off has run on run 16: every check
passes but `slack` and `clocks`, among them routing (no marker), drc, lvs, electrical, power,
ir, crossings, gatesim, rtl, equiv, bench, mutants and rebuilt (the committed views equal those
built from run 16's layout). The clock distribution meets its targets on the finished layout:
`clk_core` 338.4 / 51.8 ps at SS and `clk_dfe` 314.6 / 14.1 ps (`make check-trunk`).

Open, and the design is not signed off (`signoff/pending`):

- `slack`: hold -9.5 ps at FF on two input-bank data pins (`u_inbanks/u_bank_1.u_ram/wd_in[90]`
  and `wd_in[71]`, in `func` and `shift`; the SRAM asks 50 ps of hold). The ECO's repair had
  left every endpoint at +6.0 ps or more on the first route's extraction; what moved these two
  after its routing has not been traced. A scripted ECO on the routed database (delay cells at
  the two pins) is the next step; it has not run.
- `clocks`: 25 clock pins at up to 67.3 ps of slew against 60 ps at TT, on one leaf buffer
  (BUFx12f) driving 40 registers within 9.3 by 14.6 um; the leaf is compact, so its load of
  40 clock pins, not its span, is the likely cause. Splitting leaves by span (run 16) moved the miss from one leaf to another; a leaf size
  below 40 or a stronger leaf buffer is the next step, and needs a new tree and route.
- Run 16's first whole sign-off (at 3aaf07d) also failed `crossings`: scan chain 11 now ends on
  `u_apb.request_mask`, and the qualified APB entry, listed ahead of the entry for the pclk chain's
  end at `scan_out`, took that crossing. The scan_out entry now comes first; `routing` and
  `electrical` failed there only on their pending rows, now removed, since nothing fails.
- Run 14 (the leaf split alone) is recorded but unfinished: its ECO routing did not converge
  (371 markers, most beside region D's capture registers after 1,540 hold buffers) and it was
  stopped once run 15 was under way.
- The scan flush passes on run 16's finished layout (16 chains, 15,689 flops, longest chain
  1,613, 1,536 bits checked, no mismatch), and so do the four-state runs on the RTL and on the
  finished netlist without physical cells, `make check-trunk`, the SLVT share and the gated
  power (`make signoff`, run 16). Every failing case failed as it must: the trunk (208.8 ps of
  skew), SLVT (40.74%), gated power (100%), scan flush (chain 3 bit 3) and both four-state
  cases.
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
