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
`runs/index.rst` has the table of runs and a record of each run that decided something. Run 7
is the second full pass, at RTL 2a82cef: run 6's placement, the clock tree of flow commit
dee7d3a and the detailed route of 9f167b7. The picture shows the cells of run 7's routed database by
region (S0 red, S1 orange, S2 purple, I blue, D green, O cyan, control pink), the SRAMs in grey
and the PLL keep-out in black; `make picture PICTURE_DB=build/flow/results/5_route.odb` draws
it.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 16 samples per cycle | 16.0 | bench `test=workload`, commit 150739f |
| input-to-DAC latency | at most 740 cycles | 246 cycles in every run | bench, commit 150739f |
| setup with OCV, every mode and corner | no negative slack | +16.3 ps (`func`, SS) after detailed routing, before the ECO | run 7, sign-off timing on `5_route` |
| hold with OCV, every mode and corner | no negative slack | -43.7 ps (`func`, FF, 207 endpoints) and -57.3 ps at `scan_out[10]` (`shift`, SS) after detailed routing, missed; the ECO stage that repairs them has not finished | run 7, sign-off timing on `5_route` |
| gate enables, setup and hold at every regional gate, SS and FF | no negative slack | `func` setup +465.1 to +565.3 ps at SS and +657.4 to +718.4 ps at FF, hold +237.0 to +352.5 ps at SS and +127.1 to +191.7 ps at FF; `shift` met too | run 7, sign-off timing on `5_route`, `timing/MODE/CORNER/sta.tsv` |
| SLVT share | at most 28% of cells | 2.85% (3,456 of 121,188 cells) after detailed routing | run 7, `make check-slvt-share` |
| insertion delay, `clk_core` and `clk_dfe` | at most 350 ps | 452.2 and 454.0 ps at SS, extracted after detailed routing, missed | run 7, `flow/trunk.tcl` |
| skew within each domain | at most 80 ps | 112.7 ps (`clk_core`) and 82.5 ps (`clk_dfe`) at SS, extracted after detailed routing, missed | run 7 |
| gated standard-cell power | at most 15% of full load | 1.52% (1.34 of 88.0 mW) after detailed routing | run 7, `make check-gated-power` on `5_route` |
| static IR drop | at most 3% per rail | 4.82% on VDD (33.7 mV) and 3.26% on VSS (22.8 mV), missed | run 7, sign-off `ir` on `5_route` |
| size | planned 50,000 placed instances | 110,034 synthesized, 121,188 after the tree, repair and routing at 20 slices | run 7 |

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

- No final layout exists yet, so `make signoff` has not run whole. Run 7 routed the block with
  two router markers left (M2 spacing beside a row-end tap cell, off the trunk), and the
  post-route ECO stage has not yet finished: its first three attempts stopped on a missing
  wire model, on a pin without access point (DRT-1231) and on an incremental global route
  that did not end, and the fourth, which passed both, had not finished its routing when
  these figures were written (`runs/second_pass.rst`). The figures above from `5_route` come from
  `signoff run ... --only timing,layout -D stage=5_route`, which also failed `electrical`
  (slew up to 0.392 ns against 0.32 ns at 44 pins at SS, worst on the gates' test-enable
  pins, and eight scan ports with no buffer) beside `slack` and `ir`, and passed placement,
  grid, macros, parasitics, corners and power. `signoff/pending` lists each miss.
- The clock misses insertion and skew after routing (452.2 and 454.0 ps, 112.7 and 82.5 ps at
  SS). The tree met skew on placement parasitics (73.0 and 61.0 ps), but the routed leaves
  spread the regional means apart; the branch balance needs routed or global-route
  parasitics, and insertion a shallower S2 tree.
- Static IR drop misses 3% on both rails (4.82% on VDD, 3.26% on VSS) with the bump array of
  `signoff/elmira_dsm.toml`; the grid needs more metal above M6 or more feed points.
- Sign-off's `rtl` check fails on run 6's placed netlist: 4 of 67 outputs (`apb_prdata` bits
  21, 23, 26 and 30) and 454 of 15,548 registers are not matched to the RTL. Synthesis removes
  or merges 229 register bits (sign-extension bits that `wreduce` cuts, equal flops that
  `opt_merge` joins, constant row bits that `opt_dff` ties off). The check pairs registers by
  name, so those bits and every register that reads them stay unmatched; the four
  `apb_prdata` bits are buffered copies of bits 20 and 24. A trial synthesis with `-keepdc`
  kept all 229 bits for 2.0% more cells and has not been through the flow.
- The scan flush passes on run 7's routed netlist (16 chains, 15,328 flops, longest chain
  1,573, 1,536 bits checked, no mismatch), and the SLVT share and gated power are met there.
- Four mutants survive the bench; each was tried with a directed case and is listed with its
  reason in `doc/verification.rst`.

## Use

The project needs these tools on the path: `signoff` (the sign-off command), OpenROAD with
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and python3 with numpy. The
ASAP7 platform is read where it lies, in `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs, is

    make -j 4 test

From a clean checkout with an empty HOME it took 18.3 minutes (1,099 s), with the function
checks running beside the flow.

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
