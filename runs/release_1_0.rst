Release 1.0 at commit 401957e (runs 20 and 21)
===============================================

Run 19 showed that synthesis did not repeat, so no commit could rebuild its own views. With the
sort after ``splitnets`` (e1c130d), run 20 was built with ``make views`` at 3ce93ee in a build
folder that held only a clean clone's synthesis and placement of the same inputs, so ``make``
began at the clock tree. Its views were committed at 401957e, where
``signoff/pending`` became empty again, and the whole sign-off on run 20 (``signoff run
signoff/elmira_dsm.toml -j 6 --record``) gave SIGNOFF PASS with 29 checks passing. That run
wrote ``runs/signoff.csv``.

The release run (run 21) is ``make signoff`` in a fresh clone of 401957e with an empty build
folder, at the pinned thread counts. Its first call asked sign-off for ``--release --record``
together, which sign-off refuses before any check ("CI and releases compare figures with the
record; write it in a run of your own"). Every stage, the views and the project's own checks
had run by then, taking 160 minutes. ``make signoff SIGNOFF_FLAGS=--release`` was then run in the
same clone and build folder. It found every stage's inputs unchanged, so it ran sign-off with
the release bars and the own checks again.

Every database of run 21 from the clock tree on is byte-equal to run 20's (compared with
``cmp`` for every file in the results folder). Synthesis, floorplan, grid and scan are equal too.
The placed database is not: two cells in ``gen_slice[12]`` (``_7372_`` and
``current_word[75]``) have their orientations swapped, FS against S, in the DEF of each. The
clock tree stage's detailed placement gives both the same orientation again, so
``4_1_cts.odb`` and everything after it are equal. The cause, a tie in the detailed placer's
mirroring that breaks differently between runs, is a guess that has not been traced. The SPEF
files differ only in their date line, and the stream-out's layer file only in the depth of its
relative LEF paths, since the clone lies one folder deeper. The
two GDS files differ only in the dates of their library and structure records: with those
zeroed, their SHA-256 digests are equal. The views that run 21 built equal the committed ones,
so ``rebuilt`` passed 5 of 5 items in the clone. Its report.json marks the run as a release
and holds the same figures as run 20's, item for item in ``slack``, ``clocks``, ``electrical``
and ``ir``, apart from the RTL simulation's run time. ``record`` compared them with the
``runs/signoff.csv`` of 401957e, which was run 18's, and passed 21 of 21.

.. code-block:: text

   $ make signoff SIGNOFF_FLAGS=--release        (fresh clone of 401957e, second call)
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  slack        42 of 42 items passed, 615 s
   PASS  ir           2 of 2 items passed, 799 s
   PASS  clocks       16 of 16 items passed, 1126 s
   PASS  routing      5 of 5 items passed, 1283 s
   PASS  drc          3 of 3 items passed, 1371 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS elmira_dsm: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The second call then ran the project's own checks and their failing cases again, with the same
results as the first, and ``make`` exited with 0 (59 minutes for the call). The own checks on run
21's finished layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-trunk``
     - PASS at SS and FF
   * - ``make check-slvt-share``
     - PASS, 1.04% SLVT (1,257 cells)
   * - ``make check-gated-power``
     - PASS, 1.70% of full load (1.36 of 80.0 mW), 0.60 mW in clock cells outside the trees
   * - ``make check-scan-flush``
     - PASS, 16 chains, longest 1,613, 0 mismatches
   * - ``make check-four-state`` and ``check-four-state-netlist``
     - PASS on the RTL and on the finished netlist
   * - the six failing cases
     - each failed as it must (trunk skew 207.9 ps, SLVT 40.55%, gated power 100%, a chain that
       does not shift, two four-state runs with an unknown control output)

Run 20 against run 18 and run 19, from sign-off and, for the clock rows, the trunk reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 19
     - Runs 20 and 21
   * - setup slack, ``func`` SS (ps)
     - +30.1
     - +25.4
     - +30.4
   * - hold slack, FF (ps)
     - +0.3
     - +1.9
     - +1.0
   * - clock slew at TT (ps)
     - 48.7
     - 49.7
     - 47.5
   * - data slew at SS (ns)
     - 0.295
     - 0.293
     - 0.286
   * - IR drop VDD / VSS (%)
     - 2.61 / 2.16
     - 2.61 / 2.20
     - 2.86 / 2.17
   * - power (mW)
     - 137.0
     - 137.4
     - 136.8
   * - cell area (um2)
     - 15,775.5
     - 15,818.8
     - 15,773.3
   * - ``clk_core`` insertion / skew, SS (ps)
     - 341.3 / 55.7
     - 343.8 / 54.7
     - 328.8 / 46.2
   * - ``clk_core`` insertion / skew, FF (ps)
     - 245.9 / 49.8
     - 245.7 / 49.5
     - 234.6 / 39.2
   * - ``clk_dfe`` insertion / skew, SS (ps)
     - 308.8 / 9.1
     - 322.3 / 8.4
     - 304.0 / 7.7
   * - ``clk_dfe`` insertion / skew, FF (ps)
     - 212.7 / 10.0
     - 222.0 / 9.7
     - 209.4 / 8.5

The ECO of run 20 split four leaf clock nets (50.1 to 62.9 ps at TT), added 81 slew buffers,
1,343 hold buffers in ``func`` and 290 in ``shift``, and its routing went 32,876, 4,248, 2,842,
133, 3, 1, 1 and 0 markers. The slew swap changed one driver. ``make check-views`` on run 20
found the Liberty views within 0.488 ps (SS), 0.491 ps (TT) and 0.488 ps (FF) of the block's own
timing, and both of its failing cases failed.

Not checked: ``lock`` has nothing to compare in a clone outside the project folder and reads
N/A there. It passed in the project folder at 401957e. The hold margin stays thin (+1.0 ps at
FF, ``gen_slice[0].u_slice/word_a[61]`` to ``gen_slice[19].u_slice/word_b[49]`` SI, in both
modes).
