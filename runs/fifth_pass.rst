Fifth full pass (runs 11 and 12)
================================

Run 11 builds the block from a clean build folder on a new machine, at RTL 2a82cef, with the
flow of commit ea087ae: run 10's flow, the ECO routing retry that looks a pin's instance up by
its escaped name (98b8cbe), and the outline given as a fixed core side in ``flow/plan.tcl``
(209.52 um, the side that the frozen netlist gave in runs 8 to 10). Stages ran at eight threads,
detailed routing and the ECO's routing at twelve.

Up to global routing
--------------------

Synthesis gave 112,108 cells, as in runs 9 and 10, and the floorplan stage logged the fixed
outline:

.. code-block:: text

   [INFO FLW-0020] cells 13424 um2, macros 9831 um2, core 209.52 x 209.52 um, utilization 53.0%

Placement estimated setup at +18.8 ps (run 10: +19.1). The tree stage added 3,236 hold buffers
at 1,356 ``func`` endpoints and 1,102 at 582 ``shift`` endpoints, for setup +10.4 ps and hold
+5.0 ps. The trunk report at the tree stage, on placement parasitics:

.. code-block:: text

   clk_core  all    SS       15318      341.3      414.4       73.1
   clk_dfe   all    SS         324      372.7      428.5       55.8
   MISS clk_core insertion 414.4 ps at SS (limit 350)
   MISS clk_dfe insertion 428.5 ps at SS (limit 350)

Global routing ended with no overflow (933,158 um of wire; M2 38.1%, M3 40.6%, M4 to M7 4.4
to 18.2%). Its ``repair_design`` found 181 slew misses and inserted 250 buffers on 180 nets
with 120 resizes; setup read +1.3 ps and hold -33.9 ps on the global-route estimate.

Clock trials
------------

Eight trials rebuilt the regional trees from run 11's placed database with other settings of
the tree builder and stopped after the branch balance, before timing repair, to read the
trunk report on placement parasitics (four threads each, in a scratch copy of the flow; none is
in the flow). The first, with the flow's own settings, gave the same figures as the tree stage
above.

.. list-table::
   :header-rows: 1

   * - Trial
     - ``clk_core`` insertion / skew at SS (ps)
     - ``clk_dfe`` insertion / skew at SS (ps)
     - Buffers below S0, S1, S2 gates (depth)
   * - flow settings
     - 414.4 / 73.1
     - 428.5 / 55.8
     - 5-6, 4-5, 5-6
   * - ``-distance_between_buffers 100 -branching_point_buffers_distance 25``
     - 499.3 / 69.8
     - 535.1 / 83.6
     - 10-11, 8-9, 8-9
   * - the same with clusters of 40 sinks within 60 um
     - 480.5 / 79.4
     - 465.5 / 19.2
     - 10, 8, 8
   * - clusters of 40 sinks within 60 um
     - 405.2 / 70.9
     - 402.8 / 38.9
     - 4-5, 3-4, 4-5
   * - the same with BUFx8, BUFx12f and BUFx16f, root BUFx16f
     - 419.5 / 85.9
     - 400.4 / 20.9
     - 4-5, 3-4, 4-5
   * - ``-sink_clustering_levels 2``
     - 426.5 / 76.2
     - 428.5 / 55.8
     - 4-6, 4-6, 4-6
   * - the second tree level removed (its six buffers' loads moved to the root)
     - 405.4 / 64.0
     - 428.5 / 55.8
     - 5-6, 4-5, 5-6
   * - clusters of 40 sinks within 60 um and the second level removed
     - 395.2 / 64.2
     - 366.4 / 5.8
     - 4-5, 3-4, 4-5

``-balance_levels``, which the flow passes, is obsolete in this version (CTS-0132) and changes
nothing. The latest register path of the first trial (region S2, SS, late) shows where the time
goes: 27 ps to the clock mux, 66 ps through the entry and centre buffers, 89 ps over the trunk
wire to the tap (a repeater that the tree builder's net repair added, then the tap), 24 ps in
the gate, and 156 ps in five tree levels and the leaf:

.. code-block:: text

     1   16.9   17.2   25.4   52.8 ^ clock_trunk_entry/Y (BUFx16f_ASAP7_75t_SL)
     6   31.4   27.5   40.8   93.6 ^ clock_trunk_centre/Y (BUFx16f_ASAP7_75t_SL)
     3   23.8   23.6   55.0  148.6 ^ wire2440/Y (BUFx16f_ASAP7_75t_SL)
     1    2.3   11.1   34.4  183.0 ^ clock_tap_s2/Y (BUFx16f_ASAP7_75t_SL)
     1    7.1   24.7   24.1  207.1 ^ u_gate_s2.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
     2   13.7   19.9   23.8  230.9 ^ clkbuf_0_clock_s2/Y (BUFx12f_ASAP7_75t_SL)
     2   13.8   19.9   26.9  257.8 ^ clkbuf_1_0_0_clock_s2/Y (BUFx12f_ASAP7_75t_SL)
     4   22.4   28.0   28.6  286.3 ^ clkbuf_2_1_0_clock_s2/Y (BUFx12f_ASAP7_75t_SL)
     4   16.5   22.1   25.3  311.6 ^ clkbuf_4_4_0_clock_s2/Y (BUFx12f_ASAP7_75t_SL)
     8   14.0   19.3   24.2  335.8 ^ clkbuf_6_16__f_clock_s2/Y (BUFx12f_ASAP7_75t_SL)
    10    6.1   16.3   27.5  363.3 ^ clkbuf_leaf_349_clock_s2/Y (BUFx8_ASAP7_75t_SL)

Removing a level of the tree saved less than a level's delay, since the buffer above then
drives the wire and loads of both branches; larger clusters saved about 10 ps and, with the
level removed, 19 ps of ``clk_core`` insertion and 62 ps of ``clk_dfe`` insertion (whose
branch is delayed to the latest ``clk_core`` branch). The best trial still misses 350 ps by
45 ps at SS. The trunk takes 183 ps to the S2 gate, half of the budget, so the next step is
the trunk rather than the trees: a tap for each large region nearer the centre buffer, or
repeaters sized for the trunk wire in place of the one that net repair adds. The best
settings (clusters of 40 within 60 um, second level removed) wait for the next full run, since
adopting them reruns every stage from the tree on.

A ninth trial, on run 12's placed database (below) and with the flow's tree settings, put every
trunk tap beside the trunk centre instead of beside its gate, so that each tap drives its own
wire to one gate or enable register and the centre buffer drives only the taps. Against run
12's tree stage, gate S2 saw the clock at 161.9 ps instead of 183.5 ps and gate S0 at 170.5
instead of 185.8 ps (SS, late), and the latest branch's mean register latency fell from 384.4
to 367.1 ps. Insertion did not follow: 406.1 ps for ``clk_core`` (406.3 in the flow) and 406.5
ps for ``clk_dfe`` (424.7), since the latest register now lies at the top of region O's 62.8 ps
spread, which the branch balance does not touch. One enable register was clocked at 169.1 ps,
about 200 ps before the others, so its tap's delay stages did not act in this trial; the
cause was not found. Shorter trunk wires alone therefore do not close insertion: the spread
inside regions O and I, and the 22 ps step of the branch balance, set the latest register
once the branch means come down.

Detailed route and ECO
----------------------

Detailed routing took 41 minutes at twelve threads (peak 38.6 GB) and ended with no marker
after five iterations (34,342, 5,663, 4,195, 175, 21, then 0), with 728,945 um of wire. On the
flow's own extraction the routed block read setup +10.8 ps and hold -37.8 ps in ``func``.

The ``func`` ECO buffered 23 nets over the slew limit (25 buffers, 3 resizes) and added 534
hold buffers at 273 endpoints; 1,031 changed nets and 7,727 neighbour nets were marked for
routing. The ``shift`` ECO on its result found hold at -15.9 ps on 49 endpoints and added 60
buffers (118 changed and 1,802 neighbour nets).

The machine was restarted while run 11's ECO routing ran, and its build folder was lost with
it, so run 11 ends there.

Run 12
------

Run 12 rebuilt the block with the same flow (commit ea087ae) and RTL from a clean build folder
on the restarted machine, at the same thread counts. It is not identical to run 11: synthesis
and the floorplan logged the same figures, but placement estimated setup at +19.1 ps (run 11:
+18.8) and shift at +850.7 ps (run 11: +849.3), and the later stages differ from there.

The tree stage added 3,169 hold buffers at 1,092 ``func`` endpoints and 1,021 at 581
``shift`` endpoints, for setup +5.5 ps and hold +5.0 ps. The branch balance found S2 and S0 the
latest branches (mean register latency 384.4 and 378.7 ps at SS) and delayed the others by up
to 4 stages, the enable registers by 8 to 11. The trunk report at the tree stage, on
placement parasitics:

.. code-block:: text

   u_gate_s2  clk_core   156.4      183.5      113.6      132.6      128.3      149.9
   clk_core  all    SS       15318      341.9      406.3       64.4
   clk_dfe   all    SS         324      377.8      424.7       46.9
   MISS clk_core insertion 406.3 ps at SS (limit 350)
   MISS clk_dfe insertion 424.7 ps at SS (limit 350)

Global routing ended with no overflow (929,009 um; M2 37.8%, M3 40.3%, M4 to M7 4.8 to
18.6%). Its ``repair_design`` inserted 259 buffers on 185 nets with 123 resizes; setup read
+1.2 ps and hold -119.4 ps on the global-route estimate (run 11: -33.9 ps), which the ECO
stage repairs after detailed routing.

Detailed routing took 43.8 minutes at twelve threads (peak 38.1 GB) and ended with no marker
after seven iterations (34,410, 5,290, 4,002, 146, 22, 2, 2, then 0), with 726,434 um of wire.
On the flow's own extraction the routed block read setup +27.4 ps and hold -87.3 ps in
``func``. The ``func`` ECO buffered 30 nets over the slew limit (3 resizes) and added 952 hold
buffers at 344 endpoints; the ``shift`` ECO on its result found hold at -19.5 ps and added 223
buffers at 186 endpoints. The two marked 1,780 and 446 changed nets and 10,105 and 4,343
neighbour nets for routing.

The ECO's detailed route took 34 minutes at twelve threads (peak 39.9 GB) and ended with no
marker after nine iterations (15,948, 1,862, 984, 202, 35, 4, 2, 2, then 0), with 732,384 um
of wire. The finish stage's own extraction read setup +27.7 ps and hold -14.4 ps in ``func``.

Sign-off after the first ECO
----------------------------

``make signoff SIGNOFF_FLAGS=--record`` ran the whole sign-off on run 12's finished layout
(``6_final``, with its GDS) in about 30 minutes at ``-j 6``, then the project's own checks:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed, 480 s
   OPEN  slack        39 of 42 items passed, 482 s
   OPEN  clocks       10 of 16 items passed, 1142 s
   SIGNOFF OPEN elmira_dsm (not signed off): 25 passed; open: slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, among them lvs (7 of 7), drc (3 of 3), routing, parasitics, corners,
power (146.5 mW on the workload), ir (VDD 2.68%, 18.8 mV; VSS 2.20%), gatesim (22 of 22),
rtl, equiv, crossings, structure, sdc, constrained and exceptions. Setup is met in every mode
and corner (+27.7 ps, ``func`` SS). What stays open:

- slack: hold at FF -14.4 ps on three endpoints in ``func`` and ``shift``
  (``u_collect/gen_region[0].held_a_data[37]`` into ``u_outbanks/data_a[37]``, which already
  carries one hold buffer), and -0.4 ps on one ``shift`` endpoint at SS (``scan_in[3]`` into a
  slice's scan input).
- electrical: slew over 0.32 ns on seven pins at SS (worst 0.363 ns at
  ``u_collect/gen_region[0].held_b_data[26]`` D) and on one pin at TT and FF (0.329 ns at
  ``wire2416/A``, a repeater on the ``clk_dfe`` tree).
- clocks: port registers away from their clock's mean arrival. For ``clk_core`` 19 of 62 lie
  over 47.1 ps from the mean, worst 67.1 ps at SS (``u_dac_lanes/dac_lane[22]``); for
  ``clk_dfe`` one of 321, ``u_capture/word_valid``, 144.6 ps against 94.1 ps.

The clock misses have plain causes in the routed tree (paths read with
``report_checks -format full_clock_expanded`` at SS on the flow's extraction):

- The 32 DAC lane registers sit in two groups on the south edge, either side of the keep-out.
  Lanes 0 to 15 (x about 53 um) see the clock at about 360 ps; lanes 16 to 31 and
  ``dac_valid`` (x about 155 um) at about 426 ps, since region O's level-two buffer that serves
  them stands at (82.4, 53.5) um and drives 14 leaf buffers 70 to 100 um away (28 fF), so
  each leaf takes 90 to 108 ps.
- ``u_capture/word_valid`` and ``u_capture/toggle`` were placed at (137, 195) um beside the
  logic they feed, 130 um from the other capture registers by gate D on the west edge. Their
  leaf hangs off a level-two buffer at (19, 149) um through a repeater that net repair added
  (``wire2416``), whose input slew is 0.33 ns; that branch takes 198 ps against about 48 ps for
  the others.

The project's own checks on the same layout:

.. code-block:: text

   MISS clk_core insertion 435.8 ps at SS (limit 350)
   MISS clk_core skew 107.6 ps at SS (limit 80)
   MISS clk_dfe insertion 537.0 ps at SS (limit 350)
   MISS clk_dfe skew 160.0 ps at SS (limit 80)
   MISS clk_core skew 94.6 ps at FF (limit 80)
   MISS clk_dfe insertion 396.0 ps at FF (limit 350)
   MISS clk_dfe skew 134.9 ps at FF (limit 80)
   PASS slvt_share: 2.81% SLVT, limit 28.00%
   PASS gated_power: 1.56% of full load, limit 15%

The ``clk_dfe`` figures are set by the ``word_valid`` branch above. The gate enables meet
setup and hold at every regional gate in both modes and both corners (sign-off's
``timing/MODE/CORNER/sta.tsv``): in ``func`` setup +458.3 to +565.6 ps at SS and +665.2 to
+714.9 ps at FF, hold +190.5 to +344.7 ps at SS and +97.3 to +188.0 ps at FF; in ``shift``
hold +185.8 to +344.7 ps at SS and +93.2 to +188.0 ps at FF.

The scan flush passed on the finished layout (16 chains, 15,689 flops, longest chain 1,613,
1,536 bits checked, no mismatch), and the four-state run on the RTL passed. The four-state run
on the finished netlist did not run: Icarus stopped on 190,980 instances of taps, fill and
decaps, which the finish stage's ``6_final.v`` holds and which have no simulation model.
``make signoff`` now writes the netlist for it without them (``scripts/write_netlist.tcl``, as
the scan flush does); run on the same layout that way (``make check-four-state-netlist`` with
that netlist), it passed: no control output unknown after reset, 284 DAC words, and 108
DAC codes unknown while ``dac_valid`` was high, which the check counts but lets pass on a
netlist, since Icarus does not resolve the mapped loop clear from an all-unknown start.

Each of the project's checks failed on its bad case in the same ``make signoff``: the trunk
report on a tap with ten extra buffers (``clk_core`` skew 273.3 ps), the SLVT share on a
database with cells swapped to SLVT (41.60%), the gated power with the gates held open
(100%), the scan flush with two scan inputs swapped (chain 3 bit 3), and the four-state run
without reset and with an output bank that never drives its read data.

Second ECO round (flow 454f11c)
-------------------------------

The flow of commit 454f11c adds a second post-route ECO round (``flow/eco_final.tcl``) on run
12's routed and repaired database; every earlier stage of run 12 stands, since none of their
inputs changed. Its clock session moved the eight regional tree buffers that stood more than
40 um from their loads' centroid (``FLW-0056``): three level-two buffers of region D (40.7 to
57.3 um), one of region I (47.2 um), three of region O (43.6, 44.8 and 108.9 um, the last the
buffer of DAC lanes 16 to 31) and one of S0 (52.3 um). Their 12 nets and 421 neighbour nets
were routed again: 40 minutes at twelve threads (peak 38.6 GB), 1,217, 148, 125, 7, 1, 1 and
then 0 markers. On that route's extraction DAC lane 22 saw the clock at 412.5 ps instead of
425.9 ps and lane 0 at 368.2 ps instead of 359.9 ps (SS, late, the same query on both
databases), so the move closed 22 of the 66 ps between the two halves; ``word_valid`` stayed
at 539.0 ps.

On the same extraction the ``func`` session read setup +27.6 ps and hold -29.7 ps, buffered 27
nets for slew (33 buffers, 2 resizes) and added 1,103 hold buffers at 835 endpoints, most of
them inside the new 10 ps margin; the ``shift`` session read hold -1.9 ps and added 219
buffers at 196 endpoints. The two marked 2,191 and 436 changed nets and 23,595 and 4,621
neighbour nets for routing.

The detailed route of these nets went from 31,615 markers after iteration 0 to 3,438 after
iteration 1 (about 45 minutes together at twelve threads, peak 39.3 GB), then stopped in
iteration 2 on one pin:

.. code-block:: text

   [ERROR DRT-1231] Pin gen_slice\[12\].u_slice/term_2\[12\]$_SDFF_PP0_/SI does not have access point
   [WARNING FLW-0053] no access point at gen_slice\[12\].u_slice/term_2\[12\]$_SDFF_PP0_/SI; its net is routed again

This is the first run of the ECO routing's retry: it found the instance by its escaped name,
took the pin's net up and started the detailed route again. That second attempt reached 12,690
markers halfway through iteration 0 and was then killed by the kernel when memory ran out
(``oom-kill``, 37.7 GB resident), because a sign-off run had been started beside it by mistake
(``make -n signoff`` runs the recipe, which calls ``$(MAKE)``). So the second round has no
routed result, no finish and no sign-off. Run 12's figures in the README and in
``signoff/pending`` are those of its first sign-off above, on the layout that flow ea087ae
finishes from the first ECO's routing.

Two lessons for the next run. The hold margin of 10 ps turned 835 endpoints into repairs and
some 26,000 nets into a route as long as the first ECO's, where the few misses that sign-off
found called for a few buffers; a margin near the misses' size, or a repair of the listed
endpoints alone, keeps the round small. And the clock moves closed only a third of the gap
between the DAC lane halves, so port-register balance needs its own step after the tree (a
buffer level chosen per group of port registers), rather than buffer moves.

Since the round has not finished once, the finish stage reads the first ECO's routed result
again after commit 6d84f8c, as in flow ea087ae that made run 12's finished layout, and the round
runs on its own (``make flow-eco-final``) until it does. The round's script, first a near
copy of ``flow/eco.tcl``, has since become a second use of that file, whose clock session and
margins it selects by environment; the first round's defaults are unchanged.
