Second full pass (run 7)
========================

Run 7 starts from run 6's placement (RTL 2a82cef, placement unchanged, so its hash held) and
rebuilds the clock tree with the three changes that run 6 called for: a trunk rule with legal
widths (design-review case C3), the default sink clusters for every regional tree, and a
delayed tap for the ``clk_dfe`` reset synchronizer. Thread counts are those pinned in
``flow/flow.mk``.

Clock tree
----------

The tree stage took 13 minutes. The branch balance put 0 to 12 delay stages ahead of the taps,
S2 again being the latest branch:

.. code-block:: text

   [INFO FLW-0072] branch S0: mean register latency 357.6 ps, 2 delay stages
   [INFO FLW-0072] branch S2: mean register latency 399.7 ps, 0 delay stages
   [INFO FLW-0072] branch I: mean register latency 355.0 ps, 2 delay stages
   [INFO FLW-0072] branch F: mean register latency 191.3 ps, 9 delay stages

Setup repair with the tree built took WNS from -100.4 ps to +7.3 ps (15 resizes, 12 of them Vt
swaps, and one buffer). Hold repair added 3,060 buffers at 1,427 endpoints in ``func`` and 1,695
at 746 endpoints in ``shift``. The trunk report after the tree (placement parasitics, late
arrivals):

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Run 6
     - Run 7
   * - ``clk_core`` insertion
     - 440.5 ps
     - 433.7 ps
   * - ``clk_core`` skew (region I alone)
     - 82.7 ps (82.7 ps)
     - 73.0 ps (34.1 ps)
   * - ``clk_dfe`` insertion
     - 402.1 ps
     - 446.8 ps
   * - ``clk_dfe`` skew
     - 228.6 ps
     - 61.0 ps

Skew now meets its target in both domains, and insertion still misses by 84 to 97 ps. Along the
latest S0 path the clock takes 52.5 ps to leave the entry buffer, 68 ps through the centre
buffer and a repeater, 125 ps through two delay stages, the tap and the gate, and 163 ps through
six tree levels:

.. code-block:: text

     1   17.0   17.2   25.3   52.5 ^ clock_trunk_entry/Y (BUFx16f_ASAP7_75t_SL)
     6   25.6   23.6   40.7   93.2 ^ clock_trunk_centre/Y (BUFx16f_ASAP7_75t_SL)
     5   40.0   32.9   27.6  120.8 ^ max_length2452/Y (BUFx16f_ASAP7_75t_SL)
     1    0.7   15.5   58.0  178.8 ^ clock_tap_s0_delay_1/Y (BUFx4_ASAP7_75t_SL)
     1    6.4   22.8   23.0  245.4 ^ u_gate_s0.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
     9    5.2   15.3   27.9  408.2 ^ clkbuf_leaf_97_clock_s0/Y (BUFx8_ASAP7_75t_SL)

The first delay stage takes 58 ps because the repeater drives it over the long trunk wire.

Global route
------------

Global routing left no overflow, with 922,066 um of wire (M2 37%, M3 40%, M4 to M7 5 to 19%).
Repair on its parasitics mended 185 slew nets (254 buffers, 122 resizes) and 25 setup
endpoints, and ended with setup +0.4 ps and hold -62.4 ps, which is left to the ECO stage.

Detailed route
--------------

The first attempt routed the trunk at 0.16 um on M6 and M7. No ``Rect Only`` marker appeared on
M2 to M5, where run 6 still had 81 after iteration 7, but M6 kept 24 through iterations 1 and 2:

.. code-block:: text

   iteration            0      1      2
   violations       33170   5424   4353
   Rect Only on M6     40     24     24
   minutes             26     28     20

The 0.16 um trunk wires are the only wide signal shapes on M6, so the markers are theirs, and
the router was no longer mending them. The attempt was stopped in iteration 3. For the second attempt
``flow/route.tcl`` (9f167b7) narrowed the rule to the default width on M6 and M7 before
detailed routing, keeping double spacing on every layer, and routing started again from the
same global-route database. The tree stage now creates the rule that way, so the next run
builds it once.

The second attempt, with the default width and double spacing on every layer, had no
``Rect Only`` marker in any iteration and took 93 minutes to the limit of ten iterations:

.. code-block:: text

   iteration        0      1      2    3    4   5   6   7   8   9  10
   violations   33044   5406   4264  203   22   6   6   2   2   2   2
   minutes         27     31     17   11    2   1   0   3   0   2   0

Two ``Metal Spacing`` markers on M2 were left, both on the net ``u_collect/_0089_`` beside the
M2 obstruction of a row-end tap cell (``PHY_EDGE_ROW_176_west_Right_3300`` and
``PHY_EDGE_ROW_113_west_2_Right_3428``), and the router did not mend them in its last four
iterations. The routed database has 722,094 um of wire.

Clock after routing
-------------------

The trunk report of the routed database, with parasitics extracted apart from the flow (see
below), shows the trunk faster than its estimate and the regional trees slower and wider:

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree, SS
     - Routed, SS
     - Routed, FF
   * - Gate S2 clock arrival
     - 190.5 ps
     - 170.2 ps
     - 124.4 ps
   * - ``clk_core`` insertion
     - 433.7 ps
     - 452.2 ps
     - 324.2 ps
   * - ``clk_core`` skew
     - 73.0 ps
     - 112.7 ps
     - 95.3 ps
   * - Skew inside S2 / S0 / I
     - 33.5 / 29.7 / 34.1 ps
     - 80.2 / 53.1 / 53.5 ps
     -
   * - ``clk_dfe`` insertion
     - 446.8 ps
     - 454.0 ps
     - 316.2 ps
   * - ``clk_dfe`` skew
     - 61.0 ps
     - 82.5 ps
     - 64.1 ps

The branch balance is made on placement parasitics, and the routed leaves differ from them
most in the largest regions, so the means of the branches spread apart (S1 at 339.5 to
377.7 ps against S0 at 379.0 to 432.1 ps) and S2 widens to 80 ps inside itself. Insertion and
skew both miss after routing. A balance on global-route parasitics, or a clock-only ECO on the
extracted tree that moves the delay stages, is the next step; insertion needs a shallower S2
tree as well.

Post-route ECO
--------------

The ECO stage repairs on the routed database's extracted parasitics. Extraction drops the
router's patches from the database, so ``flow/extract.tcl`` now writes the SPEF in a session
that saves nothing. On run 7's routed database the flow's extraction read setup +16.3 ps and
hold -43.7 ps in ``func``.

The first ECO stopped at once with RSZ-0089: the repair needs the wire model for the nets it
changes, and the stage had not set it. The second inserted 118 hold buffers at 273 endpoints
(hold +3.0 ps on the repair's own estimate; no setup repair was needed) and legalized them
with every unchanged cell locked, then stopped ten minutes into detailed routing:

.. code-block:: text

   [INFO FLW-0051] 1796 nets to route again
   [ERROR DRT-1231] Pin gen_slice\[9\].u_slice/u_terms.sample_current\[8\]$_SDFF_PP0_/SE does not have access point

The router computes pin access afresh beside each new cell and found none for a flop's scan
enable pin, whose neighbours' old wires were still in place. The third ECO also reroutes the
nets of every cell within 3 um of a changed cell (9,316 nets in all, 7,520 of them
neighbours') and retries with the net of any pin still without access. Its incremental global
route of those nets ran single-threaded for over 35 minutes without ending, against a few
minutes for the 1,796 nets of the second ECO.
The fourth ECO takes up the wires of the changed nets (1,796) ahead of the incremental global
route, which then ended within minutes, and those of the 7,520 neighbours' nets after it, so
that they keep their guides. Its detailed routing passed the pin-access step that had stopped
the second attempt, but its first routing iteration over the whole block went slowly (a tenth
of it in about seven minutes), and it had not finished when this record was written.

Sign-off on the routed database
-------------------------------

With no final layout yet, the layout and timing groups of sign-off ran on the routed database
before the ECO (``signoff run signoff/elmira_dsm.toml --only timing,layout -D stage=5_route
-j 8``, 30 minutes):

.. code-block:: text

   PASS  placement    4 of 4 items passed, 85 s
   PASS  grid         7 of 7 items passed, 111 s
   PASS  macros       11 of 11 items passed, 395 s
   PASS  parasitics   3 of 3 items passed, 638 s
   FAIL  electrical   6 of 13 items passed, 639 s
   FAIL  slack        33 of 42 items passed, 641 s
   PASS  corners      11 of 11 items passed, 641 s
   PASS  power        5 of 5 items passed, 692 s
   FAIL  ir           0 of 2 items passed, 925 s
   PASS  exceptions   3 of 3 items passed, 1539 s
   PASS  constrained  19 of 19 items passed, 1541 s
   FAIL  clocks       11 of 16 items passed, 1542 s
   PASS  sdc          25 of 25 items passed, 1543 s
   FAIL  routing      4 of 5 items passed, 1809 s

Setup is met in every mode and corner, worst +16.3 ps in ``func`` at SS, which equals the
flow's own extraction. Hold misses by 43.7 ps in ``func`` at FF (207 endpoints, the capture
registers into the gearbox) and by 57.3 ps at ``scan_out[10]`` in ``shift``; both are the ECO's
work. The other misses:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
   * - ``electrical``
     - slew up to 0.392 ns against 0.32 ns at 44 pins at SS, worst on the gates' test-enable
       pins (``u_gate_d.u_icg/SE``); eight scan ports meet logic without a buffer
   * - ``clocks``
     - 105.8 ps of clock slew at TT on ``u_control/gate_was_open[5]``, against 60 ps; port
       registers up to 55.8 ps from the mean arrival, against 47.1 ps
   * - ``ir``
     - 4.82% on VDD (33.7 mV at ``u_read_lanes``) and 3.26% on VSS, against 3%
   * - ``routing``
     - the two M2 spacing markers that the router left

Power reads 145.1 mW at TT over the workload's window, and the project's gated-power check on
the same database reads 1.34 mW all gated against 88.0 mW of standard-cell power at full load
(1.52%). The gate enables meet setup and hold at every gate, in both modes and both corners,
from the per-endpoint slacks of the sign-off timing (``timing/MODE/CORNER/sta.tsv``), in ps:

.. list-table::
   :header-rows: 1

   * - Gate
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - D
     - 483.0
     - 662.0
     - 254.2
     - 135.9
   * - I
     - 465.1
     - 664.3
     - 333.5
     - 179.8
   * - O
     - 565.3
     - 718.4
     - 237.0
     - 127.1
   * - S0
     - 527.3
     - 689.0
     - 288.4
     - 163.5
   * - S1
     - 523.0
     - 695.1
     - 285.5
     - 154.1
   * - S2
     - 466.0
     - 657.4
     - 352.5
     - 191.7

These are ``func`` figures; in ``shift`` the hold slacks are the same but for gate D (249.9
ps at SS, 132.6 ps at FF), and setup is over 9 ns against the scan period.

The scan flush passes on the routed netlist (16 chains, 15,328 flops, longest chain 1,573,
1,536 bits, no mismatch), and the SLVT share there is 2.85% (3,456 of 121,188 cells).

Not run in this pass: the ECO to its end, finish (GDS, SPEF, LEF and timing views), the whole
sign-off, and the logic, function and deck groups on a routed netlist.
