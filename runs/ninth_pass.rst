Ninth full pass (run 17): stronger leaf buffers, SRAM inputs repaired with more hold margin
===========================================================================================

Run 17 builds the block at RTL 2a82cef with the flow of commit ba01874, in an empty build
folder on a new machine: every stage from synthesis on ran, at eight threads and twelve for
detailed routing and the ECO routing. Synthesis, floorplan, power grid, scan swap and placement
have the same inputs as run 16's.

What changed after run 16
-------------------------

Run 16 (``runs/eighth_pass.rst``) left sign-off open on two items. Each change below answers
one of them at its cause.

* Clock slew at TT (``flow/cts.tcl``). Run 16's miss was one compact leaf: a BUFx12f driving
  40 registers within 9.3 by 14.6 um at up to 67.3 ps of slew at TT against 60 ps. The span
  split could not reach it, so the load per leaf buffer is what limits. A first tree of this
  run kept BUFx12f and took leaves down to 32 registers: region S2's root then drove 13
  level-one buffers over the region's height of about 170 um, the subtrees at its ends saw the
  clock up to 60 ps after the nearest (read on that tree with placement parasitics), and leaf
  balance lifted ``clk_core`` to 340.3 ps at SS at the tree stage (run 16: 327.9 ps). That tree
  was stopped during detailed routing. The leaves are now back at 40 registers, with BUFx16f
  as the leaf buffer, which keeps the levels above as they were.
* Hold at the SRAM inputs (``flow/eco.tcl``). In run 16 the ECO's first round left every
  endpoint at +6.0 ps or more on the first route's extraction, and once its changes were routed
  the two worst endpoints at FF were input-bank data pins at -9.5 ps, 15.5 ps lower. The ECO
  now repairs the SRAMs' inputs to a hold margin 15 ps above that of the registers (21 ps),
  by a hold uncertainty on the eight SRAM clock pins that holds in the ECO's sessions only
  (FLW-0029). A pin's uncertainty replaces its clock's 8 ps, so it is set to 23 ps; a session
  on the tree stage's database read ``wd_in[90]``'s hold slack 15.0 ps lower with it and its
  setup slack unchanged.

The tree stage
--------------

Leaf balance added 572 delay stages; the farthest register from its leaf buffer is 26.4 um
(S2). Timing repair after the tree added 2,917 hold buffers at 1,465 ``func`` endpoints and 255
at 324 ``shift`` endpoints, and left setup +5.2 ps and hold +5.0 ps. The trunk report on
placement parasitics (``build/flow/reports/trunk_cts.rpt``):

.. code-block:: text

   clk_core  S0     SS        4839      302.4      323.9       21.5
   clk_core  S1     SS        4204      304.4      323.1       18.7
   clk_core  S2     SS        4839      304.6      328.8       24.2
   clk_core  all    SS       15318      302.4      328.8       26.4
   clk_core  all    FF       15318      202.2      236.4       34.2
   clk_dfe   all    SS         324      311.1      314.2        3.1
   clk_dfe   all    FF         324      210.7      215.7        5.1
   insertion and skew within 350 ps and 80 ps

Global routing ended with no overflow (899,980 um; M2 37.6%, M3 39.4%, M4 to M7 4.3 to
18.3%), setup +1.3 ps and hold -28.6 ps on its estimate. Detailed routing went 34,226, 5,515,
3,739, 119, 1 and 0 markers in 26 minutes. ``flow/trunk.tcl`` on ``5_route`` with the flow's
extraction, one corner a session: ``clk_core`` 339.9 / 54.6 ps at SS (region S1 latest) and
246.0 / 50.7 ps at FF; ``clk_dfe`` 308.2 / 9.0 ps and 212.1 / 9.9 ps.

The first ECO, and why its hold estimate was wrong
--------------------------------------------------

On the route's extraction the first ECO (commit ba01874) added 65 buffers on 55 nets for slew
and 1,398 hold buffers at 1,090 ``func`` endpoints, then 191 at 98 ``shift`` endpoints; the SLVT
swap found nothing to do. Its whole-block routing went 34,703, 5,209, 3,714, 110 and 0 markers.
The finish stage then read setup +30.1 ps and hold -11.6 ps, again on input bank 1's data pins
(``wd_in[71]``, ``[39]``, ``[77]``, ``[70]``), and sign-off on that layout (``signoff run
--only clocks,slack``) gave hold -11.6 ps at FF in ``func`` (5 endpoints) and ``shift`` (10),
-0.6 ps at SS and -1.6 ps at TT on ``scan_in[3]`` in ``shift``, and clock slew 80.1 ps at TT on
20 pins of one leaf.

The hold path into ``wd_in[71]`` has no hold buffer: ``u_gearbox/bus_1[71]`` QN, an inverter
``u_gearbox/_2240_`` and an AO21 into the pin, 249.3 ps of arrival at FF against 260.9 ps
required (the SRAM's 50 ps hold time on a clock 27 ps later than the launching register's). On
the first route the inverter drove three loads over 23.7 fF at 141 ps of slew, and the pin
read +30.8 ps. A session that repeats the ECO's steps on ``5_route`` showed what happened:
``repair_design`` moved one of the three loads behind a new buffer, and the net kept the
extraction of its old wire (22.8 fF, the pin +29.5 ps), so the hold repair saw no miss there.
The routed net has 1.4 fF. With ``est::set_parasitics_src placement`` after the extraction is
read, the same session gave the changed net a new estimate (2.0 fF, the pin -9.8 ps) while
every unchanged net kept its extraction (the worst hold slack before repair, -15.7 ps, read the
same). ``flow/eco.tcl`` now does that, so the hold repair sees the nets that the slew repair
changed as they will be routed. Run 16's miss at ``wd_in[90]`` had the same shape (an inverter
and an AO21 from ``u_gearbox/bus_1[90]``, no hold buffer).

The clock slew miss is on ``clock_tree_s1_8_0``, a BUFx16f at (67.1, 52.7) um driving 37
registers within 13.2 by 20.8 um. At TT its output switches in 10.5 ps, while its farthest
pins see 79.4 ps after 26.3 ps of wire: the leaf's wire resistance, not its load, sets the
slew. On the first route's extraction the same pin read 69.1 ps (22.7 ps of wire), so the
whole-block ECO routing, which also routed every clock net again, added about 10 ps.
``flow/eco_route.tcl`` now keeps the clock nets' wires, which the ECO does not change.

The ECO was run again from ``5_route`` with both changes (run 17's second ECO).

The second ECO
--------------

On the route's extraction, with the changed nets estimated, the ``func`` session added 69
buffers on 55 nets for slew and 1,033 hold buffers at 1,105 endpoints (6 ps of margin, 21 ps
at the SRAM inputs, FLW-0029); ``shift`` added 180 at 110 endpoints; the SLVT swap found no
cell to swap (setup +27.2 ps). The ECO routing, with the clock nets' wires kept, went 33,090,
4,013, 2,719, 129, 3 and 0 markers in 24 minutes (peak 18.9 GB). The finish stage's report
read setup +29.9 ps and hold +1.3 ps in ``func``. The views' trunk reports
(``views/trunk_SS.rpt``, ``views/trunk_FF.rpt``; ``make check-trunk`` passed at SS and FF):

.. code-block:: text

   clk_core  all    SS       15318      286.7      343.3       56.5
   clk_dfe   all    SS         324      299.9      309.0        9.1
   clk_core  all    FF       15318      195.7      249.4       53.6
   clk_dfe   all    FF         324      202.8      212.8       10.0
   insertion and skew within 350 ps and 80 ps

``clk_core``'s insertion is 3.4 ps above the first route's (339.9 ps) with the same clock wires;
the cause of that was not traced.

Sign-off of run 17
------------------

``make views`` at commit 30fce9a built the views from the finished layout (the LEF and the pin
order equal run 16's; the Liberty views and the trunk reports are new, committed at 4f34a10).
The whole sign-off, ``signoff run signoff/elmira_dsm.toml -j 6 --record`` in the project folder
on 4f34a10 with run 16's pending rows, gave SIGNOFF FAIL with 26 checks passing:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 3 pins over; worst u_collect/_2231_/A 0.3411 ns (at most 0.32),
              u_collect/gen_region[2].held_b_data[44]$_DFF_P_/SI 0.3338 ns (at most 0.32)
   OPEN  slack        39 of 42 items passed
         fail hold/shift/SS: -0.004698 ns, scan_in[10] to
              gen_slice[16].u_slice/u_terms.sample_current[7]$_SDFF_PP0_/SI; 3 of 32319 miss
         fail hold/shift/TT: -0.005986 ns, same path; 1 of 32319 endpoints miss
         fail hold/shift/FF: -0.009279 ns, same path; 4 of 32319 endpoints miss
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 69.78 ps (at most 60), gen_slice[4].u_slice/edge_state[26]
              $_DFFE_PP_/CLK; 16 of 15700 pins over
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF FAIL elmira_dsm (not signed off): 26 passed; failed: electrical; open: slack, clocks

Setup +29.9 ps (``func``, SS); ``func`` hold +1.3 ps at FF, +9.3 ps at TT and +16.4 ps at SS;
IR drop 2.61% on VDD and 2.16% on VSS; power 137.0 mW; wire 703,102 um; cell area 15,776 um2
on 120,678 placed cells; ``clk_core``'s port registers 22.5 ps from the mean at SS (bound
47.1 ps).

The three misses, read on the layout:

* ``shift`` hold from ``scan_in``. Each port's budget counts from the register nearest the mean
  clock arrival, picked when the constraints are read. The flow's ECO read the constraints
  before the extraction. A session on this layout with three corners and that order picked
  ``gen_slice[14].u_slice/word_b[33]`` (300.9 ps at FF) and read +4.7 ps on the path; with FF
  alone, ``gen_slice[6].u_slice/gen_compare[0].own[0]`` (298.3 ps) and +2.1 ps; with FF alone
  and the extraction read first, ``gen_slice[14].u_slice/word_a[23]`` (286.9 ps) and -9.3 ps,
  the register and slack that sign-off reports; with three corners and the extraction first,
  -10.1 ps. Commit b46a21b makes the ECO sessions read the extraction first; no layout has been
  built with it yet.
* The data slew. ``u_collect/_0076_`` runs 68 um from an SDFHx1 to a NAND3; the net is the same
  on the first route, so the ECO's slew repair (12% margin on that route's extraction) left it,
  and its routing of the whole block lengthened it.
* The clock slew. Only ``clock_tree_s1_8_0`` exceeds 60 ps (69.8 ps, as on the first route,
  since its wire was kept); the next leaf reads 57.4 ps at TT in a session on the finished
  layout. Its wire lies on M2 and M3 only (its vias are all VIA12 and VIA23), while the level-one net above it
  lies on M4 and M5: the flow's clock layers (M4 to M7) did not reach the leaf nets.

The project's own checks on the finished layout (``make`` with each check's target): ``make
check-trunk`` passed at SS and FF, the SLVT share is 1.05% (1,269 of 120,678 cells), gated
power 1.74% of full load (1.39 of 80.0 mW, of which 0.63 mW in 675 clock cells outside the
regional trees, 103 of them switching), the scan flush passed (16 chains, 15,689 flops, longest
chain 1,613, 1,536 bits, no mismatch), and the four-state runs on the RTL and on the finished
netlist passed. Failing cases: the trunk check on a bad case (``clk_core`` skew 205.0 ps), the
SLVT share (40.57%), gated power (100%), the scan flush (a mismatch at chain 3, bit 3) and
both four-state cases failed as they must.

With pending rows for the three misses (``signoff/pending``), the whole sign-off ran again in the
project folder on the same layout (``signoff run signoff/elmira_dsm.toml -j 6 --record``) and
wrote ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF OPEN elmira_dsm (not signed off): 26 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, levels, faults, record

What comes next
---------------

* ``shift`` hold: the next layout is built with commit b46a21b (extraction before constraints
  in the ECO sessions).
* Clock slew: the leaf nets are routed on M2 and M3, whose resistance the tree stage's clock
  wire estimate (M5) does not see. A leaf split that bounds each leaf's wire by its resistance
  at the tree stage, or a layer range above M3 for the leaf nets, answers it at its cause.
* Data slew: the ECO routes every signal net again, so long nets that its slew repair saw
  within the limit come back longer. Routing again only the changed nets, as the clock nets
  are now kept, would keep the wires that the repair judged.
