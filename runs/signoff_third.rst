Third whole sign-off run
========================

This run took main at 3fa40df from a clean clone through ``make -j3 signoff
RECORD=1 THREADS=8``: changes F-2 and F-3, the synthesis fixes for the rtl check and
for the late clock gate enables, the scan re-stitch by clock leaf after the tree and
the post-route ECO with hold buffers on extracted parasitics. It is run
``signoff_third``.

Inputs and restarts
-------------------

Synthesis and placement ran at 3fa40df. The tree stage then stopped in its timing
repair::

    Signal 11 received
     2# sta::dbNetwork::net(sta::Term const*) const
     3# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const
     4# rsz::RepairDesign::repairDriver(...)

The session had re-stitched the chains and swept 14 dead nets, among them the port
buffers of the unused ``paddr[0]`` and ``paddr[1]``, and the same repair ran clean on
the saved database read afresh. Commit 0be7445 runs the repair in a session of its
own. Before global route the clone also took d972f3c (global route margins for
slew, capacitance and hold, the ECO's fallback for the last hold misses and faster
flavors for slew misses). The clone was moved to 0be7445, the repair session was run
on the saved tree and its stamp was set from the new scripts, and ``make`` resumed.
No file that synthesis or placement reads differs between 3fa40df and 0be7445.

The ECO's hold step added 4 buffers. Its detailed route was stopped once at the
start of its first iteration and started again by hand on the saved database of the
hold step (``10_eco_hold.odb``), with the same scripts and settings. That route
stopped at the start of its third iteration::

    [INFO DRT-0199]   Number of violations = 1209.
    [INFO DRT-0199]   Number of violations = 1189.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_front/u_dec1/g_component\[1\].line\[21\]\[9\]_reg/SE does not have access point

Four pins on nets that the ECO had not touched (scan enables and data inputs of
decimator flops) lost their access points. The route took 51 minutes and 39.1 GB at
8 threads until then. The next step is to destroy the wires of those pins' nets as
well and route again, and until that is in the flow ``ECO_ROUTE`` is 0 by default.

The ECO route then stopped with the router's own error, so this run has no final
database, GDS, views or ``signoff run``. Everything below comes from the flow's own
reports, which track signoff's timing within a few ps (record *Hold repair in the
post-route ECO*), and none of it is a sign-off figure.

Stages
------

==================  ==========  ==========  ==========  ==========================
Stage               Setup WNS   Setup TNS   Hold WNS    Note
                    SS (ps)     SS (ps)     FF (ps)
==================  ==========  ==========  ==========  ==========================
synthesis                                               131,507 cells, gated flops
                                                        0.941
placement           +1.6        0           (ideal)     core utilization 0.542
tree, repaired      -16.9       -38         +4.9        2,323 hold buffers, port
                                                        registers within +27.3 ps
                                                        (SS) and +18.6 ps (FF)
global route,       -44.1       -687        +10.9       overflow 0, 1,425 more
repaired                                                hold buffers
detailed route,     -49.3       -688        -4.0        0 violations after 5
extracted                                               iterations; SS hold +6.8,
                                                        TT +1.7
ECO, Vt steps       -44.3       -509        -4.0        SLVT share 0.144
ECO, hold buffers   -44.3       -509        +3.1        4 buffers, new nets
                                                        estimated from placement
==================  ==========  ==========  ==========  ==========================

Detailed route took 102 minutes at 8 threads with a peak of 38.2 GB, and the
violations went 39,113, 5,701, 4,196, 175, 0. Wire length is 657,429 um with 1.35
million vias.

The fixes on main since signoff_second did what they were meant to do:

* The alignment buffer is gone from the worst paths. After the tree no clock gate
  enable fails, and setup there is -16.9 ps instead of -41.3 ps.
* The scan re-stitch keeps 14,070 of 15,369 links within one clock leaf, and the
  tree and global route add 3,748 hold buffers instead of 6,954.
* The global route margins left hold at +10.9 ps at FF, and the worst extracted
  hold is -4.0 ps, 14.9 ps lower. Only 2 endpoints fail extracted (-3.97 ps on a
  multiplier's scan input, -1.50 ps on an ADC input register's), against 107 in
  signoff_second.
* The ECO's hold step mended both with 4 buffers, and the fallback was not needed.

Setup
-----

Every failing path now ends on a pre-adder register of a decimator
(``u_front/u_dec1/g_component[*].pair_sum``), and the cause is skew. At global
route the worst one starts at ``step[0]_reg``, whose clock arrives at 572.7 ps,
and ends at ``pair_sum[0][14]_reg``, clocked at 473.3 ps on the decimator's gated
branch. The 99 ps between them is more than the path misses by. The step register
also drives 109 loads through a BUFx24, and the first gate behind that net sees 160
ps of wire and cell delay::

    572.7  u_front/u_dec1/step[0]_reg/CLK
    674.5  u_front/u_dec1/step[0]_reg/QN
    753.8  u_front/u_dec1/place7063/Y (BUFx24_ASAP7_75t_SL)   109 loads
    913.8  u_front/u_dec1/_14832_/Y (OA211x2_ASAP7_75t_SL)
   1317.9  u_front/u_dec1/g_component[0].pair_sum[0][14]_reg/D  slack -44.1

The tree stage balances registers to within 25 ps of the mean on estimated wires,
and after it the latest register of ``clk`` arrived 50.5 ps after the mean at SS.
With global route parasitics ``step[0]_reg`` arrives 76 ps after the tree's mean.
Which of the two estimates moved its arrival was not traced. Extraction made setup worse
here (-49.3 ps), where in signoff_second it gave 30 ps back, and the ECO's Vt steps
took it to -44.3 ps and TNS -509 ps.

Slew
----

Extraction put 66 pins over the 320 ps limit, all on one net of the mixer
(``net7324``, a placement BUFx10 in LVT driving 104 loads, up to 449.4 ps). Global
route had shown no slew miss with a margin of 10%. A swap of flavor cannot mend it,
and the ECO has no sizing or buffering step.

Not checked in this run
-----------------------

* The ECO route of the 4 hold buffers to its end (DRT-1231 above).
* Extraction after the ECO, the mode reports, the finish stage, the GDS, the views,
  ``signoff run`` and the project's own checks on a final database.
* The power of the three workloads on a final netlist with change F-3.

Next
----

* The tree stage must bring the decimators' step registers within their window, or
  the step select must reach the pre-adders through a register of its own, before
  placement can carry setup through routing.
* The ECO needs a design repair on extracted parasitics for nets like ``net7324``,
  ahead of its hold buffers, so that one ECO route serves both, and that route
  must survive DRT-1231.
