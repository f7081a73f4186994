Integration notes
=================

``elmira_dsm`` is the band-pass delta-sigma encoder of one transmit chain, handed to the chip
as a flat hardened partition in ASAP7. It takes DFE words on its west edge, drives the abutting
RF DAC from its south edge, and has APB and ``tx_on`` on the north edge and the test ports on
the east edge. The transmit PLL sits in a keep-out cut into the middle of the south edge. The
released layout is release 1.1, a functional ECO on release 1.0's finished layout that changes
two gates in the control corner (section Release 1.1). Release 1.0 (commit 401957e, RTL
2a82cef) was built as run 20 in the project folder with the flow at 3ce93ee and again as run 21
from a clean clone, with equal databases from the clock tree on, and its sign-off passed with
the release bars (29 checks). Every figure below is run 20's unless another run is named. The
ECO leaves the outline, the pins, the LEF abstract, the pin order and every other cell as they
were, so those figures hold for release 1.1.

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Die
     - 213.84 x 213.84 um (45,727.5 um2), origin at its lower left corner (LEF ``FOREIGN elmira_dsm 0 0``)
   * - Core
     - 209.52 x 209.52 um (43,898.6 um2), from (2.16, 2.16) to (211.68, 211.68) um
   * - PLL keep-out
     - x = 85.536 to 128.304 um, y = 0 to 53.595 um (42.768 x 53.595 um), centred on the south edge
   * - Input banks
     - six ``fakeram_256x128`` in a row at y = 127.44 to 211.44 um, from x = 26.244 to 163.168 um,
       as three pairs whose left bank is MY
   * - Output banks
     - ``fakeram_256x64`` at y = 2.16 to 44.16 um, bank A (R0) at x = 64.476 to 81.196 um and bank
       B (MY) at x = 132.624 to 149.344 um

The block is placed in R0 (N), with the keep-out over the chip's PLL and the south edge against
the DAC. Its west and east pins are on M4 and its north and south pins on M5, which are those
layers' preferred directions, so a rotation by 90 degrees would put every pin across its
tracks. No other orientation has been tried.

The keep-out is a fifth of the die's width and a quarter of its height, with its top edge
rounded up to half a row above a rail. The flow puts a placement blockage and routing
blockages on M1 to M7 over it and splits the rows around it. On run 20's finished layout
(``6_final.odb``) no cell, no signal wire and no M1 to M7 supply shape lies inside it, and only
the VDD and VSS straps on M8 and M9, with the vias between them, cross it. The LEF abstract in
``views/`` leaves the keep-out open on M1 to M7: its obstructions there are three rectangles
around it, the M8 straps are written as obstructions as they lie and the M9 straps as VDD and
VSS pin shapes, and its read-back finds nothing of the block over the keep-out below M8.

Pins
----

Every pin is a 0.024 x 0.192 um shape at the die edge. The table gives the groups in the order
in which they follow each other along each edge, with the centres of the first and last pin.
The full pin order is in the pin order view in ``views/``.

.. list-table:: Pins of run 20
   :header-rows: 1
   :widths: 10 44 8 24 14

   * - Edge
     - Ports, in order
     - Layer
     - Span (um)
     - Pitch (um)
   * - West
     - ``dfe_valid``, then ``dfe_data[0]`` to ``dfe_data[319]`` upward
     - M4
     - y = 84.636 to 146.076
     - 0.192
   * - South, west of bank A
     - ``dac_valid``, then ``dac_lane[0]`` to ``dac_lane[15]`` eastward (DAC lanes 0 to 7)
     - M5
     - x = 42.108 to 57.468
     - 0.96
   * - South, beside the keep-out
     - ``scan_clk``, ``pclk``, ``clk_dfe``, ``clk_core`` eastward, ending about 0.95 um west
       of the keep-out
     - M5
     - x = 81.708 to 84.588
     - 0.96
   * - South, east of bank B
     - ``dac_lane[16]`` to ``dac_lane[31]`` eastward (DAC lanes 8 to 15)
     - M5
     - x = 156.348 to 170.748
     - 0.96
   * - North
     - ``rst_n``, ``tx_on``, ``presetn``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pready``, ``apb_pslverr``, then ``apb_paddr``, ``apb_pwdata`` and ``apb_prdata``,
       each from bit 0, eastward
     - M5
     - x = 165.228 to 197.100
     - 0.384
   * - East
     - ``test_mode``, ``scan_en``, then ``scan_in`` and ``scan_out``, each from bit 0, upward
     - M4
     - y = 90.588 to 122.268
     - 0.96

Sign-off drives every input from a ``BUFx4_ASAP7_75t_L`` and loads every output with 3 fF,
so the chip's drivers and loads should be no weaker and no larger.

Power
-----

The block has one supply pair, VDD and VSS, and its supply pins are the M8 and M9 straps. The
grid is built by ``flow/pdn.tcl``.

.. list-table:: Supply grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - VDD to VSS space (um)
     - Pitch (um)
     - Extent
   * - M1, M2
     - horizontal rails
     - 0.018
     -
     - 0.54
     - every row, none in the keep-out
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 5.4
     - core, clear of the keep-out
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 5.4
     - core, clear of the keep-out
   * - M7
     - vertical
     - 0.544
     - 0.128
     - 10.8
     - core, clear of the keep-out
   * - M8
     - horizontal
     - 1.8
     - 1.2
     - 10.8
     - whole die, keep-out included, to the boundary
   * - M9
     - vertical
     - 1.8
     - 1.2
     - 10.8
     - whole die, keep-out included, to the boundary

The 20 VSS straps on M9 have their left edges at x = 2.26 + 10.8 i um and the 20 VDD straps
at x = 5.26 + 10.8 i um.
The SRAMs' M4 supply bars are joined from the M5 straps that cross them.

The IR figures assume that the chip feeds the M9 straps from a bump array of 43.2 um pitch (four
M9 pitches), with a bump on every fourth strap of each net. Sign-off takes each bump as one
ideal source on M9 at its strap's centre line, at these die coordinates:

.. list-table:: Supply points of the IR analysis
   :header-rows: 1

   * - Net
     - x (um)
     - y (um)
     - Points
   * - VDD
     - 6.16 + 43.2 i, i = 0 to 4
     - 23.76 + 43.2 j, j = 0 to 4
     - 25
   * - VSS
     - 24.76 + 43.2 i, i = 0 to 4
     - 45.36 + 43.2 j, j = 0 to 3
     - 20

Two of these points lie over the keep-out, VDD at (92.56, 23.76) and VSS at (111.16, 45.36),
on the straps that cross the PLL. A chip whose bumps feed the block at fewer or other points
does not have the IR drop given here.

Sign-off holds this level to the specification's 3% of the supply per rail, counted from those
points. Run 20 reads 2.86% on VDD (20.0 mV) and 2.17% on VSS (15.2 mV), with the workload's
activity and 4 mW per input bank and 2.5 mW per output bank. The drop of the chip's own grid,
bumps and package adds to this. If the chip keeps 3% for the whole path, run 20 leaves it
0.14 points (about 1.0 mV) on VDD and 0.83 points (about 5.8 mV) on VSS. Sign-off's power on
the workload is 136.8 mW. With every region gated the standard cells take 1.36 mW against
80.0 mW at full load (1.70%, run 21). The SRAMs' share of power and drop is the assumed bank power
above, not a model, so these figures are estimates.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Clock
     - Frequency
     - Source and relation
   * - ``clk_core``
     - 1062.5 MHz
     - Transmit PLL, period 941.18 ps
   * - ``clk_dfe``
     - 531.25 MHz
     - The same PLL divided by two. Its rising edges coincide with every other rising edge of
       ``clk_core``, and the paths between the two are timed as synchronous
   * - ``pclk``
     - 100 MHz
     - APB clock, asynchronous to both
   * - ``scan_clk``
     - 100 MHz
     - Scan shift only, selected in place of every functional clock by ``test_mode``

The constraints give every clock a setup uncertainty of 3% of its period and a hold uncertainty
of 8 ps.

``clk_dfe`` must reach its pin with its rising edges on rising edges of ``clk_core`` at that
clock's pin. The constraints time the two with no offset at the pins, so any phase error that
the chip leaves there comes out of the paths between the two clocks. The tightest of them go
from the capture registers (``clk_dfe``) into the gearbox (``clk_core``). On run 20's finished
layout, with the flow's extraction and one corner a session, those paths have 47.8 ps of setup
slack at SS (``u_capture/toggle`` into ``u_gearbox/half[66]``) and 6.5 ps of hold slack at FF
(``u_capture/word[284]`` into ``u_gearbox/half[124]``). ``clk_dfe`` may therefore arrive at most
about 48 ps after ``clk_core`` and about 6 ps before it. Run 18 left about 94 ps and 8 ps, so
the late side is half what it was. The other register paths from ``clk_dfe`` into ``clk_core``,
which end in the sequencer, the gate controller and the gate enable registers, have at least
155.7 ps of setup and 25.2 ps of hold. The only register path the other way, from the gate D
enable register into its gate, has 582.5 ps and 99.6 ps. Either parity of the ``clk_core`` edges
works, because a burst takes its first word at the first DFE edge at or after the end of WAKE.

Each functional clock passes a clock mux (``u_clkmux_core``, ``u_clkmux_dfe``,
``u_clkmux_apb``) that selects ``scan_clk`` while ``test_mode`` is high. Behind the muxes the
``clk_core`` trunk feeds five regional gates and the ``clk_dfe`` branch one. The gate
controller, the APB registers and the gate enable registers hang on ungated branches.

For the chip's balancing, the trunk report in ``views/`` (run 20's finished layout with the
flow's extraction, late arrivals with the 5% derate) gives the clock arrival at each regional
gate and the earliest and latest arrival at the register and SRAM clock pins. The last column
is the mean arrival, midway between early and late, over the registers of each clock, as
sign-off's port skew check reads it on run 20. The port budgets below count from it.

.. list-table:: Clock arrival, run 20 (ps)
   :header-rows: 1

   * - Clock
     - SS earliest
     - SS latest
     - FF earliest
     - FF latest
     - Mean, SS / FF
   * - ``clk_core``
     - 282.7
     - 328.8
     - 195.5
     - 234.6
     - 281.5 / 198.4
   * - ``clk_dfe``
     - 296.3
     - 304.0
     - 200.9
     - 209.4
     - 280.0 / 191.8
   * - ``pclk``
     -
     -
     -
     -
     - 218.4 / 156.5

These figures meet the block's own targets of 350 ps insertion and 80 ps skew in each domain.
The closest is ``clk_core`` at SS, with 328.8 ps insertion (region O holds the latest sinks)
and 46.2 ps skew, while ``clk_dfe`` stays at 304.0 ps and 7.7 ps. The regional gates see the
clock from 90.6 ps (gate S2, early) to 170.6 ps (gate O, late) at SS on ``clk_core``, and
gate D sees ``clk_dfe`` at 171.5 to 198.1 ps. The Liberty views carry the block's clock tree
paths for the chip's timing. ``pclk`` is asynchronous to the other two and needs no balancing
against them.

Ports
-----

Every clocked budget counts from the mean arrival of its clock at the block's registers (table
above), not from the clock pin. The chip's launching and capturing registers should be balanced to that
arrival.

.. list-table:: Port budgets (``constraints/func.sdc``, ``constraints/shift.sdc``)
   :header-rows: 1
   :widths: 30 10 14 22 24

   * - Ports
     - Edge
     - Clock
     - Budget, max
     - Budget, min
   * - ``dfe_data``, ``dfe_valid``
     - west
     - ``clk_dfe``
     - input delay 850 ps
     - input delay 0
   * - ``tx_on``
     - north
     - ``clk_core``
     - input delay 470 ps
     - input delay 0
   * - ``dac_lane``, ``dac_valid``
     - south
     - ``clk_core``
     - output delay 330 ps
     - output delay 0
   * - APB inputs
     - north
     - ``pclk``
     - input delay 5 ns
     - input delay 0
   * - APB outputs
     - north
     - ``pclk``
     - output delay 5 ns
     - output delay 0
   * - ``scan_in``, ``scan_out``, ``scan_clk`` in ``func``
     - east, south
     - ``clk_core``
     - 300 ps
     - 0
   * - Every port in ``shift``
     -
     - ``scan_clk``
     - 2 ns
     - 0
   * - ``rst_n``, ``presetn``
     - north
     - asynchronous
     - 900 ps from the pin to the reset synchronizers
     -

The sign-off limits (``[[timing.port]]`` in the sign-off configuration) hold the constraints to
these budgets. The scan ports have no budget in the specification, so in ``func`` they are
timed against ``clk_core`` like the DAC lanes, and in ``shift`` every port gets a fifth of the
scan period. In run 20 every port path meets setup and hold in both modes at SS, TT and FF.
The ``scan_in`` paths have +17.0 ps of hold at SS (``scan_in[15]``), and the smallest output
hold is +3.1 ps at FF on ``apb_prdata[6]`` in ``shift``.

DAC abutment
~~~~~~~~~~~~

The DAC abuts the south edge and takes one 32-bit word on every ``clk_core`` cycle, lane ``i``
on ``dac_lane[2*i+1:2*i]``, the earliest sample on lane 0. Lanes 0 to 7 leave west of the
keep-out and lanes 8 to 15 east of it, as in the pin table. The DAC side must provide:

* Capture registers on the rising edge of ``clk_core`` from the same PLL, balanced to the
  block's mean ``clk_core`` arrival (281.5 ps at SS and 198.4 ps at FF in run 20).
* A setup time, plus its wire from the pin, of at most 330 ps and no hold time beyond 0 ps,
  both counted from that arrival.
* At most 3 fF of load on each pin, with its input pins on M5 facing the block's at the same
  x positions.
* Acceptance of the idle code ``32'h9999_9999`` while ``dac_valid`` is low, which the DAC turns
  into an 8.5 GHz tone outside the band.

In run 20 every ``clk_core`` port register sees its clock within 16.1 ps of the mean arrival
at SS, against sign-off's bound of 47.1 ps. The SS Liberty view gives the lanes a rising
clock-to-output, at its smallest load of 1.44 fF, of 387.4 to 406.8 ps west of the keep-out
and 394.0 to 412.9 ps east of it.

Transmit gating
---------------

``tx_on`` is a level on ``clk_core``, sampled at every rising edge. We call ``t0`` the edge at
which it is first sampled high, and ``t1`` the first edge in RUN at which it is sampled low.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Edge
   * - WAKE, the regional clocks start, DFE words are dropped
     - ``t0 + 1`` to ``t0 + 7`` (W = 8)
   * - First accepted DFE word ``e0``
     - ``t0 + 8`` or ``t0 + 9``, the first DFE edge at or after ``t0 + 8``
   * - First DAC word, ``dac_valid`` rises
     - ``e0 + 246`` (latency L)
   * - DRAIN starts, zeros enter the stream
     - ``t1``
   * - ``dac_valid`` falls, lanes idle, clocks gated
     - ``t1 + 247`` (N)

The DFE therefore has to deliver real words from ``e0`` on, and a DFE word at an edge from
``t1`` on is not used. A ``tx_on`` rise during DRAIN cancels the gate-off. The block goes
through WAKE again and takes words from the first DFE edge at or after the rise plus 8 edges,
so the head lost at a restart is 8 or 9 cycles whatever the length of the receive slot.
``dac_valid`` stays high throughout. For example, ``tx_on`` sampled high at edge 101 and low
at edge 1001 takes its first word at edge 110 and shows it after edge 356, and ``dac_valid``
falls at edge 1248.

Resets
------

Both resets are taken inside the block through two-flop synchronizers, which assert and release
on clock edges, so the chip needs no synchronous assertion or release.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * -
     - ``rst_n``
     - ``presetn``
   * - Minimum width
     - 8 ``clk_core`` cycles (7.53 ns, four ``clk_dfe`` cycles)
     - 2 ``pclk`` cycles
   * - Resets
     - The ``clk_core`` and ``clk_dfe`` logic. A burst in progress is lost, the lanes are idle
       and ``dac_valid`` low from the third edge after the fall, DFE words are ignored, and
       an APB access whose setup phase is sampled while ``rst_n`` is low ends with
       ``apb_pslverr``. The counters and the map keep their values
     - The APB logic on both sides of the handshake, counters and map included. Transmit
       goes on unchanged
   * - First access after
     - ``tx_on`` is looked at from the second edge after the first DFE edge with ``rst_n``
       high. An APB access that starts within four ``pclk`` cycles of the rise may end
       normally or with ``apb_pslverr`` and no effect, and a later one ends normally
     - The APB logic samples its inputs from the third ``pclk`` edge with ``presetn`` high
       (P3). An access phase held at P3 ends at P4 with ``apb_pslverr``, and a setup phase
       sampled at P3 or later starts a normal access

The interface specification (sections Resets and Transfers) gives every case of an access in
flight at either reset.

Scan
----

The flow stitches 16 chains after placement, each inside one region and one clock branch, so no
lockup latch is needed. For shift, ``test_mode`` and ``scan_en`` are held high, the functional
clocks low and both resets high, and ``scan_clk`` runs at 100 MHz. ``scan_en`` also drives the
test enable of the six regional gates, so every region gets ``scan_clk``. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``. Every scan flop (``SDFH``) passes its scan input on inverted,
so a chain of odd length gives its pattern back inverted.

.. list-table:: Chains of run 20
   :header-rows: 1

   * - Chain
     - Region
     - Clock branch
     - Flops
     - Output inverted
   * - 0
     - C
     - ``clk_core``, ungated (gate controller)
     - 148
     - no
   * - 1
     - S0
     - gate S0
     - 1,209
     - yes
   * - 2 to 4
     - S0
     - gate S0
     - 1,210 each
     - no
   * - 5 to 7
     - S2
     - gate S2
     - 1,613 each
     - yes
   * - 8, 9
     - S1
     - gate S1
     - 1,401 each
     - yes
   * - 10
     - S1
     - gate S1
     - 1,402
     - no
   * - 11
     - C
     - ``pclk`` (APB registers)
     - 62
     - no
   * - 12
     - D
     - gate D (``clk_dfe``)
     - 322
     - no
   * - 13
     - O
     - gate O
     - 331
     - yes
   * - 14
     - T
     - ``clk_core``, ungated (gate enable registers)
     - 6
     - no
   * - 15
     - I
     - gate I
     - 938
     - no

That is 15,689 flops, and the longest chain has 1,613. The scan flush on run 21's finished
layout shifted a pattern through every chain and checked 1,536 bits (96 a chain) with no
mismatch. The reset synchronizers use asynchronous flops and are not in any chain.

Sign-off times the shift only, with ``scan_en`` held at 1 and a 2 ns budget on every port.
Capture (``scan_en`` low with ``test_mode`` high) is not a timed mode, and the repository holds
no test patterns.

Hand-off views
--------------

``make views`` builds the views from the finished layout, one OpenROAD session each, in
``build/flow/views/`` and copies the small ones into ``views/``: the LEF abstract
(``elmira_dsm.lef``), Liberty views at SS, TT and FF in ``func`` written without the ports'
driving cell and output load (``elmira_dsm_SS.lib`` and so on), the pin order
(``elmira_dsm_pins.txt``) and the trunk report at SS and FF. The GDS (``6_final.gds``), the
netlists with and without supply pins and without taps, fill and decaps (``6_final_logic.v``)
and the SPEF of the one extraction corner the platform's rules hold stay in the results
folder. The constraints for the integrator are built as ``elmira_dsm_func.sdc`` and
``elmira_dsm_shift.sdc``, with every budget's reference register named, since
``constraints/*.sdc`` read a script of the sign-off installation. The Liberty views carry no
on-chip variation, and their clock-to-output is the late arrival only, so hold at the top on the
outputs is pessimistic and setup on the inputs is optimistic. On run 20 at SS, timed as the
view is written and with 3 fF on the pin, ``dac_lane[0]`` has a late arrival of 410.4 ps, which
is the view's figure, and an early arrival of 390.7 ps, or 371.1 ps with the 5% derate. The
block's own input setup with the derate is 13.2 to 27.2 ps larger than the view's setup arcs
(18.1 to 21.1 ps on ``dfe_data``, 27.2 ps on ``dfe_valid``).

Release 1.1's views are built the same way from the ECO's finished layout in
``build/eco/core_side_reset/flow/views/`` and copied into ``views/release_1_1`` by
``make eco-views-commit``. The committed views in ``views/`` come from run 20's layout (``make views`` at 3ce93ee), and sign-off's
``rebuilt`` check found the LEF, the Liberty views and the pin order equal to the fresh build
of the release run (run 21). ``make check-views`` compares each Liberty view's 1,671 port arcs
with the block's own timing of the same paths. On run 20 the worst difference was 0.488 ps at
SS, 0.491 ps at TT and 0.488 ps at FF, each on a ``dac_lane[26]`` clock-to-output, against a
2 ps bound.

Note that ``elmira_dsm_shift.sdc`` holds ``scan_en`` at 1, as sign-off's shift mode does.
OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so a flat shift run
in OpenSTA with that file leaves every register behind the six regional gates untimed and
reports no error. Such a run must leave ``scan_en`` free, with the 2 ns budget of the other
ports, as the flow's own shift constraints do.

Release 1.1
-----------

Release 1.1 changes the APB registers' ``clk_core`` side. It is now in reset on every edge on
which the gate controller is, and leaves reset two edges after the controller, so no APB
request is performed while STATUS holds the controller's in-reset value
(``32'h0000_3F00``). In release 1.0 a STATUS read could return that value without
``apb_pslverr`` when ``rst_n`` fell one ``clk_core`` edge before the request arrived, or when
the ``clk_dfe`` copy of ``rst_n`` released one ``clk_dfe`` edge after the ``clk_core`` copy. The
interface specification (Transfers) gives the rule.

For the integrator nothing at the ports changes but that behaviour:

* The layout is release 1.0's with two new gates beside the core side's registers (an AND2 and
  an AND3 at (169.2, 207.1) um), two registers renamed as the patched synthesis names them
  (``u_apb/u_core.core_running$_SDFF_PN0_`` and ``u_apb/u_core.u_local_reset_sync.first_stage$_SDFF_PN0_``),
  26 fill and decap cells beside them taken out and the gaps filled again, and six signal nets
  routed again (``dfe_reset_n``, two branches of ``core_reset_n``, the first stage's output and
  the two new gates' outputs).
* The ECO's routing ran with the clock nets' non-default rule off, so the 66 clock nets that
  carry it keep their paths but are drawn at the default width. The trunk report moved by at
  most 0.2 ps: ``clk_core`` insertion and skew are 328.9 / 46.2 ps at SS and 234.7 / 39.2 ps at
  FF, ``clk_dfe`` 304.1 / 7.7 ps and 209.6 / 8.5 ps (``views/release_1_1``, run 23).
* The views of release 1.1 are in ``views/release_1_1``. The LEF abstract and the pin order are
  equal to release 1.0's. The Liberty views and the trunk reports were rebuilt.

Release 1.2
-----------

Release 1.2 changes how the three reset synchronizers assert. Their second flop no longer has
an asynchronous set, so each synchronized reset falls on a clock edge, the first after the pin
falls, as it rises on one. Every register of a domain therefore enters reset on the same edge,
the second after the pin falls, whatever the wire delays from the pin. In release 1.1 the gate
controller and the APB registers' ``clk_core`` side could take the fall of ``rst_n`` on
different edges, and a STATUS read could then return ``32'h0000_3F00`` without
``apb_pslverr``. Release is as in release 1.1. The interface specification (Resets and
Transfers) gives the rules.

For the integrator:

* Every register enters reset one edge later than in release 1.1. ``dac_lane`` and
  ``dac_valid`` reach the idle code and low from the third ``clk_core`` edge after ``rst_n``
  falls, and ``apb_pready`` and ``apb_pslverr`` are low from the second ``pclk`` edge after
  ``presetn`` falls. The minimum widths of both resets are unchanged.
* The constraints are unchanged. The reset pins now reach only the first flop of each
  synchronizer, and the synchronized resets are timed in one cycle as before.
* The layout is release 1.1's with the set input of the three second flops moved from the
  reset pins' nets to a tie cell. No cell was added, removed or moved, and five nets were
  routed again (the two reset pins' nets and the three tie nets). Timing, clock arrival and
  IR drop are as in release 1.1 to within 0.1 ps and 0.01% (run 24).
* The views of release 1.2 are in ``views/release_1_2``. The LEF abstract and the pin order are
  equal to release 1.1's. The Liberty views and the trunk reports were rebuilt.

Open items
----------

Release 1.2 is signed off, and sign-off has nothing open on its layout (run 26). An
integrator should still know these limits:

* Hold at FF is met by only +1.0 ps in both modes, on a path inside the block
  (``gen_slice[0].u_slice/word_a[61]`` to ``gen_slice[19].u_slice/word_b[49]`` SI, runs 20, 23 and 24). The Liberty views
  carry no internal path, but a chip that times the block flat, with its own extraction, can
  read that path a few picoseconds lower.
* The SRAMs have only a typical timing view, which the constraints derate by 10% instead of 5%,
  so every figure on an SRAM path is an estimate.
* The platform has no layout for the SRAMs, so the GDS holds the eight ``fakeram`` instances as
  empty cells.
* A second post-route ECO round, which routes only the nets that it changes, exists as its own
  make target (``make flow-eco-final``). Its detailed routing did not converge (102 markers in
  run 18), and it is not part of the layout.
