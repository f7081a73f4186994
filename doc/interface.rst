Interface
=========

The encoder takes 32 ten-bit samples from the DFE on every ``clk_dfe`` cycle and gives the DAC
16 two-bit codes on every ``clk_core`` cycle, a fixed number of cycles later. Transmit runs in
bursts framed by ``tx_on``. Between bursts the DAC lanes carry the idle code and the datapath
clocks are gated off. The APB port reads the configuration and status and clears the event
counters. This document gives everything that can be seen at the ports. The loop arithmetic is
given in the plan (section "The loop"), and the reference model in ``model/`` computes every
code described here.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 20 48

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 1062.5 MHz (period 941 ps)
   * - ``clk_dfe``
     - in
     - 1
     -
     - DFE clock, 531.25 MHz, from the same PLL as ``clk_core``
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to both
   * - ``scan_clk``
     - in
     - 1
     -
     - Scan shift clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Datapath reset, active low
   * - ``presetn``
     - in
     - 1
     - asynchronous
     - APB reset, active low
   * - ``dfe_data``
     - in
     - 320
     - ``clk_dfe``
     - 32 samples, sample ``i`` on ``dfe_data[10*i+9:10*i]``
   * - ``dfe_valid``
     - in
     - 1
     - ``clk_dfe``
     - ``dfe_data`` holds a word
   * - ``dac_lane``
     - out
     - 32
     - ``clk_core``
     - 16 codes, lane ``i`` on ``dac_lane[2*i+1:2*i]``
   * - ``dac_valid``
     - out
     - 1
     - ``clk_core``
     - ``dac_lane`` carries encoded samples
   * - ``tx_on``
     - in
     - 1
     - ``clk_core``
     - Transmit slot from the TDD timing, level sensitive
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - Byte address
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB control
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - Read data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - Transfer done, transfer failed
   * - ``test_mode``
     - in
     - 1
     - static
     - Selects ``scan_clk`` in place of every functional clock
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Scan shift enable
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - Scan chain outputs

In functional operation ``test_mode`` and ``scan_en`` are held at 0, ``scan_in`` is ignored and
``scan_out`` carries no defined value. The chains invert, because the scan flop has only an
inverted output.

Clocks
------

``clk_dfe`` is ``clk_core`` divided by two in the same PLL. Its rising edges coincide with every
other rising edge of ``clk_core``, and paths between the two are timed as synchronous. In this
document an edge is a rising edge of ``clk_core``, and a DFE edge is one at which ``clk_dfe``
rises too. Edge times are counted in ``clk_core`` cycles. ``pclk`` has no relation to either.
It may stop between accesses, and transmit and the event counters go on without it.

.. list-table:: Port timing
   :header-rows: 1

   * - Ports
     - Reference
     - Budget
   * - ``dfe_data``, ``dfe_valid``
     - ``clk_dfe`` (1882 ps)
     - input delay 850 ps
   * - ``tx_on``
     - ``clk_core``
     - input delay 470 ps
   * - ``dac_lane``, ``dac_valid``
     - ``clk_core``
     - output delay 330 ps
   * - APB inputs and outputs
     - ``pclk``
     - 5 ns

Constants
---------

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Symbol
     - Value
     - Meaning
   * - ``S``
     - 20
     - ``SLICES``, the number of slices (also read from PARAM)
   * - ``W``
     - 8
     - WAKE length in ``clk_core`` cycles
   * - ``L``
     - 246
     - Input-to-DAC latency in ``clk_core`` cycles (limit 740, also read from PARAM)
   * - ``N``
     - 247
     - DRAIN length in ``clk_core`` cycles, ``L + 1``
   * - ``Z``
     - 2
     - Zero-input loop cycles of slice 0 between the burst's state clear and its first job
   * - ``K``
     - 249
     - Edge compare offset in ``clk_core`` cycles

``L``, ``N``, ``Z`` and ``K`` follow from the datapath pipeline, which the schedule section of
the plan derives. They do not depend on ``tx_on``, on the DFE phase or on the data.

Data formats
------------

A DFE word holds 32 samples in two's complement, sample 0 first in time in ``dfe_data[9:0]`` and
sample 31 last in ``dfe_data[319:310]``. Full scale is -512 to +511. ``dfe_data`` and
``dfe_valid`` are sampled at DFE edges only.

A DAC word holds 16 codes, the code of the earliest sample on lane 0 (``dac_lane[1:0]``). Each
code gives one of four levels.

.. list-table::
   :header-rows: 1

   * - Code
     - Level
   * - ``00``
     - -3
   * - ``01``
     - -1
   * - ``10``
     - +1
   * - ``11``
     - +3

Outside a burst every even lane carries ``01`` and every odd lane ``10``, so ``dac_lane`` is
``32'h9999_9999`` with ``dac_valid`` low. The DAC then alternates -1 and +1, a tone at 8.5 GHz
outside the band.

Bursts
------

A burst starts when ``tx_on`` is sampled high in OFF and ends when the last real sample has left
on ``dac_lane``. The controller's state can be read in STATUS.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - State
     - At the ports
   * - OFF
     - Lanes idle, ``dac_valid`` low, DFE words ignored, datapath clocks gated
   * - WAKE
     - The regional clocks start in data-flow order over ``W`` cycles. DFE words are dropped
   * - RUN
     - Every DFE word enters the sample stream, real data or zero fill
   * - DRAIN
     - Zeros enter the stream while the last real samples are encoded and sent

We number the events of one burst as follows.

* ``t0`` is the edge at which ``tx_on`` is sampled high in OFF. The controller is in WAKE for
  the edges ``t0+1`` to ``t0+W-1`` and does not look at ``tx_on`` there.
* ``a = t0 + W`` is the first edge in RUN. ``e0`` is the first DFE edge at or after ``a``, so
  ``e0`` is ``t0 + W`` or ``t0 + W + 1``. If ``tx_on`` is sampled high at ``a`` and at ``e0``,
  the word at ``e0`` is the first word of the sample stream. It is word 0 and holds stream
  samples 0 to 31. The word at DFE edge ``e0 + 2*j`` is word ``j`` and holds samples ``32*j`` to
  ``32*j+31``. Words before ``e0`` are dropped.
* ``t1`` is the first edge at or after ``a`` at which ``tx_on`` is sampled low. The controller
  enters DRAIN there.
* ``E = t1 + N`` is the edge at which the lanes return to the idle code, ``dac_valid`` falls and
  the controller returns to OFF. The regional clocks stop after ``E``.

A word at a DFE edge ``e`` in RUN (``e0 <= e < t1``, and after a restart in DRAIN as described
below) is a real word. Its samples are ``dfe_data`` if ``dfe_valid`` is high at
``e``. Otherwise its 32 samples are zero and GAP_COUNT counts one. Words at DFE edges from
``t1`` on are zero and are not counted as gaps. Samples before ``e0`` count as zero wherever the
encoder needs them.

DAC word ``n`` holds stream samples ``16*n`` to ``16*n+15``. It is shown on ``dac_lane`` in the
cycle after edge ``e0 + L + n``, so the two halves of word ``j`` appear at ``e + L`` and
``e + L + 1`` after its DFE edge ``e``. ``dac_valid`` is high from edge ``e0 + L`` up to edge
``E``, exclusive, without a break. Because ``N`` is at least ``L + 1``, every real sample is
shown, and the words after the last real one carry the codes of the zero samples that follow
it. Whenever ``dac_valid`` is low, ``dac_lane`` carries the idle code.

A burst whose ``tx_on`` is sampled low at ``a`` or at ``e0`` accepts no word. Its stream never
starts, so it shows nothing and ``dac_valid`` stays low, but it still goes through DRAIN from
``t1`` to ``E``.

Example (``W = 8``, DFE edges at even edge numbers): ``tx_on`` is sampled high at edge 101, so
``a = 109`` and the first word is the one at edge 110. ``tx_on`` is sampled low at edge 1001,
so the last real word is at edge 1000, word 445. Its samples leave on ``dac_lane`` after edges
``1000 + L`` and ``1001 + L``, and ``dac_valid`` falls at ``1001 + N``.

Output codes
------------

The codes are those of the block-parallel encoder, not of one serial loop. The stream is cut into
blocks of 192 samples (six DFE words, 12 DAC words). Block ``b`` holds samples ``192*b`` to
``192*b+191`` and is encoded by slice ``b mod S``. Every slice runs the loop of the plan exactly,
one sample per ``clk_core`` cycle, and all its registers are zero after the burst's state clear.
From the clear on, slice ``k`` processes this sequence without a break.

#. ``Z + 12*k`` zero samples.
#. The job for block ``k``: 48 warm-up samples (``192*k-48`` to ``192*k-1``, zero where negative)
   and then the 192 block samples. The codes of the block samples are the DAC codes. The
   warm-up codes are discarded.
#. ``12*S - 240`` zero samples (none at ``S = 20``).
#. The job for block ``k + S``, and so on for blocks ``k + 2*S``, ``k + 3*S``.

The loop state is cleared once per burst, at a fixed distance from ``e0`` while every slice is
idle, and never between jobs. A ``tx_on`` rise during DRAIN (see below) continues the same
stream without a clear.

Edge compare. At the edge between blocks ``b`` and ``b+1``, slice ``(b+1) mod S`` has just ended its
warm-up, and slice ``b mod S`` ends block ``b`` 180 cycles later. The two values of each of the
states ``s1`` to ``s4`` after sample ``192*b+191`` are compared. Their difference is taken modulo
2^14 as a 14-bit two's complement value, and the edge mismatches if any difference has a magnitude
of at least 2048. The compare of edge ``b`` is made at edge ``e0 + K + 12*b``. A mismatch adds one
to MISMATCH_COUNT and sets bit ``b mod S`` of MISMATCH_MAP. Edges are compared for ``b >= 0`` while
the burst lasts, and the last compare counted is the one made on edge ``E - 1``, because the
datapath returns to idle on ``E``. The drain's zero blocks are encoded and compared like any other.

Special cases of ``tx_on``
--------------------------

During WAKE ``tx_on`` is not looked at. A burst whose ``tx_on`` falls during WAKE therefore
completes WAKE, and its DRAIN starts at ``a`` if ``tx_on`` is still low there. If ``tx_on`` is
high again at ``a``, the burst goes on as if it had never fallen.

A ``tx_on`` sampled high at any edge ``t2`` with ``t1 < t2 < E`` cancels the gate-off. The regions
keep running, the stream keeps its position, and no clear or new burst is made (BURST_COUNT does
not count it). The controller goes through WAKE again for the edges ``t2+1`` to ``t2+W-1`` and
reenters RUN at ``a' = t2 + W``. Words at DFE edges from ``t1`` up to the first DFE edge at or
after ``a'`` are zero and not counted as gaps. From that DFE edge on, words are real again, at
their stream position, and the burst continues with ``a'`` in place of ``a``. ``dac_valid``
stays high throughout. The loss at the restart is ``W`` or ``W + 1`` cycles, as from OFF, and
does not depend on the length of the receive slot. If the burst had accepted no word before
DRAIN, there is no stream to continue, and the restart starts one exactly as a burst from OFF
does (word 0 at the first accepted word, loop states cleared), except that BURST_COUNT does not
count it.

A ``tx_on`` sampled high at ``E`` or later is a new burst from OFF with ``t0`` at that edge.
``dac_valid`` falls at ``E`` in any case. For example, a receive slot that ends exactly at ``E``
starts a new burst with ``t0 = E`` and a new state clear, and the lanes stay idle from ``E``
until edge ``e0 + L`` of that burst.

Resets
------

``rst_n`` resets the ``clk_core`` and ``clk_dfe`` logic, and ``presetn`` the APB logic. Each
reset is taken through two-flop synchronizers, ``rst_n`` on ``clk_core`` and on ``clk_dfe`` and
``presetn`` on ``pclk``. The pin presets the first flop at once, and the second flop samples it,
so each synchronized copy falls on the first edge of its clock after the pin falls and rises on
the second edge with the pin high. Every register takes its domain's copy as a synchronous
reset, so all registers of a domain enter reset on the same edge, the second after the pin
falls, whatever the wire delays from the pin. The ``clk_core`` side of the APB logic takes the
``pclk`` copy of ``presetn`` through a second two-flop synchronizer on ``clk_core``, so it enters
and leaves reset after the ``pclk`` side. The gate controller holds every regional clock gate
open while it is in reset, so that the synchronous resets reach every region.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Port
     - While ``rst_n`` is low
     - After ``rst_n`` rises
   * - ``dac_lane``, ``dac_valid``
     - Idle code and low from the third edge after ``rst_n`` falls
     - Idle until a burst, controller in OFF
   * - ``dfe_data``, ``dfe_valid``
     - Ignored
     - Ignored until ``e0`` of a burst
   * - ``tx_on``
     - Ignored
     - Looked at from edge ``Rd + 2``, where ``Rd`` is the first DFE edge at which ``rst_n`` is
       high
   * - APB
     - An access whose setup phase is sampled while ``rst_n`` is low ends with ``apb_pslverr``,
       see below
     - Normal, see below for the first cycles
   * - Registers
     - Counters and map keep their values and count every event made on an edge before
       ``rst_n`` falls. STATUS cannot be read
     - STATUS shows OFF with every gate closed

``rst_n`` must stay low for at least 8 ``clk_core`` cycles (four ``clk_dfe`` cycles, 7.53 ns), the
synchronizer depth plus two cycles of the slower clock. A burst in progress at ``rst_n`` is lost.
If ``tx_on`` is high when the controller leaves reset, a burst starts with ``t0 = Rd + 2``.

``presetn`` resets the APB logic on both sides of the handshake, including MISMATCH_COUNT,
MISMATCH_MAP, GAP_COUNT and BURST_COUNT. Transmit goes on unchanged, and events while the core side
is held in reset are not counted. ``presetn`` must stay low for at least two ``pclk`` cycles. We
call ``P1``, ``P2``, ``P3`` and ``P4`` the first four ``pclk`` edges at which ``presetn`` is high.
From the second ``pclk`` edge after ``presetn`` falls up to ``P3``, ``apb_pready`` and
``apb_pslverr`` are low. The APB logic samples its inputs from ``P3`` on. An event made before
the second ``clk_core`` edge after ``P2`` is not counted, and one made from the third on is. For
an event made on the second edge the outcome is free.

APB registers
-------------

The port follows the APB protocol with wait states and error response. Addresses are byte
addresses, and each register is one 32-bit word. Bits not listed read as 0 and are ignored on
write. ``apb_pwdata`` is ignored on every write, because every writable register is cleared by
the write itself, except MISMATCH_MAP, which clears the bits written as 1.

.. list-table::
   :header-rows: 1
   :widths: 8 18 14 60

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - ``32'h454C_4D01``
   * - 0x004
     - PARAM
     - RO
     - [7:0] ``S``, [15:8] ``W``, [25:16] ``L``
   * - 0x008
     - STATUS
     - RO
     - [1:0] state (0 OFF, 1 WAKE, 2 RUN, 3 DRAIN), [2] ``tx_on`` as last sampled, [3]
       ``dac_valid``, [13:8] gate enables of regions D, I, S0, S1, S2, O (bit 8 is D). The state
       is WAKE from edge ``t0 + 1``, RUN from ``a + 1``, DRAIN from ``t1 + 1`` and OFF from ``E``
   * - 0x00C
     - MISMATCH_COUNT
     - RO, write clears
     - [15:0] edge mismatches, saturating at ``16'hFFFF``
   * - 0x010
     - MISMATCH_MAP
     - RO, write 1 clears
     - [``S``-1:0] bit ``k`` set when the edge at the end of a block of slice ``k`` mismatched
   * - 0x014
     - GAP_COUNT
     - RO, write clears
     - [15:0] real words without ``dfe_valid``, saturating
   * - 0x018
     - BURST_COUNT
     - RO, write clears
     - [15:0] burst starts (OFF to WAKE), saturating

STATUS and the counters are read in one ``clk_core`` cycle while the access is performed, so a
read returns one consistent snapshot. Events reach the counters and the map within 16
``clk_core`` cycles. A clear and an increment of the same counter in the same cycle leave it at
1, because the clear acts first and the event is kept. A write-1-to-clear of a map bit in the
same cycle as a new mismatch on that bit leaves the bit set. A mismatch or gap is counted only if
the clock of the region that detected it was running when it was detected, so nothing is counted
while the regions are gated.

Transfers
~~~~~~~~~

Every access to a mapped register is handed to the ``clk_core`` side through a request toggle
and returns through an acknowledge toggle, and ``apb_pready`` stays low until the acknowledge
arrives. With both domains out of reset such an access has between 1 and 4 wait states.
``apb_prdata`` is defined only in the last cycle of a read that ends without error.
``apb_pready`` outside an access phase has no meaning.

The following accesses end with ``apb_pslverr`` and have no effect.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Case
     - Wait states
     - Note
   * - Address not one of the seven above (including ``apb_paddr[1:0]`` not 0)
     - 0
     - decided on the ``pclk`` side
   * - Write to ID, PARAM or STATUS
     - 0
     - decided on the ``pclk`` side
   * - Access that starts while the ``pclk`` side sees ``rst_n`` asserted
     - 0
     - no request is made
   * - Access whose request had not been performed when the gate controller took its reset
     - until the core side leaves reset
     - also for a ``rst_n`` pulse that the ``pclk`` side never sees
   * - Access phase whose setup phase was sampled at ``P1`` or ``P2``
     - ends at ``P4``
     - see Resets

For ``rst_n`` the core side is in reset on every edge on which the gate controller is. It enters
reset on the first edge at which either synchronized copy of ``rst_n`` is low, which is the edge
on which the controller takes its reset, and it leaves reset two edges after the first edge at
which both copies are high again, so after the controller whichever copy releases later. Both
copies change only on clock edges, so the controller and the core side see each change on the
same edge. A request is never performed on an edge on which the controller is in reset. A read
therefore never returns the controller's in-reset STATUS value (OFF with every gate enable set,
``32'h0000_3F00``) without ``apb_pslverr``. A request performed on the edge on which the
controller takes its reset reads the values from before the reset.

When the core side leaves either reset it loads its acknowledge toggle from the synchronized
request toggle. A request that was pending then is acknowledged with the error flag and is never
performed later, so no request is replayed after a reset. A request that reaches the core side
only after it has left reset is performed normally. An access that was already performed when
the controller took its reset ends normally, because the acknowledge and the read data are held
through the reset. Every access in flight at a ``rst_n`` pulse therefore ends either normally
with its effect and a value from before the reset, or with ``apb_pslverr`` and no effect, and
never hangs.

The ``pclk`` side learns of ``rst_n`` through a two-flop synchronizer. An access that starts
within four ``pclk`` cycles after ``rst_n`` rises can end either way (normally, or with
``apb_pslverr`` and no effect), and the outcome is free. An access that starts later ends
normally.

An access in flight when ``presetn`` asserts gets no response while ``presetn`` is low. An
access phase that is still held at ``P3`` is answered in the cycle after ``P3`` with
``apb_pready`` and ``apb_pslverr`` high, so it ends at ``P4``. A setup phase sampled at ``P3`` or
later starts a normal access. A clear performed just before ``presetn`` asserted has the same
effect as the reset.
