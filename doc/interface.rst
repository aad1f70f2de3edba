===================
Cahow-DFE interface
===================

This document gives what is seen at the ports and registers of ``cahow_dfe``,
precisely enough to verify the block from it. The function behind the ports (number
formats, the time base, the entry kinds, ``G`` and the release rule) is specified in
*Cahow-DFE specification*, and the figures here use its names: ``K`` is the input
sample count, ``n`` the decimated index, ``M = 5 x 2^29`` the count's wrap,
``tick(n)`` the decimated tick, ``r`` the represented index of a beat and ``N`` the
seam of a schedule.

Ports
=====

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF unless
stated. A budget is the external delay in the functional mode, counted from the mean
clock arrival at the port registers. In the shift mode every port has 3.0 ns.

.. list-table::
   :header-rows: 1
   :widths: 16 6 6 7 45 20

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
     - Budget
   * - ``clk``
     - in
     - 1
     -
     - Main clock, 813.8 ps
     -
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Reset of the ``clk`` side, synchronous, active low
     - 405 ps in
   * - ``adc_data``
     - in
     - 64
     - ``clk``
     - [15:0] antenna 0 I, [31:16] antenna 0 Q, [47:32] antenna 1 I, [63:48] antenna 1 Q
     - 365 ps in
   * - ``adc_valid``
     - in
     - 1
     - ``clk``
     - A sample is presented on ``adc_data``
     - 365 ps in
   * - ``adc_strobe``
     - in
     - 1
     - ``clk``
     - The sample presented with ``adc_valid`` starts a symbol
     - 365 ps in
   * - ``out_data``
     - out
     - 64
     - ``clk``
     - Output beat, packed as ``adc_data``. A disabled antenna's half is 0
     - 325 ps out
   * - ``out_valid``
     - out
     - 1
     - ``clk``
     - A beat is offered
     - 325 ps out
   * - ``out_symbol``
     - out
     - 1
     - ``clk``
     - The beat is the first at or after a symbol boundary
     - 325 ps out
   * - ``out_entry``
     - out
     - 2
     - ``clk``
     - Table entry that produced the beat
     - 325 ps out
   * - ``out_ready``
     - in
     - 1
     - ``clk``
     - The OFDM front end takes the beat
     - 325 ps in
   * - ``tx_in_data``
     - in
     - 256
     - ``clk``
     - Transmit bus into R1
     - 405 ps in
   * - ``tx_in_valid``
     - in
     - 1
     - ``clk``
     - Transmit valid into R1
     - 405 ps in
   * - ``tx_out_data``
     - out
     - 256
     - ``clk``
     - Transmit bus out of R2
     - 405 ps out, 10 fF
   * - ``tx_out_valid``
     - out
     - 1
     - ``clk``
     - Transmit valid out of R2
     - 405 ps out, 10 fF
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 200 MHz, asynchronous to ``clk``
     -
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     - Reset of the ``pclk`` side, synchronous, active low
     - 2.0 ns in
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
     - 2.0 ns in
   * - ``paddr``
     - in
     - 12
     - ``pclk``
     - Byte address, bits [1:0] ignored
     - 2.0 ns in
   * - ``pwdata``
     - in
     - 32
     - ``pclk``
     - Write data
     - 2.0 ns in
   * - ``prdata``
     - out
     - 32
     - ``pclk``
     - Read data
     - 2.0 ns out
   * - ``pready``
     - out
     - 1
     - ``pclk``
     - Access complete
     - 2.0 ns out
   * - ``pslverr``
     - out
     - 1
     - ``pclk``
     - Access failed, valid with ``pready``
     - 2.0 ns out
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - Interrupt, level, high while an enabled status bit is set
     - 2.0 ns out
   * - ``scan_en``
     - in
     - 1
     - both
     - Shift enable of the scan flops and test enable of every clock gate. Low in
       functional use
     - 3.0 ns in (shift)
   * - ``scan_in``
     - in
     - 32
     - both
     - Scan chain inputs, one per chain
     - 3.0 ns in (shift)
   * - ``scan_out``
     - out
     - 32
     - both
     - Scan chain outputs. The chains invert
     - 3.0 ns out (shift)

Chain 31 holds the ``pclk`` flops and chains 0 to 30 the ``clk`` flops. In the shift
mode both clocks run at 10 ns.

ADC input
=========

Cycle ``c`` is the ``clk`` cycle that starts at rising edge ``c``. A sample presented
in cycle ``c`` has ``adc_valid`` high during cycle ``c`` and is taken at edge
``c + 1``. Samples must be at least two cycles apart. There is no ready, so the block
takes every sample while its ``clk`` side is out of reset. A sample presented in cycle
``c`` is counted, and becomes input sample ``K``, only if ``rst_n`` was high in cycles
``c - 3`` to ``c``. Earlier samples are ignored. ``adc_strobe`` is read only together with
``adc_valid`` and marks that sample.

For example, with ``rst_n`` released before cycle 0 and ``adc_valid`` high in cycles
16, 18, 20 and so on, input sample ``K`` is presented in cycle ``16 + 2K``.

Output stream
=============

The stream follows the valid/ready rule of AXI4-Stream. A transfer happens at a rising
edge of ``clk`` with both ``out_valid`` and ``out_ready`` high. While ``out_valid`` is
high and ``out_ready`` low, ``out_valid``, ``out_data``, ``out_symbol`` and
``out_entry`` hold. ``out_valid`` may rise whatever ``out_ready`` is, and
``out_ready`` may change in any cycle.

Beats leave in increasing order of their represented index ``r`` (modulo 2^29), each
at most once. With no backlog, beat ``r`` is presented (``out_valid`` rises with it)
exactly 4 cycles after ``tick(r + G)``. When ``adc_valid`` comes every second cycle,
this is ``10 G + 24`` cycles after input sample ``5r + 4`` was presented. In the
example timing above, beat ``r`` is presented in cycle

.. code-block:: text

   16 + 2 (5 (r + G) + 4) + 20 + 4

Beats held back by ``out_ready`` leave at up to one per cycle once it returns, and
the stream then falls back to its release times. ``out_entry`` names the entry that
made the beat, and ``out_symbol`` is 1 on the first beat with ``r >= n_s`` after a
strobe on input sample ``k``, where ``n_s = ceil(k / 5)``. A ``SAMPLE_COUNT`` write
drops the marks of strobes on samples counted before it. A strobe on a sample counted
with the new value marks its beat as usual. While the ``clk`` side is in reset,
``out_valid`` is low.

Transmit feed-through
=====================

``tx_out_data`` and ``tx_out_valid`` equal ``tx_in_data`` and ``tx_in_valid`` two
cycles earlier (R1, then R2). Neither register has a reset, and neither reset touches
them. The data registers load only with valid high, so ``tx_out_data`` keeps the last
valid word while ``tx_out_valid`` is low. ``tx_out_valid`` is unknown until two cycles
after ``tx_in_valid`` is first driven.

APB
===

The register file follows AMBA APB with ``pready`` and ``pslverr``, on ``pclk``.
There are no byte strobes, so every write is a full word. A local register answers
with no wait state. An access that needs the ``clk`` side (marked *crossing* below)
holds ``pready`` low until the ``clk`` side has answered, which takes a few ``pclk``
cycles. The master issues one access at a time, so two crossing accesses never
overlap.

* An unmapped address completes with no wait state, ``pslverr = 1`` and
  ``prdata = 0``, and has no effect.
* A write to a read-only register or field is ignored without error. Reserved bits read
  0.
* A crossing access while ``STATUS[0]`` is 0 (the ``clk`` side is in reset or not yet
  ready) completes with no wait state and ``pslverr = 1``, and has no effect.
* Only reads of ``SAMPLE_COUNT``, ``CLK_STATUS`` and ``DROP_COUNT`` and writes of
  ``SCHED_CTRL``, ``SAMPLE_COUNT`` and ``DROP_COUNT`` cross. A write to ``CLK_STATUS``
  and a read of ``SCHED_CTRL`` are local and complete with no wait state and no error,
  whatever ``CLK_READY`` is.
* While the ``pclk`` side is in reset, the block accepts no access and drives
  ``pready``, ``pslverr``, ``prdata`` and ``irq`` low. Its reset tree is one register
  deep, so this starts one cycle after ``presetn`` falls and ends one cycle after it
  rises.

Registers
=========

Every field resets to 0 on ``presetn`` except ``ID``. The fields marked *clk* are held
on the ``clk`` side and reset by ``rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 9 16 12 12 8 43

   * - Offset
     - Register
     - Bits
     - Field
     - Access
     - Meaning and reset value
   * - 0x000
     - ``ID``
     - [31:0]
     - ID
     - RO
     - 0xCA4D_F001
   * - 0x004
     - ``STATUS``
     - [0]
     - CLK_READY
     - RO
     - 1 while both ends of every crossing are enabled. 0 at reset
   * -
     -
     - [2:1]
     - RESULT
     - RO
     - Result of the last schedule, codes below. 0 at reset
   * -
     -
     - [3]
     - CMD_BUSY
     - RO
     - A command is in flight to the ``clk`` side. 0 at reset
   * - 0x008
     - ``IRQ_STATUS``
     - [0]
     - ACCEPTED
     - RW1C
     - A schedule was accepted
   * -
     -
     - [1]
     - REJECTED
     - RW1C
     - A schedule was rejected
   * -
     -
     - [2]
     - SWITCH
     - RW1C
     - A schedule completed (roles flipped)
   * -
     -
     - [3]
     - OVERFLOW
     - RW1C
     - First drop after a clear of ``DROP_COUNT``
   * - 0x00C
     - ``IRQ_ENABLE``
     - [3:0]
     - ENABLE
     - RW
     - Enables of the ``IRQ_STATUS`` bits. ``irq = |(IRQ_STATUS & IRQ_ENABLE)``
   * - 0x010
     - ``SCHED_COUNT``
     - [31:0]
     - S
     - RW
     - Input sample count of the next schedule
   * - 0x014
     - ``SCHED_CTRL``
     - [1:0]
     - ENTRY
     - WO, crossing
     - A write launches a schedule of this entry with ``S = SCHED_COUNT``. Reads 0
   * -
     -
     - [8]
     - IDLE
     - WO, crossing
     - The schedule is a switch to idle, ENTRY is ignored
   * - 0x018
     - ``SAMPLE_COUNT``
     - [31:0]
     - K
     - RW, crossing, clk
     - Read: ``K``, as given in section *Commands*. Write: set ``K``. 0 after
       ``rst_n``
   * - 0x01C
     - ``CLK_STATUS``
     - [0]
     - ACTIVE
     - RO, crossing, clk
     - A part is active
   * -
     -
     - [2:1]
     - ACTIVE_ENTRY
     - RO, crossing, clk
     - Entry of the active part. 0 while ACTIVE is 0
   * -
     -
     - [3]
     - PENDING
     - RO, crossing, clk
     - A schedule is accepted and not yet complete
   * -
     -
     - [5:4]
     - PENDING_ENTRY
     - RO, crossing, clk
     - Entry of the pending schedule. 0 while PENDING is 0
   * -
     -
     - [6]
     - PENDING_IDLE
     - RO, crossing, clk
     - The pending schedule is a switch to idle. 0 while PENDING is 0
   * -
     -
     - [7]
     - WARMUP
     - RO, crossing, clk
     - The standby feeder has started and not yet caught up
   * -
     -
     - [8]
     - OVERFLOW
     - RO, crossing, clk
     - Sticky: a beat was dropped since the last clear
   * -
     -
     - [9]
     - OVERRUN
     - RO, crossing, clk
     - Sticky: an engine stage of the active context fell a whole bank region behind.
       Never set in correct operation. A standby context that waits for room during
       its warm-up, including a start from idle, does not set it
   * - 0x020
     - ``DROP_COUNT``
     - [15:0]
     - COUNT
     - RW, crossing, clk
     - Beats dropped, saturating at 65,535. Any write clears the count and
       ``CLK_STATUS.OVERFLOW``, whatever its data
   * - 0x024
     - ``PHASE_OFFSET0``
     - [23:0]
     - OFFSET
     - RW
     - Phase offset of antenna 0 for the next schedule
   * - 0x028
     - ``PHASE_OFFSET1``
     - [23:0]
     - OFFSET
     - RW
     - Phase offset of antenna 1 for the next schedule
   * - 0x040 + 8e
     - ``ENTRY_FCW(e)``
     - [23:0]
     - FCW
     - RW
     - Frequency word of entry ``e`` (0 to 3)
   * - 0x044 + 8e
     - ``ENTRY_CFG(e)``
     - [1:0]
     - HB
     - RW
     - Halfband count, 0 to 3
   * -
     -
     - [4]
     - RATIO34
     - RW
     - Farrow ratio 3/4
   * -
     -
     - [9:8]
     - MASK
     - RW
     - Antennas used, bit 0 for antenna 0

Offsets 0x02C to 0x03C and 0x060 up are unmapped.

Commands
--------

A ``SCHED_CTRL`` write crosses to the ``clk`` side with ``SCHED_COUNT``, a copy of the
entry and both phase offsets, and is decided there in its arrival cycle with that
cycle's ``K``. The access completes when the result returns. The result goes into
``STATUS.RESULT`` and sets ``IRQ_STATUS.ACCEPTED`` (result 0) or
``IRQ_STATUS.REJECTED`` (any other).

=====  ========  ==============================================================
Code   Name      Schedule rejected or accepted when
=====  ========  ==============================================================
1      PENDING   another schedule is accepted and not yet complete
3      INVALID   ``S >= M``, or the entry has ``HB = 3`` with ``RATIO34``, or
                 ``MASK = 0`` (not checked for idle)
2      NOTICE    ``(S - K) mod M`` is below 6,000 or at least ``M / 2``
0      ACCEPTED  otherwise
=====  ========  ==============================================================

The checks are made in the order of the table. A ``SAMPLE_COUNT`` write crosses the
same way. It is refused while a part is active or a schedule is pending, and for a
value that is not a multiple of 5 or not below ``M``. A refused write completes with
``pslverr`` and has no effect. An accepted one completes without error. Neither
changes ``STATUS.RESULT`` or sets an interrupt bit. A ``DROP_COUNT`` write clears the
count and the flag.

The sample at which an accepted ``SAMPLE_COUNT`` write takes effect depends on the
phase of the two clocks. The write's request crosses at the ``pclk`` edge that ends
its first access cycle (``psel`` and ``penable`` high). Number the ``clk`` edges after
that ``pclk`` edge from 1, and call the cycle that starts at edge ``c`` cycle ``c``.
When the ``clk`` synchronizer captures the request at edge 1, the count is loaded in
cycle 5, and the first sample presented in cycle 6 or later has ``K`` equal to the
value written. Every earlier sample keeps the old numbering. When the request misses
edge 1, everything moves one cycle later. For example, with ``adc_valid`` in every
second cycle, the new value goes to the sample presented in cycle 6 or 7, or in
cycle 7 or 8 when edge 1 is missed. A crossing read is numbered the same way from its
own request and returns the ``clk``-side value of cycle 3, or of cycle 4 when edge 1
is missed. For ``SAMPLE_COUNT`` that value is ``K`` of the first sample presented in
cycle 1 or later (cycle 2 or later when edge 1 is missed).

A schedule is complete when the roles flip, which raises ``IRQ_STATUS.SWITCH``. A
schedule of the entry that is already active is accepted like any other and runs the
entry's values at the time of the schedule. A schedule to idle while idle is accepted
and completes in the cycle after ``tick(N)`` with no change at the outputs.

Requests that meet
==================

This section gives the outcome wherever two requests can meet on one address or
resource. "Order free" means that either order can happen and the testbench accepts
both.

Schedule while one is pending
   Rejected with code 1 (PENDING). The pending schedule is not affected. A schedule
   that arrives in the cycle of the flip is still rejected, because the previous one
   completes only with the flip.

Write to an entry that is active or scheduled
   Accepted with no error. The active and pending schedules keep the copy taken when
   they were accepted, so the write affects only later schedules. The same holds for
   ``PHASE_OFFSET0``, ``PHASE_OFFSET1`` and ``SCHED_COUNT``.

Access while the ``clk`` side is in reset
   A crossing access that starts while ``STATUS.CLK_READY`` is 0 completes at once
   with ``pslverr``. A crossing access already waiting when ``rst_n`` falls completes
   with ``pslverr`` as soon as the ``pclk`` side sees the reset, about 27 ns after
   ``rst_n`` falls, which is well before ``rst_n`` has been low for its minimum length
   of 64 cycles (52 ns). The ``clk`` side is
   cleared, so no command survives the reset whether or not it had arrived. Local
   registers answer as usual throughout. In the first cycle after the ``clk`` side is
   ready again, ``STATUS.CLK_READY`` reads 1 and crossing accesses work.

Access in the first cycle after ``presetn``
   An access whose setup cycle is the first ``pclk`` cycle with ``presetn`` high
   completes with no wait state. The reset tree holds the ``pclk`` side through that
   setup cycle, and the access cycle after it already sees the side out of reset.
   Local registers answer at their reset values. A crossing access completes at once
   with ``pslverr`` until ``STATUS.CLK_READY`` returns to 1. That happens once the
   crossing enables of both sides are high, and the ``pclk`` side's own enable rises
   only 5 ``pclk`` cycles after its reset tree clears.

``presetn`` during a waiting command
   The access is abandoned with the reset. The command is carried out on the ``clk``
   side if it arrived before the crossing was disabled, and not otherwise (order
   free). No acknowledge or interrupt follows, so software reads ``CLK_STATUS`` after
   the reset to learn the state. The ``clk`` side keeps its active part and any
   accepted schedule. Events raised while the ``pclk`` side is disabled are lost.

Count read during a schedule
   Independent. A ``SAMPLE_COUNT`` read while a schedule is pending returns ``K`` of
   its own arrival cycle, and the schedule's notice check used ``K`` of its own.

``SAMPLE_COUNT`` write while a part is active or pending
   Refused. The access completes with ``pslverr`` and ``K`` keeps counting.

``out_ready`` low across a seam
   Beats keep index order: every old-entry beat (``r < N``) leaves before the first
   new-entry beat (``r >= N``), and ``out_entry`` changes on that first new beat.
   Release resumes once ``out_ready`` returns. A stall within the buffer's reserve
   drops nothing. A longer stall also refuses indices, and a beat that reaches the
   buffer while the held beats drain can be late. *Cahow-DFE specification* (section
   *Alignment buffer and framer*) gives both, with the engine margin that keeps the
   first beat after a seam from the bypass.

Overflow
   At ``tick(t)`` index ``t`` is refused when ``t - o >= 256``, where ``o`` is the
   oldest index whose beat has not been transferred at the port, whether or not its
   slot is empty. A beat for a refused
   index is dropped, and so is a late beat whose index has already been passed by
   the framer. A dropped beat increments ``DROP_COUNT`` (saturating), sets
   ``CLK_STATUS.OVERFLOW`` and, for the first drop after a clear, raises
   ``IRQ_STATUS.OVERFLOW``. It does so when the beat reaches the buffer, which for an
   entry with a halfband or the Farrow can be long after the tick that refused its
   index. Indices that carry no beat at the entry's rate are refused without a count.
   An index counts for ``o`` until the walker passes it, refused or not, and the
   walker passes one index a cycle. So after a stall of ``L`` cycles past the reserve,
   indices are still refused for about ``L / 9`` cycles after ``out_ready`` returns.
   A ``DROP_COUNT`` write in the same cycle as a drop leaves a count of 0 or 1 (order
   free).

``SAMPLE_COUNT`` write while beats wait for release
   A write of ``V`` is accepted only with no part active or pending, but the last
   beats of a part that has just been switched to idle can still wait in the buffer.
   They keep leaving as usual until the first tick of the new numbering,
   ``tick(V / 5)``, which comes 20 cycles after sample ``V + 4`` is presented. From
   that tick only the presented beat and up to three behind it, already read into the
   framer, still leave, in order. The others are discarded without a count.

Two strobes closer than 1,280 input samples
   Outside the rule, so the order is free. The framer holds up to two waiting marks,
   and each marks the first beat released with ``r >= n_s``. Two strobes that fall on
   the same beat mark it once. A strobe that arrives while two marks wait replaces the
   newer of them. So the latest strobe's beat is always marked, and every marked beat
   is the first at or after one of the strobes.

Event and clear together
   An ``IRQ_STATUS`` write of 1 in the same ``pclk`` cycle as an event sets the bit
   leaves the bit set. Events that occur while an earlier event is crossing are merged,
   so none is lost while both sides are ready. A ``SWITCH`` or ``OVERFLOW`` event sets
   its ``IRQ_STATUS`` bit, and ``irq`` if it is enabled, within 5 ``pclk`` cycles of
   its ``clk`` cycle, or within 10 when an earlier event is still crossing. The bound
   rests on the event crossing: two ``clk`` cycles to send, at most one ``pclk`` cycle
   to the synchronizer's capture, and three ``pclk`` edges through the synchronizer and
   the receive register into ``IRQ_STATUS``. A waiting event is sent about four ``clk``
   cycles after the acknowledge of the earlier one returns, and that acknowledge leaves
   with the earlier event's bit.
