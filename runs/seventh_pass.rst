Seventh full pass (runs 14 and 15): trees that no SRAM parts
=============================================================

Run 14 builds the block at RTL 2a82cef with the flow of commit 576aed6, from run 13's build
folder: synthesis, floorplan and placement are unchanged (their inputs' content is the same),
and every stage from the tree on reruns, at eight threads and twelve for detailed routing and
the ECO routing.

What changed after run 13
-------------------------

Run 13's routed clock missed in region I alone (396.7 ps of ``clk_core`` insertion and 106.0 ps
of skew at SS): its leaves' registers stood in the channels on both sides of the input banks,
up to 57 um from their buffer, and their wires ran round the banks (``runs/sixth_pass.rst``).
``flow/cts.tcl`` now

* tries cuts from a tenth to nine tenths of the count along either side of a part's box, and
  takes the one nearest the equal cut that leaves no part with registers on both sides of an
  SRAM (west and east of it within its height, or south and north within its width); the parts
  below get buffers in proportion to their registers;
* splits any leaf that is still parted by an SRAM at that SRAM's middle, and any leaf whose
  registers' box has a half perimeter over 50 um at the widest gap along its longer side, each
  part on a leaf buffer of its own at its box's middle;
* gives an SRAM that stands more than 30 um from the nearest buffer of the level above the
  leaves a path of its own from its tree's root, with the same buffer levels as the registers
  (the input banks' clock pins, on the bank row's top edge, lay 36 to 86 um from the nearest);
* prints for each tree its farthest register from its leaf buffer (FLW-0078).

Tree-stage trials on run 13's placed database (``CTS_TRIAL=1``, trunk report on placement
parasitics, SS):

.. list-table::
   :header-rows: 1

   * - Trial
     - ``clk_core`` (ps)
     - ``clk_dfe`` (ps)
     - Farthest register from its leaf buffer
   * - Cuts away from equal counts only
     - 340.3 / 26.4
     - 335.6 / 2.9
     - I 25.4 um (59.4 before), S2 70.4 um, S1 58.5 um, O 47.8 um
   * - Leaves split by SRAM and by span, SRAM paths from the root
     - 339.2 / 25.9
     - 335.6 / 2.9
     - I 17.2 um, S1 27.7 um, S2 27.1 um, O 18.4 um

The cuts alone left leaves across a bank where a few of a part's registers lay in another
channel (``clock_tree_i_4_3`` served registers from x = 52.4 to 90.3 um, across two banks),
and leaves of S1, S2 and O that served a few registers in the trunk column 47 um below the
rest. The leaf split removes both.

In the ECO, the routing of markers left after the whole-block route now takes up the wires of
every net with a guide within 2 um of a marker, not only the marker's own net: on run 13's
marker that is 130 nets, most of them output-bank data and clock branches climbing the trunk
column. A marker that still stands after three such rounds is written to the log (FLW-0058) and
the layout goes on to finish, where sign-off's design-rule check judges the GDS. The ECO's own
take-up of neighbours' wires is gone, since the routing takes up every signal wire anyway.

The tree stage
--------------

The tree stage drew the same ten branches as run 13 (70 to 298 um, one to four buffers). Leaf
balance added 727 delay stages; after the branch balance the branches' mean register latency
lay between 322.4 and 334.9 ps at SS. Timing repair added 3,035 hold buffers at 1,370 ``func``
endpoints and 292 at 266 ``shift`` endpoints, for setup +9.0 ps and hold +5.0 ps. The trunk
report on placement parasitics after repair:

.. code-block:: text

   clk_core  all    FF       15318      210.7      244.6       33.9
   clk_core  all    SS       15318      314.4      343.8       29.4
   clk_dfe   all    FF         324      229.3      236.2        6.9
   clk_dfe   all    SS         324      339.2      346.8        7.7
   insertion and skew within 350 ps and 80 ps

Global routing ended with no overflow (908,859 um; M2 37.3%, M3 39.8%, M4 to M7 4.6 to
18.4%). Its repair inserted 257 buffers on 182 nets; setup read +1.5 ps and hold -69.0 ps on
the global-route estimate.

Detailed routing took 7 iterations to no marker (34,227, 5,025, 3,734, 148, 10, 1, 1, 0).

Routed clock
------------

``flow/trunk.tcl`` on ``5_route`` with the flow's extraction, one corner a session:

.. code-block:: text

   clk_core  -      SS          10      305.7      378.0       72.3
   clk_core  C      SS         151      305.0      314.8        9.8
   clk_core  I      SS         938      316.5      387.7       71.1
   clk_core  O      SS         331      323.0      347.2       24.2
   clk_core  S0     SS        4839      294.4      343.7       49.3
   clk_core  S1     SS        4204      309.6      343.0       33.4
   clk_core  S2     SS        4839      291.8      340.9       49.1
   clk_core  T      SS           6      318.7      337.7       18.9
   clk_core  all    SS       15318      291.8      387.7       95.8
   clk_dfe   all    SS         324      324.4      335.6       11.2
   clk_core  all    FF       15318      198.6      290.1       91.6
   clk_dfe   all    FF         324      218.1      228.9       10.8

Region I and the input banks still miss, but no longer by their leaves: the latest registers
(``u_gearbox/bus_1[52]``, 387.7 ps) stand 5 um from their leaf buffer. A trace of the clock
path at SS puts the time on region I's root net: the root buffer ``clock_tree_i`` at (90.6,
156.2) drives 11 loads, its output switches at 207.7 ps, and its loads west of banks 1 and 2
see the edge at 279.7 to 281.9 ps (+72 to +74 ps), those in its own channel at +16.5 to
+28.5 ps. For comparison the S0, S1 and S2 roots reach their farthest loads in +21 to +32 ps.
Read from the routed database, the root net does not cross the banks: it leaves the root's
channel downwards to y = 110 to 113 um, below the bank row (which starts at 127.4 um), runs
west and east there on M2, M4 and M6, and climbs the other channels on M7 (51 fF against 27 to
31 fF for the S regions' roots). The tree's root was placed in the channel between banks 2 and
3, where the estimate draws straight wires across the banks that routing does not take.

Run 14's post-route ECO added 1,540 hold buffers at 537 ``func`` endpoints (hold -50.2 ps on the
route's extraction, setup +14.7 ps), and its whole-block routing from the guides did not
converge: 37,719, 6,820, 5,486, 684, 391, 276, 179, 161, 145, 145 markers, then 371 after the
first marker round, 325 of them in the 20 um square at (0, 120), where region D's capture
registers and the DFE input pins sit with their hold buffers. Run 14 was stopped there, in its
first marker round, once run 15 was under way.

Run 15: roots outside the banks' height
---------------------------------------

After run 14, ``flow/cts.tcl`` places the root of a tree whose registers lie on both sides of
an SRAM outside that SRAM's height (region I's root goes below the bank row), and splits every
node's part that an SRAM parts into a child for each side, at every level, not only at the
leaves. A tree-stage trial on the same placement gave ``clk_core`` 343.3 / 29.6 ps and
``clk_dfe`` 335.6 / 2.9 ps at SS, with region I's branch 122 um instead of 156 um.

Run 15 builds the block at RTL 2a82cef with the flow of commit bc29ede, in a build folder of
its own that starts from run 14's placement (unchanged inputs, so the stages up to placement
were not rerun). Its tree stage read ``clk_core`` 346.3 / 32.0 ps and ``clk_dfe`` 344.2 /
6.6 ps at SS (244.5 / 31.6 and 234.7 / 6.4 ps at FF) on placement parasitics. Routed
(``5_route``, flow's extraction):

.. code-block:: text

   clk_core  -      SS          10      319.2      339.3       20.2
   clk_core  C      SS         151      307.5      320.0       12.5
   clk_core  I      SS         938      321.8      347.5       25.7
   clk_core  O      SS         331      328.4      349.2       20.8
   clk_core  S0     SS        4839      304.0      354.2       50.2
   clk_core  S1     SS        4204      308.9      342.8       33.9
   clk_core  S2     SS        4839      290.6      320.6       30.1
   clk_core  T      SS           6      317.4      337.2       19.8
   clk_core  all    SS       15318      290.6      354.2       63.6
   clk_dfe   all    SS         324      323.9      340.6       16.8
   clk_core  all    FF       15318      203.7      250.1       46.4
   clk_dfe   all    FF         324      217.6      235.0       17.4

Region I fell from 387.7 to 347.5 ps and the SRAMs from 378.0 to 339.3 ps; ``clk_core``'s skew
is inside 80 ps at both corners and its insertion misses 350 ps by 4.2 ps at SS, now set by
region S0. On the route's extraction the ECO found setup -15.8 ps and hold -17.0 ps in
``func`` and added 326 hold buffers at 268 endpoints (115 at 80 ``shift`` endpoints); the SLVT
swap took 10 cells on 13 endpoints and left setup +16.8 ps.

The whole-block ECO routing from the guides went 34,483, 5,158, 3,913, 158 and then 1 marker
for four iterations, an M4 wire of ``net6129`` 0.06 um from
the keep-out's west edge, the same kind of marker as run 13's. The three marker rounds each
took up 131 to 138 nets guided within 2 um of it and routed them again (690, 736 and 743
markers at their first iteration, 2, 2 and 3 at their end): all three markers left are that net's M4
wire ends at x = 85.475 um, 0.061 um from the keep-out's routing obstruction at 85.536 um, at
y = 44.0 and 44.2 um. The obstruction is the flow's blockage and draws no shape in the GDS,
so the stage wrote them to the log (FLW-0058) and went on, and sign-off's design-rule check
judges the GDS. The stage took 78 minutes, shared for its first 16 minutes with run 14's
routing and for 17 minutes with a CI run (peak 21.8 GB). The finish stage's own report read
setup +18.6 ps and hold -1.6 ps.

Sign-off of run 15
------------------

``make signoff SIGNOFF_FLAGS=--record`` at commit b0cbda8 (run 15's layout with the views that
``make views`` built from it committed), in a second checkout of that commit whose build folder
held run 15; there ``lock`` had no locked limits to compare (N/A), and ``signoff run --only
lock`` in the project folder passed 2 of 2. SIGNOFF FAIL, 24 checks passed (drc 3 of 3, lvs 7
of 7, ir, power, gatesim, rtl, equiv, bench, coverage, mutants, rebuilt 5 of 5 among them):

.. code-block:: text

   FAIL  routing      4 of 5 items passed
         fail rules/Metal_Spacing/M4: 1 ... net6129 and obstruction ... at 85.505 43.980 um
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 13 pins over; worst u_clkmux_apb.u_mux/B2 0.3712 ns (at most 0.32)
   OPEN  slack        40 of 42 items passed
         fail hold/func/FF: -0.001596 ns ... gen_slice[13].u_slice/next_word[27]$_DFFE_PP_/QN
              to gen_slice[13].u_slice/current_word[20]$_DFFE_PP_/SI; 4 of 32315 endpoints miss
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 66.885 ps (at most 60), gen_slice[1].u_slice/word_a[59]$_DFF_P_/CLK;
              19 of 15700 pins over

Setup is +18.6 ps (``func``, SS) and hold +3.6 ps or more in every other mode and corner. The
port registers' clock arrivals, which run 12 missed (67.1 ps and 144.6 ps against 47.1 and 94.1
ps), now pass. IR drop is 2.78% on VDD and 2.43% on VSS; power 136.8 mW; wire 717,663 um; cell
area 15,735 um2. The slew misses are the ``test_mode`` net, which drives the three clock muxes'
B2 pins and their select inverters straight from its port (0.371 ns at SS): the flow holds
``test_mode`` by case analysis, and port buffering skips such an input, so nothing repaired it.
Seven data pins lie 2 to 25 ps over at SS. The flow's own checks after it: ``make check-trunk``
failed (``clk_core`` 352.5 ps at SS, the pending row), ``make check-slvt-share`` passed
(1.23%, 1,478 of 120,273 cells).
``make check-gated-power`` passed (1.71% of full load, 1.35 of 79.0 mW).
``make check-scan-flush`` passed (16 chains, 15,689 flops, longest 1,613, 1,536 bits checked,
no mismatch), and the four-state runs on the RTL and on the finished netlist passed. Of the
checks' failing cases that ``make signoff`` runs next, ``check-trunk-bad`` (a delayed enable
tap, 195.4 ps of skew), ``check-slvt-share-bad`` (40.87%) and ``check-gated-power-bad``
(100.00%) failed as they must; the scan flush's and the four-state runs' failing cases had not
ended when these records were written.
