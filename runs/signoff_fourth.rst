Fourth whole sign-off run
=========================

This run took main at c3f5022 from a clean clone through ``make -j3 signoff
RECORD=1 THREADS=8``. It is the first run with change F-6, where the decimators'
pre-adders select their taps by a registered one-hot copy of the step, and with
three flow changes: data nets split at 64 loads and a setup margin of 20 ps at
placement, and at global route a delay buffer on every scan link across clock
leaves that is under 18 ps. It is run ``signoff_fourth``.

Inputs and restarts
-------------------

Synthesis, placement and the tree ran at c3f5022. That commit also raised the hold
margin of global route from 12 to 18 ps, and the repair then found 10,827 endpoints
under the margin, against 1,484 at 12 ps in run signoff_third::

    [INFO RSZ-0046] Found 10827 endpoints with hold violations.

It was stopped in its first iteration. Both hold misses of signoff_third were scan
links whose two flops hang on different clock leaves, where no common clock path
takes the estimate's error out, and buffering every short path for them would have
cost far more power than the two misses. Commit d2a1b2e keeps the margin at 12 ps
and gives every such link under 18 ps a delay buffer at its scan input. The clone
was moved to d2a1b2e and ``make`` resumed at global route. No file that synthesis,
placement or the tree reads differs between the two commits. The ECO ran with
``ECO_ROUTE`` at its default of 0 and needed no hold buffer.

Stages
------

==================  ==========  ==========  ==========  ==========================
Stage               Setup WNS   Setup TNS   Hold WNS    Note
                    SS (ps)     SS (ps)     FF (ps)
==================  ==========  ==========  ==========  ==========================
synthesis                                               124,685 cells (131,507 in
                                                        signoff_third), gated flops
                                                        0.941
placement           +18.1       0           (ideal)     start utilization 0.5269
tree, repaired      +5.8        0           +4.6        2,747 hold buffers, port
                                                        registers within +18.2 ps
                                                        (SS) and -10.1 ps (FF)
global route        -35.1       -1,848      -2.1        overflow 0
global route,       -9.1        -9          +11.3       1,085 hold buffers, 539
repaired                                                link buffers
detailed route,     -4.6        -22         -5.8        0 violations after 7
extracted                                               iterations; SS hold +12.3,
                                                        TT +8.0, no slew miss
ECO, Vt steps       +3.5        0           +3.3        SLVT share 0.132, no hold
                                                        buffer
==================  ==========  ==========  ==========  ==========================

Detailed route took 96 minutes at 8 threads with a peak of 38.0 GB, and the
violations went 36,934, 5,407, 3,854, 80, 6, 6, 0. Wire length is 628,589 um with
1.29 million vias. The ECO's result in both modes, each in a session of its own:

==========  ==========  ==========  ==========  ==========  ==========  ==========
Mode        SS setup    SS hold     TT setup    TT hold     FF setup    FF hold
==========  ==========  ==========  ==========  ==========  ==========  ==========
func        +3.53       +13.86      +144.36     +8.00       +203.58     +3.34
shift       +569.97     +12.28      +651.72     +8.00       +695.35     +3.34
==========  ==========  ==========  ==========  ==========  ==========  ==========

What the changes did
--------------------

* The pre-adders are off the worst paths. In signoff_third every extracted setup
  miss ended on a ``pair_sum`` register (worst -49.3 ps). Here the decimators'
  worst pre-adder path is +3.9 ps at global route. The one-hot selection also
  takes fewer cells than the indexed one: ``u_dec0`` went from 24,084 to 20,527
  cells after synthesis and ``u_dec1`` from 23,981 to 20,441.
* The tree now costs 12 ps instead of 18, and global route 15 ps after repair
  instead of 27.
* The worst extracted path before the ECO ends on the alignment buffer's slot
  flags (``slot_full[59]``, -4.6 ps). At global route the worst one started at
  ``oldest[3]_reg`` on another clock branch than its capture register
  (``beat_head_at_oldest_reg``), 73 ps later, with 703 ps of logic. The ECO's
  setup swaps (50 cells) took setup to +3.5 ps, TNS 0.
* The mixer net that read 449 ps of slew in signoff_third is split, and no pin
  misses the slew limit extracted.
* One hold endpoint fell below zero extracted, the write enable of state bank B
  (``wen_in``, -5.8 ps at FF). The Vt recovery's slower cells took it to +0.6 ps
  and one hold swap to +3.3 ps. No scan link misses.
* The tree, global route and link buffers add 4,371 hold buffers, against 3,748 in
  signoff_third.

Start utilization
-----------------

Change F-6 took 610 um2 of cells out of the decimators, so the start utilization on
the frozen outline is 0.5269, outside the project's band of 0.54 within 0.005. The
outline stays as frozen, no cells are added, and the item is listed in
signoff/pending.

Signoff
-------

``make signoff`` ran ``signoff run`` with the pending list of 0a8b1ba, which takes
out the setup, hold and slew rows on the flow's figures above::

    FAIL  rtl          4 of 6 items passed, 2133 s
            fail registers: 708 of 14768 registers' next states differ from the RTL: u_front.u_dec0.g_component[1].line[1][0], ...
    SIGNOFF FAIL cahow_dfe (not signed off): 27 passed; failed: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, record

(lock is not applicable in the clone, which sits outside the project's tree.) Every
other check passes, among them slack (36 of 36 items), electrical (13 of 13),
clocks (16 of 16), drc, lvs, ir, power, equiv, gatesim, mutants and faults:

==========================  ==========================================  ==========
Item                        signoff_fourth                              Limit
==========================  ==========================================  ==========
setup, func, SS             +3.53 ps, ``u_front/u_time/base[5]`` into   0
                            the divider's ``sum_reg[10]``
hold, func, FF              +3.34 ps, bank control into state bank B's  0
                            ``wen_in``
hold, shift, SS             +12.37 ps, ``scan_in[27]`` into a history   0
                            register's SI
port registers, clk, SS     25.3 ps from the mean                       40.7 ps
clock slew, TT              41.5 ps                                     60 ps
data slew, SS               312.2 ps worst, 0 pins over                 320 ps
IR drop                     0.82% VDD, 0.87% VSS at 52.13 mW            2%
cell area                   17,892.9 um2
==========================  ==========================================  ==========

The project's own checks after it: scan shift (32 chains, 15,413 flops), four-state,
gated flops (0.941), SLVT share (0.132), views, idle power and the power annotation
pass. The start utilization and the narrow power ratio are open, and the signoff
verdict fails on the rtl check.

The rtl check fails on the decimators' delay line. Since F-6 reads ``line`` only at
constant indices, synthesis collects the array into one memory word and widens it,
so the netlist names its flops ``g_component[0].line[0][k]`` and 906 registers of
the RTL have no partner. The first 32 registers that differ are ``line[1]`` of
component 1 in both decimators. equiv (final netlist against synthesis) and gatesim
(every bench run on both netlists) pass. The coefficient array had the same fault in
run signoff_first (record *The rtl check's register differences*). Synthesis now
maps the delay line to registers ahead of memory_share as well, so that its flops
keep the RTL's names (``g_component[0].line[1][5]_reg``). On a synthesis of main
with that change (124,932 cells), ``signoff run --only rtl`` on the synthesized
netlist passes all 7 items in 698 s, with 290 of 47,305 compare points resting on
the random runs. No layout has that netlist yet.

Power
-----

The workload power run on the final netlist at TT, with every pin annotated from the
extracted SPEF, gives:

=============================  ==========  ==========  ==========
Standard cells (mW)            full load   idle        narrow
=============================  ==========  ==========  ==========
total                          34.003      4.618       23.999
decimator 0, decimator 1       12.44,      0.09,       12.38,
                               12.59       0.10        0.10
clock tree                     6.975       2.147       5.901
hold buffers                   0.190       0.089       0.146
ratio to full load                         0.136       0.706
=============================  ==========  ==========  ==========

Full load fell from 38.23 mW in signoff_second, and each decimator now takes 12.4
to 12.6 mW in full load against 14.5 mW in the power breakdown of signoff_first.
The narrow ratio went from 0.729 to 0.706. The 4,371 hold buffers
take 0.6% of full load.

Not run or not checked
----------------------

* The ECO route was not needed and did not run, so the router's DRT-1231 stop of
  signoff_third is still not handled by the flow.
