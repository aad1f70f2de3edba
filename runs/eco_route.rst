=========
ECO route
=========

In run ``signoff_sixth`` the ECO route of 63 hold buffers did not converge (1,293
violations after the first iteration, 1,278 at 70% of the second, 22 minutes an
iteration), and in run ``signoff_third`` the route of 4 buffers stopped with DRT-1231
after two iterations (1,209 and 1,189). Release 1.0 therefore ships with
``ECO_ROUTE`` at 0, and its ECO mends hold by Vt alone. This record finds the cause
on the routed database of run ``signoff_seventh`` and shows the fix that release 1.1
takes.

Inputs
======

Every trial below starts from ``build/pnr/10_route.odb`` of run ``signoff_seventh``
(layout commit aa81035), copied into a folder of its own. The runs shared the
machine's 15 cores with the placement trials of the record *Timing-driven global
placement against its cost*, the release run of release 1.1 and a CI trial, so
their times are longer than on an idle machine.

The ECO with hold buffers
=========================

``flow/eco.tcl`` of 1d38bf8 ran with ``ECO_ROUTE=1`` at 8 threads (15.3 minutes).
Its first part repeats release 1.0's ECO to the last digit: 9 clock cells to SLVT on
the capture clocks, FF hold from -4.02 to +2.39 ps, SS setup +2.60 ps. With
``ECO_ROUTE=1`` it then gives the 7 endpoints that stay under its 3 ps margin a
hold buffer each (``BUFx2_ASAP7_75t_R``; FF hold +3.03 ps with the new nets
estimated from placement).

====================================================  ==========================
Item                                                  Routed database to ECO
====================================================  ==========================
Cells added                                           7 hold buffers (5 in the
                                                      feeder, 2 in the MAC's bank
                                                      control and at the top)
Cells moved by legalization                           0 (every placed cell is
                                                      locked around it); the 7
                                                      buffers moved at most 1.0 um
Cells that changed flavor only                        537 (same footprint)
Nets that lost their wiring                           7 (the buffers' input nets)
New nets                                              7 (the buffers' output nets)
Nets with unchanged wiring                            137,200 of 137,244
====================================================  ==========================

The wiring was compared net by net on the DEF of each database
(``scripts/eco_route_compare.py``, which fails on an unparsed line of a NETS
section, as a damaged copy showed). So the ECO leaves 14 nets to route and dirties no
other net.

The router's own run
====================

``flow/eco_route.tcl`` of 1d38bf8 runs ``detailed_route -droute_end_iter 64`` on
that database. A copy of it, with two iterations, wrote the DEF before and after
and the router's violation report:

====================================================  ==========================
Item                                                  Plain ``detailed_route``
====================================================  ==========================
Pin access                                            10 min
Violations after iteration 0 and 1                    1,265 and 1,258
Time, memory                                          93 min, 39.2 GB peak
ECO nets routed                                       14 of 14
Other nets whose wiring changed                       454
Other nets with unchanged wiring                      136,746
====================================================  ==========================

The 454 nets whose wiring changed are exactly the 454 nets with a non-default rule,
the clock tree's (``CTS_NDR_*``: the layers' default widths at double spacing,
tapered to the default rule at the pins), and no other net. Their DEF held 5,689
``TAPER`` marks before the route and 1,759 after; 37 of them differ in those marks
alone, the other 417 were routed again. Every one of the 1,258 violations is a Metal
Spacing marker on M1 or M2 that touches one of these nets: 1,075 against a supply
rail, 183 against another net or a cell's pin. They sit over the whole die, not at
the buffers: 4 within 2 um of a buffer, 22 within 5 um, 195 within 20 um and 646
within 50 um.

.. image:: eco_route_plain.png

*Violations of the plain route after two iterations (blue: a net with a non-default
rule against a supply net; red: such a net against another net or pin), the 7 hold
buffers as white rings of 3 um radius and the macros in dark red. Made by
``scripts/eco_route_picture.py`` from the router's report.*

So the cause lies in the router, not in the ECO: read back from disk, every net
with a non-default rule is routed again, its pins lose their tapers, and their
connections then break the rule's double spacing to the supply rails and to their
neighbours, die-wide. The later iterations chase those markers over the whole die
at 22 to 35 minutes an iteration and do not bring them down.

A second effect was found on the way and is not the cause. The router's checker,
run bare on a window of 50 x 50 um of the routed database (``drt::check_drc
-box``), marks 119 shapes there (Lef58EolKeepOut, Metal Spacing and end-of-line
rules, each on a single net), and the same 119 on the run's final database, which
signoff's routing check passes; none of the 38 nets with such a marker in that
window was changed by the plain route. signoff's routing check leaves out the false
markers of a bare check, so these are not counted against the block.

Attempts at a route of the ECO's nets alone
===========================================

Each attempt ran on the same ECO database at 8 threads. The router prints its
running count of violations at each tenth of a pass over the die; the count at 30%
is the first one above zero in every attempt. Pin access took 10 to 13 minutes in
each.

========================================================  ====================  =================================
Attempt                                                   Count at 30%          Outcome
========================================================  ====================  =================================
Plain ``detailed_route`` (above)                          442                   1,265 and 1,258 after two
                                                                                iterations, 93 min
Router stepped in its incremental mode (mode 3 of          442                   stopped in its first step
``drt::step_dr``), which routes only nets without wiring
As above, with the non-default rule taken off every net   442                   stopped in its first step
outside the ECO, after a check in the same session
As above, with each rule's spacing set to the layer's     442                   1,261 after the first step and
default instead, after a check in the same session,                             1,258 after the second (M1 469,
and the wiring of each net with a rule kept and put                             M2 789); DRT-1231 in the third
back                                                                            step; 91 min, 38.9 GB
========================================================  ====================  =================================

The last two attempts did not test what they were meant to. The stage checked the
windows around the ECO with the router's checker (``drt::check_drc``) in the same
session before it changed the rules, and the router reads the database once per
session: it routed with the rules as they were at that check. That is why all four
attempts met the same 442 markers at 30% and why the last one ended at the same
1,258 markers, split by layer exactly as in the plain route. The last attempt
ended its third step with DRT-1231 on two pins of nets it had not been asked to
touch (``u_front/u_dec1/g_component[1].line[25][4]_reg/D`` and
``u_engine/u_mac/g_lane[1].u_lane/g_half[0].g_component[0].u_multiplier/sum_reg[18]_reg/SI``),
as the ECO route of run ``signoff_third`` did, and the stage stopped with an error
and wrote no database, as it must. Its third step ran only because the rule that
ended the steps then asked for any fall in the count (1,258 after 1,261); it now
asks for a tenth.

A bare check of the ECO's database (flavor swaps and buffers in place) in the
50 x 50 um window above gives the same 119 markers as the routed database, none of
them on a net with a rule against a supply net, where the plain route's report
holds 83 in that window. So the plain route's markers arise in the router's pass,
on the nets with a rule, and not in the database as read.

The small design of the platform shows the same in kind and is quick to try (the
flow's ``gcd``, routed, with the wiring of three nets removed; two of its nets,
the clock's, have a non-default rule):

======================================================  ==================================
Route of the three nets                                 Result
======================================================  ==================================
Router's own run                                        11, 4 and 4 violations, then 0 in
                                                        its guide pass; both clock nets
                                                        written again (21 taper marks,
                                                        9 after), shapes unchanged
Stepped, mode 0 (DRC) or 2                              the three nets left unrouted
Stepped, mode 1 (ALL)                                   241 of the other 428 nets routed
                                                        again, 69 violations
Stepped, mode 3 or 4                                    the three nets routed, the two
                                                        clock nets written again; 7, 4
                                                        and 4 violations after three steps
Mode 3, rule taken off the clock nets before any        2 and then 0 violations
router command
Mode 3, rule off, wiring of the clock nets kept in a    2 and then 0; every other net's
child block and put back, checks in their own sessions  wiring equal, taper marks included
(the stage as it stands)
======================================================  ==================================

The stage as it stands
======================

``flow/eco_route.tcl`` now takes the non-default rule off every net outside the ECO
before any router command in its session, keeps those nets' wiring on nets of the
same names in a child block, steps the router in its incremental mode until it
counts no violation or not a tenth fewer than after the step before (at most three
steps), puts the wiring and the rules back, and judges the result on three things:
no marker that touches an ECO net or cell in windows around them (each ECO net's
pins and guides 2 um wider, each added cell 5 um wider), no marker in those windows
that was not there before the route, both checked in sessions of their own
(``flow/eco_route_check.tcl``), and no net outside the ECO whose wiring changed, taper
marks included, in a comparison of the whole wiring before and after
(``scripts/eco_route_compare.py``). Anything else stops the stage with an error;
``flow/eco_route.sh`` then strips the wiring of every net of a marker that touched
the ECO (and of any pin named by DRT-1231) and tries again, up to three attempts.
On ``gcd`` the stage routed the three nets in 0.6 minutes with no other net's
wiring changed, and with no route step at all it failed, as it must, with the three
nets left without wiring.

The stage on this block
=======================

Run ``signoff_eighth`` (record *Eighth whole sign-off run*) ran the stage of
7dfe9b2 with ``ECO_ROUTE=1`` on its own routed database, which equals that of run
``signoff_seventh`` (the same router counts and 662,446 um of wire). The machine ran
nothing else. The ECO repeated the trial above: 9 clock cells to SLVT, then 7 hold
buffers for the 7 endpoints under 3 ps at FF, every placed cell locked around their
legalization (total displacement 2.5 um, at most 1.0 um, buffers only), 14 nets to
route. ``flow/eco_route.sh`` then ran once, with no retry:

=================================  ==========================  =======================
Item                               Plain ``detailed_route``     Stage of 7dfe9b2 (run
                                   (trial above)                ``signoff_eighth``)
=================================  ==========================  =======================
Cells added                        7 hold buffers               7 hold buffers
Placed cells moved                 0                            0
Nets routed                        14 of the ECO and all        14 of the ECO; 454 nets
                                   454 with a non-default       with a rule had it
                                   rule                         taken off and their
                                                                wiring kept
Other nets whose wiring changed    454                          0 (137,200 equal, taper
                                                                marks included; 37
                                                                without wiring in both)
Router steps, violations after     2 iterations: 1,265,         2 steps: 3 (shorts, 2
each                               1,258                        on M3, 1 on M4), 0
Markers in the windows touching    not checked                  0 before, 0 after
the ECO
Other markers in the windows       not checked                  32 before, the same 32
                                                                after (the bare
                                                                check's single-net
                                                                markers), 0 new
Time                               93 min                       67 min (window checks
                                                                1 to 2 min each, pin
                                                                access 18 min, two
                                                                steps of 23 min)
Memory, peak                       39.2 GB                      38.4 GB
Result                             not converged, no            converged, database
                                   database written             written
=================================  ==========================  =======================

The router's peak is that of its data for the whole die, which the incremental
mode builds as the full route does; it routes only the open nets.

Timing at each stage of the ECO, from its own reports (``reports/eco_summary.txt``,
the three corners in one session with each corner's SPEF read for it, ps):

==================================  ========  ========  ========  ========  ========  ========
ECO stage (run ``signoff_eighth``)  SS setup  SS hold   TT setup  TT hold   FF setup  FF hold
==================================  ========  ========  ========  ========  ========  ========
routed, extracted, before the ECO   -38.52    +10.51    +105.94   +8.23     +186.09   -4.02
after the Vt steps (release 1.0's   +2.60     +10.51    +134.38   +8.36     +195.23   +2.39
ECO ends here)
hold buffers, new nets estimated    +2.60     +10.51    +134.38   +8.36     +195.23   +3.03
from placement
ECO route, extracted again          +2.60     +10.51    +134.43   +8.36     +195.19   +3.03
==================================  ========  ========  ========  ========  ========  ========

So the route took FF hold to the ECO's 3 ps margin on every endpoint, in the ECO's
own timing, and left setup where the Vt steps put it. The figures by mode and
signoff's own timing of the final database follow in the record *Eighth whole
sign-off run*. With this result ``ECO_ROUTE`` became 1 by default.

What the stage does not show:

* The windows cover each ECO net's pins and guides 2 um wider and each added cell 5
  um wider; the rest of the die is covered by the wiring comparison alone, which
  shows every other net unchanged, and by signoff's routing and DRC checks of the
  final database.
* The retries of ``flow/eco_route.sh`` (stripping nets after DRT-1231 or after a
  marker on the ECO) did not run on this block, since the first attempt converged;
  they have run only on the small design.
* The steps' 3 violations after the first step were not located; the router's
  report is written only at the end of the stepped route, where it was empty.
