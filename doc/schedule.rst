Schedule
========

Every time in this section is a ``clk_core`` rising edge counted from e0, the edge at which the
capture registers sample DFE word 0 of a burst (a ``clk_dfe`` rising edge). DFE word w of the
burst is sampled on edge e0 + 2w and holds stream samples 32w to 32w + 31. Block B (B = 0, 1, ...
from the burst start) holds stream samples 192B to 192B + 191 and is encoded by slice B mod
``SLICES``. Within a round, b = B mod ``SLICES`` and r = floor(B / ``SLICES``).

A frame is 12 cycles. Frame f of the input banks starts on edge e0 + 3 + 12f, so frame B is the
frame in which block B is written, and the phase of an edge is its position 0 to 11 in its frame.
The schedule is the same for every ``SLICES`` from 20 to 24, and all the numbers below hold for
each of them.

Input path
----------

The capture registers hold a DFE word for two ``clk_core`` cycles. The gearbox takes the lower 16
samples on edge e0 + 2w + 1 and the upper 16 on edge e0 + 2w + 2, so its half-word register holds
stream samples 16c to 16c + 15 after edge e0 + 1 + c. A word that is not accepted, or that
arrives without ``dfe_valid``, enters as zeros.

Bank words of 12 samples are formed on the next edge, so a bank word is complete in the gearbox's
bus registers on edge e0 + 2 + c, where c is the half-word that holds its last sample, and it is
written on the following edge. Word j (0 to 15) of block B is therefore written on edge
e0 + 3 + 12B + c_j, that is in phase c_j of frame B:

.. list-table:: Input bank writes (word j of block B, frame B)
   :header-rows: 1

   * - phase
     - words written (bus_0, bus_1)
     - banks
   * - 0
     - 0
     - 0
   * - 1
     - 1
     - 1
   * - 2
     - 2, 3
     - 2, 3
   * - 3
     - 4
     - 4
   * - 4
     - 5
     - 5
   * - 5
     - 6, 7
     - 0, 1
   * - 6
     - 8
     - 2
   * - 7
     - 9
     - 3
   * - 8
     - 10, 11
     - 4, 5
   * - 9
     - 12
     - 0
   * - 10
     - 13
     - 1
   * - 11
     - 14, 15
     - 2, 3

Word j of block B goes to bank j mod 6 at row 128 (r mod 2) + 3b + floor(j/6). Sample s of the
bank word (s = 0 first in time) is held in bits 10s + 9 to 10s, and bits 127 to 120 are written as
zero. Each bank takes at most three writes per frame and never more than one access per cycle.

Read table
----------

A slice job is 240 cycles: 48 warm-up samples (the last four words of block B - 1) and the 192
samples of block B. Word position q = 0 to 3 is warm-up word 12 + q of block B - 1, and q = 4 to 19
is word q - 4 of block B. The slice for block B takes the first sample of its job into its sample
register on edge T_B = e0 + 6 + 12B, so D = 3: a slice starts 3 cycles after word 0 of its block
is written, and it takes sample i of its job on edge T_B + i.

Word q of the job for block B is read on edge e0 + 3 + 12(B + q) + o_q, where o_q is the read offset
in the table below. The read is in phase o_q mod 12 of the frame given in the table, on the given
lane. In every frame the twenty positions are read once each, so the table is the same for every
frame and every ``SLICES``. A read is made only when its data block is 0 or later. The warm-up
words of block -1 are never read, and the slice takes zeros for them.

.. list-table:: Read table (job of block B)
   :header-rows: 1

   * - q
     - data block
     - word j
     - bank
     - row offset floor(j/6)
     - read frame
     - phase
     - lane
     - offset o_q
   * - 0
     - B - 1
     - 12
     - 0
     - 2
     - B - 1
     - 10
     - 0
     - -2
   * - 1
     - B - 1
     - 13
     - 1
     - 2
     - B - 1
     - 11
     - 0
     - -13
   * - 2
     - B - 1
     - 14
     - 2
     - 2
     - B + 1
     - 0
     - 0
     - -12
   * - 3
     - B - 1
     - 15
     - 3
     - 2
     - B + 2
     - 0
     - 1
     - -12
   * - 4
     - B
     - 0
     - 0
     - 0
     - B + 2
     - 11
     - 1
     - -13
   * - 5
     - B
     - 1
     - 1
     - 0
     - B + 4
     - 2
     - 0
     - -10
   * - 6
     - B
     - 2
     - 2
     - 0
     - B + 5
     - 1
     - 0
     - -11
   * - 7
     - B
     - 3
     - 3
     - 0
     - B + 6
     - 1
     - 1
     - -11
   * - 8
     - B
     - 4
     - 4
     - 0
     - B + 7
     - 7
     - 0
     - -5
   * - 9
     - B
     - 5
     - 5
     - 0
     - B + 8
     - 9
     - 0
     - -3
   * - 10
     - B
     - 6
     - 0
     - 1
     - B + 9
     - 2
     - 1
     - -10
   * - 11
     - B
     - 7
     - 1
     - 1
     - B + 10
     - 3
     - 0
     - -9
   * - 12
     - B
     - 8
     - 2
     - 1
     - B + 11
     - 3
     - 1
     - -9
   * - 13
     - B
     - 9
     - 3
     - 1
     - B + 12
     - 6
     - 0
     - -6
   * - 14
     - B
     - 10
     - 4
     - 1
     - B + 13
     - 9
     - 1
     - -3
   * - 15
     - B
     - 11
     - 5
     - 1
     - B + 14
     - 10
     - 1
     - -2
   * - 16
     - B
     - 12
     - 0
     - 2
     - B + 15
     - 6
     - 1
     - -6
   * - 17
     - B
     - 13
     - 1
     - 2
     - B + 16
     - 7
     - 1
     - -5
   * - 18
     - B
     - 14
     - 2
     - 2
     - B + 17
     - 8
     - 0
     - -4
   * - 19
     - B
     - 15
     - 3
     - 2
     - B + 18
     - 8
     - 1
     - -4

The row read is that of the data block, 128 (r mod 2) + 3b + floor(j/6). No read falls on a bank in
a phase in which that bank is written, and the first read of a word (q = 0, word 12 of block B - 1)
comes one cycle after its write. Phases 4 and 5 carry no read.

Read lanes
----------

The bank samples the read on edge n and drives the word in the following cycle. Lane register 1,
next to the banks, selects the bank on edge n + 1. Each slice region keeps its own copy of both
lanes, loaded on edge n + 2. The slice named in the lane's tag loads the word into its next-word
register on edge n + 3. Every slice is therefore exactly three registers from the bank. With the
read offsets above, word q reaches its slice on edge T_B + 12q + o_q, which lies between
T_B + 12q - 13 and T_B + 12q - 2, the twelve edges in which the next-word register is free. The
slice moves it to its current-word register on edge T_B + 12q - 1, just before its first sample
is needed.

Slice pipeline and edge exchange
--------------------------------

Job sample i enters the sample register on edge T_B + i. The input terms p1 to p4 and the y term
are registered one edge later, and the loop step that uses sample i loads the state registers on
edge T_B + i + 3. The code v of job sample i is decided from y in the cycle before that edge and
enters the output packer on the same edge. Block sample m is job sample 48 + m.

The slice keeps its state after job sample 47 (the edge between blocks B - 1 and B) in its edge
register on edge T_B + 51 = e0 + 57 + 12B. The slice for block B holds its state after job sample
239 in the cycle that ends on edge T_B + 243 = e0 + 249 + 12B, and on that edge it registers the
compare with the edge register of the slice for block B + 1, loaded on edge e0 + 69 + 12B. The
difference of each state s1 to s4 is taken modulo 2^14 as a 14-bit two's-complement value, and a
mismatch is a difference of magnitude 2048 or more in any of the four. The mismatch pulse is high
for the one cycle after that edge and sets bit B mod ``SLICES`` of MISMATCH_MAP.

Output path
-----------

The packer shifts in one code per cycle. After block sample 64w + 63 (w = 0, 1, 2) it holds block
samples 64w to 64w + 63, and the codes of lanes 0 to 7 form the word of bank A and those of lanes 8
to 15 the word of bank B. In both words DAC cycle p (0 to 3) of the word takes bits 16p + 15 to
16p, and lane i of it bits 16p + 2i + 1 to 16p + 2i. The pair is complete on edge
X = e0 + 120 + 12B + 64w and travels on the collection lanes with the same depth from every slice:

.. list-table:: Collection and output bank timing (block B, word w)
   :header-rows: 1

   * - step
     - edge
   * - word pair complete in the slice
     - e0 + 120 + 12B + 64w
   * - slice region collection register
     - e0 + 121 + 12B + 64w
   * - output bank input register
     - e0 + 122 + 12B + 64w
   * - written to banks A and B
     - e0 + 123 + 12B + 64w
   * - read from banks A and B
     - e0 + 244 + 12B + 4w
   * - hold registers loaded
     - e0 + 245 + 12B + 4w
   * - DAC cycle 4w + p on ``dac_lane`` after edge
     - e0 + 246 + 12B + 4w + p

Because 64 is not a multiple of 12, no two slices complete a pair on the same edge. Every write
falls on an edge e0 + 3 + 4k and every read on an edge e0 + 4k, so a bank never sees both in one
cycle. Both output banks use row 128 (r mod 2) + 3b + w for word w of block B. The banks are read
every four cycles from edge e0 + 244 in time order, whatever the order of the writes, and the word
read stays in the hold register for the four lane loads that follow.

Latency
-------

The DAC start of a block is set by its last output word, word 2, which holds DAC cycles 8 to 11.
Step by step for block B:

#. The slice takes job sample 0 on edge e0 + 6 + 12B (D = 3 after word 0 of the block is written
   on e0 + 3 + 12B).
#. The last block sample is job sample 239, coded on edge e0 + 6 + 12B + 239 + 3 = e0 + 248 + 12B.
   This is also block sample 191, so word 2 is complete on that edge
   (e0 + 120 + 12B + 128 = e0 + 248 + 12B).
#. Three collection stages write it to the banks on edge e0 + 251 + 12B.
#. The first read after the write is on edge e0 + 252 + 12B, and the hold register is loaded on
   edge e0 + 253 + 12B.
#. DAC cycle 8 of block B appears after edge e0 + 254 + 12B, so DAC cycle 0 appears after edge
   e0 + 246 + 12B.

DFE word w holds stream samples 32w to 32w + 31, which are DAC cycles 2w and 2w + 1 of the stream,
and DAC cycle c of the stream appears after edge e0 + 246 + c. Sample 0 of word w therefore
appears after edge e0 + 246 + 2w, 246 cycles after the word was sampled. The input-to-DAC latency
is L = 246 ``clk_core`` cycles for every word, against the limit of 740. ``dac_valid`` rises with the
first DAC cycle, after edge e0 + 246.

Burst start
-----------

Let t0 be the edge that registers ``tx_on`` high while the controller is in OFF. The controller
enters WAKE on edge t0 + 1 and opens the gate enables one per cycle in data-flow order: D on edge
t0 + 1, I on t0 + 2, S0 on t0 + 3, S1 on t0 + 4, S2 on t0 + 5 and O on t0 + 6. A region receives
its first clock edge one edge after its enable is set. WAKE lasts W = 8 cycles. The first DFE word
accepted is the one sampled at the first ``clk_dfe`` edge at or after t0 + 8, so e0 is t0 + 8 or
t0 + 9, provided ``tx_on`` is registered high on edge t0 + 8 and on e0. Earlier words are dropped.
If either of the two edges registers ``tx_on`` low, the burst accepts no word and goes through
DRAIN as below. The controller is in RUN from edge t0 + 9. The burst pulse for BURST_COUNT is made
on edge t0 + 1.

The sequencer starts on edge e0 + 1 with the first half-word. The slice clear travels on the read
lanes and clears the state registers, input terms and buffers of every slice on edge e0 + 6. From
then on every edge is one loop step. The step that uses job sample i of block B is on edge
e0 + 9 + 12B + i, and every other step uses a zero sample. Slice k therefore runs 12k + 2 steps on
zero input, starting from a zero state, before its first job sample, and it never starts from zero
again within the burst. Slice 0 takes zeros for its whole first warm-up, because block -1 is never
read. Block 0's first block sample is coded on edge e0 + 57.

Valid gaps
----------

Every ``clk_dfe`` cycle from e0 on contributes 32 samples to the stream. A word that is accepted
(sampled while the accept window is open and ``tx_on`` is registered high) but arrives without
``dfe_valid`` enters as 32 zeros. The gap pulse for GAP_COUNT is made in region I on the edge that
takes the word into the gearbox, one edge after the word was sampled. The cadence and L do not
change.

Drain
-----

Let tf be the edge that registers ``tx_on`` low in RUN (or in the last WAKE cycle, edge t0 + 8).
Every word sampled on tf or later enters as zeros, and these are not counted as gaps. The
controller is in DRAIN from edge tf + 1 for L = 246 cycles. The last real word was sampled on edge
tf - 1 or tf - 2, and its last sample leaves on ``dac_lane`` in the cycle after edge tf + 246. On edge
tf + 247 the lane registers load the idle code 32'h9999_9999, ``dac_valid`` falls, every gate
enable is cleared and the controller returns to OFF. Edge tf + 247 is therefore the last edge that
every region receives, and the datapath is left idle behind its closed gates. When the last real
word was sampled on tf - 2, the cycle after edge tf + 246 carries the codes of zero samples.

A ``tx_on`` rise registered on any edge from tf + 1 to tf + 246 cancels the gate-off. This includes
the last DRAIN cycle: a rise registered on edge tf + 246 keeps the lanes, ``dac_valid`` and the gates
as they are on edge tf + 247. The controller then goes through WAKE again with every gate open, the
stream runs on with zeros, and no slice is cleared and no burst is counted. With t0 the edge that
registered the rise, the first word accepted is again the one sampled at the first ``clk_dfe`` edge
at or after t0 + 8, and it takes the next position in the stream. ``dac_valid`` stays high
throughout. A rise registered on edge tf + 247 or later starts a new burst from OFF.

Reset
-----

``rst_n`` must be held low for at least 8 ``clk_core`` cycles, the two-stage ``clk_dfe`` synchronizer
plus two ``clk_dfe`` cycles. While either synchronized copy is low, all six gate enables are
held high, so every region is clocked through its synchronous reset, no DFE word is
accepted and the lanes hold the idle code with ``dac_valid`` low. On the first edge after both
synchronized copies are high the controller is in OFF and closes every gate.
