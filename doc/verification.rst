Verification
============

The top-level testbench (``tb/``) was written from ``interface.rst``, ``plan.rst`` and
``schedule.rst`` alone. It drives the ports only, keeps its own reference encoder and counter
model, and compares every DAC code while ``dac_valid`` is high. ``dac_lane`` must carry the idle
code whenever ``dac_valid`` is low, and ``dac_valid`` must rise and fall on exactly the edges
the interface gives. Sign-off runs it (``signoff run signoff/elmira_dsm.toml --only bench``)
with the runs listed in ``design.json``.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it checks
   * - ``workload``
     - An eight-tone in-band multitone at -3 dBFS. Prints the throughput and latency figures and
       the full-load and all-gated windows that the power checks use. ID, PARAM, STATUS and exact
       counters.
   * - ``gaps``
     - ``dfe_valid`` gaps, including on the first and last accepted word and during DRAIN,
       GAP_COUNT and its clear, and the 16-cycle bound on event arrival.
   * - ``tdd``
     - Receive slots shorter than the drain, ending one cycle before its end, on its end and
       longer (R4). ``tx_on`` falling inside WAKE, bursts without a word and with one word.
   * - ``drain_phase``
     - DRAIN ending on each of the 12 frame phases, with mismatches on the last counted compare
       and on the first uncounted one (M3).
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic with an APB access in flight and one in the first cycle
       after it (M6), an 8 ns pulse during an access (C1), ``rst_n`` during OFF with every
       output checked, starting from random register contents (R3). In release 1.1 two sweeps
       follow (K10). STATUS reads set up 0.05 to 7.95 ns after ``rst_n`` rises, with the first
       ``clk_dfe`` pulse after the rise withheld from the DUT in 80 of the 100 reads, so that
       the ``clk_dfe`` copy of ``rst_n`` releases one ``clk_dfe`` edge after the ``clk_core``
       copy. A fall of ``rst_n`` placed 0.05 to 29.85 ns after the setup edge of a STATUS read
       in RUN, in 0.2 ns steps. Every read must end with ``apb_pslverr``, or normally with a
       value that STATUS could show outside reset, never with ``32'h0000_3F00``.
   * - ``reset_apb``
     - ``presetn`` alone in mid-traffic, with accesses set up on each phase around it.
   * - ``apb``
     - Unmapped addresses, writes to read-only registers, clears, write-1-to-clear of the map.
   * - ``edges``
     - A constant input whose 25 edges all stay inside the threshold, and a step that forces 17
       mismatches, read back from MISMATCH_COUNT and MISMATCH_MAP (R1, R2).
   * - ``full_scale``
     - Full-scale square waves and both rails, so that every code appears (M1).
   * - ``test_mode``
     - With ``test_mode`` high the functional clocks must have no effect on any output.
   * - ``saturation``
     - GAP_COUNT saturates at 65535.
   * - ``clear_race``
     - Clears of GAP_COUNT, MISMATCH_COUNT and a MISMATCH_MAP bit with one event in the cycle
       before the clear acts, in its cycle and in the cycle after, each read back exactly.

Coverage reaches 100% of lines and 99.6% of branches. The one branch not reached is the first
arm of the block parity select at ``rtl/slice.sv:175``. Mutants: 29 of 30 caught over all modules (one proved to
change no output) and 17 of 20 in control logic (sign-off at commit 150739f).

Project checks
--------------

``scripts/checks.mk`` has a target for each check and for each check's failing case.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Target
     - Check
     - Failing case
   * - ``check-four-state``
     - Icarus run of the RTL from an all-X start: no control output unknown after reset, and on
       the RTL no code either. ``check-four-state-netlist`` runs the synthesized netlist. The DAC
       outputs are judged from the second ``clk_core`` edge after ``rst_n`` falls, and on
       release 1.2 from the third (``+dac_reset_edges=3``)
     - no reset; an output bank that never drives its read data
   * - ``check-slvt-share``
     - SLVT share of the standard cells in a database, against 28%
     - cells swapped to SLVT
   * - ``check-gated-power``
     - Standard-cell power in the all-gated window against the full-load window, from the
       workload run on the netlist, against 15%
     - the full-load window given as the gated one
   * - ``check-scan-flush``
     - A pattern shifted through each of the 16 chains of the stitched netlist, allowing for the
       inversion of ``SDFH``
     - two scan inputs swapped
   * - ``check-trunk``
     - Trunk report of the routed block at SS and at FF, one corner a session, with the extracted
       parasitics: each gate's clock arrival, and insertion and skew of every ``clk_core`` and
       ``clk_dfe`` register and SRAM clock pin against 350 ps and 80 ps
     - ten buffers ahead of the S2 tap, which must read as more than 150 ps of skew
   * - ``check-floorplan``
     - Utilization, keep-out, pin edges, macro orientation, chains and routing layers of the
       placed database
     - ``dac_valid`` moved east of the keep-out
   * - ``check-reset-skew``
     - Icarus run of release 1.2's RTL (``eco/reset_entry.mk``) in which the testbench delays the
       clear of the core side's ``rst_n`` copy by 0, 20 and 50 ps against the gate controller's
       reset. ``rst_n`` falls from 100 ps before to 20 ps after the edge on which a STATUS
       read's request arrives, in 10 ps steps, and 20 ps either side of the edge before it. Every
       read must end with ``apb_pslverr`` or with the RUN value read before, and the sweep must
       see both outcomes
     - the same run on release 1.1's RTL, which must fail with reads of ``32'h0000_3F00``

Known weaknesses
----------------

Four mutants of the sign-off draw survive. Each was tried with a directed case, and each, as far
as we can show, changes no port behaviour that the specification defines.

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Change
     - Why no port sees it
   * - 21
     - ``block_time[7]`` stuck at 1 in ``block_time <= LAST_CODE`` (slice 8)
     - The compare changes only for block times 79 to 127, and a word completes only at 78,
       142 and 206.
   * - 90
     - Region 2's copy of the lane clear loses its reset and stop term
     - It acts only during ``rst_n``, where it adds one state clear, and the next burst clears
       every slice before use.
   * - 103
     - Input-bank write hit without its time-valid term
     - The extra writes fall in WAKE, in bursts that never start a stream and just after reset,
       and every row read was written again earlier in the same burst.
   * - 104
     - Slice 13's idle term without the lane clear
     - Stop or reset has already cleared what it clears, and nothing loads a slice in between.

Other limits of the bench:

* The interface bounds, but does not give, the cycle in which an event reaches a counter and
  the one in which an access is performed, so the ``clear_race`` run finds them with reads. A
  read whose setup phase is sampled just before ``clk_core`` edge ``n`` shows an event made at
  edge ``x`` exactly when ``x - n`` is at most a boundary ``B``. The run finds ``B`` by
  bisection between -16 and 16 with one event per read, and prints -2 for GAP_COUNT and -1 for
  MISMATCH_COUNT. We take a clear set up at the same distance from its next edge to be
  performed in the cycle that such a read would be, since both take the one request path, so it
  meets an event at ``x - n = B + 1`` in its own cycle. Clears with a lone gap at ``B``,
  ``B + 1`` and ``B + 2`` must leave GAP_COUNT at 0, 1 and 1, and MISMATCH_COUNT and the map
  bit follow the same rule. The ports cannot show that premise. A design whose clears acted
  one cycle after its reads would fail the run, and one that dropped the event of the clear's
  own cycle but cleared one cycle early would pass it. Setup edges within 100 ps of a
  ``clk_core`` edge are skipped. BURST_COUNT is cleared only away from its events.
* Saturation is checked for GAP_COUNT only. MISMATCH_COUNT and BURST_COUNT would need far more
  than the 40 s that all runs share.
* The 16-cycle bound on event arrival is checked with a few cycles of margin.
* The ``rst_n`` sweeps of ``reset_core`` read STATUS only, so a clear inside those windows is
  checked by the single cases above and not swept. The fall sweep sees one RUN value
  (``32'h0000_3F06``), because its bursts never reach DAC output. The release sweep keeps
  ``tx_on`` low, so STATUS bit 2 after such a release is not checked. ``pclk`` and ``clk_core``
  are commensurate in the bench, so the offsets and phases tried lie on a line rather than
  filling the grid, although every ``clk_core`` phase and both ``clk_dfe`` parities are
  reached. A withheld ``clk_dfe`` pulse lies outside the port's clock specification. It is
  used only while the whole ``clk_dfe`` domain is in reset, to stand for a ``rst_n`` wire or a
  first synchronizer stage that is late by one ``clk_dfe`` edge.
* ``check-reset-skew`` delays only the clear of the core side's ``rst_n`` copy, which is the
  path of the fault that release 1.2 mends, and not its data input or the ``pclk`` side's copy.
  Its reads come before ``dac_valid`` rises, so the RUN value it compares is ``32'h0000_3F06``
  throughout. On release 1.1 the points at which the late clear lands exactly on the edge fail
  through the simulator's event order, while the points between fail through the fault itself.
* From release 1.2 on, the bench expects ``dac_valid`` low and the idle code from the third
  edge after ``rst_n`` falls instead of the second, and ``apb_pready`` and ``apb_pslverr`` low
  from the second ``pclk`` edge after ``presetn`` falls instead of the first, since every
  register enters reset one edge later. The DAC registers then take their reset on the second
  edge whenever region O's gate is open, so outside power-on the bench allows one edge more
  than the design needs. Release 1.1's bench, which does not, also passes on release 1.2's RTL.
* The WAKE order of the gates is not visible at the ports.
* ``scan_clk`` is never toggled by the bench, so scan shift is left to ``check-scan-flush``.
* On a netlist started from all-X, Icarus keeps some codes unknown after the burst's state
  clear, because it does not resolve ``c | ~c`` through the mapped clear logic. The netlist
  four-state run counts those codes (204 samples on the synthesized netlist) and fails only on
  control outputs.
