===============
elmira-dsm plan
===============

elmira-dsm is the band-pass delta-sigma encoder of one direct-RF transmit chain. It turns the
DFE's stream of ten-bit samples at 17 GS/s into two-bit codes for a 16:1 multiplexed RF DAC,
with the quantization noise pushed out of the 3.3-4.2 GHz band. It runs in ASAP7 at
``clk_core`` = 1062.5 MHz and handles 16 samples in every core cycle.

One fourth-order loop cannot make a decision every 59 ps, so we cut the stream into blocks of
192 samples and give each block to its own slice. A slice runs one loop at one sample per core
cycle. It first runs 48 samples of warm-up over the tail of the previous block, so that its
state is close to the true one when its own block starts. Slices are started one frame (12
cycles, one block of input) apart, so the array as a whole keeps pace with the input. A slice
makes 192 codes in every 240 cycles, so 20 slices make 20 x 192 / 240 = 16 samples per cycle,
exactly the input rate. ``SLICES`` may grow to 24 after trial synthesis. Fewer than 20 cannot
keep up.

The data flow runs from the north-west corner to the south edge.

#. The capture registers (region D) take a 320-bit DFE word on every ``clk_dfe`` edge.
#. The gearbox cuts the stream into bank words of 12 samples and writes them into six
   256x128 input banks, which hold two rounds of blocks.
#. Two 120-bit read lanes carry the bank words to the slices through a registered fan-out.
#. Each slice encodes its block and packs the codes into 64-bit words, one register for each
   half of the DAC lanes.
#. Two collection lanes bring the words to two 256x64 output banks, which put the codes back
   in time order.
#. The DAC lane registers send 16 codes per cycle.

The control corner holds the APB registers and the TDD gate controller. The ports, bursts,
resets and registers are specified in ``interface.rst``.

The loop
========

Noise transfer function
-----------------------

The band is 3.3-4.2 GHz at fs = 17 GS/s, so the oversampling ratio is 17 / (2 x 0.9) = 9.4.
A fourth-order band-pass NTF has two pairs of zeros. For a flat band the in-band noise power is
smallest with the zeros at the band centre plus and minus half the bandwidth over the square
root of 3, which here is 3.75 +- 0.26 GHz, so 3.490 and 4.010 GHz. With
``c_i = cos(2 pi f_i / fs)`` the numerator is

.. code-block:: text

   N(z) = (1 - 2 c1 z^-1 + z^-2)(1 - 2 c2 z^-1 + z^-2)
        = 1 + n1 z^-1 + n2 z^-2 + n1 z^-3 + z^-4
   n1 = -2 (c1 + c2) = -0.7316        n2 = 2 + 4 c1 c2 = 2.0983

The band lies at 0.19-0.25 of fs, so the mirroring around fs/2 of section 4.4 of "A Novel
Speculative Pseudo-Parallel Delta-Sigma Modulator" (J. Johansson, Chalmers, 2014) does not apply,
and we design the band-pass NTF directly. We round n1 and n2 to three signed digits each (the
canonical signed digit recoding of section 4.3 of the same thesis), n1 = -47/64 (-1/2 - 1/4 + 1/64)
and n2 = 67/32 (2 + 1/16 + 1/32). N stays palindromic, so its zeros stay exactly on the unit circle.
They move to 3.468 and 4.027 GHz, and the mean in-band noise gain rises from -25.08 to -24.92 dB.
The denominator is D(z) = N(z/r) with r = 1/2, which puts the poles at the zeros' angles and half
their radius. That sets the out-of-band gain at 2.72 (the maximum of ``|NTF|``, reached at fs/2), in
the usual range for a four-level quantizer.

.. list-table:: NTF (``python3 -m model.figures``)
   :header-rows: 1

   * - Figure
     - Value
   * - Zeros
     - 3468.25 and 4027.19 MHz, radius 1
   * - Poles
     - radius 0.500
   * - Out-of-band gain
     - 2.720
   * - Largest in-band ``|NTF|``
     - -18.9 dB

Loop form and coefficients
--------------------------

The loop is in error-feedback form. Its four states realize the filter (N - D)/N in observer
form, driven by v - u. With b_i = n_i - d_i and d_i = n_i / 2^i we get b1 = -47/128,
b2 = 201/128, b3 = -329/512, b4 = 15/16. The quantizer input is y = s1 + u, and with the
decision v = y + e we get v = u + (N/D) e. The signal passes unchanged and the error is shaped
by N/D.

Levels are -3, -1, +1 and +3 units, and one LSB is 2^-10 unit. The input term is u = 4x, so
the DFE's full scale of +-512 is +-2 units. Each b_i times 1024 is an integer, so the feedback
terms ``b_i * v`` are exact constants. The input terms ``-b_i * u`` are exact products, floored
once, and are computed in a pipeline before the loop.

Every register (s1 to s4 and y) is 14 bits wide, a range of +-8 units, and every sum wraps
modulo 2^14. We saturate nothing, because nothing comes near the range. Across full-scale DC,
square waves of several periods, full-scale tones in and out of band, uniform noise and the
workload at full scale, each starting from rest, the largest values were ``|y|`` = 4,073 and
``|s|`` = 2,461 LSB (``python3 -m model.figures``), so the range holds ``y`` twice over and the
states three times. Saturation logic would also sit in the one-cycle loop.

Loop arithmetic
---------------

This is the arithmetic of every slice, bit for bit. ``>>>`` is an arithmetic shift and ``//``
an integer division that rounds toward minus infinity. ``x[n]`` is the ten-bit sample of cycle
``n`` and ``wrap`` takes a value modulo 2^14 into -8192..8191.

.. code-block:: text

   v     = +3 if y >= 2048, +1 if 0 <= y < 2048, -1 if -2048 <= y < 0, -3 if y < -2048
   T1(s) = (s >>> 1) + (s >>> 2) - (s >>> 6)
   T2(s) = -(s << 1) - (s >>> 4) - (s >>> 5)
   p1 = (47 x[n]) // 32       p2 = (-201 x[n]) // 32
   p3 = (329 x[n]) // 128     p4 = (-15 x[n]) // 4
   s1' = wrap(s2 + T1(s1) + p1 - 376 v)
   s2' = wrap(s3 + T2(s1) + p2 + 1608 v)
   s3' = wrap(s4 + T1(s1) + p3 - 658 v)
   s4' = wrap(-s1 + p4 + 960 v)
   y'  = wrap(s1' + 4 x[n+1])

The code of cycle ``n`` is ``v``. A clear sets all five registers to zero. Note that p2 and p4
floor the negative product, so for x = 195 p2 is -1225, not -1224. T1 uses 1/2 + 1/4 - 1/64
rather than the canonical 1 - 1/4 - 1/64, because the two round differently and the model and
the RTL must agree.

Candidates and decision
-----------------------

The decision fans out to every state bit, so we do not wait for it. In each cycle every one of
the five registers gets four candidates, one for each value of ``v``, and the decision selects
one. This is the precompute-and-select step of the Hatami structure and of the speculative
architecture (sections 4.2.3 and 5.4 of the thesis), applied to a single loop step, so the select
is the only part of the path that waits for the decision.

* The terms that do not depend on ``v`` (the neighbouring state, the shifted copies of s1 and
  the registered input term) are reduced to one carry-save pair per register. T1(s1) and
  s2 + T1(s1) are shared between s1, s3 and y.
* Each candidate adds its own constant in one more carry-save row and is then resolved by one
  14-bit adder. The constants include the +1 corrections of the inverted terms.
* The quantizer is the top three bits of ``y``. Because the thresholds are 0 and +-2048, the
  decode needs no comparator.
* The decode is replicated in five groups, one per register, each giving a one-hot select of
  four. No decision net drives more than about 40 loads.
* A clear forces every select low, so the registers load zero without a mux in the loop.

.. list-table:: ``y[13:11]`` to the decision
   :header-rows: 1

   * - ``y[13:11]``
     - ``v``
     - Code
   * - 000
     - +1
     - ``10``
   * - 001, 010, 011
     - +3
     - ``11``
   * - 111
     - -1
     - ``01``
   * - 100, 101, 110
     - -3
     - ``00``

The loop path is ``y`` register, decode, one-hot select, AND-OR of four candidates, state
registers. In parallel the candidates run from the state registers through three carry-save
rows and the resolving adder. At SS (0.63 V, 100 C) the budget is the period less the setup
uncertainty, over the 5% late derate: (941 - 28) / 1.05 = 870 ps. We plan the loop at about
730 ps in LVT, which leaves 140 ps, and give SLVT only to paths that still fail. The figure is
a budget until the first placed timing run.

Block-parallel operation
========================

Time is counted in frames of 12 core cycles. A frame of input is six DFE words, 16 bank words
and exactly one block of 192 samples. Block ``b`` is encoded by slice ``b mod SLICES``. The
slice's job is 48 warm-up samples (the last 48 of block ``b - 1``, zero before the burst) and
then the 192 block samples. A round is ``SLICES`` frames, and each slice runs one job per
round.

A slice never stops between jobs. At 20 slices a job and a round are both 240 cycles, so a slice
starts its next warm-up in the cycle after its last block sample. At more slices it runs
``12 x SLICES - 240`` cycles on zero input first. All loop states are cleared once, while the
slices are idle at the start of a burst, and never between jobs. A clear between jobs would
destroy the block-end state in the very cycle that the edge compare reads it, or put a mux into
the loop. The model follows exactly the same rule.

Edge compare. When slice ``k+1`` ends its warm-up it holds its estimate of the state at the
edge between blocks ``k`` and ``k+1``. Slice ``k`` reaches the same edge 180 cycles later. The
compare then checks how far the warm-up was from the true state. Two copies of the loop that
decide alike keep a constant state difference, because the loop filter's poles lie on the unit
circle. An exact compare would therefore fail at nearly every edge, so a mismatch is a
difference of at least one quantizer step (2048 LSB) in any of s1 to s4.

.. list-table:: Workload results (``python3 -m model.figures``)
   :header-rows: 1

   * - Run
     - In-band SQNR
     - Edge mismatches
   * - Serial, one loop
     - 34.2 dB
     -
   * - Block-parallel, ``SLICES`` = 20
     - 24.7 dB
     - 20.9% of 512 edges
   * - Block-parallel, ``SLICES`` = 24
     - 24.4 dB
     - 23.2% of 512 edges
   * - Step, ``SLICES`` = 20
     -
     - 19.8% of 86 edges
   * - Step, ``SLICES`` = 24
     -
     - 16.3% of 86 edges
   * - Zero input, ``SLICES`` = 20
     -
     - 52.3% of 86 edges

The workload is eight equal tones 100 MHz apart from 3.4 GHz, with Newman phases, scaled to a
peak of 362 (-3 dBFS), over a coherent period of 2^15 samples. SQNR is measured over the third
period with a Blackman-Harris window, in 3.3-4.2 GHz, with four bins on either side of each tone
counted as signal. The step goes from -480 to +480 in the middle of a block.

The block edges cost about 10 dB of in-band SQNR against one serial loop. The slices run the
same loop as the serial encoder and differ from it only in their state at each block start, so
the loss comes from the edges. After its 48-sample warm-up a slice is still about one quantizer
step away from the state of the slice it takes over from (the median of the largest difference
is 1,319 LSB for the workload). The mismatch rate hardly changes between the workload and a
full-scale step (21% and 20%), and zero input gives 52%, so the counter is a health monitor of
the edge exchange rather than a measure of signal quality. The slice takes the difference modulo
2^14, which is the true difference while its magnitude stays below 8,192. The largest difference
seen at an edge was 3,688 LSB.

.. include:: schedule.rst

Schedule check
--------------

The model keeps its own copy of these tables in ``model/schedule_tables.txt`` and checks them
for every ``SLICES`` from 20 to 24 with ``python3 -m model.schedule``. The check simulates five
rounds edge by edge and fails on two accesses to one bank in a cycle, more than two reads in a
cycle, two reads on one lane, a read that does not find its word, a word that reaches its slice
after its first sample or overwrites one still in use, two word pairs on the collection lanes
together, an output bank written off its phase or read before its write, a latency other than
``L``, and an edge compare that misses its states. ``python3 -m model.schedule
tests/cases/schedule_broken.txt`` shows it failing on a table with one read moved onto a write
of its bank.

Clocks
======

Each functional clock enters on the south edge beside the keep-out and passes a clock mux that
selects ``scan_clk`` while ``test_mode`` is high. An entry buffer beside the mux drives one
branch for each regional gate, one for the ungated control branch, one for gate D's enable
register and one for the ``clk_dfe`` reset synchronizer. Each branch has a driver of its own
beside the entry, climbs the column west of the keep-out and turns towards its gate at the
gate's height, with a repeater every 75 um or less. The trunk buffers are SLVT BUFx16f, placed
by script, and route on M4-M7 with double spacing. The layers' width tables hold no double
width (design-review case C3), and the next legal width on M6-M7, 0.16 um, left
rectangle-only markers that the router did not mend, so the trunk takes the default width
with double spacing on every layer.

A gate does not stand at the centroid of its registers. It stands where the longest path from
the entry, up the trunk column and on to its farthest register, is shortest, which for most
regions is towards the entry. At the centroid, region S2's gate sat 100 um north of its
registers east of the keep-out, and the clock reached them after 280 um of wire where 150 um
would do. The regional trees are drawn by the same script with three buffer levels in every
tree: a root beside the gate, a first level that splits the registers into equal counts across
the longer side of their box (never across the keep-out), and leaves of at most 40 registers.
An edge longer than 75 um gets repeaters. Within each tree, leaves that see the clock early
get delay stages ahead of them, so that every leaf matches the tree's latest, and then every
branch gets delay stages ahead of its driver to match the latest branch. The stages are BUFx4
(about 23 ps at SS) and BUFx12f (about 14 ps), combined to within about 7 ps.

.. list-table:: Regional gates
   :header-rows: 1

   * - Gate
     - Clock
     - Serves
   * - ``u_gate_d``
     - ``clk_dfe``
     - DFE capture registers
   * - ``u_gate_i``
     - ``clk_core``
     - Gearbox, input banks, read lanes, round sequencer
   * - ``u_gate_s0``
     - ``clk_core``
     - Slices 0-3 and 17-19
   * - ``u_gate_s1``
     - ``clk_core``
     - Slices 4-6 and 14-16
   * - ``u_gate_s2``
     - ``clk_core``
     - Slices 7-13
   * - ``u_gate_o``
     - ``clk_core``
     - Collection end, output banks, hold and DAC lane registers

For 21 to 24 slices the rule is the same. S0 takes the ``ceil(SLICES/3)`` slices around the fold
between slice ``SLICES-1`` and slice 0, S2 the ``ceil(SLICES/3)`` slices around ``SLICES/2``,
and S1 the rest. Every flop sits behind one of the gates except those of the gate controller,
the APB registers and the reset synchronizers.

The budget below follows a register of region S2 through the tree-stage trial on run 12's
placement, on placement parasitics with the 5% late derate. Region S2's registers lie in the
middle band and on both sides of it east of the keep-out, so its paths are the longest. The
register traced sits on a leaf that the leaf balance delayed by 40 ps to the tree's latest
leaf, which the trial put at 327.6 ps. That leaf is far from its first-level buffer, which
drives twelve leaves over up to 60 um.

.. list-table:: Insertion budget, region S2
   :header-rows: 1

   * - Segment
     - SS
     - FF
   * - Port and clock mux
     - 27 ps
     - 17 ps
   * - Entry buffer
     - 26 ps
     - 16 ps
   * - Branch to gate S2 (146 um, two buffers) and the gate
     - 92 ps
     - 68 ps
   * - Tree root (BUFx24, eleven loads)
     - 32 ps
     - 19 ps
   * - Edge to the first level (about 110 um, one repeater) and its buffer
     - 92 ps
     - 71 ps
   * - Wire to a far leaf and its balance stage
     - 40 ps
     - 34 ps
   * - Leaf buffer (39 registers) and leaf wire
     - 26 ps
     - 17 ps
   * - Total at the tree stage
     - 335 ps
     - 242 ps
   * - Routing, 20 to 30 ps over the placement estimate in runs 8 to 12
     - up to 365 ps
     - up to 272 ps

Against 350 ps this budget does not close at SS. The first level's wires to far leaves cost up
to 40 ps, and routing has so far added 20 to 30 ps. Shorter first-level fan-outs (about six
leaves over 30 um) would take most of the first. The skew budget is leaves matched within about
7 ps, branches within about 7 ps and the spread inside a leaf, which the trial measured at
42.5 ps over the whole ``clk_core`` domain at SS and 40.4 ps at FF, against 80 ps.

Gate enables. Each gate's enable register is clocked from a tap beside its gate, off the
gate's branch ahead of the gate, and the branch balance delays the tap to the latest branch's
latency L. Clocked straight off the branch, the register would see its clock at the gate's own
early time C, about 145 ps at SS in the trial, while every other ``clk_core`` flop sees it at
about 330 ps, which is 185 ps of skew inside the domain against the 80 ps target. On the
delayed tap the register launches at L and the gate's latch captures at C one period T later.
The setup slack is T + C - L - 28 - 100 ps (uncertainty, and 100 ps for clock-to-output, wire
and the latch setup), so about 941 + 145 - 330 - 128 = 628 ps at SS. Hold is easy because the
launch is late. Gate D's enable register is a ``clk_core`` register that enables a ``clk_dfe``
gate, so it has a ``clk_core`` branch of its own to gate D.

While ``rst_n`` or any of its synchronized copies is asserted, all six enables are held open so
that the synchronous resets reach every region. The controller closes them in its first cycle
out of reset.

Floorplan
=========

Outline. The eight SRAMs take 6 x 16.72 x 84 + 2 x 16.72 x 42 = 9,831 um2. The first
synthesis at 20 slices gave 110,034 cells and 13,224 um2 of standard cells (``runs/``), well
above the planning estimate of 9,600 to 11,600 um2, because a slice also holds its sample
buffer, packers, input-term pipeline and edge compare. At 53% over the whole core, keep-out
included, the core side comes to 209.5 um. We round it to whole rows and M4 track groups of
2.16 um: the core is 209.52 um square (52.5% at floorplan) inside a 2.16 um margin, and the die
is 213.84 um square. This outline is fixed by the RTL freeze below.

Keep-out. The transmit PLL's keep-out is centred on the south edge, a fifth of the width and a
quarter of the height of the die (42.8 x 53.5 um, from x = 85.5 to 128.3 um). It holds no cells,
no signal wires and no M1-M7 supply wires. Only the M8-M9 mesh crosses it.

Macros. The six input banks (``fakeram_256x128``) stand in one row along the north edge as three
facing pairs. The left bank of a pair is mirrored (MY), so both banks' pins face a 12.1 um
channel that holds the pair's write registers and read-lane taps. The output banks
(``fakeram_256x64``) stand on either side of the keep-out, bank A (lanes 0-7) in R0 west of it
and bank B (lanes 8-15) in MY east of it. Their pins lie on their outer vertical edges, each
with a 6 um channel for the hold buffers, the read and hold registers and the start of the lane
registers, which continue along the south edge under the DAC pins. A 4.32 um column lies between
each output bank and the keep-out. The west one carries the clock entry and the trunk. The
east one mirrors it and has no planned use, since no branch can reach it without going round
the keep-out. Every macro is on the
placement grid, in R0 or MY, with room for about five hold buffers per pin in its channel.

.. list-table:: Pins
   :header-rows: 1

   * - Edge
     - Ports
   * - West
     - ``dfe_data``, ``dfe_valid``, around the lower edge of the bank row
   * - South
     - ``dac_lane[15:0]`` and ``dac_valid`` west of bank A, ``dac_lane[31:16]`` east of bank B,
       clock ports just west of the keep-out
   * - North
     - APB, ``tx_on``, ``rst_n``, ``presetn``, over the control corner east of the bank row
   * - East
     - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``

Regions. The middle band between the keep-out and the bank row is too small for 20 slices
(R5), so S0 and S2 also take the areas beside the keep-out and S2 the strip east of the bank
row. The flow defines each region as a set of boxes and tags every cell with the region of the
gate that clocks it (``flow/floorplan.tcl``). The table gives the utilization of each region's
boxes at floorplan and after placement with scan and repair (run 4 in ``runs/``).

.. list-table:: Region utilization, run 4
   :header-rows: 1

   * - Region
     - Place
     - Box area
     - At floorplan
     - Placed
   * - D
     - Column at the west edge beside the DFE pins
     - 533 um2
     - 17.7%
     - 22.1%
   * - I
     - Gearbox at the west end of the bank row, pair channels, lane strip under the row
     - 5,022 um2
     - 11.3%
     - 12.7%
   * - S0
     - West part of the band and west of the keep-out
     - 7,660 um2
     - 55.2%
     - 59.8%
   * - S1
     - Centre of the band
     - 6,462 um2
     - 56.3%
     - 61.0%
   * - S2
     - East part of the band, east of the keep-out, strip east of the bank row
     - 7,314 um2
     - 58.0%
     - 62.8%
   * - O
     - Output bank channels and the south lane strips
     - 994 um2
     - 18.4%
     - 20.8%
   * - Control
     - North-east corner under the APB pins
     - 1,463 um2
     - 8.3%
     - 9.3%

Supply grid. M1 and M2 carry the rails, and every rail meets each M5 strap of its net through
a via stack, up to the edge of every SRAM. Straps on M5 (5.4 um pitch), M6 (5.4 um) and M7
(10.8 um) avoid the keep-out. The M8-M9 mesh covers the whole die, keep-out included, with
straps 1.8 um wide at a pitch of 10.8 um and 1.2 um apart, since edges over 1 um long need 1 um
of space on those layers. The SRAMs' M4 supply bars are joined from the M5 straps that cross
them. Signals route on M1-M7.

Bumps. The chip feeds the M9 straps from a bump array of 43.2 um pitch, four M9 pitches. VDD
bumps sit on every fourth VDD strap and VSS bumps on every fourth VSS strap, at
y = 21.6 + 43.2 j (VDD) and y = 43.2 + 43.2 j (VSS) from the core origin, so each net has about
20 feed points over the block and no cell is more than about 31 um from one. Sign-off takes the
same points, on M9 at the strap centres, as the supply sources for IR analysis, with 4 mW per
input bank and 2.5 mW per output bank. The limit is 3% of the supply per rail at this level.

Scan. The project's scripts swap the flops for ``SDFH`` cells after floorplan and stitch 16
chains after global placement, ordered by placement. Every chain stays inside one region and
one clock net, so no lockup latch is needed. Each region and clock gets one chain and the rest
go where they shorten the longest chain. With about 560 flops per slice that gives four chains
to S0 and S2, three or four to S1 and one each to the smaller domains, and the longest chain
near 1,000 flops. ``SDFH`` has only ``QN``, so every chain inverts and the flush test allows for
it. The flow's shift constraints leave ``scan_en`` free so that OpenSTA passes the clock through
the gates and shift hold gets repaired. Sign-off's ``shift`` mode holds it at 1. Datapath flops
use synchronous resets, because no ASAP7 scan flop has an asynchronous one. Only the reset
synchronizers use asynchronous flops, and they stay out of the chains.

Sizes and margins
=================

.. list-table::
   :header-rows: 1

   * - Figure
     - Derivation
     - Value
   * - Planned size
     - first synthesis at 20 slices, the smallest count that keeps up
     - about 110,000 synthesized cells (the first plan's 50,000 placed instances assumed a
       slice of the loop alone)
   * - Throughput
     - ``SLICES`` x 192 / 240
     - 16 samples per cycle at 20 slices
   * - Latency ``L``
     - schedule above, against 740
     - 246 cycles, 494 cycles margin
   * - Loop path at SS
     - (941 - 28) / 1.05 against the planned 730 ps
     - 870 ps budget, 140 ps margin
   * - Insertion
     - Clocks section, 335 ps at the tree stage plus 20 to 30 ps of routing, against 350 ps
     - up to 15 ps short at SS
   * - Gate enable setup
     - 941 + 145 - 330 - 28 - 100
     - about 628 ps slack
   * - Core
     - (13,224 + 9,831) / 0.53, rounded to 2.16 um
     - 209.52 um square, 52.5% at floorplan
   * - Slice regions
     - box area against slice cells at floorplan
     - 55 to 58%
   * - State range
     - +-8192 against the largest ``|y|`` of 4,073
     - twice over
   * - Macro power
     - 6 x 4 + 2 x 2.5
     - 29 mW

RTL freeze
==========

The RTL is frozen at commit 2a82cef, the RTL of runs 4 to 6. The first pass through clock tree,
routing and sign-off called for no change to it. The outline is fixed with it: the die is
213.84 um square (45,727.5 um2) and the core 209.52 um square (43,898.6 um2) inside a 2.16 um
margin, with the keep-out, pin sides and macro places given under Floorplan. The flow's
floorplan stage takes this core side as a fixed setting from run 11 on.

From here on an RTL change needs a reason from a report, a review finding or a failing test,
and its commit message gives that reason.
