Runs
====

One row per run of the flow. Timing is at SS (0.63 V, 100 C) with 5% OCV and the locked
uncertainty, in ``func``, with ideal clocks before the clock tree and propagated ones after it;
hold is at SS and FF. Area is the standard-cell area without the eight SRAMs (9,831 um2). A
record of each run that decided something follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Synthesized cells
     - Cell area (um2)
   * - 1 synth-delay
     - 2c8c839
     - synthesis
     -
     -
     -
     -
     -
     - 155,934
     - 17,670
   * - 2 synth-area
     - 2c8c839
     - synthesis
     -
     -
     -
     -
     -
     - 109,602
     - 12,870
   * - 3 place-first
     - f4390ad
     - global placement
     - -46.8
     - -385.7
     - not run
     - not run
     - not run
     - 110,039
     - not recorded
   * - 4 place-stop
     - 2a82cef
     - global placement
     - +12.7
     - 0.0
     - not run
     - not run
     - not run
     - 110,034
     - 13,224 at floorplan
   * - 5 cts-route
     - 2a82cef
     - detailed route started
     - -0.2 at global route
     - -0.2
     - -29.1 at global route
     - 0
     - not finished
     - 110,034
     - not recorded

   * - 6 full-pass
     - 2a82cef
     - detailed route
     - +1.4 at global route
     - 0.0
     - -46.4 at global route, not repaired
     - 0
     - 91 after iterations 7 and 8, stopped in 9
     - 110,034
     - not recorded
   * - 7 second-pass
     - 2a82cef
     - detailed route, ECO started
     - +16.3 after detailed routing, flow's extraction
     - 0.0
     - -43.7 after detailed routing, flow's extraction
     - 0
     - 2 after ten iterations
     - 110,034
     - not recorded
   * - 8 third-pass
     - 2a82cef
     - detailed route, ECO stopped
     - +130.4 after detailed routing, sign-off timing
     - 0.0
     - -45.4 after detailed routing, sign-off timing
     - 0
     - 0 after five iterations
     - 112,183
     - not recorded
   * - 9 fourth-pass
     - 2a82cef
     - ECO detailed route, stopped by a machine shutdown
     - -14.7 after detailed routing, flow's extraction
     - -126.2 after detailed routing, flow's extraction
     - -97.8 after detailed routing, flow's extraction
     - 0
     - 0 after detailed routing
     - 112,108
     - not recorded
   * - 10 fourth-pass
     - 2a82cef
     - ECO detailed route, stopped by DRT-1231
     - +20.2 after detailed routing, flow's extraction
     - not recorded
     - -96.8 after detailed routing, flow's extraction
     - 0
     - 1 after ten iterations
     - 112,108
     - not recorded
   * - 11 fifth-pass
     - 2a82cef
     - ECO detailed route, stopped by a machine restart
     - +10.8 after detailed routing, flow's extraction
     - not recorded
     - -37.8 after detailed routing, flow's extraction
     - 0
     - 0 after five iterations
     - 112,108
     - not recorded
   * - 12 fifth-pass
     - 2a82cef
     - finish (GDS) and the whole sign-off, after the first post-route ECO
     - +27.7, sign-off
     - 0.0, sign-off
     - -14.4 at FF, sign-off
     - 0
     - 0 after seven iterations, and 0 after the ECO's nine
     - 112,108
     - 16,111, sign-off
   * - 12 second ECO round (flow 454f11c)
     - 2a82cef
     - second ECO's detailed route, killed when memory ran out
     - +27.6 after the clock move, flow's extraction
     - not recorded
     - -29.7 after the clock move, flow's extraction
     - 0
     - 0 after the clock move's route; the repair's route not finished
     - 112,108
     - not recorded
   * - 13 sixth-pass (flow 105ce9e)
     - 2a82cef
     - first post-route ECO's routing (10,217 markers incremental; 1 marker routed whole), not finished
     - -26.9 on the first detailed route, flow's extraction; +23.0 after the ECO and SLVT swap, estimate
     - not recorded
     - -48.3 on the first detailed route, flow's extraction
     - 0
     - 0 after five iterations; the ECO's routing left 1
     - 112,108
     - not recorded
   * - 14 seventh-pass (flow 576aed6)
     - 2a82cef
     - ECO routing (371 markers), stopped
     - +14.7 on the first detailed route, flow's extraction
     - not recorded
     - -50.2 on the first detailed route, flow's extraction
     - 0
     - 0 after seven iterations; the ECO's routing did not converge
     - 112,108
     - not recorded
   * - 15 seventh-pass (flow bc29ede)
     - 2a82cef
     - GDS and sign-off (SIGNOFF FAIL: routing; open: slack, clocks, electrical)
     - +18.6 (sign-off)
     - 0.0
     - -1.6 at FF (sign-off)
     - 0
     - 1 router marker at the keep-out's edge; drc and lvs pass on the GDS
     - 112,100
     - 15,735
   * - 16 eighth-pass (flow 6693223)
     - 2a82cef
     - GDS and sign-off (open: slack, clocks)
     - +22.3 (sign-off)
     - 0.0
     - -9.5 at FF (sign-off)
     - 0
     - 0 after five iterations; the ECO's routing 0 after five
     - 112,100
     - 15,735
   * - 17 ninth-pass (flow 30fce9a)
     - 2a82cef
     - GDS and sign-off (open: slack, clocks, electrical)
     - +29.9 (sign-off)
     - 0.0
     - -9.3 at FF in shift (sign-off); func +1.3
     - 0
     - 0 after six iterations; the ECO's routing 0 after six
     - 112,100
     - 15,776
   * - 18 tenth-pass (flow 406a70f)
     - 2a82cef
     - GDS and sign-off: SIGNOFF PASS
     - +30.1 (sign-off)
     - 0.0
     - +0.3 at FF (sign-off), both modes
     - 0
     - 0 after six iterations (run 17's route); the ECO's routing 0 after six
     - 112,100
     - 15,776
   * - 19 release run (commit 6665515, clean clone)
     - 2a82cef
     - GDS and sign-off: SIGNOFF FAIL on rebuilt only (another netlist than run 18's)
     - +25.4 (sign-off)
     - 0.0
     - +1.9 at FF (sign-off), both modes
     - 0
     - 0 after eight iterations; the ECO's routing 0 after six
     - 112,100
     - 15,819
   * - 20 (commit 3ce93ee, repeatable synthesis)
     - 2a82cef
     - GDS, views and sign-off: SIGNOFF PASS
     - +30.4 (sign-off)
     - 0.0
     - +1.0 at FF (sign-off), both modes
     - 0
     - 0 after six iterations; the ECO's routing 0 after eight
     - 112,100
     - 15,773
   * - 22 release 1.0 rebuilt (empty build folder)
     - 2a82cef
     - GDS and views; the seven view files equal the committed ones, ``rebuilt`` 5 of 5
     - +30.4 (finish report)
     - 0.0
     - +1.0 (finish report)
     - 0
     - 0
     - 112,100
     - 15,773
   * - 27 release bars of 1.2 (commit 4eee27e, run 26's clone)
     - 2a82cef with both patches
     - ``make signoff SIGNOFF_FLAGS=--release``, no stage rebuilt: SIGNOFF PASS with the release
       bars, 31 passed (record 21 of 21); every own check passed and every failing case failed
     - +30.5 (sign-off)
     - 0.0
     - +1.0 at FF (sign-off), both modes
     - 0
     - 0
     - 112,114
     - 15,774
   * - 26 release run of 1.2 (commit 4eee27e, clean clone)
     - 2a82cef with both patches
     - ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder: SIGNOFF PASS, 30 passed
       (lock compared); every own check passed and every failing case failed
     - +30.5 (sign-off)
     - 0.0
     - +1.0 at FF (sign-off), both modes
     - 0
     - 0
     - 112,114
     - 15,774
   * - 25 release run of 1.2 (commit 700b8f5, clean clone)
     - 2a82cef with both patches
     - ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder: SIGNOFF PASS, 29 passed
       (lock not compared); databases of 1.0, 1.1 and 1.2 byte-equal to runs 22 to 24; the
       four-state own check of the netlist failed (fixed at 33629c8)
     - +30.5 (sign-off)
     - 0.0
     - +1.0 at FF (sign-off), both modes
     - 0
     - 0
     - 112,114
     - 15,774
   * - 24 release 1.2, functional ECO on run 23
     - 2a82cef with ``eco/core_side_reset.patch`` and ``eco/reset_entry.patch``
     - ECO layout, GDS, views and sign-off: SIGNOFF PASS, 30 passed
     - +30.5 (sign-off)
     - 0.0
     - +1.0 at FF (sign-off), both modes
     - 0
     - 9 after the ECO's first routing iteration, 0 after the second
     - 112,114
     - 15,774
   * - 23 release 1.1, functional ECO on run 22
     - 2a82cef with ``eco/core_side_reset.patch``
     - ECO layout, GDS, views and sign-off: SIGNOFF PASS, 30 passed
     - +30.5 (sign-off)
     - 0.0
     - +1.0 at FF (sign-off), both modes
     - 0
     - 9 after the ECO's first routing iteration, 0 after the second
     - 112,114
     - 15,774
   * - 21 release run (commit 401957e, clean clone)
     - 2a82cef
     - GDS, views and sign-off with the release bars: SIGNOFF PASS; every database from the clock tree on equal to run 20's
     - +30.4 (sign-off)
     - 0.0
     - +1.0 at FF (sign-off), both modes
     - 0
     - 0 after six iterations; the ECO's routing 0 after eight
     - 112,100
     - 15,773

Records
-------

.. toctree::

   synthesis_mapping
   gate_off_path
   clock_tree_and_route
   full_pass
   second_pass
   third_pass
   fourth_pass
   fifth_pass
   sixth_pass
   seventh_pass
   eighth_pass
   ninth_pass
   tenth_pass
   release_run
   release_1_0
   release_1_1
   release_1_2
