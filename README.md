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
`runs/index.rst` has the table of runs and a record of each run that decided something. Run 6
is the first full pass, at flow commit 760e023 and RTL 2a82cef. The picture shows the placed
cells of run 4 by region (S0 red, S1 orange, S2 purple, I blue, D green, O cyan, control pink),
the SRAMs in grey and the PLL keep-out in black; `make picture` draws it.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 16 samples per cycle | 16.0 | bench `test=workload`, commit 150739f |
| input-to-DAC latency | at most 740 cycles | 246 cycles in every run | bench, commit 150739f |
| setup at SS with OCV | no negative slack | +1.4 ps at global route, before extraction | run 6 |
| hold at SS and FF | no negative slack | -46.4 ps at global route, left to the post-route ECO stage | run 6 |
| SLVT share | at most 28% of cells | 0.62% (725 of 117,483 cells) at global route | run 6, `make check-slvt-share` |
| insertion delay, `clk_core` and `clk_dfe` | at most 350 ps | 440.5 and 402.1 ps at SS after the tree, missed | run 6, `build/flow/reports/trunk_cts.rpt` |
| skew within each domain | at most 80 ps | 82.7 ps (`clk_core`) and 228.6 ps (`clk_dfe`) at SS after the tree, missed | run 6 |
| gate enables, setup and hold at every regional gate, SS and FF | no negative slack | not measured yet; needs the sign-off timing reports of a routed layout | |
| gated standard-cell power | at most 15% of full load | 1.65% (1.18 of 71.6 mW) with the clock tree | run 6 at global route, `make check-gated-power` |
| static IR drop | at most 3% per rail | not run yet | |
| size | planned 50,000 placed instances | 110,034 synthesized, 117,483 after the tree and repair at 20 slices | run 6 |

The planned size was an estimate. At 20 slices, the smallest count that keeps up with the DAC,
the design synthesizes to about 110,000 cells (`runs/synthesis_mapping.rst`), and that is now
the planned size; nothing was added or cut to reach it.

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

- Run 6 was stopped in detailed routing, in iteration 9, with 91 violations left after
  iterations 7 and 8 alike, mostly `Rect Only` on M5. The trunk's non-default rule asks for
  double widths that no signal layer's width table allows (`runs/full_pass.rst`, case C3). No
  routed database, GDS, SPEF or hand-off view exists yet, the post-route ECO stage and the
  trunk check on extracted parasitics have not run, and the whole sign-off run
  (`make signoff`) has not been made, so `signoff/pending` holds only the items already known
  to fail.
- The clock tree misses insertion (440.5 ps against 350 ps, set by gate S2 at the far end of the
  trunk) and skew (82.7 ps in `clk_core` from region I's long leaf wires, 228.6 ps in `clk_dfe`
  from its reset synchronizer on the entry buffer). A trial tree on the same placement met both
  skew targets (73.0 and 61.0 ps); insertion stays about 85 ps over
  (`runs/full_pass.rst`).
- Sign-off's `rtl` check fails on the placed netlist of run 6: 4 of 67 outputs (`apb_prdata`
  bits 21, 23, 26 and 30) and 454 of 15,548 registers are not matched to the RTL. The same
  netlist passes `equiv` against synthesis and `gatesim` (all eleven bench runs from four
  starts on the synthesized and the placed netlist). The unmatched points follow registers
  that synthesis merged or removed. This is not yet reduced to a cause.
- The scan flush passes on run 6's netlist after global routing (16 chains, 15,328 flops,
  longest chain 1,573, 1,536 bits checked, no mismatch), and has not yet run on a routed
  netlist.
- Four mutants survive the bench; each was tried with a directed case and is listed with its
  reason in `doc/verification.rst`.
- CI takes about 30 to 40 minutes against the 20-minute aim.

## Use

The project needs these tools on the path: `signoff` (the sign-off command), OpenROAD with
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and python3 with numpy. The
ASAP7 platform is read where it lies, in `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs, is

    make test

It runs the reference model's checks, the function part of sign-off (lock, design, bench,
coverage, mutants), and the flow through global placement with the floorplan and scan check and
the early sign-off run. `make signoff` builds the layout to GDS and the hand-off views, runs the
whole sign-off, and then the project's own checks on the finished layout with each one's
failing case (`scripts/checks.mk`). Every flow stage reruns only when the content of its inputs
changes, and the stage thread counts are pinned in `flow/flow.mk` (6, and 12 for detailed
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
