=======================
Cahow-DFE specification
=======================

Cahow-DFE is the receive digital front end for one antenna pair of a handset modem.
It takes two antennas of 614.4 Msps complex samples from the ADC interface, decimates
each by five to 122.88 Msps, mixes the active bandwidth part to zero frequency, runs up
to three halfband decimators and a cubic Farrow resampler on a shared MAC engine,
equalises the group delay and streams the result to the OFDM front end. A retune to
another bandwidth part happens at a scheduled input sample count without a glitch:
the standby chain is warmed over stored history before the banks flip, so the first
output after the seam is exactly what the new entry would have produced had it run
throughout. The block also carries the transmit path's 256-bit bus from its north edge
to its south edge through two pipeline registers.

The block is one level, top module ``cahow_dfe``, hardened flat. The ports, protocols
and registers are specified in the companion document *Cahow-DFE interface*. A
measured figure is given with the run that made it, and its record is kept in runs/
under that name. Figures measured in a unit simulation say so. The other figures are
planning estimates derived from the design rules, and every figure that rests on the
typical-only SRAM models or on propagated switching activity stays an estimate.

Data path and rates
===================

The main clock ``clk`` runs at 1228.8 MHz (813.8 ps). One decimated period is ten
cycles. Rates are per antenna.

=======================  ==========================  ===================================  ===============
Stage                    Input rate                  Work                                 Output rate
=======================  ==========================  ===================================  ===============
ADC input register       one word every 2 cycles     64 bits, both antennas               614.4 Msps
Decimator                614.4 Msps                  60-tap symmetric FIR, by 5           122.88 Msps
History                  122.88 Msps                 512 samples per antenna              read by feeders
Feeder, NCO and mixer    122.88 Msps                 24-bit phase, complex multiply       122.88 Msps
MAC engine               122.88 Msps                 HB1, HB2, HB3, Farrow 3/4            15.36 to 122.88
Alignment buffer         output rate                 release G periods after ``r``        output rate
Output framer            output rate                 valid/ready, symbol and entry tags   one beat
=======================  ==========================  ===================================  ===============

An entry with no halfband and ratio 1 is the bypass: the mixer output goes straight to
the alignment buffer and the engine stays idle. A beat carries one output sample of
each antenna, and the half of a disabled antenna is zero.

Number formats and rounding
===========================

Samples are 16-bit two's complement I and Q. Coefficients are 18-bit two's complement
with value ``c / 2^17``, so they cover [-1, 1). Every filter stage forms the exact sum
of products in a 35-bit accumulator, with no rounding inside, and then rounds half-up
and saturates once:

.. code-block:: text

   y = sat16((acc + 2^16) >>> 17)

Here ``>>>`` is an arithmetic shift (floor) and ``sat16`` clamps to [-32768, 32767].
For example an accumulator of ``3 * 2^16`` (1.5 in output units) gives 2, and
``-3 * 2^16`` gives -1. The decimator's pre-adder forms ``x[a] + x[b]`` as a 17-bit
signed value before the 17 x 18 multiply.

The mixer multiplies by ``e^(-j theta)``, which moves a part centred at ``+f`` down to
0 Hz. With table values ``c = cos`` and ``s = sin`` (16 bits, magnitude at most
32767, value ``v / 2^15``):

.. code-block:: text

   zI = sat16((xI * c + xQ * s + 2^14) >>> 15)
   zQ = sat16((xQ * c - xI * s + 2^14) >>> 15)

Time base
=========

Sample count
------------

The input sample count ``K`` numbers the cycles with ``adc_valid`` asserted, from 0
for the first sample counted after reset. A sample presented in cycle ``c`` is counted
only if ``rst_n`` was high in cycles ``c - 3`` to ``c`` (``RESET_TO_FIRST_SAMPLE = 3``).
While the ``clk`` side is in reset the counter is held at 0 and input samples are
ignored.

``K`` wraps at ``M = 5 x 2^29 = 2,684,354,560``, which fits 32 bits. The decimated
index is ``n = K div 5`` and wraps at 2^29. Every index comparison in this document
is taken modulo these counts. The wrap is chosen so that every phase in the chain is
kept across it. 5 divides ``M``, which keeps the decimation phase, and 2^24 divides
2^29, which keeps the NCO phase. The halfband, Farrow and slot phases repeat every 2,
4, 8, 16 or 256 decimated samples, and all of these divide 2^29. A plain 32-bit count
would wrap after about 7 s at 614.4 Msps, and because 2^32 mod 5 = 1 the decimation
grid would shift by one sample at the wrap, so a schedule after the wrap would never
match.

Tick
----

``tick(n)`` is a one-cycle strobe exactly ``DEC_LATENCY = 20`` cycles after the cycle
in which input sample ``5n + 4`` is presented. It runs whenever the ``clk`` side is
out of reset, whether or not a part is active, and every time-based action of the
block (warm-up start, slot opening, release) is keyed to it. The decimator output for
``n`` is valid from 16 cycles after sample ``5n + 4``, four cycles before
``tick(n)``.

Writable count
--------------

Software may set ``K`` through ``SAMPLE_COUNT`` to align it with its frame timing.
The write is accepted only when no part is active and no schedule is pending, and
only for a value that is a multiple of 5 and below ``M``. Otherwise it is refused and
``K`` keeps counting. The value must be a multiple of 5 so that the new count starts a
decimation group. The testbench uses the write to reach the wrap within a short run.
The sample at which the new count takes effect is given in *Cahow-DFE interface*
(section *Commands*).

Units
=====

Decimator
---------

Each antenna has its own decimator, a 60-tap symmetric FIR ``hd[0..59]`` with
``hd[t] = hd[59 - t]`` and ``sum(hd) = 2^17`` (unity gain at DC). Decimated sample
``n`` uses input samples ``5n + 4`` down to ``5n - 55``:

.. code-block:: text

   y_dec[n] = sat16((sum_{t=0..29} hd[t] * (x[5n+4-t] + x[5n+4-(59-t)]) + 2^16) >>> 17)

The delay line holds 60 samples in flops. Thirty products per output and component
in ten cycles take three time-shared 17 x 18 multipliers per component, twelve in
all. A decimator is clocked only while its antenna is used by the active or the
pending entry. When it is stopped its delay line holds, so the first 12 outputs after
a restart can contain stale samples. They never reach the outputs, because every
accepted schedule gives at least 1,200 decimated samples of notice and the replay
starts 1,152 samples before the seam. The reference model assumes the decimator ran
on every sample since reset, with ``x[k] = 0`` for ``k < 0``.

History
-------

Each antenna writes its decimator output into its own 256 x 64 macro (``u_hist0``,
``u_hist1``). Word ``w`` at address ``w mod 256`` holds sample ``2w`` in bits
[31:0] and ``2w + 1`` in bits [63:32], each as ``{Q, I}``. A word is written after
its odd sample, once every 20 cycles, while the antenna is enabled. The readable
window is ``hist_limit - 510 <= n < hist_limit``, where ``hist_limit`` is the next
unwritten pair start. One word of the 512 is kept as margin against the write in
flight. The port is single, a write takes priority, and a read can be requested in
every cycle, so 19 of 20 cycles are free for reads. Read data returns
``HIST_RD_LATENCY = 3`` cycles after the grant.

Chain contexts and feeder
-------------------------

The block has two chain contexts, X and Y. X always works on bank ``u_bank_a`` and
Y on ``u_bank_b``. One context is active and the other standby, and a flip exchanges
the roles with their banks. A context holds:

* the entry snapshot (``fcw``, ``hb``, ``ratio34``, ``mask``, entry index),
* the phase offsets ``off0`` and ``off1``, copied when the schedule is accepted,
* the feeder pointer ``p``, a 29-bit decimated index that is always even,
* one 24-bit phase accumulator per antenna,
* the input and output counters of every engine stage,
* its role (``old`` keeps outputs with ``r < N``, ``new`` keeps ``r >= N``,
  ``steady`` keeps all) and the seam ``N``.

Both contexts take their input from the history memory. A context's feeder reads the
word pair at its pointer (one word of each antenna) once the pair is readable and its
stage-0 bank region has room, sends the four samples through the mixer on four
consecutive cycles and advances ``p`` by two. At a start the engine's room for the
context (``ctx_room``) equals the start index from the cycle after ``ctx_start``, and
the feeder waits 3 cycles before its first request, so no sample is written before
the stage counters are set. Live tracking is a feeder whose pointer sits at the head
of the history, replay is the same feeder started 128 samples back, and catch-up is
the time in between in which it reads faster than the history fills.
The active context has priority on the history read port.

NCO and mixer
-------------

The phase of antenna ``a`` at decimated sample ``n`` is defined as

.. code-block:: text

   phi_a(n) = (fcw * n + off_a) mod 2^24

so the phase the new entry would have had at any sample can be computed. Each
context keeps one 24-bit accumulator per antenna, which adds ``fcw`` once per fed
sample in a one-cycle loop. When a feeder starts at ``p``, its accumulators are
loaded with ``fcw * p + off_a mod 2^24``. A serial multiplier in the retune
controller forms the product in 24 cycles. As an example, a part centred at +30 MHz
in the 122.88 Msps stream has ``fcw = 30 / 122.88 x 2^24 = 4,096,000``.

The sine and cosine come from a quarter table of 256 words,

.. code-block:: text

   q[a] = round(32767 * sin(2 pi (a + 0.5) / 1024)),  a = 0..255

rounded half away from zero, so every entry is positive (``q[0] = 101``,
``q[255] = 32767``). The phase index is ``i = phi[23:14]`` and the quadrant
``i[9:8]`` selects ``q[i[7:0]]``, ``q[255 - i[7:0]]``, ``-q[i[7:0]]`` or
``-q[255 - i[7:0]]`` for the sine. The cosine is ``sin((i + 256) mod 1024)``. The
half-step offset keeps the table free of zero and of the value 32768, so no entry
needs a 17th bit.

One complex multiplier (four 16 x 16 two-stage multipliers) serves both antennas and
both contexts at one complex sample per cycle, with a latency of 5 cycles. A disabled
antenna gives ``zI = zQ = 0`` without a multiply.

MAC engine
----------

The engine has ``LANES`` lanes (default 4, range 4 to 6). A lane multiplies one 18-bit
coefficient into the complex samples of both antennas and accumulates, so it holds
four 17 x 18 multipliers and four 35-bit accumulators. A bank word holds one index of
one stage for both antennas (``{ant1 Q, ant1 I, ant0 Q, ant0 I}``), so one read per
cycle feeds every lane. Every multiplier in the design is split into two stages:
Booth radix-4 recoding with a carry-save tree to two vectors, then the final add with
the accumulation, after the carry-save multiplier in "Arithmetic Control of Very
Large Computers" (section on multiplication).

**Halfbands.** Stage inputs are ``u0`` (the mixer output, index ``n``), then ``y1``,
``y2`` and ``y3``. A halfband with ``N_s`` taps (27 for HB1, 15 for HB2 and HB3, which
share HB2's coefficients) computes

.. code-block:: text

   y[m] = sat16((sum_{t=0..N_s-1} h[t] * x[2m+1-t] + 2^16) >>> 17)

where ``h[t] = 0`` for odd ``t`` except the centre ``t = (N_s - 1) / 2``, whose value
is exactly 2^16.

**Farrow.** The ratio 3/4 resampler runs on the last halfband's stream ``u`` (``u0``
when there is none). Output ``k`` sits at ``p_k = 4k/3 - 1`` in ``u`` samples, with
``i0 = floor(p_k)`` and ``mu = p_k - i0``, so ``mu`` takes only the values 0, 1/3
and 2/3:

========  ========  ========  ===================================================
``k``     ``mu``    ``i0``    output
========  ========  ========  ===================================================
3j        0         4j - 1    ``v = u[4j-1]`` exactly
3j + 1    1/3       4j        ``v = sat16((sum_{d=-1..2} w13[d] u[i0+d] + 2^16) >>> 17)``
3j + 2    2/3       4j + 1    ``v = sat16((sum_{d=-1..2} w23[d] u[i0+d] + 2^16) >>> 17)``
========  ========  ========  ===================================================

The weights are the cubic Lagrange weights at the two values of ``mu``, quantised to
18 bits with a sum of exactly 2^17. The ``mu = 0`` output needs a weight of 2^17,
which an 18-bit signed coefficient cannot hold, so the engine reads that sample twice
and applies 2^16 each time. The sum is then exactly ``2^17 u`` and rounds back to
``u``.

**Block processing.** Lanes ``b = 0..LANES-1`` compute outputs ``m0 + b`` of one
halfband, where ``m0`` is a global multiple of ``LANES``. A block reads the odd-offset
samples ``2m0 + 1 - (N_s - 1)`` to ``2m0 + 2 LANES - 1``, in the folded order below,
and then the ``LANES`` centre samples. Lane ``b`` applies ``h[2(m0 + b) + 1 - i]`` to
read sample ``i`` (0 outside the filter), and a zero coefficient holds the lane's
operand registers, so it adds nothing and toggles nothing. A block costs ``13 + 2 LANES``
read cycles for HB1 and ``7 + 2 LANES`` for HB2 and HB3. A Farrow block ``j`` uses
lanes 0 to 2 for ``k = 3j, 3j+1, 3j+2`` and reads ``u[4j-1]`` twice and then
``u[4j]`` to ``u[4j+3]``, six reads in all. Lane 1 applies ``w13[-1]`` to only one of
the two reads of ``u[4j-1]``.

**Folding.** The halfband taps are symmetric, so a lane can add the two samples of a
tap pair and multiply the sum once. Each antenna half of a lane has one hold register.
The first sample of a pair waits there, and when its partner is read the lane loads
the 17-bit sum into its operand register. Two full-scale samples add to as little as
-65,536, which is why the multipliers take 17 bits. A pair whose first sample finds
the hold register taken is multiplied one sample at a time, and so is its partner.
One read stream feeds every lane, and the pairs of lane ``b`` are centred one odd read
later than those of lane ``b - 1``, so no order folds every pair with one register per
half (that would take two in the outer lanes). Odd read ``k`` is sample
``2m0 + 1 - (N_s - 1) + 2k``, and at ``LANES`` = 4 the blocks read in this order:

===========  =========================================================  ==========
Kind         Odd reads ``k``, in order                                  Unfolded
===========  =========================================================  ==========
HB1          0, 2, 15, 13, 4, 11, 6, 9, 8, 7, 10, 5, 12, 3, 1, 14, 16   6 of 28
HB2, HB3     0, 2, 1, 9, 7, 4, 5, 6, 8, 3, 10                           4 of 16
===========  =========================================================  ==========

With one hold register per half no order leaves fewer pairs unfolded, so an HB1 block
costs 38 products instead of 60 and an HB2 block 24 instead of 36. The orders for 5
and 6 lanes are set in the coefficient generator. An HB2 or HB3 block can start while the set of the
block before is still being written, and word ``j`` of that set can be read from
step ``j - 2`` on, so the generator checks that no order reads a set word earlier.
The fold changes the order of the reads, not their number or the step of the last
one, so every output leaves the engine in the same cycle as without it.

A block is ready when its newest input has been written. Its outputs go into the next
stage's region of the same bank, or to the alignment buffer from the last stage. Every
index is global from reset, so a context started at any time gives exactly the
run-throughout values once its delay lines have filled.

**Bank regions.** Each 128-word bank is split by stage input:

=======  ===================================  ==========  ==================
Region   Contents                             Words       Address
=======  ===================================  ==========  ==================
0        ``u0`` (HB1, or Farrow at hb = 0)    0 to 63     ``i mod 64``
1        ``y1`` (HB2, or Farrow at hb = 1)    64 to 95    ``64 + i mod 32``
2        ``y2`` (HB3, or Farrow at hb = 2)    96 to 127   ``96 + i mod 32``
=======  ===================================  ==========  ==================

A block may run only if its outputs will not overwrite samples that the next stage's
pending block still needs. The spans fit with room: an HB1 block reads
``2 LANES + 25`` consecutive indices (33 at ``LANES`` = 4, 37 at 6) of the 64 in
region 0, and an HB2 or HB3 block ``2 LANES + 13`` (21 to 25) of 32.

**Sequencer.** The sequencer runs one task (one block of one stage of one context) at
a time, back to back. The active context goes before the standby one, and within a
context a later stage goes before an earlier one, which drains the pipeline first.

Coefficients
============

The values below are those written by the coefficient generator
(``scripts/gen_coeffs.py``) into the RTL package and the reference model. They are
part of this specification. All are integers in units of 2^-17.

Decimator, ``hd[t]`` for ``t = 0..29`` (``hd[59 - t] = hd[t]``):

====  =======  ====  =======  ====  =======
t     hd[t]    t     hd[t]    t     hd[t]
====  =======  ====  =======  ====  =======
0     -128     10    -507     20    -1451
1     -224     11    -1068    21    -3677
2     -263     12    -1328    22    -5031
3     -194     13    -1081    23    -4619
4     1        14    -291     24    -1897
5     282      15    851      25    3093
6     545      16    1947     26    9643
7     659      17    2507     27    16505
8     515      18    2134     28    22205
9     93       19    716      29    25599
====  =======  ====  =======  ====  =======

Halfbands, taps ``t`` up to the centre (``h[N_s - 1 - t] = h[t]``, odd taps other
than the centre are 0):

====  ================  ================
t     HB1 (27)          HB2, HB3 (15)
====  ================  ================
0     48                -527
2     -324              3068
4     1038              -9996
6     -2539             40223
7                       65536 (centre)
8     5486
10    -11999
12    41058
13    65536 (centre)
====  ================  ================

Farrow weights, ``d = -1, 0, 1, 2``:

==========  =======  =======  =======  =======
Weight      d = -1   d = 0    d = 1    d = 2
==========  =======  =======  =======  =======
w13         -8091    97091    48545    -6473
w23         -6473    48545    97091    -8091
==========  =======  =======  =======  =======

Every filter sums to exactly 2^17 (131,072). The responses of these fixed values are:

.. include:: gen/filter_responses.rst

Entry table
===========

The retune controller holds four entries in ``pclk`` registers. An entry holds a
24-bit frequency word, the halfband count ``hb`` (0 to 3), the Farrow flag
``ratio34`` and the antenna mask. A schedule copies the entry and both phase offsets
when it is accepted, so later writes to the table or the offsets affect only later
schedules, and the table can be rewritten at any time. Two kinds are refused when
scheduled: ``hb = 3`` with ``ratio34 = 1`` (11.52 Msps, below the range) and a mask
of 0.

Every accepted kind is listed below with its represented index ``r`` (in decimated
samples) and its filter delay ``D_E``, the newest decimated input of an output less its
``r``:

==========  ===========  =========================================  ===========  ==========
hb, ratio   Output Msps  Represented index ``r``                    ``D_E``      Wait, L = 4
==========  ===========  =========================================  ===========  ==========
0, 1        122.88       ``n`` (bypass)                             0            0
0, 3/4      92.16        ``4j - 1``, ``4j``, ``4j + 1``             0, 2, 2      4
1, 1        61.44        ``2m - 12``                                13           19
1, 3/4      46.08        ``8j - 14``, ``8j - 12``, ``8j - 9``       13, 17, 16   21
2, 1        30.72        ``4p - 24``                                27           39
2, 3/4      23.04        ``16j - 28``, ``16j - 23``, ``16j - 18``   27, 34, 33   43
3, 1        15.36        ``8q - 48``                                55           79
==========  ===========  =========================================  ===========  ==========

For a Farrow kind the three values are for ``k = 3j, 3j + 1, 3j + 2``. For the
halfband kinds ``r`` is the centre of symmetry of the output's filter, so it is
exactly the sample the output represents in time. For example HB1 output ``m`` has its
centre tap on ``u0[2m + 1 - 13] = u0[2m - 12]``. The general
rule is ``r = r_u(i0) + floor(mu 2^hb)``, where ``r_u(i)`` is ``i``, ``2i - 12`` or
``4i - 24`` for ``hb`` = 0, 1 or 2. The last column is the worst wait of any output of
the kind, from ``r`` to the newest decimated input its whole block needs, at
``LANES`` = 4. It is derived under *Release delay* below.

Retune
======

Schedule acceptance
-------------------

A schedule names a target (one entry, or idle) and an input sample count ``S``. It
crosses to ``clk`` with ``S``, a snapshot of the entry and the two offsets. In its
arrival cycle, with that cycle's count ``K_now``, it is decided in this order:

======  ========  ==============================================================
Result  Name      Condition
======  ========  ==============================================================
1       PENDING   another schedule is accepted and not yet complete
3       INVALID   ``S >= M``, or the entry is refused (not checked for idle)
2       NOTICE    ``(S - K_now) mod M`` is below 6,000 or at least ``M / 2``
0       ACCEPTED  otherwise
======  ========  ==============================================================

The lower bound of 6,000 input samples is 1,200 decimated samples or 12,000 cycles.
The customer's notice of 20,000 cycles is 10,000 samples when written, and the APB
write and the crossing take well under a hundred cycles, so every schedule written
with the required notice is accepted. The upper bound makes "ahead" unambiguous on
the wrapping count. A schedule about 2.2 s or more ahead counts as in the past.

Seam and sequence
-----------------

The seam is ``N = ceil(S / 5) mod 2^29``, a decimated index. Outputs with ``r < N``
come from the old entry and outputs with ``r >= N`` from the new one, so the seam
sits on the sample each output represents, never on the time it is produced. A
bypass-to-3HB switch at one instant would repeat about 55 samples, and the reverse
would lose them.

1. On acceptance the decimators and history of every antenna of the new entry are
   enabled. The standby context is loaded with the entry, the offsets, role ``new``
   and ``N``. The serial multiplier forms its starting phases for
   ``p0 = N - 1152``, rounded down to even.
2. At ``tick(N - 1024)`` the standby feeder starts at ``p0``. It replays the 128
   stored samples before ``N - 1024``, catches up, then tracks. Its outputs with
   ``r < N`` are discarded. The active context takes role ``old`` and its outputs
   with ``r >= N`` are discarded.
3. When the old context's last stage produces an output with ``r >= N``, the old
   context stops and the roles flip: the new context becomes active with role
   ``steady``. The schedule is complete and the event SWITCH is raised. Antennas
   that the new entry does not use have their decimators and history stopped.

A switch to idle has no new context, and its flip happens at step 3 as usual. A start
from idle has no old context, and the flip happens in the cycle after ``tick(N)``.
Because a switch to idle exchanges no roles, the next start from idle runs on the
context that was not active last. After reset that is X, and after a switch to idle
from X it is Y.

The controller's own steps were timed in its unit simulation:

=============================================================  ==================
Step                                                           Cycles
=============================================================  ==================
``cmd_valid`` to ``cmd_done``                                  3
``tick(N - 1024)`` to the standby feeder's start               1
Old context's first output with ``r >= N`` to the flip         2
``tick(N)`` to the flip, start from idle                       1
``tick(N)`` to the flip, 3 HB old context                      780 to 1,078
=============================================================  ==================

Release delay
-------------

Every beat is released at a common delay ``G`` after the sample it represents, so the
group delay is the same for every entry to within one output sample (the Farrow's
fraction of a sample lies inside the output spacing):

.. code-block:: text

   G = 78 + 8 x LANES decimated periods    (110 at LANES = 4)

The worst wait comes from 3 HB. HB3 output ``q`` represents ``8q - 48`` and its newest
input is ``u0[8q + 7]``, a filter delay of 55. The block of ``LANES`` outputs starting
at ``q0`` runs only when ``y2[2q0 + 2 LANES - 1]`` exists. Because every stage's
blocks start at multiples of ``LANES``, that ``y2`` is the last output of its own HB2
block, and likewise its ``y1`` is the last of an HB1 block, so the earlier stages add
no block wait of their own. Lane 0 therefore waits for ``u0[8q0 + 8 LANES - 1]``,
which is ``8 LANES + 47`` periods after its ``r`` (79 at ``LANES`` = 4). This
depends on the blocks being aligned to global multiples of ``LANES``. Blocks aligned
to a context's start instead would add up to ``6 (LANES - 1)`` periods from the
earlier stages (97 at ``LANES`` = 4), and the formula for ``G`` would no longer hold
at 6 lanes. The remaining ``G - (8 LANES + 47) = 31`` periods cover the feeder, the
engine and the margin. At ``LANES`` = 4 the 110 periods break down as:

=====================================================  ===============
Item                                                   Periods
=====================================================  ===============
Filter delay of 3 HB                                   55
Block wait of the HB3 block, ``8 (LANES - 1)``         24
History pairing and feeder (decision b)                at most 2
Mixer pipeline and stage-0 write                       under 1
Three chained tasks, 21 + 15 + 15 reads and pipeline   about 7
One task of the other context in flight per stage      about 8
Beat path to the alignment buffer                      under 1
Margin                                                 about 12
Total                                                  110
=====================================================  ===============

The task and margin rows were estimates. In the engine's unit simulation the worst
case, 3 HB, took 916 cycles from the stage-0 write of a sample to the engine output of
the beat that represents it, against ``10 G = 1,100`` cycles, so the margin is 184
cycles (161 at ``LANES`` = 5 and 174 at 6). That case has both contexts in the engine,
because one context alone does not come near it. In the bench runs ``kinds``,
``seam_up``, ``seam_down``, ``seam_farrow``, ``backpressure`` and ``wrap`` at
``LANES`` = 4, probed at the engine's sample, result and beat ports
(``tests/engine/latency.sh``), the same latency is at most 860 cycles while one
context uses the engine and at most 911 while both do.
A block took at most 53 cycles from ready to its last output. The ``kinds`` run checks
every beat against its release time. With the fold of change F-5 the engine gives
every result and stage write in the same cycle and with the same value as the RTL at
the freeze, in all twelve bench runs (37,692 events, ``tests/engine/compare.sh``), so
these latencies and the margin of 184 cycles stand. The 3 HB row dominates every
``LANES`` in range, so one ``G`` serves every kind.

The margin must also cover the drain of held beats after a stall of ``out_ready``
(section *Alignment buffer and framer*), because a beat that reaches the buffer during
the drain waits for its end. While only one context uses the engine, that is, while
the other one is idle or on the bypass, every beat must therefore reach the alignment
buffer at least ``ENGINE_MARGIN = 19`` periods (190 cycles) before ``tick(r + G)``.
This is counted at the buffer against the tick, so unlike the engine latency above it
includes the history pairing, the feeder and the mixer. In the probed bench runs,
while only one context used the engine, every engine beat reached the buffer at least
213 cycles before its tick. Lane 0 of each HB3 block waits longest for its inputs, so
its beats come closest, at 213 or 214 cycles, and so does the first 3 HB beat after a
seam from the bypass (214 cycles in ``seam_down``). A stall within the reserve leaves
at most about 145 due beats, which drain at one per cycle while a new index falls due
every ten cycles, so the drain takes about 160 cycles and the figure covers it with
three periods to spare. While both contexts use the engine, the standby context's
tasks come second and the margin is smaller (at least 160 cycles in the probed runs),
but no long drain can happen then. Only the bypass fills every slot, and each empty
slot in a held run is skipped without a read, which leaves the port free for a write.

Seen from the ports, the group delay is the same for every kind. Beat ``r`` leaves
``10 G + 24`` cycles after input sample ``5r + 4``, and the decimator's centre lies
29.5 input samples (59 cycles) before that sample, so the delay from the ADC to the
output is ``10 G + 83`` cycles, 1,183 cycles or about 963 ns at ``LANES`` = 4. A
Farrow output sits at ``r_u(i0) + mu 2^hb`` and ``r`` is the floor of that, so its
true delay is up to one decimated sample shorter, which is inside one output
sample.

Engine cycle budget
-------------------

Read cycles per decimated period for one context at ``LANES`` = 4, from the block
costs above (HB1 21 reads per 8 periods, HB2 15 per 16, HB3 15 per 32, Farrow 6 per 4
``u`` samples). The last column was measured in the engine's unit simulation.

==========  =====  =====  =====  ======  ======  ===========  ========
hb, ratio   HB1    HB2    HB3    Farrow  Reads   Tasks        Measured
==========  =====  =====  =====  ======  ======  ===========  ========
0, 3/4                           1.50    1.50    0.250        1.50
1, 1        2.63                         2.63    0.125        2.60
1, 3/4      2.63                 0.75    3.38    0.250        3.35
2, 1        2.63   0.94                  3.56    0.188        3.53
2, 3/4      2.63   0.94          0.38    3.94    0.250        3.88
3, 1        2.63   0.94   0.47           4.03    0.219        3.98
==========  =====  =====  =====  ======  ======  ===========  ========

Each task adds a pipeline turnaround of ``T`` cycles. Both contexts must fit in the
ten cycles of a period while they overlap. The worst pair is two 3 HB entries with
``8.06 + 0.44 T`` cycles, then two 2 HB 3/4 entries with ``7.88 + 0.50 T``, so the
period budget holds for ``T`` up to 4, and the catch-up below sets the tighter limit.
In the unit simulation both contexts on 2 HB 3/4 used 7.75 cycles per period, and
8.04 while one of them caught up. With three lanes a 3 HB context alone needs 4.79
read cycles and the pair exceeds the period once turnaround is added, which is why
``LANES`` starts at 4. The fold (section "MAC engine") changes the order of the reads
but not their number, so this budget holds with it. The testbench asserts in every
run that the demand never exceeds the period.

Warm-up, notice and catch-up
----------------------------

======================================  ================================================
Figure                                  Value
======================================  ================================================
Notice on arrival                       at least 6,000 input samples (12,000 cycles)
Seam ahead of the acceptance            at least 1,200 decimated samples
Feeder start                            ``tick(N - 1024)``, 10,240 cycles before the seam
Replay                                  128 samples, from ``p0 = N - 1152``
Caught up by                            ``tick(N - 64)`` (asserted by the testbench)
======================================  ================================================

The acceptance comes at least 1,200 samples before ``N``, so the decimators have
restarted by ``N - 1200`` and their stale outputs end by ``N - 1188``. The replay
starts at ``N - 1152`` or ``N - 1153``, at least 35 samples later.

During catch-up the new context gets whatever the active one leaves. With demands
``d_old`` and ``d_new`` (reads plus turnaround, cycles per period), the new context
gains ``(10 - d_old) / d_new - 1`` samples per period on the history head. At ``T = 2``
the worst pair is two 3 HB entries (``d = 4.47`` each), which gains 0.24 samples per
period and closes the lag of 128 samples in about 540 periods, well inside the 960
periods between ``tick(N - 1024)`` and ``tick(N - 64)``. Two 2 HB 3/4 entries gain
0.25 and take about 510. At ``T = 3`` both pairs gain 0.13 and need the whole 960
periods, so the catch-up, not the period budget, limits the turnaround to under 3
cycles per task. Neither the history port (one read per two samples, 19 of 20 cycles
free) nor the mixer (one complex sample per cycle) limits the catch-up. In the
switches tested in unit simulation the new context reached its tracking lag between
``tick(N - 939)`` and ``tick(N - 651)``, that is 85 to 373 periods after its start and
well before ``tick(N - 64)``.

Alignment buffer and framer
===========================

Every beat is written into ``u_align`` at slot ``r mod 256`` and released ``G``
periods after ``tick(r)``, whatever order the contexts produce their beats in. Each
slot has three flags beside the macro: open, full and the entry index.

* At ``tick(t)`` the slot of index ``t`` is opened if ``t - o < 256``. Otherwise
  index ``t`` is refused. Here ``o`` is the oldest index whose beat has not yet been
  transferred at the port, so beats already read ahead into the framer still count as
  unreleased. The test in a tick cycle uses the state before that cycle's transfer.
* A beat for an open slot is written and the slot marked full. A beat for a refused
  index is dropped, the 16-bit saturating drop count increments and the sticky
  overflow flag sets. The first drop after a clear raises the event OVERFLOW. A late
  beat, whose index the walker has already passed or is passing in that cycle, is
  dropped and counted in the same way.
* At ``tick(t)`` index ``t - G`` becomes due. The walker moves over the due indices
  in order. An index without a beat is skipped in one cycle, and a full one is read
  and offered on ``out_*``.

With no backlog, beat ``r`` is presented (``out_valid`` rises) exactly
``RELEASE_LATENCY = 4`` cycles after ``tick(r + G)``, which is ``10 G + 24`` cycles
after input sample ``5r + 4`` when ``adc_valid`` comes every second cycle. Held beats
leave at up to one per cycle once ``out_ready`` returns, and the stream then falls
back to its release times. The macro has one port, and a release read takes it before
a beat write, so a backlog drains at one beat per cycle while the engine holds its
next beat.

A ``SAMPLE_COUNT`` write is accepted only while no part is active and none is pending,
so no beat is on its way when it lands. The next tick then does not follow the
previous one, and the buffer restarts its window at the new index. Which of the beats
still held for release then leave is given in *Cahow-DFE interface* (section
*Requests that meet*). A refused write reaches neither the count nor the buffer, so
the stream goes on with its release times unchanged.

The refusal test is on the index, not on an empty slot. When a stall spans a rate
change, an old 15.36 Msps entry leaves empty slots that a new 122.88 Msps entry could
fill, and those beats would leave before older ones. Refusing every index 256 or more
ahead of ``o`` keeps the output in index order. The reserve is the same in time for
every rate: at the stall ``o`` is about ``G`` behind the newest tick, so the first
refusal comes ``256 - G = 146`` periods (1,460 cycles) after ``out_ready`` falls.
A beat for a refused index is counted when it reaches the buffer. For the bypass that
is right after its tick, and for an entry with a halfband or the Farrow it can be as
late as ``ENGINE_MARGIN`` before the index would have fallen due, so a ``DROP_COUNT``
read that must see every drop waits until then.

While the held beats drain, the release reads keep the port, so a beat that reaches
the buffer in that time is written only after the drain. A beat that reached the
buffer before ``out_ready`` returned was written during the stall and is safe. A later
one is late if it directly follows the held beats, with no empty slot between, and
its index has fallen due when the drain ends, because the walker reaches it in the
next cycle. Every stall within the reserve drains inside ``ENGINE_MARGIN``, so it
drops nothing. A stall past the reserve holds up to 255 beats, and its drain can run
past the next due tick. For example, take a retune from the bypass into 3 HB whose
seam is the index that lane 0 of an HB3 block represents, so that the first 3 HB beat
follows the held bypass beats with no empty slot between. If ``out_ready`` returns
185 cycles before that beat falls due, the drain has not ended when it does, and the
beat is kept only because it reached the buffer ``ENGINE_MARGIN`` ahead of its due
tick, before the stall ended. The ``seam_down`` run checks this case with 230 bypass
beats held before the seam.

``out_symbol`` marks the first released beat at or after a symbol boundary. A strobe
on input sample ``k`` marks ``n_s = ceil(k / 5)``. The framer holds the mark until it
releases the first beat with ``r >= n_s``, which carries ``out_symbol = 1``. Strobes
must be at least 1,280 input samples (256 decimated samples) apart. Without a stall a
mark waits about ``G`` periods plus one output spacing, so with that rule no two marks
wait together. The framer has room for two, which covers a stall of ``out_ready``.
The outcome for closer strobes is given in *Cahow-DFE interface*.

A ``SAMPLE_COUNT`` write must not let a beat of one numbering take the mark of a strobe
counted in the other. The time base keeps a two-bit epoch, which each load of the
count advances, and carries the epoch of every sample through its pipeline. Its
strobe output carries a flush pulse in the cycle of the first strobe slot counted
with the new value, and each tick carries the epoch of its sample. On the flush the
framer drops its waiting marks. These are the marks of strobes on samples counted
before the write, including strobes that were still inside the time base at the
write. A strobe in the flush cycle is counted with the new value and kept. From the
count load until the first tick of the new epoch reaches the alignment buffer, the
framer takes no waiting mark, so no beat of the old numbering takes a mark of the new
one.
The resync at that tick restarts the window and leaves the marks as they are. Two bits
are enough, because a tick spends about 20 cycles in the time base and two accepted
``SAMPLE_COUNT`` writes are at least two ``pclk`` cycles (about 12 ``clk`` cycles)
apart, so at most two loads lie between the strobe side and the tick side.

Resets
======

Both resets are synchronous and active low. Inside, each is registered and fanned out
by a pipelined tree, two registers deep from ``rst_n`` to the units and one register
deep from ``presetn``. Every clock gate is enabled while its reset is asserted, so
that gated flops see the reset. In the netlist each synchronous reset is one library
gate at its flop's input (NOR2, AND2, OR2 or NAND2 by polarity and reset value), placed
by synthesis before logic mapping, so that mapping cannot fold the reset into the logic
of the next value. A four-state simulation of the netlist then resolves every reset
flop during reset, whatever its next value is; where the reset was folded (run
``signoff_tenth``), one flop of the alignment buffer stayed unknown through reset.

======================  ===========================================================
Reset                   Effect
======================  ===========================================================
``rst_n`` alone         Clears the whole ``clk`` side: no part active, no schedule
                        pending, counters at 0, buffer empty, drop count 0. The
                        ``pclk`` registers keep their values.
``presetn`` alone       Clears the ``pclk`` registers (table, offsets,
                        ``SCHED_COUNT``, ``IRQ_*``). The ``clk`` side keeps running its
                        active entry and any accepted schedule.
Either                  Disables both ends of every crossing until both sides are out
                        of reset and ready.
Transmit pipeline       No reset. Neither reset touches R1 or R2.
======================  ===========================================================

Each side keeps a crossing enable ``xen = not (local reset or far reset)`` and sends
the far side a synchronized copy. The enable is held for 4 local cycles after both
resets clear and rises in the fifth. A side sends only when its own and the far
``xen`` are high and receives only when its own is high. While a receiver is disabled, its last-seen copy of the far toggle
follows the synchronized far toggle. A side clears its own toggles only while it is
disabled and it sees the far ``xen`` low. Clearing can therefore never look like a
transfer, even though the acknowledge and the reset copy cross through separate
synchronizers.

The minimum lengths follow from the longest of these waits. A reset must last until
every toggle that the far side clears has landed while this side is still disabled.
With synchronizers of at most three receiving cycles, the crossing logic needs:

=============  ===================  ===========================================================
Reset          Specified            Needed
=============  ===================  ===========================================================
``rst_n``      64 ``clk`` cycles    about 31 ``clk`` cycles: the tree, the synchronizer into
                                    ``pclk``, the 5 ``pclk`` cycles of the ``pclk`` clear and
                                    the synchronizer back into ``clk``
``presetn``    8 ``pclk`` cycles    5 ``pclk`` cycles: the tree, the trip into ``clk`` and back
                                    and the clear
=============  ===================  ===========================================================

``rst_n`` at 64 cycles (52 ns) also spans more than ten ``pclk`` cycles, so the
``pclk`` side always sees it. An APB access already waiting for the ``clk`` side when
``rst_n`` falls ends with ``pslverr`` about 27 ns later, well inside the specified
length. The testbench runs ``resets`` and ``resets_clk`` apply each reset at its
specified length.

Clocks, modes, scan and clock gating
====================================

=====  ========  =====================  ===========
Clock  Port      Functional             Scan shift
=====  ========  =====================  ===========
Main   ``clk``   813.8 ps               10 ns
APB    ``pclk``  5.0 ns, asynchronous   10 ns
=====  ========  =====================  ===========

The modes are ``func`` and ``shift``. Uncertainty is 25 ps for setup and 10 ps for
hold in both, with 5% OCV. Setup is signed off at SS (0.63 V, 100 C) and hold at SS
and FF. Every crossing is a request and acknowledge toggle pair through two-flop
synchronizers (``sync_2ff``), with its data held stable in the sender until it is
acknowledged. The crossing paths carry a maximum delay of one ``clk`` period, because
the data must settle before the toggle is seen.

In the ``func`` mode ``scan_en`` is held at 0 by case analysis. The ``shift`` mode
does not hold it, so it times the scan and the functional paths at 100 MHz.
``scan_en`` has the shift budget of every port there, an input delay of 0 to 3.0 ns
against ``clk``, with setup and hold at every ``clk`` register and clock gate. It
also reaches the SE pins and clock gate test enables of the ``pclk`` domain, where
its arrival is a crossing. That crossing is bounded by one shift period (10 ns,
without clock latency) instead of the crossing bound, because ``scan_en`` changes
only between shift and capture and settles within its budget of the tester's
shift cycle. Like every crossing it has no hold check. The flow times ``scan_en`` at
a zero minimum delay against both clocks, so its hold repair pads the tree for both
domains.

Scan is full, with 32 chains (``scan_in[31:0]``, ``scan_out[31:0]``, ``scan_en``) of
at most 500 flops. The ``pclk`` flops form chain 31 of their own, so no chain mixes
clock domains and no lockup latch is needed. The chain lengths of the released netlist
are given in *Cahow-DFE chip integration* (section *Scan*). ASAP7 scan flops have only
QN, so the chains invert. Flops are swapped to scan flops after
the floorplan and stitched by location after global placement. Once the clock tree is
built, the chains are stitched again with the same ports, lengths and domains, so that
consecutive flops share a clock leaf wherever they can. Where a chain passes from one
leaf to another, it goes to an earlier leaf if one is near, because a link into a later
leaf needs hold buffers. Every clock gate takes ``scan_en`` on its test enable.

Clock gating has two levels. A unit gate (``clock_gate``, an ICG cell) covers each of:
decimator antenna 0, decimator antenna 1, history control, the mixer, the lanes'
antenna 0 half, the lanes' antenna 1 half, sequencer and bank control, alignment and
framer, the R1 data and the R2 data (gated by valid). Under them, synthesis gates
every register group of four bits or more with its own enable. At least 85% of flops
must sit behind a gate, and the placed database has 0.939 (run
``power_first_placement``). Operands are isolated by holding gated registers, never by
gates in the multiplier path.

Floorplan
=========

Outline
-------

The outline is a rectangle of 1.6 to 1, long side east to west, sized for 54%
utilization at the start (cells after synthesis plus macros, over the core). The
plan's unit estimates came to 8,020 um2 of cells and a core of about 178 x 111 um. The
synthesis of commit 1c12cdb, which the outline was sized from, has 16,427.5 um2 of
standard cells (129,506 cells), and the five macros take 2,668.5 um2. The frozen RTL
adds the framer reset to it (see RTL freeze):

=========================  ============  ==========  =========
Macro                      Size (um)     Area (um2)  Instances
=========================  ============  ==========  =========
``fakeram_256x64``         16.72 x 42.0  702.2       3
``fakeregfile_128x64``     8.36 x 33.6   280.9       2
=========================  ============  ==========  =========

The core is then ``(16,427.5 + 2,668.5) / 0.54 = 35,363 um2``. In whole rows and
sites that is 237.708 x 148.770 um (551 rows, 4,402 sites, aspect 1.598), with a start
utilization of 0.5400 on the floorplan database. A margin of 2.16 um on every side
gives a die of 242.028 x 153.090 um, 37,052 um2.

The outline is frozen at these figures from RTL freeze on. The flow no longer sizes it
from the netlist, so a later netlist shows up as a drift of the start utilization,
which the project's check holds to 0.54 within 0.005. The first synthesis (run
``synthesis_first``) gave 238.95 x 149.31 um before the alignment buffer's beat queue
was reworked.

Regions
-------

The regions are sized by area at 54% each, not by thirds, because data flows west to
east and the west end holds most of the cells. The flow sets them as fractions of the
core width, and the first placement measured the utilization of each:

========  =========================================  ========  ========  ===========
Region    Contents                                   Fraction  Width     Utilization
========  =========================================  ========  ========  ===========
West      both decimators, ``u_hist0``, ``u_hist1``  0.43      102.7 um  0.528
Middle    mixer, feeder, engine, sequencer, retune,  0.45      107.5 um  0.534
          history control, transmit registers,
          ``u_bank_a``, ``u_bank_b``
East      alignment buffer, framer, APB, crossings,  0.12      28.7 um   0.511
          ``u_align``
========  =========================================  ========  ========  ===========

Macros
------

Every macro has its pins on its west edge in M4, so the macros are never rotated,
only mirrored. The history macros sit at the north and south edges of the west region,
clear of the transmit strips, mirrored (MY) so that their pins face east to the
mixer. The banks sit in the middle region, ``u_bank_a`` under the R1 strip and
``u_bank_b`` above the R2 strip, unmirrored (R0) with their pins facing west to the
engine lanes. ``u_align`` sits at the south edge of the east region, mirrored (MY)
so its pins face the framer. Each macro keeps a halo of 1.08 um and a 4.32 um
keep-out on its pin side for hold buffers.

.. code-block:: text

    north:  tx_in pins (middle third, x 81-162)        APB pins (east third)
    +------------------------+---------------------------------+---------+
    | hist0 (MY)       ..... R1 strip, 3.24 um deep ......     |  APB    |
    | decim ant0             |  bank_a (R0)                    |  regs   |
    |                        |                                 |         |
    | ADC in            ->   |  mixer, feeder, lanes, seq.  -> |  align  | -> out_*
    |                        |                                 |  framer |
    | decim ant1             |  bank_b (R0)                    | u_align |
    | hist1 (MY)       ..... R2 strip, 3.24 um deep ......     |  (MY)   |
    +------------------------+---------------------------------+---------+
    south:  scan (west third)   tx_out pins (middle third)   scan (east third)
    x:      0                 105                             212       243

Transmit strips
---------------

The transmit pins stay in the middle third of the north and south edges (x 81 to
162 um). R1 is fenced into a strip 3.24 um deep along the north edge and R2 into one
along the south edge, over the middle third of the core, which is the east end of the
decimators and the west part of the engine. A strip holds 257 flops and their gates
(about 95 um2) in 79.7 x 3.24 um (258 um2). The 257 wires from R1 to R2 run on the vertical layers M5 and M7 over the logic and the
banks, which block only M1 to M4, while the engine's own wiring runs west to east on
the horizontal layers, so the two cross without sharing tracks.

Pins
----

=======  ================================================  =======================
Edge     Ports                                             Place
=======  ================================================  =======================
West     ``adc_data``, ``adc_valid``, ``adc_strobe``,      whole edge, clock and
         ``clk``, ``rst_n``                                reset in the middle
East     ``out_*``, ``out_ready``                          whole edge
North    ``tx_in_data``, ``tx_in_valid``                   middle third
North    APB, ``pclk``, ``presetn``, ``irq``               east third
South    ``tx_out_data``, ``tx_out_valid``                 middle third
South    ``scan_en``, ``scan_in``                          west third
South    ``scan_out``                                      east third
=======  ================================================  =======================

East and west pins use the horizontal layers M4 and M6, north and south pins the
vertical layers M5 and M7. The 257 transmit pins in 81 um come to one pin per
0.31 um. Alternating between the layers, that is one pin in about 13 M5 tracks
(48 nm pitch) and one in about 10 M7 tracks (64 nm).

Power grid
----------

Signals route on M1 to M7. The grid has M1 and M2 followpins, M5 and M6 straps over
cells and macros, M7 straps at a pitch of 10.8 um and M8 and M9 straps at 21.6 um,
the top's pitch. The supply pins are the M9 straps, and the abstract blocks M8 only
on the block's own straps, so that the top can run its power over the block. Macros
connect from their M4 pins to the M5 straps. Static IR drop is at most 2% per rail, computed with 3.0 mW per
256 x 64 macro and 2.5 mW per 128 x 64 macro on top of the cell power.

Timing budgets
==============

A stage has about 630 ps for logic and wire:

==============================================  ========
Item                                            ps
==============================================  ========
Period                                          813.8
Setup uncertainty                               -25
Scan flop clock to QN at SS, typical load       -80
Scan flop setup at SS                           -25
5% OCV on the data path                         -33
Clock skew and OCV on the clock paths           -20
Logic and wire                                  about 630
==============================================  ========

The scan flop figures are read from the SS Liberty tables of the kit's LVT scan flop
at moderate slew and load. The two-stage multipliers fit this budget, and SRAM outputs
and clock gate enables are registered. The NCO accumulator is the one loop that cannot
be pipelined: a 24-bit add of ``fcw`` and a load multiplexer in one cycle, which is
expected to take well under half the budget. At the ports the register must sit at the
pin:

==============  ==============  ========================================
Interface       External delay  Left for the internal path
==============  ==============  ========================================
ADC and strobe  365 ps in       424 ps to the first register
Output stream   325 ps          464 ps from the register, 464 ps for
                                ``out_ready`` to its register
Transmit        405 ps each     384 ps into R1 and out of R2, one full
                                cycle from R1 to R2 across the block
APB             2.0 ns          about 2.9 ns of the 5.0 ns period
==============  ==============  ========================================

Port registers land within 30 ps of the mean clock arrival. Most logic is RVT or LVT,
and SLVT must stay at or under 25% of cells. Synthesis maps to LVT and RVT only, and
SLVT comes in where a repair or the post-route ECO swaps a cell for slack. Mapped with
SLVT as well, synthesis left 38.9% of cells SLVT and the placed database 0.35, above
the target until the ECO's Vt recovery. With LVT and RVT only, the placement of run
``signoff_fifth`` has 0.003 and its global route 0.034.

Flops and clock cells are LVT, except nine clock cells that the ECO's capture-clock
step moved to SLVT in release 1.1 to mend hold at FF (run ``signoff_eleventh``), all
but one on the clock of the transmit R2 register:

==================================  ===============================================
Cell                                Place in the clock tree
==================================  ===============================================
``clkbuf_0_u_tx/r2_clk``            root buffer of the R2 clock
``clkbuf_1_0__f_u_tx/r2_clk``       buffer below that root
``clkbuf_leaf_2_u_tx/r2_clk``       leaf buffer of the R2 clock
``u_tx/u_r2_gate/delaybuf_21_clk``  delay buffers ahead of the R2 clock gate,
to ``delaybuf_25_clk``              five cells
``clkbuf_leaf_40_clk_regs``         register leaf
==================================  ===============================================

On the first placement, without a clock tree, setup at SS came to a WNS of -17.1 ps
and a TNS of -19.4 ps, inside the -41 ps allowed for the placed trial netlist. With a
clock tree and global route the picture is worse. On the second tree the global route
(run ``grt_first``) has no overflow, but setup WNS at SS is -228 ps and hold WNS at FF
-103 ps. The worst setup paths are clock gate enables in the alignment path and the
address pins of ``u_align`` and ``u_bank_a``, whose clocks arrive late (runs
``cts_first`` and ``grt_first``). The block was not closed then. Release 1.0 was signed off on
run ``signoff_seventh``, with setup +2.60 ps at SS and hold +2.39 ps at FF after the
post-route ECO (record *Seventh whole sign-off run*), and release 1.1 on run
``signoff_eleventh``, with setup +4.84 ps at SS and hold +4.13 ps at FF (record
*Eleventh whole sign-off run*). Paths
through the macros rest on their typical-only timing views, so every timing figure
here is an estimate.

Power budget
============

Power is measured at TT from the testbench's own activity. Full load is both antennas
on a 100 MHz part (0 HB, ratio 1, the bypass), idle is no part active with the clock
running, and narrow is one antenna on a 20 MHz part (2 HB, ratio 1). Idle must stay
at or under 15% and narrow at or under 55% of full-load standard-cell power. The TX
bus is quiet in all three.

Narrow is the hard case, because full load bypasses the engine while narrow runs it.
Counting real products per period, full load has 128 (120 in the decimators, 8 in the
mixer) and narrow has 60 in one decimator, 4 in the mixer and 19.5 in the engine
(HB1 with 15 non-zero taps on two components every 2 periods, HB2 with 9 every 4).
With full load as 100 units:

========================================  ====  ======================  ====
Part                                      Full  Narrow                  Idle
========================================  ====  ======================  ====
Decimators, delay lines and pre-adders    80    40                      0
Mixers and history writes                 9     4.5                     0
Alignment and framer                      5     0.5                     0
MAC engine                                0     6.5 to 13 (estimate)    0
Clock root, control, crossings, leakage   6     6                       6
Total                                     100   57.5 to 64 (estimate)   6
========================================  ====  ======================  ====

The engine's 19.5 products cost 13 units at the decimators' rate of two thirds of a
unit per product, or 6.5 if half the decimator power is its delay line. Either way the
engine misses the 55% limit unless its share comes down to about 4 units, and idle at
6% leaves ample room.

The three workloads were run on the synthesized netlist and their power taken at TT on
the first placement (run ``power_first_placement``). Only 12.5% of the driven nets
(the flop outputs, the wrapper clock gates and the ports) are annotated from the
gate-level simulation, and the rest of the activity is propagated. There is no clock
tree yet, and the simulation has zero delay, so glitches in the multiplier trees are
not seen. Every figure below is therefore an estimate. Standard cells only, in mW:

=============================  ========  ========  ======
Part                           Workload  Narrow    Idle
=============================  ========  ========  ======
Decimators                     98.06     49.06     0.31
MAC engine (``u_mac``)         0.56      20.98     0.47
Rest of the standard cells     10.86     7.90      5.02
Total                          109.48    77.94     5.80
Ratio to full load                       0.712     0.053
Target                                   0.55      0.15
=============================  ========  ========  ======

Idle meets its target as an estimate. Narrow misses, and the engine is not the only
cause. A decimator runs at the full input rate whatever the part, so one decimator
takes about 49 mW, 45% of full load, where the budget allowed 40 units. The engine
adds 21 mW (19 units) because the full-load part is a bypass and leaves it idle.
Without the engine the narrow figure would be about 57 mW (0.52), so folding the
halfband symmetry, which at most halves the engine's products, cannot bring narrow
under 0.55 on its own. The narrow ratio stays an open item and is listed with its
figure.

The levers that hold in any case are: holding every idle operand (zero coefficients,
the gated antenna, block edges), unit clock gates at the clock root so that an idle
unit's branch stops, and RVT wherever timing allows, because leakage counts in every
workload.

Narrow power plan
-----------------

The final netlist of the first whole sign-off run (run ``signoff_first``) gives
narrow 0.727 of full load, with every pin annotated, and its power by unit is in
the record *Power by unit on the first whole sign-off run*. The targets below
are set from that breakdown, so they apply to a final netlist with its clock tree and
routing. Their narrow sum must stay at or under 0.52 of the full-load sum, with hold
buffers left out of both. Hold buffers (0.31 mW in narrow, 0.38 mW in full load) add
about 0.003 to the ratio, and the rest of the 0.03 below the 0.55 limit is kept for
the difference between one routed run and the next. A placed database reads
differently, as the end of this section shows, so it is never held to these targets.

A saving counts fully toward the ratio only where full load keeps its figure. The
clock trunk, the time base, the crossings and the feeder run the same way in full
load, and a mW that leaves both workloads is worth only 0.48 mW of a saving in
narrow alone. The table therefore carries the full-load figure that each lever
leaves, and the rule is that the narrow total stays at or under 0.52 of the
full-load total. Figures are in mW at TT. "With lever" is the estimate of what the
named lever reaches, and "%" is the share of the full-load total at target
(36.84 mW).

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 8 6 8 38

   * - Part
     - Now
     - With lever
     - Target
     - %
     - Full load at target
     - Lever
   * - Running decimator (``u_dec0``)
     - 14.47
     - 14.47
     - 14.47
     - 39.3
     - 14.53
     - None. Both decimators run in full load, so a saving here lowers full load
       twice as much and raises the ratio.
   * - Idle decimator (``u_dec1``)
     - 0.09
     - 0.09
     - 0.09
     - 0.2
     - 14.55
     - None, leakage only.
   * - Lanes, antenna 0 halves and shared lane registers
     - 3.69
     - 2.80
     - 1.40
     - 3.8
     - 0.07
     - Fold the symmetric halfband pairs (change F-5). Each lane half keeps the
       first sample of a pair in one hold register until its partner arrives, so
       narrow needs 12.5 products per period instead of 19.5 (10.5 if every pair
       were folded). The estimate includes the pair registers and pre-adders.
   * - Lanes, antenna 1 halves
     - 1.49
     - 0.10
     - 0.10
     - 0.3
     - 0.08
     - Each half keeps its own coefficient and first flag on its own gated clock,
       so nothing in the idle half switches (attempt 1, change F-3).
   * - Engine fixed cost (sequencer, pipeline, bank control, banks, coefficient
       ROM)
     - 1.53
     - 1.15
     - 0.35
     - 1.0
     - 0.21
     - Split the engine gate, so that sample writes clock only bank control and
       the sequencer and read pipeline run only with a ready block. The clock tree
       is 0.73 mW of this part.
   * - Mixer and feeder
     - 1.41
     - 1.00
     - 0.40
     - 1.1
     - 1.96
     - Hold every register of the disabled antenna in the mixer, and clock the
       feeder (0.31 mW of tree) only around its reads. The feeder saving comes out
       of full load as well.
   * - Alignment buffer and framer
     - 1.20
     - 0.60
     - 0.30
     - 0.8
     - 2.48
     - Open ``u_core_gate`` only from each tick through its release read, for every
       beat on its way from the mixer or the engine, while ``out_valid`` is high or
       a symbol mark waits, and for a ``SAMPLE_COUNT`` restart or a reset. Its enable
       comes straight from a register, because a gate is clocked early by the
       latency of its own subtree (run ``cts_second``). It is open in every
       workload now, and what it clocks draws 0.60 mW in idle.
   * - Clock trunk and clock port nets
     - 1.32
     - 1.05
     - 0.80
     - 2.2
     - 0.80
     - Unit gates nearer the root and the ungated flops in fewer clusters. A gate
       moves up only where its enable is a register output with slack for the
       subtree latency it then loses. The R1 and R2 data gates stay in their strips,
       because R1's enable is the ``tx_in_valid`` port, whose budget counts from the
       mean clock arrival. The trunk is the same in every workload.
   * - Time base, history control and the rest of ``u_front``
     - 1.02
     - 0.85
     - 0.55
     - 1.5
     - 0.95
     - Hold the idle antenna's half of the ADC input pipeline (``adc_data_reg``)
       and run history control's clock only for writes and feeder reads. A read
       can be requested in any cycle and returns ``HIST_RD_LATENCY`` cycles after
       its grant.
   * - Crossings, APB, TX, retune, filter and reset trees
     - 0.69
     - 0.60
     - 0.35
     - 1.0
     - 0.64
     - Stop the serial multiplier's clock while no phase product is formed. The
       schedule acceptance and the tick watch stay on the running clock, because
       the controller's steps in section "Retune" take one to three cycles.
   * - Chain contexts
     - 0.32
     - 0.30
     - 0.15
     - 0.4
     - 0.32
     - Hold the idle antenna's phase accumulator.
   * - Top-level repair buffers and ties
     - 0.19
     - 0.19
     - 0.15
     - 0.4
     - 0.25
     - None named.
   * - Total without hold buffers
     - 27.42
     - 23.20
     - 19.11
     - 51.9
     - 36.84
     -

Without hold buffers narrow is 0.726 of full load now, and the named levers take it
to about 0.63 (23.20 mW against 37.09 mW of full load). The targets need 4.09 mW more, which no known
lever funds yet: 1.40 mW in the lanes, 0.80 mW in the engine's fixed cost,
0.60 mW in the mixer and feeder, 0.30 mW each in the alignment buffer and
``u_front``, 0.25 mW each in the trunk and the crossings row, 0.15 mW in the chain
contexts and 0.04 mW at the top. The search starts in the engine's fixed cost, the
mixer and feeder, the alignment buffer's open gate and the clock trunk, because
each of them runs far longer than its work needs.

The reason the gap is large is structural. The running decimator is 38% of full
load and cannot move, and 4.2 mW (11.2% of full load) runs in idle as well. That
leaves about 2.3% of full load for the engine, mixer, feeder and contexts at 0.52,
while the engine alone needs about 2.5 mW even when folded, at the decimator's cost
of 0.24 mW per product. The 0.52 target therefore needs the idle floor cut by about
half on top of every workload lever, and the idle ratio will fall with it.

The zero taps of the halfbands were checked against the RTL. A lane loads only when
its coefficient is active, and a block reads no even tap except the centre, so the
zero taps cost nothing now and are left out of the table. Every change is judged at
placement against the baseline at placement, with the workload activity, before a
full run. Both are placed at the same thread count. Two placements of the same
decimator RTL differ by about 0.2 mW, so a lever that saves less than that at
placement counts only once a final netlist shows it. Full-load power and the idle
ratio (0.119) are kept, and no change adds power to full load to help the ratio.

Change F-3 is the first attempt on the narrow ratio. If three well-founded attempts
leave it above 0.55 on a final netlist, it stays listed with its best figure and
cause, and the release goes on from the best routed database.

The second and third attempts were measured at placement against the placement of
commit 3fa40df (narrow 0.682 there). Opening ``u_core_gate`` only in cycles where a
register under it changes (F-4, record *Alignment buffer gate opened only for a
change*) lowers its open share in every workload, and full load gains as much as
narrow, so by this estimate the ratio stays at 0.729 on a final netlist, and F-4 is
not in the RTL. Folding the symmetric halfband pairs (F-5, record *Folding the
symmetric halfband pairs*) takes narrow to 0.667 at placement. Its pre-adders and
wider multipliers add 471 um2 of cells, which took start utilization to 0.5575
until change F-6 freed 610 um2 in the decimators. F-5 is now in the RTL, with a
start utilization of 0.5391, and against the placement of main it takes narrow from
0.695 to 0.677 at placement (record *Folded halfband pairs on change F-6*).
On the final netlist of run ``signoff_sixth`` it takes narrow from 0.708 (run
``signoff_fifth``) to 0.688, run ``signoff_seventh`` (release 1.0) reads 0.688
again and run ``signoff_eleventh`` (release 1.1) 0.690, and the narrow ratio stays
listed with the release's figure. At placement ``core_clk`` is one net from an ICGx1
to 1,292 flops with a slew of 5.7 ns, and the power tool holds its activity to about
0.21 transitions per cycle, so a change to that gate can be judged only on a final
netlist.

At placement the same comparison reads differently (record *Operand holding in
the idle antenna's lane halves*). Full load is 48.65 mW there, narrow is 0.712
before the first attempt and 0.675 after it, and idle is 0.154, over its own limit,
against 0.119 on the final netlist. Without a tree each gated clock is one
estimated net, so the clock under the alignment buffer's ``u_core_gate`` draws
2.9 mW in idle at placement and 0.60 mW with the tree of run ``signoff_first``. A
placement therefore ranks a lever by its change against the baseline placement,
never by its ratio, and a lever that stops a gated clock is credited with its
final-netlist figure. On that basis closing ``u_core_gate`` is worth at most
0.60 mW in narrow. The two bases have not yet been measured on one RTL. The final
netlist of the run whose placement is the baseline above will give that relation.

Size
====

The first synthesis of the full design at ``LANES`` = 4 (run ``synthesis_first``) gave
134,743 cells, 125,248 of them without buffers and ties, with 16,954 um2 of standard
cells, 2,668.5 um2 of macros and about 15,160 flops. After the RTL fixes that followed,
the synthesis of commit 8b834c5 gives 131,584 cells (121,628 without buffers and ties),
16,598 um2 and 15,261 flops, against about 9,500 flops expected. By unit:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Unit (instances)
     - Estimate
     - 8b834c5
   * - Two decimators (``u_dec0``, ``u_dec1``)
     - 20,000
     - 48,258
   * - Time base (``u_time``)
     -
     - 3,469
   * - NCO, mixer and feeder (``u_feeder``)
     - 4,000
     - 12,110
   * - MAC engine with 4 lanes, sequencer, coefficient tables and bank control (``u_mac``)
     - 20,500
     - 45,066
   * - Retune controller, two contexts, history control (``u_retune``, ``u_context``, ``u_history``)
     - 1,500
     - 6,342
   * - Alignment buffer and framer (``u_align_buffer``, ``u_framer``, ``u_align``)
     - 1,500
     - 10,706
   * - APB registers, command and read crossings (``u_apb``, ``u_cmd_channel``, ``u_read_channel``)
     - 2,000
     - 3,071
   * - Transmit pipeline (``u_tx``)
     - 600
     - 1,028
   * - Role filter, memory wrappers, event crossing, reset trees, top level
     -
     - 1,534
   * - Total
     - 50,100
     - 131,584

The estimate was low mainly because of the multipliers. Each of the 33 two-stage
multipliers (12 in the decimators, 4 in the mixer, 16 in the lanes and 1 in the time
base) maps to about 2,000 cells on ASAP7 with the speed mapping that 813.8 ps needs.
The Booth select and carry-save tree take about 1,400 of them and the final adder with
the accumulation about 640, against the 1,100 per multiplier that the estimate
assumed. The next largest parts are the decimators' tap selects and delay lines and
the alignment buffer's 256 sets of slot flags.

``LANES`` stays at 4. It is the lowest value that the engine budget accepts, and every
larger value moves the count further from the estimate. Every latency in this document
is derived from ``LANES``, so the choice changes no hand-written figure.

Testbench input
===============

The testbench drives ``adc_data`` from a generator that the reference model reproduces
bit for bit. Each antenna ``a`` and component ``c`` (I is 0, Q is 1) has its own 32-bit
xorshift state, which starts at ``0x1234567 + 0x1000 a + 0x100 c + seed``. For every
presented sample the state steps through ``s ^= s << 13``, ``s ^= s >> 17`` and
``s ^= s << 5`` (modulo 2^32), and the sample is ``s[31:16]`` as a signed value shifted
right arithmetically by ``amp_shift``. Each scenario gives its own seed and shift.

Noise at full scale clips only now and then, so a scenario can also lay full-scale
square waves over a range of presented samples. Samples are numbered ``j`` from 0 in
presentation order, whatever ``K`` is. From ``j0`` on, each component has its own half
period ``P`` and takes 32767 while ``floor((j - j0) / P)`` is even and -32768 while it
is odd, regardless of ``amp_shift``. The xorshift states keep stepping underneath, so
the noise after the range is the same as without it. On an entry with ``fcw = 0`` and
zero phase offsets the mixer passes the waves at full scale, and the waves drive the
decimator, the mixer and every filter stage into saturation in both directions, the
filters through the overshoot at each edge. With half periods of 403, 517, 611 and 709 samples the edges fall on every lane of
HB1, HB2 and HB3 and on both Farrow phases, for both antennas and both components.

Decisions that differ from the reviewed architecture
====================================================

Two implementation decisions differ from the architecture as it was first reviewed.
Both went through the same review and are listed in *Cahow-DFE design review*.

(a) The Farrow is evaluated at its three fixed ``mu`` values. The cubic Lagrange
weights are folded into the coefficient table, so there is no Horner evaluation and
no free lane is set aside for it. The ``mu = 0`` output is the sample itself, applied
as two half taps. A block of three outputs costs 6 reads instead of about 7 cycles for
each output with ``mu`` other than 0, which takes 0.5 to 2 cycles per period off every
Farrow kind.

(b) Both contexts take their input from the history memory through a feeder. Live
tracking is a feeder whose pointer sits at the head, so replay, catch-up and tracking
are one mechanism and there is no second path from the decimators to the mixer. This
adds at most two periods of latency (pairing in the history word and the read), which
``G`` covers.

RTL freeze
==========

The RTL is frozen at commit 61d96e5, together with the outline in the Floorplan
section. The last change before the freeze came from the first full layout run: the
alignment buffer's beat queue had a clock gate whose enable is the pop that the gated
walker decides late in the cycle, and the gate's clock arrives about 190 ps before the
registers behind it. The index and entry now shift through registers that have a mux
and no clock gate, and the beat data are written through a pointer on a push only.
The queue's behaviour, cycle by cycle, is unchanged. The four-state simulation of the
same layout found out_symbol and out_entry unknown after reset, because the
framer's head register had no reset. It is now reset, which adds 76 reset gates.

A change after the freeze needs a reason from a report, a review or a failing test,
and names it in its commit message, in this section and in the design review's table
of changes after the freeze.

Changes after the freeze
------------------------

- **Framer head loads only a valid beat.** The four-state simulation of the final
  netlist of the first whole sign-off run (run ``signoff_first``) found out_symbol
  and out_entry unknown in 397 of 400 samples after reset: an empty head loaded on
  every cycle and took the alignment macro's read data while no read was in flight,
  so an unwritten word reached the outputs with out_valid low. The head now loads
  only when the queue or the incoming read holds a beat; out_valid and every beat
  that leaves are unchanged, cycle by cycle.
- **Slot test of the head beat registered (F-2).** The worst setup path of the first
  whole sign-off run (run ``signoff_first``, -94.8 ps at SS) started at the beat
  queue's head index ``beat_head_r`` and went through the 29-bit offset compare, the
  selection of the head slot's open and full flags out of 256, the accept decision,
  the pop and the 256-way decode into the enables of ``slot_entry`` and
  ``slot_full``. That is about 766 ps of logic at SS in a period of 813.8 ps, and the
  tree added 151 ps of skew. The head beat now carries its slot test in registers
  beside its index (window, at oldest, slot free, ticked, and the slot as two 16-bit
  one-hot halves). These are computed one cycle ahead from the tail or the incoming
  beat, with one candidate for each change that the cycle can make to ``oldest``,
  ``next_tick`` and the slot flags, and the late pop and walker step only select
  among them at the register input. A slot's write enable is then the write decision
  and two registered bits. A slot's entry is written in every cycle in which the slot
  is not full, because it is read only from a full slot and the write that fills the
  slot brings the right entry. Every output is unchanged, cycle by cycle. At
  placement (run ``placement_slot_decode``) the worst path from the head into the
  slot flags has 274.1 ps of slack at SS with ideal clocks, and the start utilization
  is 0.5430.

- **Each lane half holds its own coefficient (F-3).** The narrow power check of run
  ``signoff_first`` gave 0.727 of full load against 0.55, and its power by unit
  charged 1.49 mW to the antenna 1 halves of the lanes, whose results narrow never
  uses. Their operand registers were held, but the shared coefficient register and
  the shared first flag kept the Booth trees and the accumulate fold of the idle
  half switching. Each half now loads its own coefficient and first flag on its own
  gated clock, with the same enable as its operand register. A half's clock passes
  every edge of a step whose antenna mask includes it, so its copies equal the old
  shared values wherever its result is used, and bank control zeroes the half of a
  disabled antenna as before. Every output bit is unchanged. At placement narrow
  falls from 0.712 to 0.675 of full load (record *Operand holding in the idle
  antenna's lane halves*).

- **Pre-adder taps selected by a one-hot step (F-6).** In the third whole sign-off run
  (run ``signoff_third``, flow reports on the extracted database) every setup miss
  at SS ended on a decimator pre-adder register (``pair_sum``), worst -49.3 ps
  before the ECO and -44.3 ps after its Vt steps. The path started at the 4-bit
  ``step`` register, whose bit 0 fanned out to 109 loads behind one BUFx24, and went
  through the ten-way tap selection and the 17-bit adder. The launch clock was also
  99 ps later than the capture clock there. Each decimator now keeps a one-hot copy
  of the step (``step_hot``), set and advanced on the same conditions as ``step``, so
  that ``step_hot[k]`` is high exactly when ``step`` is ``k`` and ``k`` < 10. The
  pre-adders select their taps with an AND-OR of registered bits and no decode.
  ``step`` still drives the coefficient selection and the first and last flags.
  Every output is unchanged, cycle by cycle. In run ``signoff_fourth`` no extracted
  setup miss ends on a pre-adder, and the decimators lost 610 um2 of cells, so the
  start utilization on the frozen outline is 0.5269.

- **Symmetric halfband pairs folded (F-5).** The narrow power check misses its
  limit of 0.55 of full load, at 0.729 in run ``signoff_second`` and 0.706 on the
  final netlist of run ``signoff_fourth``, and the narrow power plan names the fold as
  the lever of its row "Lanes, antenna 0 halves and shared lane registers". Each lane
  half now has a 32-bit hold register, and halfband blocks read their odd-offset
  samples in the folded order of section "MAC engine". The first sample of a tap pair
  waits in the hold register, and its partner loads the 17-bit sum into the operand
  register, so the pair costs one product and narrow needs 12.5 products per period
  instead of 19.5. The lane multipliers take 17-bit operands, and the lane
  accumulators and carry-save vectors are 35 bits wide instead of 40, which still
  holds every sum exactly. The number of reads and the step of each task's last read
  are unchanged, so the engine cycle budget holds, and every engine result comes in
  the same cycle with the same value as before (section "Release delay"). On the RTL
  of commit 3fa40df the fold took narrow from 0.682 to 0.667 of full load at placement
  (record *Folding the symmetric halfband pairs*), but its 471 um2 of cells took the
  start utilization to 0.5575, so it was kept out of the RTL. Change F-6 has since
  taken 610 um2 out of the decimators. With both changes synthesis gives 16,395.2 um2
  of standard cells and the start utilization is 0.5391, back inside 0.54 within
  0.005 on the frozen outline. At placement narrow falls from 0.695 to 0.677 of full
  load against the placement of main (record *Folded halfband pairs on change F-6*).
