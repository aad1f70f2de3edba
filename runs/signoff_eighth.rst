Eighth whole sign-off run (in progress)
=======================================

Run ``signoff_eighth`` is the start of release 1.1's run: a clean clone of 1a115f8
with an empty build folder, ``make -j3 signoff RECORD=1`` (synthesis and placement
at the default 4 threads, every later stage at the pinned 8). From aa81035, the
layout commit of release 1.0, its flow inputs differ only in ``flow/density.tcl``
(the placement report's density map in one pass), so every stage up to the ECO
should repeat run ``signoff_seventh``. Its ECO stage runs the flow of 1a115f8,
whose ECO is that of release 1.0 (``ECO_ROUTE`` 0): the ECO route of hold buffers
has not converged (record *ECO route*), so this run cannot yet become release 1.1,
and its routed database is kept as the start of the ECO once the route converges.

The machine was shared the whole time with the placement and ECO route trials and a
CI trial, so the stage times below are longer than on an idle machine.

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
Detailed route           started 02:35        paused from 02:39 to 03:45 while an ECO
                                              route trial used the memory, then
                                              continued
=======================  ===================  ============================================

When the work landed, the run was in its detailed route. The build folder is kept
outside the checkout, and the same command in the same folder goes on from its
content-hash stamps.
