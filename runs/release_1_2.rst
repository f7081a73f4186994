Release 1.2: functional ECO on release 1.1 (runs 24 to 27)
==========================================================

In release 1.1 the second flop of each reset synchronizer had an asynchronous set, so each
synchronized reset fell as soon as the pin did, and every register took it as a synchronous
reset on the first edge after the fall reached it. The gate controller and the APB core side's
``rst_n`` copy could therefore take the fall on different edges. With the controller on one
side of the edge on which a STATUS read's request arrived and the core side on the other, the
core side performed the read on the next edge and returned the controller's in-reset value
``32'h0000_3F00`` without ``apb_pslverr``. The constraints bound each path from ``rst_n`` on its
own (``set_max_delay 900``), so nothing bounds the difference.

The mend ties that set high in all three synchronizers (``eco/reset_entry.patch``). Each
synchronized reset now falls on the first edge of its clock after the pin falls and rises on the
same edge as before, so every register of a domain enters reset on the same edge, the second
after the pin falls, and leaves it as in release 1.1. ``eco/reset_entry.mk`` applies the patch
to a copy of ``rtl/`` and ``tb/`` after release 1.1's, and the ECO runs on 1.1's finished
layout. ``rtl/`` and ``tb/`` stay as released.

Tests first
-----------

The patch adds an Icarus testbench (``check-reset-skew``) that forces the clear of the core
side's ``rst_n`` copy to a copy of itself delayed by 0, 20 and 50 ps, leaving the controller's
reset as it is, and sweeps the fall of ``rst_n`` from 100 ps before to 20 ps after the edge on
which a STATUS read's request arrives, in 10 ps steps, plus three points around the edge before.
Run on release 1.1's RTL it fails:

.. code-block:: text

   RESET_SKEW SUMMARY unforced: reads 16, refused 13, normal 3, failures 0
   RESET_SKEW SUMMARY skew 0 ps: reads 16, refused 13, normal 3, failures 0
   RESET_SKEW FAIL skew 20 ps offset 20 ps: prdata 00003f00 pslverr 0, expected 00003f06 (in-reset STATUS)
   RESET_SKEW FAIL skew 20 ps offset 10 ps: prdata 00003f00 pslverr 0, expected 00003f06 (in-reset STATUS)
   RESET_SKEW SUMMARY skew 20 ps: reads 16, refused 11, normal 3, failures 2
   RESET_SKEW SUMMARY skew 50 ps: reads 16, refused 8, normal 3, failures 5

The failing points are the falls between 10 ps and the skew before the edge. On release 1.2's
RTL every sweep reads ``reads 16, refused 1, normal 15, failures 0`` and the run passes. The
one refused read comes from the three points around the edge before (the log does not list
outcomes by point), since every register now enters reset one edge later. The bench expects the DAC outputs idle from the third edge after
``rst_n`` falls and ``apb_pready`` low from the second ``pclk`` edge after ``presetn`` falls,
one edge later than before. With those two changes all twelve runs pass on release 1.2's RTL,
coverage passes, and mutants catch 29 of 30 and 17 of 20, the same four survivors as before
(``make function-1.2``). Release 1.1's bench also passed unchanged on release 1.2's RTL, so the
two edits loosen it by one edge where the specification does.

Run 24: the ECO
---------------

Two designs came before the one released, and each was stopped on what it showed:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Design
     - Layout
     - Stopped on
   * - Clocked copies of the synchronized resets (a third flop beside each second flop, fed
       from the first), read by the controller and the core side only, as new cones
     - 64 new cells, 48 removed, 3,186 fill and decap cells taken out and filled again
       (legalization needed a 6 um room), 132 nets routed again
     - detailed routing stuck at 63 markers after ten iterations, and the marker round took up
       4,615 nets (7,118 markers). Stopped
   * - The same copies, with the controller's cells rewired onto them (``--rewire``)
     - 2 new flops, 10 pins moved, 10 nets routed again, 0 markers
     - sign-off's crossings check: the first flop of each synchronizer fed two flops, so the
       copy and the output could resolve a metastable release differently
   * - Second flops without the set (released)
     - 0 cells added or removed, 3 pins moved, 5 nets routed again, 0 markers
     - passes

The edit list of the released design:

.. code-block:: text

   module elmira_dsm (top): 3 registers with a new next state, 0 new gates, 0 new registers, 3 pins joined to other nets
   eco_register_input {u_rst_sync_apb.u_second_stage} SETN {{const} {1}}
   eco_register_input {u_rst_sync_core.u_second_stage} SETN {{const} {1}}
   eco_register_input {u_rst_sync_dfe.u_second_stage} SETN {{const} {1}}

Each set pin takes the nearest tie-high cell of the layout.
Five nets were routed again (the two reset pins' nets and the three tie nets), with 9 markers
after the first iteration and 0 after the second. The ECO's own finish report reads +30.5 ps of
setup and +1.0 ps of hold, as release 1.1's did, and the trunk reports differ from 1.1's in two
figures by 0.1 ps (the earliest arrival of region C at SS and the skew of the unregioned
``clk_core`` sinks at FF).

Sign-off in the project folder at 700b8f5 (``signoff run signoff/elmira_dsm_1_2.toml -j 6
--record``, 29 minutes beside another flow run):

.. code-block:: text

   PASS  frozen       8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  crossings    9 of 9 items passed
   PASS  slack        42 of 42 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   SIGNOFF PASS elmira_dsm-1_2: 30 passed; not applicable: antenna, levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run 23)
     - Release 1.2 (run 24)
   * - Setup, ``func`` SS
     - +30.5 ps
     - +30.5 ps
   * - Hold, FF, both modes
     - +1.04 ps
     - +1.04 ps
   * - Clock slew at TT
     - 47.5 ps
     - 47.5 ps
   * - IR drop, VDD and VSS
     - 2.86% and 2.17%
     - 2.86% and 2.17%
   * - Power (workload, TT)
     - 136.8 mW
     - 136.8 mW
   * - ``frozen``: added, removed, moved, nets with other wires
     - 4, 2, 0, 72 (on 1.0)
     - 0, 0, 0, 5 (on 1.1)
   * - ``equiv`` registers
     - 15,702 of 15,702
     - 15,702 of 15,702

The crossings check first failed on the second try's layout, and then on this one, because the
reset pins' entries in the common configuration file named the second flops, which the pins no
longer reach. Those two entries moved into each release's configuration, and crossings passed
9 of 9 on releases 1.0, 1.1 and 1.2.

The own checks on the same layout (``make entry-checks``): trunk within 350 and 80 ps at SS and
FF, SLVT 1.04% (1,257 cells), gated power 1.70% (1.36 of 80.0 mW), scan flush on 16 chains,
four-state on the RTL and the reset skew run passed. The four-state run of the netlist failed
with one unknown ``dac_valid`` sample at 5.65 ns, the negative edge after the second
``clk_core`` edge after ``rst_n`` falls. From the all-X start the regional gates open only when
the controller takes its reset on the second edge, so the DAC registers take theirs on the
third. That is the behaviour the specification now gives, and the run judged the outputs one
edge early. It now takes that edge as a setting (``+dac_reset_edges``, 3 for release 1.2), and
with it the netlist run passed with no unknown control sample (108 unknown data samples, which
the netlist run counts and allows). The failing cases failed as they must (``make
entry-checks-bad``), the reset skew run's on release 1.1's RTL among them.

Run 25: release run
-------------------

Run 25 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 700b8f5 with an empty
build folder, started at 11:56 beside run 24's sign-off. It built release 1.0, then release
1.1's ECO and release 1.2's, and ran 1.2's sign-off at 15:01:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   SIGNOFF PASS elmira_dsm-1_2: 29 passed; not applicable: lock, antenna, levels, faults, record

Its finished databases of releases 1.0, 1.1 and 1.2 are byte-equal to the project folder's,
its views to ``views/release_1_2``, and the 19 figures it recorded to run 24's rows. Its GDS
differs from run 24's only in the date fields of the library and cell headers (127 records).
The lock check reported N/A, since the clone lay where the locked copies are not found, so
the lock was not compared.

Its own checks passed except the four-state run of the netlist, which at that commit still
judged the DAC outputs from the second edge and failed on the same sample as run 24 before the
fix (``UNKNOWN at 5.652 ns: dac_valid x``). Every failing case failed as it must. ``make`` ended
with status 2 after 229 minutes. So run 25 is not a passing ``make signoff``, and
release 1.2 was not signed off on it. It needed a clean run at 33629c8 or later, in a clone
where the lock is compared: that is run 26.

Run 26: release run
-------------------

Run 26 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of 4eee27e with an empty
build folder, placed where the sign-off command finds the locked copies. It started at 17:33
and ended at 21:08 (215 minutes) with status 0. It built release 1.0, then release 1.1's ECO
and release 1.2's, ran 1.2's sign-off, and then the own checks and their failing cases on the
ECO's layout:

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed, 1 s
   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       8 of 8 items passed, 236 s
   PASS  slack        42 of 42 items passed, 438 s
   PASS  drc          3 of 3 items passed, 1640 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS elmira_dsm-1_2: 30 passed; not applicable: antenna, levels, faults, record
   PASS trunk: insertion and skew within the targets at SS and FF
   PASS slvt_share: 1.04% SLVT, limit 28.00%
   PASS gated_power: 1.70% of full load, limit 15%
   PASS scan_flush
   PASS four_state
   PASS four_state
   PASS reset_skew

The lock check compared the 24 locked files (``0 of 24 locked files are missing or changed``).
The two four-state lines are the RTL and the netlist; the netlist run read no unknown control
sample and 108 unknown data samples. The 19 figures that the run recorded left
``runs/signoff.csv`` byte-equal to run 24's rows, and the committed views of release 1.2 and its
trunk reports equal the ones the run built. Setup +30.5 ps, hold +1.04 ps at FF in both modes,
clock slew 47.5 ps, IR drop 2.86% and 2.17%, power 136.8 mW and the ``frozen`` counts (0 cells
added, removed or moved, 5 nets with other wires) are run 24's. Every failing case failed:

.. code-block:: text

   MISS clk_core skew 207.8 ps at SS (limit 80)
   FAIL slvt_share: 40.55% SLVT is above 28.00%
   FAIL gated_power: gated power is 100.00% of full load, above 15%
   FAIL scan_flush: a chain does not shift its pattern through
   FAIL four_state: a control output is unknown after reset, or the run is incomplete
   FAIL four_state: a control output is unknown after reset, or the run is incomplete
   RESET_SKEW SUMMARY skew 20 ps: reads 16, refused 11, normal 3, failures 2
   RESET_SKEW SUMMARY skew 50 ps: reads 16, refused 8, normal 3, failures 5
   FAIL reset_skew: a read ended wrongly, or the run is incomplete

Run 26 is the release run of 1.2: release 1.2 is signed off at 4eee27e.

Run 27: the release bars
------------------------

Run 27 is ``make signoff SIGNOFF_FLAGS=--release`` in the same clone and build folder as run 26,
from 21:09 to 22:22 (73 minutes, status 0). Make found every stage up to date and rebuilt
nothing; sign-off ran with the release bars, under which nothing may be open and the recorded
figures are compared, and the own checks ran again:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS elmira_dsm-1_2: 31 passed; not applicable: antenna, levels, faults

The own checks passed and their failing cases failed with the same lines as in run 26.
