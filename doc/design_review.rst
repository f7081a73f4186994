Design review
=============

The plan was reviewed before any design work by readers who had no part in it and saw only the
requirements and the plan. Each finding below was shown with a concrete failing case. A second
reading of the plan later added the cases C1 and C2, and run 6 added C3. The last column gives
the test or run that covers each finding and its result; "not run" means the covering test
exists only as a plan.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - ID
     - Failing case
     - Fix
     - Covered by, and result
   * - R1
     - At 20 slices a job and a round are both 240 cycles, so a slice starts its next warm-up in
       the cycle after its last block sample. Clearing the loop for that warm-up destroys the
       block-end state that the edge compare needs, and every edge reads as a mismatch.
     - Loop states are cleared only at burst start. A slice runs freely from one job into the
       next, and the compare reads its state registers in the cycle after its last block sample.
     - Bench run ``test=edges`` (scoreboard predicts the mismatch count and map); the model's
       schedule check for every ``SLICES`` in 20..24. Result: both pass (bench at commit
       150739f, ``python3 -m model.schedule``).
   * - R2
     - Two copies of the loop that make the same decisions keep a constant state difference,
       because the loop filter's poles lie on the unit circle. An exact compare fails at almost
       every edge.
     - A mismatch is a state difference of at least one quantizer step (2048 LSB) on any state.
       Counters saturate. The model reports the mismatch rate for the workload.
     - Model mismatch-rate figure in the specification; bench runs with a stimulus that stays
       inside the threshold and a step that does not. Result: the model gives 20.9% of edges for
       the workload; ``test=edges`` passes with 0 and 17 predicted mismatches.
   * - R3
     - With synchronous datapath resets, a region whose gate powers up closed keeps its random
       state through reset, so ``dac_valid`` and ``dac_lane`` stay random until the first WAKE.
     - All six gate enables are held open while any datapath reset is asserted, and the
       controller closes them in its first cycle out of reset.
     - Gate-level simulation from random starts (sign-off ``gatesim``), the four-state run after
       reset, bench run with ``rst_n`` during OFF. Result: ``test=reset_core`` (from random
       register contents) and the four-state run on the RTL pass. In run 12 sign-off's
       ``gatesim`` passed 22 of 22 (every bench run on the synthesized and the final netlist,
       from three random starts and from all ones), and the four-state run passed on the
       finished netlist (``runs/fifth_pass.rst``).
   * - R4
     - A ``tx_on`` rise during DRAIN drops a head of the next burst whose length depends on the
       receive slot.
     - A rise during DRAIN cancels the gate-off, and the first word is accepted W cycles after
       the rise, exactly as from OFF.
     - Bench runs with receive slots shorter than, equal to and longer than the drain. Result:
       ``test=tdd`` passes.
   * - R5
     - The middle band between the bank row and the keep-out holds about 10,700 um2, and 20
       slices need 7,600 to 9,000 um2 of cells before lane stages and buffers.
     - S0 and S2 extend beside the keep-out, and S2 also into the strip east of the bank row.
       Each region's utilization is stated and held near 60% or below.
     - The floorplan check's utilization per region at every placement. Result: run 4 places
       S0, S1 and S2 at 59.8%, 61.0% and 62.8% after repair (55 to 58% at floorplan).
   * - R6
     - Four candidates for each of five registers make 20 resolved adders per slice, so the
       block is near 69,000 cells at synthesis, above the planned 50,000.
     - The cell count is taken at first synthesis with a breakdown per unit, and the planned
       size is corrected if it stays above 50,000 at 20 slices.
     - First synthesis run, recorded in runs/. Result: 109,602 cells at 20 slices (runs 1 and
       2); the planned size is corrected to about 110,000 synthesized cells.
   * - R7
     - The farthest gated sink of region I is about 293 um from the clock port, and at the
       first trunk rate its insertion delay is 349 to 366 ps against 350 ps.
     - SLVT trunk buffers on double-width M6-M7, gate I fed straight up the west side of the
       keep-out, and the DFE capture and gearbox moved down toward the clock entry.
     - Trunk report from the first clock tree run. Result: missed in run 5, about 425 ps at SS
       late; the gates see the clock at 156 to 211 ps against the 95 ps budgeted. Missed again
       in run 6 at 440.5 ps after the tree, set by gate S2 at the far end of the trunk
       (``runs/full_pass.rst``). Missed in run 7 after detailed routing: 452.2 ps for
       ``clk_core`` and 454.0 ps for ``clk_dfe`` at SS, extracted, with gate S2 at 170.2 ps
       (``runs/second_pass.rst``). Missed in run 8 after detailed routing: 427.0 and 449.8 ps,
       with gate S2 at 164.3 ps and its tree adding up to 261 ps (``runs/third_pass.rst``).
       Missed in run 12 on the finished layout: 435.8 ps for ``clk_core`` and 537.0 ps for
       ``clk_dfe`` at SS, extracted; the ``clk_dfe`` figure comes from two capture registers
       placed 130 um from the others, and trials that put the trunk taps beside the trunk
       centre or changed the tree builder's settings stayed above 366 ps at the tree stage
       (``runs/fifth_pass.rst``).

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - ID
     - Failing case
     - Fix
     - Covered by, and result
   * - M1
     - A thermometer code cannot select one of four candidates directly.
     - Each replicated comparator group decodes to a one-hot select.
     - Bench run with full-scale inputs, which drive every decision level. Result:
       ``test=full_scale`` passes, every code seen.
   * - M2
     - The latency was derived from the sample rate, not from output-word completion.
     - The DAC start is derived from word completion in the specification.
     - Workload run's latency figure. Result: 246 cycles in every run.
   * - M3
     - Mismatch and gap pulses made in a region that is then gated would be counted every cycle
       of a receive slot.
     - A pulse counts only if its region's gate was open on the edge that made it.
     - Bench run that ends DRAIN on each phase of a frame and checks the counters. Result:
       ``test=drain_phase`` passes.
   * - M4
     - The SRAM drives unknown read data whenever it is not enabled, so one read word cannot
       feed the lanes for four cycles.
     - A 64-bit hold register per output bank.
     - Gate-level simulation with the SRAM model. Result: in run 12 sign-off's ``gatesim``
       passed 22 of 22 with the kit's SRAM model, which drives unknown read data while a bank is
       not enabled. The four-state run on the finished netlist, whose failing case is an output
       bank that never drives its read data, passed too (``runs/fifth_pass.rst``).
   * - M5
     - If the flow's shift constraints fix ``scan_en`` at 1, no clock edge passes the ICG in
       OpenSTA and shift hold behind the gates is never repaired.
     - The flow's copy of the shift constraints leaves ``scan_en`` free.
     - Sign-off timing in ``shift`` at FF. Result: the flow repaired shift hold to +3.0 ps
       after the clock tree (run 5). Sign-off timing on run 12's finished layout finds
       ``shift`` hold missed at three endpoints at FF (-14.4 ps, the ``func`` path from
       ``u_collect`` into ``u_outbanks``) and at one at SS (-0.4 ps, from ``scan_in[3]``).
   * - M6
     - After ``rst_n`` alone the core side clears its acknowledge toggle while the request
       toggle is still 1, so the last APB request is replayed.
     - On leaving either reset the core side takes its acknowledge from the synchronized
       request, and an access in flight ends with ``apb_pslverr``.
     - Bench runs with an APB access in flight at each reset and another in the first cycle
       after it. Result: ``test=reset_core`` and ``test=reset_apb`` pass.
   * - M7
     - The loop is about 800 ps in RVT, and the loop logic of 20 slices is more than the SLVT
       cap allows.
     - LVT base Vt for the slices, loop budget about 730 ps, SLVT only where paths still fail.
     - Placed timing at SS and the SLVT share script. Result: run 4 places with WNS +12.7 ps
       at SS in LVT, 0.04% SLVT; run 6 has 0.62% SLVT (725 cells) after the tree and global-route
       repair, at setup +1.4 ps on the global-route estimate.
   * - M8
     - Utilization over the core less the keep-out reads 2.6 points above the figure that
       sign-off counts over the whole core.
     - The outline is sized over the whole core.
     - The floorplan check, which reports the utilization over the whole core, keep-out
       included, as sign-off counts it. Result: run 12's floorplan stage logged 53.0% over the
       whole core, and the floorplan check on run 12's placed database reads
       57.1% (limit 62%) and is clean. It runs in CI on every landing. The figure over the core
       less the keep-out is no longer reported by the check.
   * - M9
     - The output banks' pins lie on a vertical edge and cannot face lane registers on the
       south edge.
     - A channel of about 6 um beside each output bank's pins.
     - Global routing of the first full pass without overflow at the banks. Result: run 5
       routed globally with no overflow anywhere.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - ID
     - Failing case
     - Fix
     - Covered by, and result
   * - C1
     - A ``rst_n`` pulse shorter than a ``pclk`` period drops a pending APB request on the core
       side. On leaving reset the core loads its acknowledge from the request toggle, so the
       ``pclk`` side sees a normal completion although the access never happened.
     - The core side sets an aborted flag while in reset and returns it with the next
       acknowledge. It is cleared only when a request is actually performed, so the lost access
       ends with ``apb_pslverr``.
     - Bench run with a short ``rst_n`` pulse during an APB access. Result: ``test=reset_core``
       passes with an 8 ns pulse under a ``pclk`` period.
   * - C2
     - Enable registers clocked straight from the ungated trunk tap beside each gate are sinks
       of the same domain about 175 ps earlier than the gated flops, which breaks the 80 ps skew
       target by construction.
     - The enable registers are clocked from balanced ungated branches placed next to their
       gates, and each enable is timed against its gate's early clock.
     - Trunk report (skew per domain including the enable registers) and sign-off gating
       checks. Result: run 5 clocked the enable registers from the trunk taps at 154 to 245 ps
       against about 310 to 425 ps for the other registers. Fixed in run 6: each enable register
       has its own delayed tap beside its gate and sees the clock at 372 to 399 ps at SS, inside
       the 357.8 to 440.5 ps of the other ``clk_core`` registers.
   * - C3
     - The plan routes the trunk at double width, but no signal layer's width table holds twice
       its default width (M6 and M7 allow 0.032 um, then 0.16 um). The rule of run 6 asked for
       0.064 um, and detailed routing kept 91 violations after iteration 7, 84 of them
       ``Rect Only``.
     - Default width with double spacing on every layer. The first fix, 0.16 um on M6 and M7,
       was tried in run 7.
     - Detailed routing without markers on the trunk. Result: with 0.16 um on M6 and M7 run 7
       had no ``Rect Only`` marker on M2 to M5 but kept 24 on M6 through iterations 1 and 2
       (``runs/second_pass.rst``). With the default width everywhere no ``Rect Only`` marker
       appeared, and ten iterations left two M2 spacing markers beside a row-end tap cell, off
       the trunk. Run 8 routed with no marker after five iterations, and run 12 after seven,
       with its ECO routing clean after nine; run 12's GDS passed sign-off's drc and lvs.

Clock distribution review
-------------------------

The clock distribution drawn by script (``doc/plan.rst``, Clocks) changed the architecture, so
the changed plan was read once more by a reader who had no part in it and saw only the
requirements and the plan. The findings below were shown with worked cases. Results name run
13, the first full run with the drawn distribution; "open" means the fix is not made.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - ID
     - Failing case
     - Fix
     - Covered by, and result
   * - K1
     - The plan's own budget adds to about 335 ps at the tree stage at SS. With the 20 to 30 ps
       that routing added in runs 8 to 12 it reaches 355 to 365 ps against 350 ps, while the
       sizes table still showed a 66 ps margin.
     - The sizes table now carries the Clocks section's figure and says that it misses. Shorter
       first-level fan-outs (about six leaves over 30 um) and a check of the leaves' Vt would
       take most of the 40 ps of the far leaves. Open.
     - ``flow/trunk.tcl`` on run 13's first detailed route with the flow's extraction. Result:
       ``clk_core`` 396.7 ps at SS, missed, set by region I (K5); the other regions 304 to
       334 ps, below the placement estimate. Run 13 has no finished layout yet, so
       ``make check-trunk`` has not run on it. Run 15's finished layout (``make check-trunk``):
       ``clk_core`` 352.5 ps at SS, missed by 2.5 ps, set by region S0; 251.6 ps at FF. Run
       16's finished layout, with leaves split above 40 um of half perimeter
       (``views/trunk_SS.rpt``, ``make check-trunk``): ``clk_core`` 338.4 ps at SS, set by
       region O, and 240.5 ps at FF; ``clk_dfe`` 314.6 ps. Met; closed.
   * - K2
     - The budget put a 40 ps balance stage on what it called the latest register. By the
       plan's own rule the latest leaf gets none, so the table mixed a near leaf's stage into
       the latest path.
     - The table now says that the register traced sits on a delayed leaf and gives the
       tree's latest leaf (327.6 ps in the trial).
     - The tree stage's log prints each tree's earliest and latest leaf (FLW-0078) and each
       branch's latency after balance (FLW-0076), in run 13.
   * - K3
     - The enable registers sit on taps of their own, which the plan did not place in any scan
       chain, while chains are said to stay on one clock net.
     - The chains are stitched at placement, before the tree is built, when the enable
       registers share the controller's clock net, so they sit in the controller's chain. The
       tap's latency matches the controller's branch after the balance.
     - Sign-off ``slack`` in ``shift`` and ``make check-scan-flush`` on run 13.
   * - K4
     - With every gate closed, the entry, the branch drivers and repeaters, the branch delay
       stages and the enable taps' delay stages still toggle, and the plan gave no figure
       against the 15% limit.
     - None yet; the reader proposed clocking the enable registers from leaves of the control
       tree, which would remove the tap stages.
     - ``make check-gated-power`` on run 13, which had no finished layout. On run 15's finished
       layout it read 1.71% of full load (1.35 of 79.0 mW). The gated window's activity file
       gives the entry, the branch drivers and repeaters and the enable taps 1.997 transitions a
       ``clk_core`` period, so they are in that figure. Their share, read from the same database
       and activity with a per-instance power report (which the check now writes and prints as
       ``gated_clock_outside_trees_mw``): the 850 clock cells outside the regional trees use
       0.62 mW, 0.78% of full load; 107 of them switch, the rest are delay stages behind the
       gates. Run 16 (``make check-gated-power``): 1.73% of full load, of which 0.64 mW in 701
       clock cells outside the trees, 104 of them switching; run 17: 1.74%, of which 0.63 mW in
       675 cells, 103 switching; run 18 the same (1.74%, 0.63 mW in 675 cells, 103
       switching). Closed: the always-on stages are
       counted and the total stays under 15%.
   * - K5
     - Equal-count splits do not bound a leaf's extent. Region I's registers lie in channels
       45 um apart, and a leaf of 40 registers may span 84 um, so the spread inside a leaf can
       exceed the 25 ps that the skew figure assumes.
     - A leaf whose registers an SRAM parts is split at the SRAM's middle, and one whose
       registers' box exceeds 50 um of half perimeter at its widest gap; every node's part that
       an SRAM parts becomes a child for each side; a tree with registers on both sides of an
       SRAM takes its root outside the SRAM's height (``flow/cts.tcl``, runs 14 and 15).
     - Trunk report per region in run 13 and sign-off ``clocks`` and ``electrical``. Result:
       confirmed. Routed, region I spreads 84.3 ps and reaches 396.7 ps at SS: its leaves'
       registers lie in channels on both sides of the input banks, up to 57 um from their
       buffer, and the wires run round the banks. Buffers on a macro now move to its nearest
       side, which did not shorten those leaves (71 um in a tree-stage trial). With the leaf
       split (run 14) the farthest register stands 17.2 um from its leaf buffer in region I and
       27.7 um anywhere (FLW-0078), but routed, region I still reached 387.7 ps, now through its
       root net, which ran under the bank row and back. With the root below the bank row
       (run 15), routed on ``5_route``: region I 321.8 to 347.5 ps (25.7 ps), ``clk_core``
       354.2 / 63.6 ps at SS and 250.1 / 46.4 ps at FF (``runs/seventh_pass.rst``).
   * - K6
     - The plan claimed under 40 ps of skew and quoted 42.5 ps from the trial, and gave no FF
       figure. Stages tuned at SS track FF only approximately.
     - The text now gives the trial's 42.5 ps at SS and 40.4 ps at FF and no bound of its own.
     - ``make check-trunk`` at SS and FF, and sign-off hold at FF on the ``clk_dfe`` to
       ``clk_core`` paths, in run 13. Result so far: on run 13's first detailed route
       ``clk_core`` skew is 106.0 ps at SS and 109.7 ps at FF (region I, K5) and ``clk_dfe``
       6.9 and 9.9 ps. Sign-off has not run on run 13. Run 15's finished layout:
       ``clk_core`` 63.0 ps at SS and 47.9 ps at FF, ``clk_dfe`` 14.8 and 16.0 ps, met; sign-off
       hold at FF misses by 0.1 to 1.6 ps on four ``func`` endpoints, all between ``clk_core``
       slice registers; no ``clk_dfe`` to ``clk_core`` path is among them. Run 16:
       ``clk_core`` 51.8 ps at SS and 41.1 ps at FF, ``clk_dfe`` 14.1 and 13.3 ps; sign-off
       hold at FF misses only on two input-bank data pins inside ``clk_core``. Run 17:
       ``clk_core`` 56.5 ps at SS and 53.6 ps at FF, ``clk_dfe`` 9.1 and 10.0 ps; ``func`` hold
       is met at every corner, and the only hold misses are ``shift`` paths from ``scan_in``.
       Run 18: ``clk_core`` 55.7 ps at SS and 49.8 ps at FF, ``clk_dfe`` 9.1 and 10.0 ps;
       sign-off hold is met in both modes at every corner (+0.3 ps at FF). Closed.
   * - K7
     - Three different figures stood for the gate's early clock (145, 165 and 175 ps), and
       the setup formula held only when the late latency was twice the early one.
     - The plan now states T + C - L - 28 - 100 ps with C and L from the trunk report.
     - Sign-off's gate-enable checks (``timing/MODE/CORNER/sta.tsv``) in run 13.
   * - K8
     - The requirement exempts only the gate controller and the APB registers from the
       regional gates, while the plan also leaves the reset synchronizers ungated.
     - Not changed. The synchronizers must run while the gates are closed, because their
       output holds every gate open during reset (Clocks section). We count them with the gate
       controller. Open as a difference of wording.
     - None.
   * - K9
     - The floorplan said both columns beside the keep-out carry the clock entry and the
       trunk, while the Clocks section uses only the west one.
     - The floorplan text now says that the east column has no planned use.
     - Text only.

Faults found after release 1.0
-------------------------------

Each fault below was shown on the released RTL with a failing case and is mended by a
functional ECO on the released layout (``eco/``), which makes the next release.

.. list-table::
   :header-rows: 1
   :widths: 6 30 30 34

   * - ID
     - Failing case
     - Fix
     - Covered by, and result
   * - E1
     - The APB core side saw ``rst_n`` through its own two-flop synchronizer of the ``clk_core``
       copy. With ``rst_n`` falling between the two ``clk_core`` edges after a STATUS read's
       setup edge, the gate controller took its reset on the first of them and the core side
       performed the read on the next, returning ``32'h0000_3F00`` without ``apb_pslverr``. On
       release, the controller also waits for the ``clk_dfe`` copy, which the core side did not
       follow, so a ``clk_dfe`` copy one edge late gave the same value.
     - Release 1.1: the core side's synchronizer is cleared by the controller's own reset
       condition (either synchronized copy low), so the core side is in reset on every edge on
       which the controller is, and leaves it two edges after the controller.
     - Bench run ``test=reset_core`` of release 1.1, with the two ``rst_n`` sweeps. Result: on
       the 1.0 RTL the run fails with 5 fall-sweep and 20 release-sweep reads of
       ``32'h0000_3F00``; on the 1.1 RTL it passes.
   * - E2
     - The reset synchronizers' outputs fell asynchronously with the pin, and every register
       takes them as a synchronous reset, so two registers could take the fall on different
       edges. When the fall of ``rst_n`` reached the gate controller before the edge on which
       a STATUS read's request arrived and the core side's ``rst_n`` copy only after it, the
       controller took its reset on that edge and the core side performed the read on the
       next, returning ``32'h0000_3F00`` without ``apb_pslverr``. The constraints bound each
       path from the pin on its own, so the difference in arrival has no bound.
     - Release 1.2: the second flop of each synchronizer has no asynchronous set, so each
       synchronized reset falls on a clock edge as it rises on one, and every register of a
       domain enters reset on the same edge. The release is as in release 1.1, and every
       register enters reset one edge later.
     - ``check-reset-skew``, which delays the core side's clear by 0, 20 and 50 ps in the
       testbench. Result: on the 1.1 RTL it fails with 7 reads of ``32'h0000_3F00`` (2 at
       20 ps, 5 at 50 ps); on the 1.2 RTL it passes.
