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

## Releases

| release | commit | what | run | sign-off |
|---|---|---|---|---|
| 1.2 | 4eee27e | 1.1 with a functional ECO: every synchronized reset asserts on a clock edge, so every register of a domain enters reset on the same edge (`eco/reset_entry.patch`) | 26 and 27 (`runs/release_1_2.rst`) | SIGNOFF PASS with the release bars, 31 passed (`signoff/elmira_dsm_1_2.toml`) |
| 1.1 | 686c657 | 1.0 with a functional ECO: the APB registers' `clk_core` side is in reset on every edge on which the gate controller is (`eco/core_side_reset.patch`) | 23 (`runs/release_1_1.rst`) | SIGNOFF PASS with the release bars, 31 passed (`signoff/elmira_dsm_1_1.toml`) |
| 1.0 | 401957e | first release | 20 and 21 (`runs/release_1_0.rst`) | SIGNOFF PASS with the release bars, 29 passed (`signoff/elmira_dsm.toml`) |

Every release is built from this checkout, each on the layout of the one before.
`make signoff-1.0` rebuilds 1.0, whose RTL and testbench are `rtl/` and `tb/`, runs its
sign-off and the project's own checks. `make signoff-1.1` builds 1.0's layout first, applies
`eco/core_side_reset.patch` to a copy of `rtl/` and `tb/` (`build/eco/core_side_reset/source`),
synthesizes the copy with the flow's own synthesis, puts the changed cones into 1.0's finished
layout (`flow/eco_cones.py`, `flow/eco_cones.tcl`), routes the touched nets, finishes, builds
1.1's views (`views/release_1_1`) and runs 1.1's sign-off and the own checks on the ECO's layout
(`eco/core_side_reset.mk`). `make signoff`, which is `make signoff-1.2`, does the same for 1.2
on 1.1's layout with both patches (`eco/reset_entry.mk`, `views/release_1_2`). The ECO scripts
and patches run at commit 686c657 (1.1) and 700b8f5 (1.2) and later, and release 1.1's edit
list and its netlist and placement database came out byte-equal with the scripts of 1.2. The picture shows run 23's
finished layout by region (S0 red, S1 orange, S2 purple, I blue, D green, O cyan, control pink),
with the SRAMs in grey and the PLL keep-out in black; release 1.2 moved no cell of it
(`make picture PICTURE_DB=build/eco/core_side_reset/flow/results/6_final.odb`).

## Targets and results

Release 1.2, run 26: `make signoff SIGNOFF_FLAGS=--record` in a clean checkout of 4eee27e
with an empty build folder rebuilt releases 1.0, 1.1 and 1.2 and gave SIGNOFF PASS with 30 checks
passing on `signoff/elmira_dsm_1_2.toml` (record not applicable, as the run wrote the rows).
The project's own checks passed on the same layout and each failing case failed. Run 27,
`make signoff SIGNOFF_FLAGS=--release` in the same clone, rebuilt nothing and gave SIGNOFF PASS
with the release bars (31 passed, the recorded figures compared). Releases 1.0
and 1.1's figures (runs 20, 21 and 23) stand in `runs/release_1_0.rst` and
`runs/release_1_1.rst`; 1.2's differ from 1.1's only where the table says so.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 16 samples per cycle | 16.0 | sign-off `bench`, run 26 |
| input-to-DAC latency | at most 740 cycles | 246 cycles in every run | sign-off `bench`, run 26 |
| setup with OCV, every mode and corner | no negative slack | +30.5 ps (`func`, SS) | sign-off `slack`, run 26 |
| hold with OCV, every mode and corner | no negative slack | +1.0 ps at FF in `func` and `shift` (`gen_slice[19].u_slice/word_b[49]` SI) | sign-off `slack`, run 26 |
| slew and capacitance | Liberty's and the SDC's limits | met, slew 0.286 ns at most at SS against 0.32 ns | sign-off `electrical`, run 26 |
| clock slew | 60 ps at TT | 47.5 ps at most, 0 of 15,700 clock pins over | sign-off `clocks`, run 26 |
| port registers' clock arrival | within 5% of the period of the mean | passes in both domains (`clk_core` 16.1 ps against 47.1 ps at SS) | sign-off `clocks`, run 26 |
| SLVT share | at most 28% of cells | 1.04% (1,257 cells) | `make entry-checks`, run 26 |
| insertion delay, `clk_core` and `clk_dfe` | at most 350 ps | `clk_core` 328.9 ps (SS) and 234.7 ps (FF); `clk_dfe` 304.1 ps (SS) and 209.6 ps (FF) | `views/release_1_2/trunk_SS.rpt` and `trunk_FF.rpt`, run 26 |
| skew within each domain | at most 80 ps | `clk_core` 46.2 ps (SS) and 39.2 ps (FF); `clk_dfe` 7.7 ps (SS) and 8.5 ps (FF) | as above |
| gated standard-cell power | at most 15% of full load | 1.70% (1.36 of 80.0 mW), of which 0.60 mW in the clock cells outside the regional trees | `make entry-checks`, run 26 |
| static IR drop | at most 3% per rail | 2.86% on VDD (20.0 mV) and 2.17% on VSS (15.2 mV) | sign-off `ir`, run 26 |
| layout rules and connectivity | no violation | drc 3 of 3 and lvs 7 of 7 passed on the GDS; sign-off `routing` finds no marker | sign-off `drc`, `lvs`, `routing`, run 26 |
| no APB transfer while the logic behind it is in reset | as the interface specification's Transfers section | `check-reset-skew` passes on 1.2 with the core side's reset clear 0, 20 and 50 ps late, and fails on 1.1 with 7 reads of `32'h0000_3F00`; `reset_core` passes with the `rst_n` sweeps | `make entry-checks` and `check-reset-skew-bad`, sign-off `bench` and `gatesim`, run 26 |
| unchanged outside the ECO | 1.1's layout | `frozen` passes: 0 cells added, removed or moved, 3 registers with a new set input (the synchronizers' second flops), 5 nets with other wires | sign-off `frozen`, run 26 |
| size | planned 50,000 placed instances | 112,114 synthesized cells; 15,773.5 um2 of standard cells after routing | run 26 |

The planned size was an estimate. At 20 slices, the smallest count that keeps up with the DAC,
the design synthesizes to about 110,000 cells (`runs/synthesis_mapping.rst`), and that is now
the planned size; nothing was added or cut to reach it. Synthesis that keeps every register
(run 8 on) adds 2%.

## Status

Release 1.2 is signed off: one `make signoff` from a clean checkout of 4eee27e gave SIGNOFF
PASS and every own check passed (run 26), and the release bars pass on it (run 27). Its RTL is
1.0's (locked) with both patches, and its layout is 1.1's with three set pins moved to tie
cells.

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`, `doc/schedule.rst`), the
reference model (`model/`), the full RTL at 20 slices, the top-level testbench (twelve runs,
all passing on the RTL of each release), coverage (100% of lines, 99.6% of branches) and
mutants (29 of 30 and 17 of 20 caught, on every release), both modes' constraints, and the flow
to GDS with 16 scan chains stitched, checked in CI through global placement by the floorplan
check, the SLVT share, the early sign-off run and the synthesis repeat check. CI also runs the
function checks of release 1.2 (`make function-1.2`) and the reset skew run with its failing
case. The project's own checks pass on each release's finished layout, and each one's failing
case fails.

Still open, or weak:

- Release 1.2's synchronized resets assert one edge later than 1.1's, so every register enters
  reset one edge later: the DAC outputs are idle from the third edge after `rst_n` falls and
  the APB outputs low from the second `pclk` edge after `presetn` falls (interface
  specification, Resets).
- The bench's check of the DAC outputs after `rst_n` allows one edge more than release 1.2
  needs outside power-on (`doc/verification.rst`).
- The reset skew run delays only the clear of the core side's `rst_n` copy and runs on the RTL.
  Its reads all come before `dac_valid` rises.
- `flow/eco_cones.py` found pin moves for release 1.2 (`--rewire`). Its path for new cones
  with chains of new gates placed and legalized (run 24's first try, 64 new cells) but its
  routing stalled at 63 markers, so that path has not given a routed layout. The stitching of
  a new register into its chain has still not been part of a layout.
- Release 1.1 has not been built by `make signoff-1.1` in a fresh clone in one call. Its edit
  list and its netlist and placement database came out byte-equal with 1.2's scripts in the
  project folder.
- The ECO's routing runs with the clock nets' non-default rule off, so the 66 clock nets that
  carry it (the trunk and its branches) are drawn at the default width since release 1.1, on
  their 1.0 paths. With the rule on, the router re-read the released clock wires as 97 M2
  spacing markers and routed 118 nets again (`runs/release_1_1.rst`). The cause of those
  markers on a layout that sign-off finds clean has not been traced.
- The hold margin at FF is 1.0 ps in both modes. The path is inside the block, so the Liberty
  views do not carry it, but a chip that times the block flat with its own extraction can read
  it a few picoseconds lower (`doc/integration.rst`).
- Static IR drop on VDD is 2.86% against the 3% limit, which leaves little of the limit for
  the chip's own bumps and package (`doc/integration.rst`, Power).
- A second ECO round that routes only the nets it changes (`make flow-eco-final`) did not
  converge when last run, in run 18 with the flow of 406a70f (102 markers, most on clock nets,
  cause not traced). It stays in the tree outside the layout's path: finish does not read it.
- Four mutants survive the bench; each was tried with a directed case and is listed with its
  reason in `doc/verification.rst`.
- The requirement exempts only the gate controller and the APB registers from the regional
  gates, while the plan also leaves the reset synchronizers ungated (`doc/design_review.rst`,
  K8), a difference of wording that stays open.
- The placed database of 1.0 did not repeat exactly between run 20 and run 21 (two cells'
  orientations); the clock tree stage evened them out. Cause not traced.
- `make check-synth-repeat` writes the flow's yosys command line again instead of sharing it
  with `flow/flow.mk`, so the two must be kept alike by hand.

## Use

The project needs these tools on the path: `signoff` (the sign-off command), OpenROAD with
OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and python3 with numpy. The
ASAP7 platform is read where it lies, in `$FLOW_HOME/platforms/asap7`.

The test command, which CI runs, is

    make -j 4 test

From a clean checkout with an empty HOME (`.ci/run`) it took 13 minutes at commit 4eee27e,
beside run 26 on the same machine.

It runs the reference model's checks, the function part of sign-off (lock, design, bench,
coverage, mutants), the flow through global placement with the floorplan and scan check and
the early sign-off run, and a second synthesis in a folder of its own whose netlist must equal
the flow's (`make check-synth-repeat`). CI runs the function checks of release 1.0 (`make function`)
and of the latest release (`make function-1.2`) and the reset skew run with its failing case.
`make signoff-1.0` builds release 1.0's layout to GDS and the hand-off views, runs the whole
sign-off, and then the project's own checks on the finished layout with each one's failing
case (`scripts/checks.mk`). Every flow stage reruns only when the content of its inputs
changes, and the stage thread counts are pinned in `flow/flow.mk` (8, and 12 for detailed
routing and the ECO stage), since results differ between thread counts.

`make signoff-1.1` and `make signoff-1.2` do the same for releases 1.1 and 1.2 (section
Releases), each building the releases before it first, and `make signoff` is
`make signoff-1.2`. `make function-1.1` and `make function-1.2` run the function part of
their sign-off on the patched copies.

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
| `views/` | the committed hand-off views of release 1.0, made by `make views`, of release 1.1 in `views/release_1_1`, made by `make eco-views-commit`, and of release 1.2 in `views/release_1_2`, made by `make entry-views-commit` |
| `eco/` | the patches of releases 1.1 and 1.2 to `rtl/` and `tb/` and the make rules that build and sign off their ECOs |
| `tests/` | test inputs the project writes (`tests/cases/`) and simulation models |
