Eighth full pass (run 16): a buffered test_mode, clear bank columns, shorter leaves
=================================================================================

Run 16 builds the block at RTL 2a82cef with the flow of commit 6693223, in the project's build
folder: synthesis, floorplan, power grid and scan swap are unchanged (their inputs' content is
the same as run 14's), and every stage from placement on reruns, at eight threads and twelve
for detailed routing and the ECO routing.

What changed after run 15
-------------------------

Run 15 (``runs/seventh_pass.rst``) failed sign-off on one router marker and missed four
targets by small margins. Each change below answers one of them at its cause.

* ``test_mode`` (``flow/place.tcl``). The port sits on the east edge and drives the three
  clock muxes, which the tree stage puts on their pins at the south edge west of the keep-out,
  about 216 um away. ``buffer_ports`` skips an input under case analysis and repair leaves a
  constant net alone, so in run 15 the net had no buffer and reached the muxes at 0.371 ns of
  slew at SS. A first placement of this run with one ``insert_buffer`` on the port showed the
  global placer drawing that buffer to the muxes, which left 165 um of wire on the port itself.
  The net now gets a buffer at its port and repeaters at most 50 um apart (five BUFx4 over
  212 um, FLW-0026), placed after global placement along the path west above the keep-out and
  down the trunk column, and ``test_mode`` is released from case analysis for the placement
  repair as ``scan_en`` already was.
* The columns between each output bank and the keep-out (``flow/place.tcl``). They are open
  only to the north. In run 14's placement, which run 15 used, 466 cells other than taps stood
  in the west column, among them ``u_collect`` registers whose wires all entered at the bank's
  top corner; run 15's marker (``net6129``, M4, 0.061 um from the keep-out at y = 44.0 um) and
  run 13's lie at that corner. During global placement each column is now filled with fixed
  decap cells (1,240 in all, FLW-0025), removed again before repair and legalization, so that
  the trunk, the clock muxes and later buffers may still stand there. After placement 6 repair
  buffers stand in the west column. A placement blockage over the columns, tried first, left 14.
* Leaves (``flow/cts.tcl``). A leaf whose registers' box exceeds 40 um of half perimeter is
  split (50 um before). In run 15 a region S0 leaf of 39 registers over 6.5 by 36.2 um
  (``clock_tree_s0_10_1``) drove its clock pins at up to 66.9 ps of slew at TT against 60 ps,
  and region S0 set ``clk_core``'s insertion (352.5 ps).
* The first ECO round (``flow/eco.tcl``) repairs hold with a 6 ps margin and slew with 12%
  (3 ps and 5% before): run 15's routing of that round's changes left hold -1.6 ps at FF and
  seven data pins at 0.322 to 0.345 ns at SS.

The tree stage
--------------

Leaf balance added 598 delay stages. The farthest register from its leaf buffer is 26.1 um
(S2), 18.9 um in S0 (FLW-0078). On the first placement of this run (the blockage and one
``test_mode`` buffer, stopped after global routing had begun) the same tree stage read
``clk_core`` 334.6 / 30.5 ps at SS. Timing repair
after the tree added 195 buffers on 135 slew-violating nets and left setup +6.6 ps and hold
+5.0 ps. The trunk report on placement parasitics (``build/flow/reports/trunk_cts.rpt``):

.. code-block:: text

   clk_core  I      SS         938      308.9      321.1       12.3
   clk_core  S0     SS        4839      304.0      327.3       23.3
   clk_core  S2     SS        4839      307.8      327.9       20.1
   clk_core  all    FF       15318      205.4      234.0       28.6
   clk_core  all    SS       15318      304.0      327.9       24.0
   clk_dfe   all    FF         324      209.7      223.4       13.8
   clk_dfe   all    SS         324      310.5      325.1       14.6
   insertion and skew within 350 ps and 80 ps

That is 18.4 ps less ``clk_core`` insertion than run 15's tree stage (346.3 ps) and 8 ps less
skew. Global routing ended with no overflow (899,391 um; M2 37.6%, M3 39.5%, M4 to M7 4.2 to
18.2%), setup +0.7 ps and hold -22.5 ps on its estimate.

Routing and the ECO
-------------------

Detailed routing took five iterations to no marker (34,209, 5,350, 3,634, 114, 0).
``flow/trunk.tcl`` on ``5_route`` with the flow's extraction, one corner a session:

.. code-block:: text

   clk_core  -      SS          10      295.9      328.5       32.6
   clk_core  C      SS         151      292.5      305.2       12.7
   clk_core  I      SS         938      302.6      315.2       12.6
   clk_core  O      SS         331      316.5      337.9       21.4
   clk_core  S0     SS        4839      290.5      322.9       32.5
   clk_core  S1     SS        4204      304.6      334.2       29.6
   clk_core  S2     SS        4839      284.0      320.0       36.0
   clk_core  T      SS           6      308.3      323.8       15.5
   clk_core  all    SS       15318      284.0      337.9       53.9
   clk_dfe   all    SS         324      299.8      314.1       14.3
   clk_core  all    FF       15318      199.2      240.4       41.2
   clk_dfe   all    FF         324      202.7      215.7       13.1
   insertion and skew within 350 ps and 80 ps

Region S0 fell from 354.2 ps (run 15, same report) to 322.9 ps; the latest sinks are now region
O's at 337.9 ps, 12 ps inside the target. On the route's extraction the ECO found setup
+19.6 ps and hold -14.7 ps in ``func``, and with its 6 ps margin added 821 hold buffers at 615
endpoints and 69 buffers on 67 nets for slew; ``shift`` then read hold -6.0 ps and took 375 hold
buffers at 344 endpoints; the SLVT swap took 4 cells and left setup +23.8 ps. The whole-block
ECO routing went 34,480, 5,094, 3,601, 118 and 0 markers, with no marker round, in 30 minutes.
The finish stage's report read setup +22.3 ps and hold -9.5 ps: two input-bank data pins,
``u_inbanks/u_bank_1.u_ram/wd_in[90]`` and ``wd_in[71]`` (-9.47 and -9.41 ps), where the ECO
had left every endpoint at +6.0 ps or more on the first route's extraction; every other
endpoint of the report holds +2.7 ps or more.

Sign-off of run 16
------------------

``make views`` at commit 6693223 built the views from the finished layout (the LEF and the pin
order equal run 15's; the Liberty views and the trunk reports are new, committed at 3aaf07d).
The views' trunk reports, on the finished layout's extraction:

.. code-block:: text

   clk_core  O      SS         331      316.8      338.4       21.7
   clk_core  S0     SS        4839      290.6      325.7       35.0
   clk_core  all    SS       15318      286.7      338.4       51.8
   clk_dfe   all    SS         324      300.6      314.6       14.1
   clk_core  all    FF       15318      199.4      240.5       41.1
   clk_dfe   all    FF         324      202.9      216.3       13.3
   insertion and skew within 350 ps and 80 ps

``make signoff SIGNOFF_FLAGS=--record`` at 3aaf07d (sign-off first, then the project's own
checks) gave SIGNOFF FAIL with 24 checks passing:

.. code-block:: text

   FAIL  crossings    7 of 9 items passed
         fail qualified/u_apb.request_index: scan_out[11] takes u_apb.request_mask with no
              select, enable or clock gate that follows from a listed synchroniser out of pclk
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row elmira_dsm:electrical: remove the row
   OPEN  slack        40 of 42 items passed
         fail hold/func/FF: -0.009468 ns (at least 0), u_gearbox/bus_1[90]$_DFF_P_/QN to
              u_inbanks/u_bank_1.u_ram/wd_in[90]; 2 of 32315 endpoints miss
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 67.343 ps (at most 60), gen_slice[2].u_slice/gen_compare[1].own[4]
              $_DFF_P_/CLK; 25 of 15700 pins over
   FAIL  routing      5 of 6 items passed
         fail pending/*: nothing fails under the pending row elmira_dsm:routing: remove the row
   PASS  drc          3 of 3 items passed

Routing has no marker and every slew and capacitance limit holds, so those two failed only on
their pending rows. Scan chain 11, stitched by location, now ends on ``u_apb.request_mask``; the
configuration's crossing entry for the pclk chain's end at ``scan_out`` stood after the
qualified entry that names ``u_apb.request_mask``, which took the crossing first. The
``scan_out`` entry now stands ahead of the APB entries (``signoff run --only crossings``: 9 of 9
passed). The hold path read in a session of its own at FF on ``6_final.spef``:

.. code-block:: text

   187.8 ^ u_gearbox/bus_1[90]$_DFF_P_/CLK
   218.1 v u_gearbox/bus_1[90]$_DFF_P_/QN
   226.8 ^ u_gearbox/_2221_/Y (INVx1_ASAP7_75t_L)
   244.4 ^ u_inbanks/_1263_/Y (AO21x2_ASAP7_75t_L)
   244.8 ^ u_inbanks/u_bank_1.u_ram/wd_in[90] (fakeram_256x128)
   204.3 ^ u_inbanks/u_bank_1.u_ram/clk (after uncertainty and pessimism removal)
    50.0   library hold time
    -9.5   slack (VIOLATED)

The clock slew miss sits on one leaf, ``clock_tree_s0_2_8`` (BUFx12f at (36.6, 34.0)), whose 40
registers lie within 9.3 by 14.6 um: a compact leaf, so the span split did not reach it.
Setup +22.3 ps; IR drop 2.51% on VDD and 2.28% on VSS; power 136.3 mW; wire 704,417 um; cell
area 15,735 um2.

With the ``scan_out`` entry moved and the ``electrical``, ``routing`` and ``trunk_insertion``
pending rows removed, the whole sign-off ran again in the project folder on the same layout
(``signoff run signoff/elmira_dsm.toml -j 6 --record``), and wrote ``runs/signoff.csv``:

.. code-block:: text

   PASS  crossings    9 of 9 items passed
   PASS  electrical   13 of 13 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF OPEN elmira_dsm (not signed off): 27 passed; open: slack, clocks

The project's own checks after the first run (``make signoff``): ``make check-trunk`` passed at
SS and FF, the SLVT share is 1.14% (1,370 of 120,418 cells), gated power 1.73% of full load
(1.37 of 79.0 mW, of which 0.64 mW in 701 clock cells outside the regional trees, 104 of them
switching), the scan flush passed (16 chains, 15,689 flops, longest chain 1,613, 1,536 bits, no
mismatch), and the four-state runs on the RTL and on the finished netlist passed. Every failing
case failed as it must: the trunk check on a bad case (``clk_core`` skew 208.8 ps), the SLVT
share (40.74%), gated power (100%), the scan flush (a mismatch at chain 3, bit 3) and both
four-state cases.
