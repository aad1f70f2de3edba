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
       of ``G``), ``seam_down`` (a stall past the reserve across a seam from the
       bypass into 3 HB, whose drain runs past the due tick of the first 3 HB beat,
       which must have reached the buffer ``ENGINE_MARGIN`` ahead)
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
   * - F-6
     - Every setup miss of run ``signoff_third`` (flow reports, extracted, -49.3 ps at
       SS before the ECO) ended on a decimator pre-adder register. The path ran from
       ``step`` through a 109-load net, the ten-way tap selection and the adder. The
       pre-adders now select their taps with a registered one-hot copy of the step.
     - Every output is unchanged cycle by cycle. In run ``signoff_fourth`` no
       extracted setup miss ends on a pre-adder (worst pre-adder path +3.9 ps at global
       route), and each decimator has about 3,550 fewer cells, which takes the start
       utilization to 0.5269. Synthesis widened the delay line into one memory word
       there, and the rtl check failed on it. flow/synth.tcl now maps the line to
       registers, and the check passes on the synthesized netlist.
     - all 16 bench items, coverage and mutants (26 of 30, 18 of 20 in control logic,
       the survivors as before); a random comparison with the frozen module
       (tests/decimator/compare.sh)
   * - F-5
     - The narrow power check misses 0.55 (0.706 on the final netlist of run
       ``signoff_fourth``), and the plan's lever for the lanes is the fold of the
       symmetric halfband pairs, which took narrow from 0.682 to 0.667 at placement
       (record *Folding the symmetric halfband pairs*). Each lane half now holds the
       first sample of a pair in a hold register and multiplies the 17-bit sum with
       its partner once. The blocks read in a folded order that leaves 6 of 28 HB1 and
       4 of 16 HB2 pairs unfolded, and the lane accumulators narrow from 40 to 35 bits.
       Its cells took start utilization to 0.5575 on the RTL of 3fa40df. After F-6 it
       is 0.5391, inside 0.54 within 0.005.
     - Every output bit and output cycle is unchanged. Synthesis gives 129,227 cells
       and 16,395.2 um2 (405 um2 over main), and the start utilization is 0.5391. The
       worst setup slack at placement is +14.9 ps at SS with ideal clocks, and against
       the placement of main narrow falls from 0.695 to 0.677 of full load (30.03 to
       29.37 mW) with full load and idle within 0.15 mW (record *Folded halfband
       pairs on change F-6*). On the final netlist of run ``signoff_sixth`` narrow is
       0.688 against 0.708 in run ``signoff_fifth`` (0.688 again in run
       ``signoff_seventh``), and signoff's rtl, equiv and
       gatesim checks pass there.
     - all 16 bench items, coverage and mutants (26 of 30, 18 of 20 in control logic,
       the survivors as before); tests/engine/compare.sh (every engine result and
       stage write of the twelve bench runs against the frozen RTL); the floorplan
       check (56 of 56); narrow power at placement against the placement of main

Review of the narrow power plan
===============================

The narrow power plan (*Cahow-DFE specification*, section "Narrow power plan") was
worked through against the customer's requirements, the records *Power by unit on
the first whole sign-off run* and *Operand holding in the idle antenna's lane
halves*, and the specification's own figures. Powers are standard-cell mW at TT.

.. list-table::
   :header-rows: 1
   :widths: 7 38 30 25

   * - Case
     - Finding
     - Outcome
     - Covered by
   * - P-1
     - The targets come from the final netlist of run ``signoff_first``, which has its
       tree and routing, yet the plan held them at placement and kept 0.03 for the tree
       and routing. A placement reads another way. Each gated clock is one estimated net
       there, so the clock under ``u_core_gate`` draws 2.9 mW in idle at placement
       against 0.60 mW on the final netlist, and idle reads 0.154, over its limit,
       against 0.119. The plan's call to close ``u_core_gate`` before any workload lever
       rested on the 2.9 mW.
     - Fixed in the plan. The 0.52 target applies to a final netlist with hold buffers
       out of both sums, a placement ranks a lever only by its change against its
       baseline, and a lever that stops a gated clock is credited with its final-netlist
       figure. The two bases are still to be measured on one RTL.
     - narrow and idle power on the final netlist of the run that placed the baseline of
       F-3
   * - P-2
     - The baseline of F-3 was placed at 8 threads and the attempt at 2. The running
       decimator, whose RTL did not change, moved by 0.16 mW, and the record puts the
       resolution near 0.2 mW. Three levers save less than that in narrow (chain
       contexts 0.02, crossings row 0.09 and ``u_front`` row 0.17 mW).
     - Fixed in the plan. An attempt is placed at its baseline's thread count, and a
       lever that saves under 0.2 mW at placement counts only from a final netlist.
     - the record of the next attempt
   * - P-3
     - The alignment lever closes ``u_core_gate`` between ticks in full load too, yet
       its row keeps full load at 2.48 mW. At 122.88 Msps the gate can be shut for about
       half of each period. If full load loses half of the 0.60 mW that the gate clocks,
       the table's own sums give 19.11 / 36.54 = 0.523, over 0.52.
     - Open. The lever's full-load figure must be measured with it, and the other
       targets cut by about 0.16 mW of narrow for each 0.3 mW that full load loses.
     - full and narrow power of the lever's attempt
   * - P-4
     - Opened only around ticks and held beats, ``u_core_gate`` misses beats that arrive
       between ticks. In narrow an HB2 beat leaves the engine at the end of its task,
       which the sequencer does not align to a tick, so its write into ``u_align`` would
       be lost and ``out_data`` would change. A ``SAMPLE_COUNT`` restart can also come
       in any cycle. The gate's enable is itself at risk, because the tree clocks a gate
       early by its subtree's latency and the alignment path's gate enables are already
       the worst setup paths at SS (runs ``cts_second`` and ``grt_first``).
     - Fixed in the plan. The lever names every event that opens the gate (a tick
       through its release read, a beat on its way, ``out_valid`` high, a waiting symbol
       mark, a restart and a reset) and takes its enable straight from a register.
     - ``kinds``, ``backpressure``, ``wrap`` and the seam runs with the lever in place,
       and setup at SS after the tree
   * - P-5
     - Two levers stop clocks that specified steps need. History control would run only
       for writes, but a feeder read can be requested in any cycle and returns
       ``HIST_RD_LATENCY`` = 3 cycles after its grant, and catch-up relies on 19 free
       cycles of 20. The retune controller would stop outside phase products, but it
       must start the standby feeder one cycle after ``tick(N - 1024)`` and answer a
       schedule three cycles after ``cmd_valid``.
     - Fixed in the plan. History control also runs for feeder reads, and only the
       serial multiplier stops. Schedule acceptance and the tick watch stay on the
       running clock.
     - ``seam_up``, ``seam_down``, ``seam_farrow`` (caught up by ``tick(N - 64)``) and
       ``apb``
   * - P-6
     - The fold needs more than one held sample per lane half. One read stream feeds
       every lane, and each lane's pairs arrive at other times. For HB1 at ``LANES`` = 4
       the inward read order leaves lane 0 holding 4 samples and lane 3 holding 3. The
       best order of the 17 odd-offset reads still needs 2 in lanes 0 and 3 and 1 in
       lanes 1 and 2, for HB2 as well. That is at least 384 flops (6 samples of 32 bits
       for each antenna), 640 with the inward order, and the pre-added 17-bit operand
       turns every lane multiplier from 16 x 18 into 17 x 18. The frozen outline leaves
       about 78 um2 before the start utilization leaves 0.54 within 0.005 (0.5428 now,
       and the 80 flops of F-3 took 81 um2), and the 31 ``clk`` chains have room for
       about 580 flops before 500.
     - Taken in part by change F-5. One hold register per lane half leaves 6 of 28
       HB1 and 4 of 16 HB2 pairs unfolded, adds 24 flops net because the accumulators
       narrow, and keeps the task turnaround at 2 cycles. After change F-6 its cells
       fit the frozen outline (start utilization 0.5391).
     - synthesis and the floorplan check of the fold's RTL, ``seam_farrow``
   * - P-7
     - Moving unit gates nearer the root costs each gate its subtree's latency on the
       enable path, because the tree clocks a gate early by that latency (run
       ``cts_second``). The R1 data gate is enabled by ``tx_in_valid``, whose 405 ps
       budget counts from the mean clock arrival (about 489 ps in run ``cts_first``).
       The enable then comes about 894 ps after the root's edge, later than the next
       edge (813.8 ps) at a gate near the root.
     - Fixed in the plan. A unit gate moves up only where its enable is a register
       output with slack for the latency it loses, and the R1 and R2 data gates stay in
       their strips.
     - setup at SS after the tree of the lever's run
   * - P-8
     - The engine's fixed cost cannot reach 0.35 mW by the split gate. In narrow the
       engine reads 3.56 cycles per period, plus 0.188 tasks at 2 cycles of turnaround,
       so its pipeline runs about 39% of cycles. If the sequencer and ``u_mac`` rows
       (1.23 mW) fell in proportion they would keep 0.48 mW, and the banks, coefficient
       ROM and bank control, which keep the same reads and writes, take 0.30 mW, 0.78 mW
       in all.
     - Open. The remaining 0.43 mW needs a lower energy per engine cycle, for which no
       lever is named, or the target moves to a part that has one.
     - narrow power by unit on a final netlist
   * - P-9
     - Two rows have targets below parts that run with no lever. The time base (0.358
       mW) must tick whenever ``clk`` is out of reset, so its row target of 0.55 mW
       leaves 0.19 mW for history control, the history wrappers and the rest of
       ``u_front``, which take 0.66 mW now. In the crossings row the crossings, APB, TX
       and reset trees take 0.50 mW untouched by the retune lever, against a row target
       of 0.35 mW. The top-level repair buffers have a target of 0.15 mW and no lever
       either.
     - Open. Each needs a lever with its figure, starting with a register-by-register
       look at the 0.41 mW of crossings, or its target moves to a part that has one.
     - narrow and idle power by unit on a final netlist
   * - P-10
     - The plan had no end. Its levers reach about 0.63 of full load, 4.09 mW short of
       its targets, and the customer's requirements keep a target that three different,
       well-founded attempts have missed listed with its best figure and cause while the
       release goes on. F-3 is the first attempt.
     - Fixed in the plan. Attempts count from F-3, and after the third the ratio stays
       listed with its best final-netlist figure.
     - ``narrow_power_ratio`` in signoff/pending
