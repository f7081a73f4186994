Fourth full pass (runs 9 and 10)
================================

Runs 9 and 10 build the block from synthesis at RTL 2a82cef with the flow of commit 5f5d202:
the gate controller dissolved into the top (run 8 had kept it), and a post-route ECO that
repairs ``func`` and then ``shift`` on one unrouted database and routes both in one detailed
route. Stages ran at eight threads, detailed routing and the ECO's routing at twelve.

Run 9
-----

Synthesis gave 112,108 cells; the floorplan kept the core at 209.52 um square (die 213.84 um),
53.0% utilization. Placement estimated setup at +17.8 ps. The tree stage added 3,393 hold
buffers at 1,233 ``func`` endpoints and 1,089 at 561 ``shift`` endpoints, for setup +8.1 ps and
hold +5.0 ps. The trunk report on placement parasitics read ``clk_core`` 72.1 ps of skew and
430.2 ps of insertion at SS, ``clk_dfe`` 48.6 and 426.7 ps.

Global routing ended with no overflow (929,771 um of wire); its ``repair_design`` buffered 187
nets over the slew limit (265 buffers), and legalizing them left setup at -16.2 ps and hold at
-109.7 ps on the global-route estimate. Detailed routing took 78 minutes at twelve threads and
ended with no violation (peak 38.3 GB). On the flow's own extraction the routed block read setup
-14.7 ps (TNS -126.2 ps) and hold -97.8 ps.

The ``func`` ECO buffered 32 nets over the slew limit, repaired setup at 10 endpoints (to
+4.5 ps) and hold at 304 endpoints (to +3.0 ps) with 1,021 buffers, and marked 1,859 changed
nets and 9,401 neighbour nets for routing. The ``shift`` ECO on its result found hold at
-5.0 ps on 55 endpoints and added 61 buffers (120 changed and 1,912 neighbour nets).

The routed database before the ECO was finished in a scratch folder (GDS 173 MB, about seven
minutes) and given to sign-off's layout decks alone:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 330 s

Run 9's tree-stage database passed ``structure`` (7 of 7) and ``crossings`` (9 of 9)
once the sign-off configuration let the ``pclk`` chain end on any APB register (the chain's
last flop moves with stitching by location) and stopped listing five ``apb_prdata`` bits as
constant outputs (they are driven by kept registers since synthesis keeps every register),
and ``equiv`` passed 6 of 6. The ECO's detailed route was in its first iteration, and ``drc``
on the pre-ECO GDS had finished 36 windows, when the machine was shut down; both were lost,
with the build folder. Run 9 ended there.

Run 10
------

Run 10 is the same flow from a clean build folder on a new machine, at the same thread counts.
It did not repeat run 9 exactly: placement estimated setup at +19.1 ps (run 9: +17.8), the
tree stage added 3,522 ``func`` hold buffers (3,393) and 1,033 ``shift`` ones (1,089), and the
trunk report at the tree stage reads:

.. code-block:: text

   clk_core  all    SS       15318      343.8      428.9       85.1
   clk_dfe   all    SS         324      376.8      423.6       46.7
   MISS clk_core insertion 428.9 ps at SS (limit 350)
   MISS clk_core skew 85.1 ps at SS (limit 80)
   MISS clk_dfe insertion 423.6 ps at SS (limit 350)

The thread counts are pinned, so the difference comes from the machine.

The early sign-off run on run 10's placed database, with the configuration of commit 84686c8
(``signoff run --early``, 6 minutes), passed ``lock``, ``placement``, ``exceptions``,
``constrained`` and ``sdc``.
Global routing ended with no overflow, setup +2.2 ps and hold -129.2 ps on its estimate.

Clock trials on run 8
---------------------

Two trials on run 8's databases looked for the cause of the routed skew; neither is in the flow.

Global-route parasitics predict the routed clock. For every leaf buffer of run 8, the mean
arrival at its sinks on global-route parasitics and on the routed extraction differ by a
constant -31 ps (global route is pessimistic) with a standard deviation of 3 ps; ``clk_core``
skew read 108.1 ps at SS on global-route parasitics and 102.9 ps routed. A balance at global
route would therefore hold after routing.

The tree builder places upper branch buffers far from their loads: ``clkbuf_2_2_0_clock_o`` at
(83.3, 53.9) drives 13 leaf buffers near x = 152 um, y = 3 to 27 um, and
``clkbuf_6_0__f_clock_s2`` at x = 164.5 um drives leaves near x = 84 um. Most leaves arrive
between 368 and 406 ps; 133 late leaves over 400 ps (1,053 registers) set the skew.

Trial: every ``clkbuf_*`` more than 20 um from the centroid of its loads was moved to that
centroid, bottom-up (42 buffers), on run 8's tree-stage database. On placement parasitics the
spread fell in O (62 to 24 ps), S2 (46 to 34) and I (54 to 46); on global-route parasitics it
fell in O (86 to 42), I (53 to 46) and S2 (82 to 71) but rose in S0 (95 to 111), and
``clk_core`` as a whole went from 108.0 to 110.6 ps. The result was mixed, so it was not
adopted. Delaying the early leaves instead would take about 5,400 buffers. Still to try:
moving the buffers before the tree builder's branch balance, or only on late branches; and
for insertion, a shallower tree below the gates.

Run 10, after global routing
----------------------------

Global routing used 927,803 um of wire. Detailed routing took 81 minutes at twelve threads
(peak 38.6 GB) and left one marker after ten iterations (175, 13, 2, 2, then 1 for the last
six), an M4 spacing between ``u_collect/net7223`` and an obstruction:

.. code-block:: text

   violation type: Metal Spacing
           srcs: obstruction: ... net:u_collect/net7223
           bbox = (85.4750, 27.1680) - (85.5360, 27.1920) on Layer M4

On the flow's extraction the routed block read setup +20.2 ps and hold -96.8 ps in ``func``.
The ``func`` ECO buffered 28 nets over the slew limit (20 buffers, 3 resizes), found no setup
miss, and added 961 hold buffers at 365 endpoints; 1,777 changed nets and 9,632 neighbour nets
were marked for routing. The ``shift`` ECO on its result found hold at -13.8 ps on 58
endpoints and added 63 buffers (126 changed and 2,125 neighbour nets).

The ECO's detailed route gave 13,661 markers after its first iteration and 1,269 after its
second, and stopped in its third:

.. code-block:: text

   [ERROR DRT-1231] Pin gen_slice\[18\].u_slice/current_word\[44\]$_DFFE_PP_/SI does not have access point
   [ERROR DRT-1231] Pin gen_slice\[15\].u_slice/current_word\[114\]$_DFFE_PP_/SI does not have access point
   Error: eco_route.tcl, 30 invalid command name "NULL"

The stage is written to take up the net of such a pin and route again, but it removed the
escapes from the instance's name before looking it up, and the database keeps them: a short
session on the repaired database found ``gen_slice\[18\].u_slice/current_word\[44\]$_DFFE_PP_``
by its escaped name and nothing by the plain one. The stage now looks the name up as printed
(then without escapes), takes up the nets of every such pin in the log, and stops with a
message for a pin that it cannot find (commit 98b8cbe). The ECO's detailed route, the finish
stage, the views and the whole sign-off have not run on run 10; the retry path itself has not
yet run.
