=======================
Cahow-DFE design review
=======================

The architecture was reviewed before any design work against the customer's
requirements alone, by working concrete cases through it. Each fault below is given
with its failing case, its severity, the fix now in *Cahow-DFE specification* and the
test or run that covers it. The bench runs are ``workload``, ``idle``, ``narrow``,
``seam_up``, ``seam_down``, ``seam_farrow``, ``kinds``, ``backpressure``, ``apb``,
``wrap``, ``resets`` and ``resets_clk``. Synthesis, placement and power records are
kept in runs/ under the name of each run, and the results measured so far are entered
below.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 7 34 9 30 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Switching banks, accumulators and entry at one instant ``N``. From bypass to
       3 HB the buffer still holds bypass beats for ``N - 64`` to ``N - 1`` while the
       first 3 HB output represents about ``N - 55``, so about 55 samples repeat. The
       reverse loses them, and HB3 blocks in flight in the old chain are lost.
     - serious
     - The seam is on the represented sample. The old chain runs until its last stage
       passes the seam, the new chain keeps ``r >= N``, and the roles flip only then.
     - ``seam_up`` (bypass to 3 HB), ``seam_down`` (3 HB to bypass), ``seam_farrow``
       (2 HB 3/4 to 1 HB 3/4), each beat against the run-throughout model
   * - DR-2
     - An alignment FIFO bursts and misorders. A block of four HB3 outputs leaves with
       latencies of 80 to 56 periods, a switch from 122.88 to 15.36 Msps leaves 64 old
       beats either due at once or held behind new ones, and after 1,000 cycles of
       ``out_ready`` low at 122.88 Msps the backlog never drains.
     - serious
     - Each beat is written at the slot of its represented index and released ``G``
       periods later. Held beats drain back to back. A beat that cannot be held is
       dropped, counted and flagged.
     - ``kinds`` (every beat at its exact cycle, every kind), ``backpressure``
       (1,400 cycles low with no loss, 1,700 with the predicted drops, and 1,400
       cycles low across a seam from the bypass into 3 HB, which leaves 11 periods
       of ``G``)
   * - DR-3
     - The narrow ratio cannot reach 55%. Full load bypasses the engine and narrow runs
       it: 128 against 92.5 real products per period is 72% before any shared power.
     - serious
     - Power budget per part, operands held when idle, unit gates at the clock root,
       RVT where timing allows. Still open, see R2-2.
     - ``workload``, ``idle`` and ``narrow`` activity. Run ``power_first_placement``
       gives narrow 0.712 and idle 0.053 of full load, estimates from partly
       propagated activity. Narrow misses, see R2-2
   * - DR-4
     - ``presetn`` alone after an odd number of transfers clears the request toggle
       while the ``clk`` side holds 1, so a schedule of entry 0 at ``S = 0`` appears.
       ``rst_n`` alone repeats the last transfer or leaves ``pready`` low.
     - serious
     - Each reset is synchronized into the other domain and disables both ends of
       every crossing. A crossing access during a ``clk`` reset ends with
       ``pslverr``. The minimum lengths cover the far synchronizers. See also R2-3.
     - ``resets`` and ``resets_clk`` (each reset alone at its minimum length, from a
       random state, in each cycle of a schedule write and a count read, access in
       the first cycle after each reset)
   * - DR-5
     - ``rst_n`` for 16 cycles with ``tx_in_valid`` high clears the R1 and R2 valid
       bits and loses 18 transmit beats unseen.
     - serious
     - R1 and R2 have no reset, and neither reset touches them.
     - ``resets`` and ``resets_clk`` (``tx_out`` against ``tx_in`` two cycles earlier
       through both resets), four-state simulation
   * - DR-6
     - Both decimators, the mixer and two history macros in a 59 um west third come to
       80% before halos and 85% after the scan swap, while the east third sits near
       23%.
     - serious
     - Regions sized by area at 54% each (77, 80 and 21 um). The transmit strips run
       over the east end of the decimators.
     - First placement, utilization west 0.528, middle 0.534, east 0.511 on the
       outline set from the first synthesis. CI floorplan check
   * - DR-7
     - The worst pair gains 0.25 samples per period, so catch-up over 117 samples
       takes about 470 periods, and a replay of all 512 stored samples misses the seam.
       A notice check after the crossing rejects a schedule written with exactly
       20,000 cycles of notice.
     - moderate
     - Warm-up starts 1,024 samples before the seam with a replay of 128. The notice
       bound is 6,000 input samples on arrival.
     - ``seam_farrow`` (2 HB 3/4 to 1 HB 3/4 at exactly 20,000 cycles of notice,
       demand and catch-up assertions), ``apb`` (notice one sample short of the bound
       and just over it)
   * - DR-8
     - ``LANES`` chosen after the tables: 45,000 cells at 4 lanes leads to 5, which
       moves the block wait, ``G`` and every alignment figure, and raises the start
       utilization to 58%.
     - moderate
     - ``LANES`` is set at the first synthesis before the outline and ``G`` are fixed.
       Every latency is derived from ``LANES``.
     - Run ``synthesis_first``, 134,743 cells (125,248 without buffers and ties) at
       4 lanes. ``LANES`` stays at 4, the lowest accepted value, because every larger
       value moves further from the estimate
   * - DR-9
     - With the scan flop's clock to output at SS and 5% OCV, a stage has about 630 ps,
       not 690.
     - minor
     - Budget corrected. The two-stage multipliers still fit.
     - First placement, setup WNS -17.1 ps and TNS -19.4 ps at SS without a clock
       tree

Reviewed changes
================

Two implementation decisions differ from the reviewed architecture. Both were given
the same review.

.. list-table::
   :header-rows: 1
   :widths: 7 38 30 25

   * - Change
     - What changes
     - Outcome
     - Covered by
   * - \(a)
     - The Farrow is evaluated at its three fixed ``mu`` values with the cubic
       Lagrange weights folded into the coefficient table. There is no Horner lane.
       The ``mu = 0`` output is the sample itself, applied as two half taps because
       2^17 does not fit an 18-bit coefficient. A block costs 6 reads per 3 outputs
       instead of about 7 cycles per output.
     - Accepted. The ``mu = 0`` output rounds back exactly to the sample. Every Farrow
       kind's engine demand falls by 0.5 to 2 cycles per period.
     - ``kinds`` (every Farrow kind bit-exact), ``seam_farrow``
   * - \(b)
     - Both contexts take their input from the history through a feeder. Live
       tracking is a feeder with its pointer at the head, so replay, catch-up and
       tracking are one mechanism.
     - Accepted. At most two periods of added latency, covered by ``G``. The history
       port has 19 of 20 cycles free and tracking needs one read per 20.
     - ``kinds`` (release times), ``seam_up``, ``seam_down``, ``seam_farrow``

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 7 38 30 25

   * - Case
     - Failing case
     - Outcome
     - Covered by
   * - R2-1
     - The input sample count had no wrap rule. A 32-bit count wrapping at 2^32 breaks
       the decimation grid after 7 s (2^32 mod 5 = 1), and a schedule after the wrap
       never matches.
     - Fixed. ``K`` wraps at ``5 x 2^29`` and ``n`` at 2^29, which keeps the
       decimation, NCO (2^29 is a multiple of 2^24), halfband, Farrow and slot phases.
       ``S`` and "ahead" are taken modulo that count.
     - ``wrap`` (writes ``SAMPLE_COUNT`` near the wrap, starts with the seam three
       indices past it, refuses count writes by value, while pending and while
       active, and retunes after it)
   * - R2-2
     - The planned engine cannot meet the 55% narrow limit. It needs 19.5 products per
       period in narrow, about 13 of the 100 units, which gives about 64% (57.5% if
       half the decimator power is delay line). Only folding the halfband symmetry
       would halve the products, and that changes the lanes.
     - Holds for the built design. Run ``power_first_placement`` gives narrow at
       0.712 of full load (estimate). The engine is not the only cause, because one
       decimator alone is 45% of full load, so folding cannot close it. Open and
       listed.
     - ``narrow`` activity, run ``power_first_placement``
   * - R2-3
     - Clearing a handshake toggle in a one-sided reset can look like a valid
       acknowledge or request, because the acknowledge and the reset copy cross
       through separate synchronizers.
     - Fixed. Each side clears its toggles only after it sees the far side's crossing
       disabled, and a disabled receiver's last-seen copy follows the far toggle, so
       clearing never looks like a transfer. Both waits are inside the minimum reset
       lengths.
     - ``resets`` and ``resets_clk`` (resets in every cycle of a count read and a
       schedule write)
   * - R2-4
     - A slot-full test lets new beats overtake old ones when a stall spans a rate
       change. An old entry at 15.36 Msps leaves empty slots that a new 122.88 Msps
       entry fills, and those beats leave before older ones.
     - Fixed. Every index ``t`` is opened or refused at its tick by ``t - o < 256``,
       where ``o`` is the oldest unreleased index, so a beat 256 or more ahead of
       ``o`` is dropped and counted whether or not its slot is empty.
     - ``backpressure`` (``out_ready`` low across a seam, and across one from 3 HB
       back to the bypass with refusals, where no bypass beat may leave ahead of
       older 3 HB beats)

Changes after the freeze
========================

Each change to the frozen RTL names the report or failing check that calls for it.

.. list-table::
   :header-rows: 1
   :widths: 7 38 30 25

   * - Change
     - Reason and what changes
     - Outcome
     - Covered by
   * - F-1
     - The four-state simulation of the final netlist (run ``signoff_first``) found
       out_symbol and out_entry unknown behind an empty framer head, which loaded the
       alignment macro's read data on every cycle. The head now loads only a valid
       beat.
     - Every beat that leaves, and out_valid, are unchanged cycle by cycle; the
       outputs hold the last beat's word while out_valid is low.
     - all twelve bench runs; the four-state simulation of the next final netlist
   * - F-2
     - The worst setup path of the first whole sign-off run (run ``signoff_first``,
       -94.8 ps at SS) ran from the beat queue's head index through the 29-bit offset
       compare, the head slot's open and full flags, the accept decision and the
       256-way slot decode, about 766 ps of logic before 151 ps of clock skew. The
       head beat's slot test and slot decode are now registered one cycle ahead, and a
       slot's entry is written whenever the slot is not full.
     - Every output is unchanged cycle by cycle. At placement (run
       ``placement_slot_decode``) the worst path from the head into the slot flags
       has +274.1 ps at SS, and the walker's read decision is now the worst path
       (+3.0 ps). Start utilization 0.5430.
     - all twelve bench runs; a random comparison with the frozen module
       (tests/align/compare.sh, 16 seeds of a million cycles)
   * - F-3
     - The narrow power check of run ``signoff_first`` gave 0.727 against 0.55, and
       its power by unit put 1.49 mW in the antenna 1 halves of the lanes, whose
       shared coefficient register kept the idle half's multipliers switching. Each
       half now holds its own coefficient and first flag on its own gated clock.
     - Narrow at placement 0.712 to 0.675 of full load, with the idle halves at
       0.147 mW (0.140 of it leakage). Full load and idle are unchanged within
       0.07 mW. Every output bit is unchanged.
     - all 16 bench items and coverage; narrow power at placement against the
       baseline placement of the same flow
