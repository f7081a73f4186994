First full pass (run 6)
=======================

Run 6 rebuilt the layout from synthesis at flow commit edc313c (RTL 2a82cef) and took it through
the clock tree, routing, the post-route ECO stage and finish, for the first whole sign-off run.
Every stage ran with the thread counts that ``flow/flow.mk`` pins (6, and 12 for detailed
routing and the ECO stage).

Placement
---------

Placement at 6 threads gave WNS -49.6 ps (TNS -240.6 ps) at SS, against +14.0 ps for the same
inputs at 8 threads in the CI rehearsal folder. The placer's result depends on the thread count,
which the flow now pins. The tree stage repairs setup (51 endpoints, WNS -109.5 ps before
repair with the tree built, +7.1 ps after 18 resizes and one buffer).

Clock tree
----------

Run 5 left three faults in the tree: the enable registers on the gates' own taps (design-review
case C2), a sixth level in the largest regional trees, and SRAMs hung on leaf buffers. The first
tree of this run showed the third one plainly, with an input bank as the latest ``clk_core``
sink:

.. code-block:: text

   Clock clk_core
     209.1         network latency u_gearbox/leftover[49]$_DFFE_PP_/CLK
             498.7 network latency u_inbanks/u_bank_5.u_ram/clk

A fakeram clock pin loads 25 fF, so the leaf that took it was about 70 ps slower than the
others. Each SRAM now has a buffer of its own, driven from the net ahead of the leaf buffers.
Each enable register has a trunk tap beside it, and the branch balance delays that tap to the
regional latency (8 to 11 buffer stages). Clusters of 40 sinks within 80 um took the deepest
regional trees from five or six levels below the gate to four or five, but did not lower the
mean latency of S2 (384.9 ps against 385.9 ps), so the gain went into fewer buffers only.

.. code-block:: text

   [INFO FLW-0072] branch S2: mean register latency 384.9 ps, 0 delay stages
   [INFO FLW-0072] branch S1: mean register latency 294.5 ps, 4 delay stages
   [INFO FLW-0072] branch C: mean register latency 262.7 ps, 6 delay stages
   [INFO FLW-0072] branch Es1: mean register latency 141.7 ps, 11 delay stages

The trunk report after the tree (placement parasitics, late arrivals at SS):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 5
     - Run 6, clock tree
   * - ``clk_core`` insertion
     - about 425 ps
     - 440.5 ps
   * - ``clk_core`` skew
     - about 117 ps (early to late)
     - 82.7 ps
   * - Skew inside S0, S1, S2, O, C
     - 73 to 86 ps (early to late)
     - 26 to 37 ps
   * - Enable registers
     - 154 to 245 ps, on the taps
     - 372 to 399 ps, with their regions
   * - ``clk_dfe`` skew
     - not measured
     - 228.6 ps

The ``clk_core`` skew that remains comes from region I (82.7 ps inside it), whose tree spans
the gearbox, the six input-bank channels and the lane strip. The ``clk_dfe`` skew comes from
the two flops of its reset synchronizer, which hang on the ``clk_dfe`` entry buffer at 173.5 ps
while the capture registers behind gate D see the clock at 380 to 402 ps. They need a delayed
tap of their own, as the enable registers have.

Insertion stays at about 440 ps because of the path to gate S2. Along the slowest S2 path of
run 5 the trunk took 155 ps from the mux to the gate (entry and centre buffers, a repeater that
repair added on the long wire to the S2 tap, and the tap), the gate 25 ps and the regional
tree 163 ps more.
Moving the trunk centre would not shorten it, since any centre inside the box between the clock
ports and gate S2 gives the same wire length. What is left is a lower-resistance trunk (M6 and
M7 at double width have about a third of the resistance per micron that the estimate assumes
for clock wires) and a shallower S2 tree, which the extracted figures of the routed layout
decide.

The larger clusters also did harm, in region I. Its registers lie in thin strips (the gearbox,
the six bank channels and the lane strip), so a cluster of up to 80 um across gives a leaf
buffer long wires. After global routing one leaf of the I tree took 144 ps and its farthest
wire 56 ps more at FF, where the leaf beside it took 37 ps:

.. code-block:: text

   15.8   201.4 ^ clkbuf_1_1__f_clock_i/Y (BUFx12f_ASAP7_75t_SL)
  144.4   345.8 ^ clkbuf_leaf_12_clock_i/Y (BUFx8_ASAP7_75t_SL)
   55.9   401.7 ^ u_gearbox/bus_1[58]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
          -102.1   slack (VIOLATED)

With placement parasitics the same path held with 9.4 ps to spare, so the tree stage did not
see it. The slice regions keep the larger clusters, and the strips of I, O, D and the control
corner need the default ones: the tree builder takes one set of clustering options a call, so
the next run builds the trees in two calls.

A trial of the next tree on the same placement (placement parasitics, no repair, not saved)
built every tree with the default clusters and gave the two ``clk_dfe`` synchronizer flops a
tap of their own, delayed like the enable taps. Skew then met its target in both domains at SS:

.. list-table::
   :header-rows: 1

   * - Figure at SS
     - Run 6
     - Trial
   * - ``clk_core`` skew (region I alone)
     - 82.7 ps (82.7 ps)
     - 73.0 ps (34.1 ps)
   * - ``clk_dfe`` skew
     - 228.6 ps
     - 61.0 ps
   * - ``clk_core`` and ``clk_dfe`` insertion
     - 440.5 ps and 402.1 ps
     - 433.7 ps and 446.8 ps

Insertion is still about 85 ps over in the trial.

Global route
------------

Global routing took 4 minutes and left no overflow, with 897,844 um of wire:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              833703        306837           36.80%             0 /  0 /  0
   M3             1158934        453929           39.17%             0 /  0 /  0
   M4              890167        148583           16.69%             0 /  0 /  0
   M5              962062        135987           14.13%             0 /  0 /  0
   M6              707817        129726           18.33%             0 /  0 /  0
   M7              714864         34933            4.89%             0 /  0 /  0

Repair on global-route parasitics mended 186 slew violations (258 buffers, 120 resizes) and 29
setup endpoints (46 resizes, 3 buffers), and ended with setup +1.4 ps and hold -46.4 ps at the
global-route estimate. The stage ran three times. In the first, the repair sat inside an
incremental route; in the second it did not. Both times the hold repair (784 endpoints, -102.1
ps, the region I leaves above) legalized the whole block on every pass, and neither had ended
when it was stopped: the first after about 35 minutes and four passes, the second after about
20 minutes and one. The third run leaves hold to the
post-route ECO stage, which repairs on extracted parasitics with the unchanged cells locked.

Detailed route
--------------

Detailed routing ran on 12 threads from the global-route database and converged much as run
5 began, with iteration 0 at 35 minutes and 36.7 GB at its peak (43.2 GB later):

.. code-block:: text

   iteration        0       1      2     3     4     5    6    7    8
   violations   33034    5347   4089   286   129   109   99   91   91
   minutes         35      33     17    10     2     1    2   10   11

The 91 left after iteration 7 are mostly ``Rect Only`` (66 on M5, 9 on M4, 6 on M2, 3 on M6),
and iteration 8 left the same 91 by layer and kind, so the router was no longer mending them.
The run was stopped in iteration 9 and left no routed database.
The trunk's non-default rule doubles each layer's width, to 0.036 um on M2 and M3, 0.048 um on
M4 and M5 and 0.064 um on M6 and M7, and none of these is in the layers' width tables, which
allow 0.018, 0.09 and up on M2 and M3, 0.024, 0.12 and up on M4 and M5, and 0.032, 0.16 and up
on M6 and M7. Double width cannot be drawn on any signal layer of this kit. The next rule keeps
the default width with double spacing below M6 and takes 0.16 um (five tracks' width) on M6 and
M7, which the router must then be shown to draw clean.
