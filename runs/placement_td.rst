===============================================
Timing-driven global placement against its cost
===============================================

Placement is most of the CI time (record *CI time against its aim*). In the placement
stage of run ``signoff_seventh`` global placement made two timing-driven iterations,
at overflow 0.632 and 0.193 (the placer's default reweighting points, 64 and 20), and
in each the resizer rebuffered all 119,502 driver pins on one thread. This record
judges three cheaper settings of ``global_placement`` in ``flow/place.tcl`` at
placement against release 1.0's placement.

Inputs
======

Each variant ran the placement stage (``flow/place.tcl`` with only its
``global_placement`` line changed) on the scan database ``6_scan.odb`` of run
``signoff_seventh``, in a clone of 1d38bf8 of its own at 3 threads, all four side by
side and beside an ECO stage and a detailed route of 8 threads on the same 15 cores.
Their times are therefore longer than on an idle machine and serve only to compare
the variants with each other. Each log line was timed as it was written.

===  ================================================  ==========================
Key  ``global_placement`` options beyond the flow's     What it changes
===  ================================================  ==========================
R    (none): ``-timing_driven -routability_driven``     release 1.0, two timing-
                                                        driven iterations
A    ``-timing_driven_net_reweight_overflow {64}``      the early iteration only
B    ``-timing_driven_net_reweight_overflow {20}``      the late iteration only
C    ``-keep_resize_below_overflow 0``                  both iterations virtual
                                                        (the resizer's changes are
                                                        undone after each)
D    ``-timing_driven`` left out                        no timing-driven iteration
===  ================================================  ==========================

Results
=======

Row R is the placement stage of run ``signoff_seventh`` (4 threads, its own
reports). Repair start and end are the first and last lines of the setup repair
after global placement; placed is the stage's own report after legalization.

===  ==================  ===================  ==================  ==================  ===================
Key  Rebuffer time       Repair start WNS,    Repair end WNS,     Placed WNS, TNS     HPWL after
                         TNS (ps)             violating ends      (ps)                legalization (um)
===  ==================  ===================  ==================  ==================  ===================
R    two passes          -168.5, -79,885      +20.0, 0            +14.91, 0           526,660
A    46 min, one pass    -280.6, -137,105     -11.8, 347          -15.75, -299.75
B    50.5 min, one pass  -183.1, -85,592      +11.8, 32           +6.92, 0
C    two passes, as R    not reached          not reached         not reached
D    none                -451.8, -228,689     -49.7, 835          -52.78, -7,329.82   582,717
===  ==================  ===================  ==================  ==================  ===================

Variant C rebuffered all 119,502 pins in its first, virtual iteration just as R does
(the log shows the same table), so it cannot save time, and it was stopped after
that first pass. D took 20 minutes to its timing report where A and B took 56 and
61, but it starts repair 283 ps behind R and ends 67 ps behind R's placement.

Decision
========

Every cheaper setting places worse than release 1.0: B, the best of them, is 8 ps
behind R at placement (+6.92 against +14.91 ps), and R's 20 ps margin at placement
is what the tree and routing use up (record *Third whole sign-off run*: +1.6 ps at
placement became -16.9 ps after the tree). None of them is therefore taken to global
route, and ``flow/place.tcl`` keeps release 1.0's setting. Release 1.1 keeps release
1.0's placement, and the CI time of the placement stage stays with its two
rebuffers.

What the stage did lose is the density map of its report, which took about 10 of
its minutes (in variant D from 23:09:34 to 23:19:11) by measuring every cell against
every bin. ``flow/density.tcl`` now adds each cell to the bins it overlaps in one
pass, which wrote the same report, byte for byte, from the placed database of run
``signoff_seventh`` in 18 seconds. The placement itself is unchanged by that.
