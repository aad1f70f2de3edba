Eighth whole sign-off run (not finished)
========================================

Run ``signoff_eighth`` is release 1.1's run. It began as a clean clone of 1a115f8
with an empty build folder, ``make -j3 signoff RECORD=1`` (synthesis and placement
at the default 4 threads, every later stage at the pinned 8). From aa81035, the
layout commit of release 1.0, its flow inputs up to detailed route differ only in
``flow/density.tcl`` (the placement report's density map in one pass), so every
stage up to the ECO should repeat run ``signoff_seventh``.

Before its detailed route ran, the clone was moved to 7dfe9b2 (``git pull``), whose
changes touch only the ECO's scripts and documents, and the same command ran on with
``ECO_ROUTE=1``: ``make -j3 signoff RECORD=1 ECO_ROUTE=1``. The stamps hash the
content of each stage's inputs, so the stages from synthesis to global route did not
run again, and detailed route ran from the start. The commit that makes
``ECO_ROUTE`` 1 by default changes no stage input, so its stamps equal this run's.

Stages
------

The stages to global route shared the machine with the placement and ECO route
trials and a CI trial; detailed route and the ECO ran alone.

=======================  ===================  ============================================
Stage                    Time                 Result against run ``signoff_seventh``
=======================  ===================  ============================================
Synthesis                10.3 min             129,227 cells (the same report)
Floorplan to scan        2 min
Placement                79 min               +14.91 ps, TNS 0; timing and utilization
                                              reports equal byte for byte
Tree                     32 min (two          summary report equal byte for byte
                         sessions)
Global route             37 min               summary report equal byte for byte
Detailed route           3 h 35 min (05:51    0 violations after 5 iterations (38,699,
                         to 09:26; the        5,652, 3,942, 116, 0) of 57, 71, 45, 24
                         router's own         and 2 min, 662,446 um of wire, peak
                         count 3 h 21 min)    38.7 GB: the same counts and wire length
ECO, first part          20 min (09:27 to     9 clock cells to SLVT (FF hold -4.02 to
                         09:47)               +2.39 ps, SS setup -38.52 to +2.60 ps), as
                                              in run ``signoff_seventh``; then 7 hold
                                              buffers, FF hold +3.03 ps with their nets
                                              estimated
ECO route                67 min (09:48 to     14 nets routed, 3 then 0 violations, no
                         10:55)               other net's wiring changed, peak 38.4 GB
                                              (record *ECO route*)
ECO, last part           9 min                extracted again: SS setup +2.60, SS hold
                                              +10.51, TT hold +8.36, FF hold +3.03 ps;
                                              no Vt step needed
=======================  ===================  ============================================

The ECO's report of both modes on its final database (``reports/eco_modes.txt``, one
session a mode, the three corners loaded with each corner's SPEF; ``scan_en`` free
in shift mode), in ps, against the figures of signoff for run ``signoff_seventh``:

==========  ==========  ==========  ==========  ==========  ==========  ==========
Mode        SS setup    SS hold     TT setup    TT hold     FF setup    FF hold
==========  ==========  ==========  ==========  ==========  ==========  ==========
func        +2.60       +10.51      +134.43     +8.36       +195.19     +3.03
shift       +596.83     +10.51      +663.39     +8.36       +698.91     +3.03
func, 1.0   +2.60       +10.51      +134.50     +8.36       +196.53     +2.39
shift, 1.0  +596.83     +10.51      +663.39     +8.36       +698.91     +2.39
==========  ==========  ==========  ==========  ==========  ==========  ==========

No endpoint is below 0 in either mode, and no register clock pin is without a
clock. signoff never timed this database (see below).

The detailed route took longer than in run ``signoff_seventh`` (39, 55, 41, 21 and 2
minutes an iteration there) although the machine ran nothing else; this machine is
slower. A whole run from a clean clone takes about ten hours on it, longer than a
working session, so the run is carried on by the same command in the same folder.

When the work landed, the finish and views stages had run and the sign-off stage
(``scripts/signoff.sh``) had just begun. The build folder, kept outside the checkout,
did not survive to the next session, so the run ended there: signoff gave no verdict
on it, and no release was made from it. Its figures are the ECO's own, after
extraction. The layout that followed carries the RTL and constraint repair of
e1696f6 as well (record *Ninth whole sign-off run*).
