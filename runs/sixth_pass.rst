Sixth full pass (run 13): the drawn clock distribution
======================================================

Run 13 builds the block at RTL 2a82cef with the flow of commit 105ce9e, from run 12's build
folder (synthesis unchanged, every later stage rerun because ``flow/common.tcl`` changed), at
eight threads and twelve for detailed routing and the ECO routing. Its clock distribution is
drawn by ``flow/cts.tcl`` instead of the tree builder.

Clock trials
------------

Run 12's regional trees left its finished layout at 435.8 ps of ``clk_core`` insertion and
107.6 ps of skew at SS. The time went into a trunk centre buffer that drove thirteen taps, a
repeater that net repair added, and regional trees of five and six levels below the gates.
Eight tree-builder settings and a trial with taps at the centre had not closed it
(``runs/fifth_pass.rst``). Six trials on run 12's placed database (four threads, stopped after
the balance with ``CTS_TRIAL=1``, trunk report on placement parasitics) led to the flow's
distribution:

.. list-table::
   :header-rows: 1

   * - Trial
     - ``clk_core`` at SS (ps)
     - ``clk_dfe`` at SS (ps)
     - Cause of the latest or widest sinks
   * - Branches from the entry, gates at their registers' centroid, four-level trees split by
       count, BUFx4 and BUFx2 balance
     - 395.6 / 215.6
     - 430.5 / 102.1
     - enable registers on their gates' branches at 180 ps; region D registers placed 130 um
       from the column
   * - Enable taps balanced, leaf balance, BUFx24 upper levels, splits that keep the keep-out's
       sides apart
     - 431.4 / 53.1
     - 414.7 / 91.5
     - a BUFx2 stage ahead of a BUFx16f takes 19 ps, not 11; region D strays
   * - Region D gathered, stages combined from BUFx4 (21 ps) and BUFx12f (14 ps), four levels
     - 377.2 / 32.7
     - 366.0 / 13.9
     - S2's registers east of the keep-out 100 um south of their gate
   * - The same with three levels and leaves of 40
     - 370.2 / 38.1
     - 351.4 / 3.2
     - as above; the enable taps' long chains overshot by 15 to 25 ps
   * - Roots where the longest path from the entry is shortest, repeaters on tree edges over
       75 um, three levels
     - 350.3 / 42.5
     - 328.9 / 2.9
     - enable taps overshot to 344 ps; S2's latest leaf 327.6 ps
   * - The same with four levels
     - 351.8 / 34.0
     - 342.5 / 12.6
     - as above

A gate at its registers' centroid sent the clock past its nearer registers and back: S2's
registers east of the keep-out were reached over 280 um of wire, 146 um up the trunk and about
100 um back south from the gate, where 150 um would do. With the root placed where the longest
entry-to-register path is shortest and repeaters on long tree edges, S2's latest leaf came from
346 to 328 ps. The flow takes three levels and leaves of 40, and its branch balance aims at
85% of each branch's difference first and the rest second, so that a chain of eight stages does
not overshoot.

The tree stage
--------------

Placement logged 8 region D registers moved into the region's column and setup +19.1 ps. The
tree stage drew 10 branches (70 to 299 um, one to four buffers) and trees of 322 (D), 938 (I),
331 (O), 4,839 (S0), 4,204 (S1), 4,839 (S2), 153 (control), 2 (``clk_dfe`` synchronizer) and
66 (``pclk``) registers. After the leaf and branch balance the branches' mean register latency
lay between 315.9 and 327.3 ps at SS. Timing repair added 3,045 hold buffers at 1,437 ``func``
endpoints and 387 at 396 ``shift`` endpoints, for setup +6.7 ps and hold +5.0 ps. The trunk
report on placement parasitics:

.. code-block:: text

   gate       clock      SS early   SS late    FF early   FF late
   u_gate_d   clk_dfe    198.2      231.0      135.2      157.0
   u_gate_i   clk_core   120.6      144.3      84.0       99.7
   u_gate_o   clk_core   153.7      182.0      102.9      120.9
   u_gate_s0  clk_core   99.3       120.1      67.8       81.3
   u_gate_s1  clk_core   114.2      137.1      77.2       91.8
   u_gate_s2  clk_core   104.3      125.8      73.5       87.8
   clk_core  all    FF       15318      204.8      244.3       39.5
   clk_core  all    SS       15318      295.2      337.9       42.7
   clk_dfe   all    FF         324      222.4      229.0        6.5
   clk_dfe   all    SS         324      329.7      334.1        4.4
   insertion and skew within 350 ps and 80 ps

Against run 12's tree stage (406.3 / 64.4 ps and 424.7 / 46.9 ps at SS) insertion fell by 68
and 91 ps. Gates O and D see their clock later than the others because their branches carry
the balance stages.

Global routing ended with no overflow (912,937 um; M2 37.4%, M3 40.0%, M4 to M7 4.6 to
18.4%). Its repair inserted 267 buffers on 187 nets; setup read +0.2 ps and hold -51.4 ps on
the global-route estimate, which the post-route ECO repairs.

Detailed route and the first ECO round
--------------------------------------

Detailed routing took 23.4 minutes at twelve threads (peak 18.7 GB, against 38 GB in run 12)
and ended with no marker after five iterations (34,341, 5,344, 3,783, 137, 1, then 0), with
719,132 um of wire. On the flow's extraction the routed block read setup -26.9 ps and hold
-48.3 ps in ``func``. The setup misses were seven DAC lane registers, all on one path from the
``clk_core`` reset synchronizer's second stage across the die through a chain of ten LVT
repeaters into the lanes' synchronous set:

.. code-block:: text

     1    1.2   25.9   57.9  359.3 ^ u_rst_sync_core.u_second_stage/QN (DFFASRHQNx1_ASAP7_75t_SL)
     3    8.5   33.2   32.3  418.1 ^ wire1627/Y (BUFx4f_ASAP7_75t_L)
     ...
     7   23.4   27.4  107.9 1136.1 v u_dac_lanes/wire5848/Y (BUFx16f_ASAP7_75t_SL)
                19.4    0.3 1205.1 v u_dac_lanes/dac_lane[20]$_SDFF_PP1_/D (SDFHx1_ASAP7_75t_L)
                             -26.9   slack (VIOLATED)

The ``func`` ECO buffered 31 nets over the slew limit (27 buffers), added 985 hold buffers at
413 endpoints, and its ``repair_timing -setup`` only resized 12 cells and left the seven
misses (RSZ-0075, makeBufferedNet failed on the lanes' drivers). The ``shift`` ECO found hold
at -10.0 ps and added 88 buffers at 81 endpoints. The two marked 1,948 and 176 changed nets
and 11,385 and 3,039 neighbour nets for routing.

The ECO's routing of those nets first stopped on a pin without access point
(``gen_slice[19].u_slice/word_b[33]`` SE, DRT-1231), and the retry then stalled: 30,407,
12,055, 11,423, 10,417, 10,254, 10,237, 10,229, 10,229, 10,218, 10,217 and 10,217 markers
(4,309 shorts, 4,003 end-of-line keep-outs, 912 metal spacing, spread over the west half of
the die). The stage saved that layout without complaint, since nothing counted the markers.
The run was stopped there. Two changes followed:

* ``flow/eco_route.tcl`` takes up every signal net's wires and routes the whole block from
  its guides (every net still had its guide: 121,527 of 121,527), and stops with FLW-0058 if
  any marker remains.
* ``flow/eco_vt.tcl`` swaps the combinational cells on paths short of setup to their SLVT
  twins, whose footprint and pins are the same. In a trial session on ``5_route`` and its
  extraction it swapped 19 cells on the seven paths and took setup from -26.9 to +19.4 ps, with
  hold unchanged at -48.3 ps. In the flow it runs after the first round's repair and ahead of
  its routing. There the repaired nets have no parasitics yet, and the lanes' path read +7.4 ps,
  so it takes every path under 30 ps: 16 endpoints and 15 cells. A first version read the
  margin as seconds where the tool takes ps, and swapped nothing.

The whole-block routing from the guides then took 36,106, 6,102, 4,649, 260, 37, 9, 9 and then
1 marker for four iterations, in 33 minutes at twelve threads (peak 19.1 GB). The one marker
is an M4 wire of ``u_dac_lanes/net5971`` 0.06 um from the keep-out's edge at (85.5, 46.1),
where the net runs from a buffer at (85.1, 7.8), at the keep-out's west edge, up the trunk
column to a repeater above the keep-out. Routing that net alone again inside its old guide
(ten more iterations) put it back in the same place, so the stage stopped with FLW-0058 and
saved nothing. ``flow/eco_route.tcl`` now gives the nets of a marker new guides by an
incremental global route before routing them again. Started at the end of the session, that
version repeated the whole-block counts exactly (36,106 down to 1), and its first re-guided
round went 7, 2, 2, 2, 1, 1, 1, 1, 1, 1 and its second and third rounds ended on the same
marker, so the new guide did not move the wire either, and the stage stopped with FLW-0058
after saving the layout for inspection. The buffer that the net
leaves from stands 0.2 um from the keep-out's west edge, and the net climbs the trunk column,
whose tracks the clock branches' double spacing fills. A placement halo along the keep-out, or
moving that buffer west, is the next thing to try.

Routed clock
------------

``flow/trunk.tcl`` on the first detailed route (``5_route``) with the flow's extraction, one
corner a session, gives the clock as routed, before the ECO's hold buffers (which sit on data
nets only):

.. code-block:: text

   clk_core  -      SS          10      301.5      352.3       50.8
   clk_core  C      SS         151      296.9      304.4        7.5
   clk_core  I      SS         938      312.4      396.7       84.3
   clk_core  O      SS         331      313.8      334.4       20.6
   clk_core  S0     SS        4839      294.5      323.0       28.5
   clk_core  S1     SS        4204      298.8      332.1       33.3
   clk_core  S2     SS        4839      290.7      317.9       27.2
   clk_core  T      SS           6      312.0      326.1       14.1
   clk_core  all    SS       15318      290.7      396.7      106.0
   clk_dfe   all    SS         324      319.0      325.9        6.9
   clk_core  all    FF       15318      198.9      308.6      109.7
   clk_dfe   all    FF         324      215.3      225.2        9.9

Routing lowered most regions against the placement estimate (S2's latest sink from about 335
to 317.9 ps), and ``clk_dfe`` meets both targets. Region I and the SRAMs (region "-") miss.
Region I's late registers all hang on leaves whose buffer stands far from them: the tree
places each buffer at the middle of its registers' box, and in region I that middle often lies
on an input bank, so legalization moved the buffer off the bank, up to 58 um away
(``clock_tree_i_2_0`` at (70.3, 126.9), below the bank row, for registers at (49.6, 163.6),
396.7 ps). Each input bank's own leaf buffer was placed at its clock pin, on the bank, and
landed on the bank's top edge (``clock_sram_0`` at (43.6, 211.1)), 352.3 ps. Without region I and the SRAMs, ``clk_core`` would read 334.4 ps and 43.7 ps at SS.
The placement estimate did not show it (region I's latest leaf 321.5 ps at the tree stage),
since it draws the leaf's wire straight across the banks.

After run 13, ``flow/cts.tcl`` moves a buffer whose location falls on a macro to the macro's
side nearest its registers, and an SRAM's leaf buffer to the side of its clock pin. A tree-stage
trial on run 12's placement gave ``clk_core`` 336.4 / 32.1 ps and ``clk_dfe`` 328.7 / 2.9 ps at
SS (243.7 / 39.9 ps and 224.9 / 4.8 ps at FF). It does not cure region I: its leaves' registers
lie in the channels on both sides of the banks, and the farthest register of a leaf still
stands up to 71 um from its buffer (57 um in run 13). A split that keeps a bank's sides apart,
as it keeps the keep-out's, is the next step; it has not been written.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - Run 12
     - Run 13
   * - ``clk_core`` insertion / skew, tree stage, placement parasitics
     - 406.3 / 64.4 ps
     - 337.9 / 42.7 ps
   * - ``clk_dfe`` insertion / skew, tree stage
     - 424.7 / 46.9 ps
     - 334.1 / 4.4 ps
   * - ``clk_core`` insertion / skew, routed, flow's extraction
     - 435.8 / 107.6 ps (finished layout)
     - 396.7 / 106.0 ps (first detailed route)
   * - ``clk_dfe`` insertion / skew, routed
     - 537.0 / 160.0 ps (finished layout)
     - 325.9 / 6.9 ps (first detailed route)
   * - ``clk_core`` skew at FF, routed
     - 94.6 ps
     - 109.7 ps
   * - Hold buffers at the tree stage (``func``, ``shift``)
     - 3,169, 1,021
     - 3,045, 387
   * - Detailed route
     - 43.8 min, 38.1 GB, 0 markers
     - 23.4 min, 18.7 GB, 0 markers
   * - Setup on the flow's extraction of the first detailed route
     - +27.4 ps
     - -26.9 ps (reset path into the DAC lanes)

The picture in the README (``doc/layout.png``) shows run 13's first detailed route, drawn by
``make picture PICTURE_DB=build/flow/results/5_route.odb``.

Not run in this session: the finish stage on run 13, the hand-off views from it, the whole
sign-off and the project's own checks on its finished layout. The sign-off figures in the
README remain run 12's.

