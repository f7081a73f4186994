Tenth pass (run 18): slow leaves split, shift budgets from the sign-off reference, slew by Vt swap
=================================================================================================

Run 18 builds the block at RTL 2a82cef from run 17's routed database (``5_route``): synthesis,
floorplan, power grid, scan, placement, the tree stage and both routing stages have the inputs
of run 17 (``make`` found their hashes unchanged), so the run starts at the ECO. Threads are
as pinned in ``flow/flow.mk`` (8, and 12 for the routing stages).

What changed after run 17
-------------------------

Run 17 (``runs/ninth_pass.rst``) left sign-off open on three items; each change answers one at
its cause.

* ``shift`` hold on the ``scan_in`` port paths (commit b46a21b). The ECO sessions read the
  extraction before the constraints, as sign-off does, so each port's budget counts from the
  same reference register.
* Clock slew at TT (commit 242cda0, ``flow/eco.tcl``). Leaf nets are routed on the signal
  layers, and a leaf whose routed wire is slow can only be seen after routing. The ECO's
  ``func`` session now reads every leaf's clock slew at TT on the first route's extraction
  (``slew_scenes_string`` for the TT scene) and splits each leaf over 50 ps: a second buffer
  of the same cell on the same input net takes the registers on one side of the leaf's longer
  extent (FLW-0092). The 10 ps below sign-off's 60 ps are for the new routes of the halves.
* Data slew (commits 02f4c69 and 406a70f, ``flow/eco_vt.tcl``). A new stage, ``5_4_eco_vt``,
  reads the extraction of the ECO's routed block and swaps the drivers of data pins within 8%
  of the slew limit to their SLVT twin, on the same footprint and pins, so that no net is
  routed again. The finish stage now reads it.
* The finish stage reads the constraints after the extraction (commit b8ebfe7), so that its
  timing report takes the same port reference registers as sign-off.

The ECO
-------

On ``5_route``'s extraction, the ``func`` session split three leaves:

.. code-block:: text

   [INFO FLW-0092] leaf clock_tree_s0_1_2_clock: 53.9 ps of clock slew at TT on 40 registers; 20 move to clock_tree_s0_1_2_split
   [INFO FLW-0092] leaf clock_tree_s1_5_0_clock: 56.8 ps of clock slew at TT on 39 registers; 20 move to clock_tree_s1_5_0_split
   [INFO FLW-0092] leaf clock_tree_s1_8_0_clock: 69.9 ps of clock slew at TT on 37 registers; 19 move to clock_tree_s1_8_0_split
   [INFO FLW-0093] 3 leaf clock nets over 50 ps at TT split

It then inserted 69 buffers on 55 nets and resized 15 cells for slew, and 1,032 hold buffers
at 1,105 endpoints (2,784 changed nets). The ``shift`` session, now with the extraction read
first, read hold -11.7 ps before its repair (run 17's session, with the constraints first, had
seen the ``scan_in`` paths as met) and added 161 hold buffers at 142 endpoints. The SLVT swap
found no cell to swap (setup +27.2 ps). The ECO routing of the whole block, with the clock
nets' wires kept and the split leaves' nets routed new, went 33,315, 4,310, 2,761, 104, 4 and
0 markers in 23 minutes (peak 19.0 GB).

A session on the routed block with its extraction at TT read the split leaves' halves at 13.0
to 20.6 ps of clock slew; the slowest leaf is now ``clock_tree_s0_12_1`` at 48.7 ps (33
registers). The same extraction at SS had three data pins over 0.32 ns, all on the net of
run 17's miss (``u_collect/_2231_/A`` 0.340 ns): that net read 0.257 ns on the first route, and
the routing of the whole block lengthened it again.

The second ECO round, routing only the changed nets
---------------------------------------------------

The second round (``make flow-eco-final``), on the routed block's extraction with a 4 ps hold
margin, no SRAM margin and an 8% slew margin, resized one driver for slew, added 23 hold
buffers in ``func`` and one in ``shift`` (53 changed nets), and routed only those nets, with
every other wire kept (``ECO_ROUTE_SCOPE=changed``). Detailed routing hit one pin without
access point (``gen_slice[4].u_slice/gen_compare[3].own[8]`` SI; its net was taken up and the
routing started again), then went 293, 211 and 102 markers and stood at 102 for the remaining
iterations: 68 of them name a clock net, several of those against the supply rails on M2
(``dfe_clock`` and ``apb_clock`` against VDD at y = 2.93 um). A round that routed the 8,447
nets in and near the markers again went 10,660 markers down to 102 once more. The run was
stopped there; the cause of the 102 was not traced. The round stays as its own target, and
finish does not read it.

The slew swap and the finished layout
-------------------------------------

The new ``5_4_eco_vt`` stage on the routed block's extraction:

.. code-block:: text

   [INFO FLW-0082] 3 pins over the slew limit
   [INFO FLW-0084] u_collect/gen_region\[2\].held_a_data\[52\]$_DFF_P_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL for slew
   [INFO FLW-0084] u_read_lanes/region_data\[51\]$_DFF_P_: SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL for slew
   [INFO FLW-0085] 6 pins within 8% of the slew limit; 2 drivers swapped to SLVT
   [INFO FLW-0086] 1 pins within 8% of the slew limit after the swap
   [INFO FLW-0087] 0 pins over the slew limit after the swap
   worst slack max 30.1
   worst slack min 0.3

Its first try stopped at FLW-0083: the timer names pins without the escapes that the database
keeps in flattened names (fixed in 406a70f). The finish stage's report read setup +30.1 ps and
hold +0.3 ps in ``func``; a session on ``5_4_eco_vt`` in ``shift`` with the extraction read
first read hold +0.32 ps (``u_read_lanes/region_data[307]`` D, the same endpoint as ``func``'s
worst). The views' trunk reports (``views/trunk_SS.rpt``, ``views/trunk_FF.rpt``, made by
``make views`` at 406a70f and committed at 000fbdc):

.. code-block:: text

   clk_core  all    SS       15318      285.6      341.3       55.7
   clk_dfe   all    SS         324      299.7      308.8        9.1
   clk_core  all    FF       15318      196.1      245.9       49.8
   clk_dfe   all    FF         324      202.7      212.7       10.0
   insertion and skew within 350 ps and 80 ps

Sign-off of run 18
------------------

The whole sign-off, ``signoff run signoff/elmira_dsm.toml -j 6 --record`` in the project folder
on commit 36ae2ec (views of run 18, no pending row), wrote ``runs/signoff.csv`` and gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS elmira_dsm: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup +30.1 ps (``func``, SS). Hold +0.3 ps at FF in both modes
(``u_read_lanes/lane_data[67]`` to ``u_read_lanes/region_data[307]`` D), +10.4 ps at TT and
+18.9 ps at SS in ``func``; the ``scan_in`` paths' worst is +10.9 ps at SS (``scan_in[15]``).
Clock slew at TT 48.7 ps at most (0 of 15,700 pins over 60 ps). Data slew at SS 0.295 ns at
most (``u_collect/_2231_/A``, the pin of run 17's miss). IR drop 2.61% on VDD and 2.16% on VSS;
power 137.0 mW; wire 703,239 um; cell area 15,775.5 um2; ``clk_core``'s port registers 23.6 ps
from the mean at SS (bound 47.1 ps).

The hold margin at FF is 0.3 ps: the ECO repairs to 6 ps on the first route's extraction, and
the routing of the whole block takes most of it back. The project's own checks on the finished
layout (``make -k`` with the final checks' targets): ``make check-trunk`` passed at SS and FF,
the SLVT share is 1.06% (1,274 of 120,659 cells), gated power 1.74% of full load (1.39 of
80.0 mW, of which 0.63 mW in 675 clock cells outside the regional trees), the scan flush
(16 chains, 15,689 flops, longest chain 1,613, 1,536 bits, no mismatch) and both four-state runs
passed. Their failing cases were not run on this layout; the release run runs them.

Repeatability of synthesis
--------------------------

The release build, ``make signoff`` in a fresh clone of commit 6665515, synthesized a netlist
that differs from run 18's (the same commit's RTL and flow) in 260 lines, so every stage after
it built another layout. Two further runs in one checkout differed from each other in 318
lines. Checkpoints written after each step showed the design equal up to ABC and different
after ``splitnets``, which creates the split wires in the order of the old wires' addresses
(a map keyed by pointer); ``opt_clean`` then keeps other names on the aliases that ``insbuf``
buffers (``u_loop.select[13]`` into ``select[1]`` in one run, ``select[10]`` into
``select[6]`` in the other). Running Yosys with address randomization off did not help across
two checkouts. With ``sort`` after ``splitnets`` (commit e1c130d) four runs, in two checkouts
and with different environments, gave the same netlist. ``make check-synth-repeat`` now
synthesizes a second time in a folder of its own and compares the netlists byte for byte; it
passed on the sorted synthesis, failed on the two unsorted runs (318 lines), and its bad case
(one buffer input renamed) fails as it must. No layout has been built with the sorted
synthesis yet.

With the sort, two fresh clones of commit 980cab3 built synthesis, floorplan, power grid, scan
and placement to byte-equal results (``3_place.odb`` equal, every stage's input hash equal);
the stages after placement were not repeated this way.
