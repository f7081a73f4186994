Release run at commit 6665515 (run 19)
======================================

Release 1.0 was to be the commit on which run 18 closed. The release run is ``make signoff``
in a fresh clone of commit 6665515 with an empty build folder: every stage from synthesis on,
the views, the whole sign-off (comparing its figures with ``runs/signoff.csv``), and the
project's own checks. Threads as pinned in ``flow/flow.mk``.

Synthesis gave another netlist than run 18's (260 lines differ; ``runs/tenth_pass.rst`` traces
the cause), so run 19 is a second layout of the same RTL and flow. Its stages ran as run 18's
did: detailed routing ended with 0 markers after eight iterations, the ECO split three other
leaves (64.1, 62.2 and 50.1 ps at TT), added 73 slew buffers and 554 hold buffers in ``func``
and 230 in ``shift``, and its routing went 32,737, 4,145, 2,770, 125, 4 and 0 markers. The slew
swap changed two drivers and left no pin over the limit. Trunk report: ``clk_core`` 343.8 /
54.7 ps at SS and 245.7 / 49.5 ps at FF, ``clk_dfe`` 322.3 / 8.4 ps at SS and 222.0 / 9.7 ps at
FF.

.. code-block:: text

   FAIL  rebuilt      2 of 5 items passed
         fail views/elmira_dsm_SS.lib: 1963 entries differ from build/flow/views/elmira_dsm_SS.lib:
              elmira_dsm/apb_penable/capacitance (0.7203 against 0.8025), ...
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF FAIL elmira_dsm (not signed off): 28 passed; failed: rebuilt;
   not applicable: lock, frozen, antenna, levels, faults

``lock`` is not applicable in a clone outside the project folder. The LEF and the pin order
equal the committed ones; the three Liberty views do not, since they come from another
layout. Every other check passed, and the figures lie within 2% of run 18's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 19 (release run)
   * - Setup slack, ``func`` SS (ps)
     - +30.1
     - +25.4
   * - Hold slack, FF, both modes (ps)
     - +0.3
     - +1.9
   * - Clock slew at TT (ps)
     - 48.7
     - 49.7
   * - Data slew at SS (ns)
     - 0.295
     - 0.293
   * - IR drop VDD / VSS (%)
     - 2.61 / 2.16
     - 2.61 / 2.20
   * - Power (mW)
     - 137.0
     - 137.4
   * - Cell area (um2)
     - 15,775.5
     - 15,818.8
   * - ``clk_core`` insertion / skew at SS (ps)
     - 341.3 / 55.7
     - 343.8 / 54.7

The project's own checks in the same run passed on run 19's finished layout: ``make
check-trunk`` at SS and FF, the SLVT share (1.07%, 1,292 cells), gated power (1.75% of full
load, 0.64 mW in 685 clock cells outside the regional trees), the scan flush (no mismatch) and
the four-state runs on the RTL and on the netlist. Each failing case failed as it must: the
trunk (``clk_core`` skew 201.9 ps), the SLVT share (40.42%), gated power (100%), the scan flush
(chain 3, bit 3) and both four-state cases. ``make signoff`` took 182 minutes and exited with
an error, from sign-off's verdict.

So the flow closed a second layout of the design, but release 1.0 was not made: the committed
views cannot be rebuilt from their commit. The sorted synthesis (commit e1c130d) is the fix;
the views must be rebuilt and committed from a build with it, and the release run repeated
on that commit.
