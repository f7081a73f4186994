Release 1.1: functional ECO on release 1.0 (runs 22 and 23)
==========================================================

Release 1.0's APB core side saw ``rst_n`` only through its own two-flop synchronizer of the
``clk_core`` copy, two edges behind the gate controller when ``rst_n`` falls, and it ignored the
``clk_dfe`` copy when ``rst_n`` rises. A STATUS read could therefore be performed on an edge on
which the controller was in reset and return ``32'h0000_3F00`` without ``apb_pslverr``. The
mend clears that synchronizer with the controller's own reset condition (either synchronized
copy of ``rst_n`` low), so the core side is in reset on every edge on which the controller is.
It is a patch (``eco/core_side_reset.patch``) that ``eco/core_side_reset.mk`` applies to a copy
of ``rtl/`` and ``tb/``, and an ECO on 1.0's finished layout. ``rtl/`` and ``tb/`` stay as
released.

Tests first
-----------

The patch adds two sweeps to the ``reset_core`` bench run: a ``rst_n`` fall placed 0.05 to
29.85 ns after the setup edge of a STATUS read in RUN, in 0.2 ns steps, and STATUS reads set up
0.05 to 7.95 ns after ``rst_n`` rises, 80 of them with the first ``clk_dfe`` pulse after the
rise withheld from the DUT. Run with the patched testbench on the 1.0 RTL (sign-off's ``bench``
with a design file that names ``rtl/`` and the patched ``tb/``), the run fails and the other
eleven pass:

.. code-block:: text

   FAIL  bench        17 of 18 items passed, 31 s
   release sweep: 20 reads, 6 with apb_pslverr, 14 normal
   release sweep, first clk_dfe pulse withheld: 80 reads, 24 with apb_pslverr, 56 normal
   fall sweep: 150 reads, 2 with apb_pslverr, 148 normal
   ERROR 8614.2 ns edge 9145: release sweep, first clk_dfe pulse withheld: STATUS set up 2.45 ns
     after rst_n rose 0.92 ns after edge 9098 (next edge a DFE edge): read 00003f00 without
     apb_pslverr, expected apb_pslverr or 00000000
   BENCH FAIL 25 errors

The 25 errors are 20 release-sweep reads (set up 2.45 to 4.35 ns after the rise) and 5
fall-sweep reads (falls 0.45 to 1.25 ns after the setup edge), each returning
``32'h0000_3F00``. With the patched RTL all twelve runs pass (``make function-1.1``), and the
same sweeps give 11 of 20, 64 of 80 and 7 of 150 reads with ``apb_pslverr``, none of them with
the in-reset value. Reverting, in a scratch copy, only the release side of the mend (clear from
the ``clk_core`` copy alone) gave the 20 release errors, and only the fall side (the clear one
edge late) the 5 fall errors. Mutants on the patched RTL: 29 of 30 and 17 of 20, the same four
survivors as release 1.0.

Run 22: release 1.0 rebuilt
---------------------------

This machine started with an empty build folder, so ``make flow-finish`` rebuilt release 1.0 at
the pinned thread counts (106 minutes). Its finish report reads +30.4 ps of setup and +1.0 ps of
hold, as run 20's did, and ``make views-build`` gave seven view files byte-equal to the
committed ones in ``views/``, so sign-off's ``rebuilt`` passed 5 of 5 on it. The finish script
gained a start-stage setting (``FINISH_START``) during the run, whose default is 1.0's stage.

Run 23: the ECO
---------------

The flow's own synthesis read the patched copy into the ECO's folder. Its netlist differs from
1.0's in three modules, and ``flow/eco_cones.py`` compared them register by register on
random-vector values of each register's next state:

.. code-block:: text

   module apb_regs$elmira_dsm.u_apb (u_apb): 2 registers with a new next state, 2 new gates,
     0 new registers, 2 register inputs from new cones
   module sequencer$elmira_dsm.u_sequencer (u_sequencer): netlist differs, no register's next
     state changed; left as released
   module slice$elmira_dsm.gen_slice[5].u_slice (gen_slice[5].u_slice): netlist differs, no
     register's next state changed; left as released

The sequencer and slice 5 carry no RTL change. ABC mapped them differently because the changed
module took other internal names first. Sign-off's ``equiv`` proved the ECO's netlist against
the patched synthesis (15,702 of 15,702 registers), which covers both.

``flow/eco_cones.tcl`` then put in an AND2 and an AND3 beside the core side's registers, renamed
the two changed registers as the patched synthesis names them, removed no released cell, took
26 fill and decap cells out beside the new gates and filled the gaps again, and took up the
wires of six nets. No register was added, so no chain changed.

The stage ran three times. The first took fill out within 4 um of each new gate, 141 cells,
and was stopped before routing; the window is now 1 um beside a gate and 0.3 um above and
below it. The second routed with the clock nets' non-default rule on, as the released database
carries it. The router read 97 markers on its first pass, 88 after the second, every one an M2
spacing between a released clock wire and a rail or a neighbour at the rule's double spacing,
spread over the die, and cleared them by routing 118 nets again, 68 of them clock nets. The
finish report then read a scan hold path at FF at -0.4 ps (``gen_slice[19].u_slice/word_b[49]``
SI, +1.0 ps in 1.0), and that layout was dropped. The third, run 23, routed with the rule off:
detailed routing went from 9 markers to 0 in two iterations, and only the six touched nets, the
two new gates' outputs among them, have other wires than in 1.0 (the two DEF files compared net
by net; sign-off's ``frozen`` counts 72 nets rerouted, the 66 below among them). The 66
clock nets that carry the rule kept their paths but came back at the default width. The rule is
put back on them afterwards (``flow/eco_rules.tcl``), and the trunk report moved by at most
0.2 ps.

The stitching of a new register was tried once by hand on run 22's clock-tree database, with a
made-up register in the core side: it went into chain 0 after ``u_apb/u_core.core_running``,
and the chain report counted 149 flops for 148. This release needs no new register, so no
layout has been built with that path.

Sign-off and own checks
-----------------------

``signoff run signoff/elmira_dsm_1_1.toml -j 6 --record`` on run 23 gave SIGNOFF PASS with 30
checks passing and wrote ``runs/signoff.csv``. The release run is the same command with the
release bars, in the project folder at 686c657, on the same layout and views:

.. code-block:: text

   $ signoff run signoff/elmira_dsm_1_1.toml -j 6 --release
   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  frozen       8 of 8 items passed, 300 s
   PASS  slack        42 of 42 items passed, 365 s
   PASS  drc          3 of 3 items passed, 1551 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS elmira_dsm-1_1: 31 passed; not applicable: antenna, levels, faults

 ``frozen`` passed on 1.0's finished database with
the core side's registers and the two renamed ones excepted: 4 cells added (the two gates and
the two renamed registers), 2 removed (the old names), 0 resized and 0 moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 20)
     - Release 1.1 (run 23)
   * - setup slack, ``func`` SS (ps)
     - +30.4
     - +30.5
   * - hold slack, FF, both modes (ps)
     - +1.0
     - +1.0
   * - clock slew at TT (ps)
     - 47.5
     - 47.5
   * - data slew at SS (ns)
     - 0.286
     - 0.286
   * - IR drop VDD / VSS (%)
     - 2.86 / 2.17
     - 2.86 / 2.17
   * - power (mW)
     - 136.8
     - 136.8
   * - cell area (um2)
     - 15,773.3
     - 15,773.5
   * - wire length (um)
     - 702,638
     - 702,682
   * - ``clk_core`` insertion / skew, SS and FF (ps)
     - 328.8 / 46.2, 234.6 / 39.2
     - 328.9 / 46.2, 234.7 / 39.2
   * - ``clk_dfe`` insertion / skew, SS and FF (ps)
     - 304.0 / 7.7, 209.4 / 8.5
     - 304.1 / 7.7, 209.6 / 8.5

The project's own checks on run 23's finished layout (``make eco-checks``): the trunk check
passes at SS and FF, SLVT is 1.04% (1,257 cells), gated power 1.70% of full load (1.36 of
80.0 mW, 0.60 mW of it in 646 clock cells outside the regional trees), the scan flush shifts
through 16 chains of 15,689 flops (longest 1,613) with no mismatch in 1,536 checked bits, and
the four-state runs pass on the patched RTL and on the finished netlist. ``make
eco-checks-bad`` saw each failing case fail (trunk skew 207.8 ps, SLVT 40.55%, gated power 100%,
a chain that does not shift, two four-state runs with an unknown control output).

Not done: ``make signoff-1.1`` in a fresh clone with an empty build folder. This session's build
folder began empty, and run 22 and run 23 built every stage from it, but the ECO's scripts were
mended between runs, so that whole chain has not run as one ``make`` call. After the release
run, with only the description in ``flow/eco_cones.py`` changed, ``make eco-layout`` ran the
edit list again, which came out byte-equal, and found every other stage's inputs unchanged.
