Third full pass (run 8)
=======================

Run 8 rebuilds the block from synthesis with the fixes that run 7 called for: synthesis that
keeps every register (``-keepdc``), a power grid with via stacks up to the SRAM edges and a
denser M8-M9 mesh, a buffer at every scan port, a leaf buffer of its own for a register far
from its leaf, and repair of the gates' test-enable slew at global route. The RTL is still
2a82cef; synthesis to the clock tree ran at flow commit 9d333be, global routing at 68128e0 and
detailed routing with ``flow/route.tcl`` unchanged since cdcab41. Stages other than detailed
routing ran at eight threads, detailed routing and the ECO at twelve.

Synthesis
---------

Synthesis now runs the steps of Yosys's ``synth`` one by one with ``-keepdc``, so no flop is
merged with an equal one, tied to a constant or cut as a sign extension. The netlist has
112,183 cells (110,034 before, +2.0%) and 15,702 flops. Sign-off's ``rtl`` check on run 8's
placed netlist (``--only rtl -D stage=3_place``, 18 minutes) now matches every register but one:

.. code-block:: text

   OPEN  rtl          5 of 6 items passed, 1087 s
         fail registers: 1 of 15719 registers' next states differ from the RTL: gate_was_open

Before, 454 registers and four outputs were unmatched. The one left is ``gate_was_open``: its
bits for regions D and O are read by nobody, so the check's own reading of the RTL removes
their flops, while synthesis keeps them because the gate controller keeps its hierarchy.
Outputs (67 of 67), clocks, resets and macro inputs are proved, and 36 ``term_y`` bits rest on
the random runs.

The gate controller now dissolves into the top, as the clock and reset wrappers do, which
removes the two flops (15,700 flops, 112,108 cells). That synthesis was built apart, to the
floorplan only, and the check on its floorplan netlist (``--only rtl``, 10 minutes) proves
every register:

.. code-block:: text

   registers pass 15722 of 15722 registers' next states proved equal to the RTL

It is not in run 8's layout, which was built before it. Flattened, the controller's registers
lost the ``u_control/`` prefix by which the floorplan had chosen region C, and CI's floorplan
check then found a scan chain of 19 flops with no region; the floorplan now puts every
register on an ungated clock in region C, the same set as before (998 cells on the new
synthesis).

Power grid
----------

Run 7's drop (4.82% on VDD, 3.26% on VSS) was taken apart on its routed database by running
the drop analysis that sign-off had written for it again, with some layer resistances changed:

.. list-table::
   :header-rows: 1

   * - Case
     - VDD drop
   * - Run 7 as routed
     - 4.82%
   * - M8 and M9 2.5 times as conductive
     - 3.72%
   * - M8 and M9 ideal
     - 2.85%
   * - M8, M9 and M7 ideal
     - 2.47%
   * - M8, M9, M1 and M2 ideal
     - 0.80%

With the top layers ideal, the rails still held most of the drop, in a band under the input
banks. There the VDD rail of the row just below each bank had no via stack to the M5 straps
(19 crossings), and beside output bank b the VSS straps had none to 78 rails: the SRAM grid's
halo of 0.27 and 0.54 um had taken them out, so those cells were fed along 18 nm rails from
the channels. The SRAM grid now has no halo, and a scan of the new grid finds a stack at
every crossing of a rail with a strap of its net. The M8-M9 straps, 1.6 um wide at 21.6 um
pitch and 0.4 um apart, also broke the 1 um spacing that these layers ask for between long
edges; they are now 1.8 um wide at 10.8 um pitch and 1.2 um apart, and the VSS bumps move by
1 um to stay on strap centres. An estimate on run 8's placement, spreading run 7's power map
over the placed cells, reads 16.9 mV on VDD and 12.9 mV on VSS against 30.3 mV for run 7's
grid by the same estimate.

Clock tree
----------

One register was more than 50 um from its leaf buffer (``u_control/gate_was_open[5]``, 74.5 um,
the register that saw 105.8 ps of clock slew in run 7) and got a leaf of its own. The branch
balance made S2 the latest branch again (386.3 ps mean register latency), with S0 at 376.3 ps.
Hold repair added 3,260 buffers at 1,396 endpoints in ``func`` and 1,172 at 566 endpoints in
``shift``. After the tree, on placement parasitics, setup is +12.1 ps and hold +5.0 ps. The
trunk report misses both targets already here:

.. list-table::
   :header-rows: 1

   * - Figure, ``clk_core``
     - Run 7
     - Run 8
   * - Insertion at SS
     - 433.7 ps
     - 425.0 ps
   * - Skew at SS
     - 73.0 ps
     - 83.9 ps
   * - Skew at FF
     -
     - 68.0 ps

The latest sinks are the SRAM clock pins (425.0 ps), region I (421.3 ps) and the control
branch (420.0 ps); the earliest is region O (341.1 ps).

Global route
------------

The first attempt also repaired hold at global route, with a 10 ps margin, to spare the
routed ECO most of its work. Each pass of that repair legalized the whole block: two
legalizations took 26 minutes without the repair reporting its first iteration (1,026
endpoints), so the stage was stopped and hold went back to the ECO. The second attempt left no
overflow, with 931,092 um of wire. Releasing ``scan_en`` let ``repair_design`` buffer the gates'
test enables, and setup repair took WNS from -133.3 ps (27 endpoints at the DAC lane registers)
to +0.5 ps. After legalization inside the incremental route the estimate read setup -9.8 ps
and hold -39.7 ps.

Detailed route
--------------

Detailed routing took 86 minutes at twelve threads and ended with no violation after its fifth
iteration (34,290, 5,518, 4,017, 79, 0), with 731,215 um of wire and 1,200,916 vias.

Clock after routing
-------------------

The trunk report of the routed database, with the flow's extracted parasitics
(``make check-trunk TRUNK_STAGE=5_route``), misses both targets. The branch means now lie close
together, but the spread inside the large regions doubles once their leaves are routed:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - After the tree
     - Routed
   * - ``clk_core`` insertion
     - 425.0 ps
     - 427.0 ps
   * - ``clk_core`` skew
     - 83.9 ps
     - 102.9 ps
   * - Skew inside S2 / S0 / O
     - 46.2 / 53.7 / 62.2 ps
     - 96.6 / 87.0 / 83.1 ps
   * - ``clk_dfe`` insertion and skew
     -
     - 449.8 and 85.5 ps

At FF the ``clk_core`` skew is 95.8 ps. The gates see the clock at 164.3 (S2) to 231.1 ps (D),
and the trees below them add 170 to 260 ps. Per-sink arrivals on the extracted database
place the spread between leaf buffers, not inside them: in S2 the 542 leaves' mean arrivals
run from 328.6 to 425.1 ps, while the sinks of any one leaf agree within 7 ps (median 0.4 ps),
and S0 and O look the same. The upper levels of the regional trees, balanced by the tree
builder on its own wire estimate, lose that balance once routed. The next tree needs a
balance on global-route or routed parasitics, and fewer levels for insertion.

Post-route ECO
--------------

On the flow's extraction the routed block reads setup +7.1 ps and hold -45.4 ps in ``func``.
The ECO repaired slew at 34 nets (23 buffers, 8 resizes), needed no setup repair, and added
602 hold buffers at 250 endpoints. It then routed the 1,255 changed nets and the 9,185 nets
beside changed cells: 13,644 markers after the first iteration, then 1,272, 787, 66, 2 and 1.
At the end of routing the stage stopped:

.. code-block:: text

   [ERROR ODB-0269] Unable to open $reports_dir/${stage}_drc.rpt to write markers
   [ERROR FLW-0052] detailed routing stopped: ODB-0269

The routing command went to ``tee`` in braces, so the path of its marker report was never
substituted, and the routed database was lost. The command is now built as a list, which a
short session confirmed. The same session had held the timing data and the parasitics of
three corners while routing, and grew to 43 GB on a 47 GB machine; the ECO now saves its
repaired database and routes it in a session of its own (commit 8013115). The repair session
ran again on run 8's routed database and gave the same repair. The routing session was
started and stopped after a few minutes, to leave the memory to other work, so it has not run
to its end; nor have the ``shift`` ECO, the finish stage, the views and the whole sign-off.

Sign-off on the routed database
-------------------------------

The timing and layout groups of sign-off ran on the routed database before the ECO
(``--only timing -D stage=5_route`` and ``--only layout -D stage=5_route``). The timing run
was stopped after ``slack``, ``electrical``, ``parasitics`` and ``corners`` to free memory for the
ECO, so ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` were not judged on run 8.

.. code-block:: text

   PASS  placement    4 of 4 items passed, 62 s
   PASS  grid         7 of 7 items passed, 90 s
   PASS  macros       11 of 11 items passed, 109 s
   PASS  power        5 of 5 items passed, 484 s
   FAIL  ir           2 of 3 items passed, 730 s
           fail pending/*: nothing fails under the pending row elmira_dsm:ir: remove the row
   FAIL  routing      5 of 6 items passed, 1061 s
           fail pending/*: nothing fails under the pending row elmira_dsm:routing: remove the row
   PASS  parasitics   3 of 3 items passed, 824 s
   OPEN  slack        36 of 42 items passed, 827 s
   OPEN  electrical   1 of 13 items passed, 820 s
   PASS  corners      11 of 11 items passed, 827 s

The new grid meets the drop limit on both rails: 18.0 mV (2.57%) on VDD and 15.7 mV (2.24%) on
VSS, at 146.3 mW, against 33.7 and 22.8 mV in run 7. ``routing`` finds no rule violation, open
or short. The only failure of each is the pending row that run 7 had left, and both rows are
now removed. Setup is met in every mode and corner, worst
+130.4 ps in ``func`` at SS (run 7: +16.3 ps). Hold misses as before the ECO: -45.4 ps in
``func`` at FF (191 endpoints, ``u_collect`` into ``u_outbanks``), and in ``shift`` -50.5 ps at SS
(7 endpoints, ``scan_in[15]`` into ``u_read_lanes``) and -45.4 ps at FF (230 endpoints). The
scan ports all have buffers now (``port_buffers`` passes), and no test-enable pin is left over
the slew limit; the worst slews (0.892 ns) and the one capacitance miss (53 fF against 46.08)
lie on ``u_inbanks/_0894_`` and the wire it drives. The ECO's ``repair_design`` found 34 nets over
the limit on the flow's extraction; which nets they were was not recorded.
The gate enables meet setup and hold at every gate in both modes and corners, in ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - ``func``
     - +427.6 to +572.4
     - +647.5 to +719.5
     - +220.4 to +371.7
     - +114.5 to +202.5
   * - ``shift``
     - +9,214.7 to +9,359.5
     - +9,434.6 to +9,506.6
     - +214.3 to +371.7
     - +109.2 to +202.5

The SLVT share on the routed database is 2.81% (3,461 of 123,112 cells), and the project's
gated-power check reads 1.38 mW with every gate closed against 89.0 mW of standard-cell power
at full load (1.55%).

Finish stage trial
------------------

``flow/finish.tcl`` had never run. It ran once on a copy of run 7's routed database, in a
scratch build folder under the name of the shift ECO's output, and wrote the database, DEF,
both netlists, the LEF abstract, the SPEF and a 171 MB GDS in about seven minutes. The SRAMs
have no layout in the platform, so the GDS holds them as empty cells (``GDS_ALLOW_EMPTY``). Its
timing reports were not read, and the views were not written.

Not checked on run 8
--------------------

The ``clocks``, ``sdc``, ``constrained``, ``exceptions``, ``drc``, ``lvs``, ``equiv``,
``gatesim``, ``structure`` and ``crossings`` checks have not run on run 8's layout, and the
function checks (``lock``, ``design``, ``bench``, ``coverage``, ``mutants``) ran only in CI.
