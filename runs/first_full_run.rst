First full layout run
=====================

This run took the block from RTL to a detailed route with no router violation, a
post-route ECO and a GDS, from a clean clone with an empty build folder. It did not
reach the whole sign-off run: the GDS step of the finish stage stopped, and the
run was stopped before the views and ``make signoff`` could run on the result.

Inputs
------

The clone started at commit da98e04 (RTL with the pointer beat queue, flow of that
date) and ran ``make finish THREADS=8``. The flow and script commits that followed
on main were taken onto the clone's branch while it ran, each before the stage that
reads it, and no RTL or synthesis commit was taken. ``make signoff`` then ran the
ECO and finish stages with the route database kept. The branch is merged into main.

Stages
------

=================  ==========  ==========  ==========  ========================
Stage              Setup WNS   Setup TNS   Hold WNS    Note
                   SS (ps)     SS (ps)     (ps)
=================  ==========  ==========  ==========  ========================
placement          -103.7      -33,604     (ideal)     no setup repair yet
tree, repaired     -76.4       -39,204     +3.5 FF     port registers off by
                                                       up to 77.7 ps
global route       -91.5       -52,369     +4.0 FF     overflow 0
detailed route,    -93.2       -49,407     -9.3 FF     0 violations
extracted
after ECO          -73.8       -27,266     -5.7 FF     SLVT share 0.158
=================  ==========  ==========  ==========  ========================

Synthesis gave 129,850 cells (16,472.8 um2) and a die of 242.568 x 153.090 um.
Every failing setup endpoint is in the alignment buffer: the slot registers and
macro address behind the beat queue's read pointer, which drives 95 mux selects
(771 of 1,003 failing paths at placement start there), and the open test behind
the framer.

Detailed route took 117 minutes at 8 threads and 38.3 GB at its peak. An earlier
attempt at 6 threads beside other jobs was stopped by the kernel at 35 GB, so a
route of this size needs the machine to itself or swap. The violations went::

    38534 -> 6096 -> 4400 -> 93 -> 5 -> 4 -> 4 -> 0

Wire length is 639,655 um with 1.34 million vias, and check_antennas reports
nothing (the technology LEF has no antenna rules).

The ECO stage extracted both corners, then swapped Vt by slack. It took the SLVT
share from 0.326 to 0.156, and the setup swaps brought TNS from -49.7 ns to
-27.3 ns at an unchanged WNS. Its hold step then added 1,910 buffers from global
route parasitics, which saw 1,867 hold misses where extraction showed 225, and the
incremental global route stopped on congestion (GRT-0116). The hold buffers are
now off unless ``ECO_ROUTE`` is 1, and the hold misses at FF (worst -5.7 ps)
stand open.

The finish stage removed 4 dead nets (the scan_out buffers), placed fill and wrote
the database, DEF, netlist and LEF. The GDS step then exited with an error. KLayout
reported each cell master as missing from the LEF while streaming the DEF, and the
two SRAM masters as having no GDS cell, so the streamed GDS (242 MB) is not a
sign-off GDS.

What was not run
----------------

The hand-off views, the whole signoff run and the project's own checks on this
layout (scan shift, four-state simulation, workload power, shares) were not run.
They ran on the global-route database of the earlier trial instead, where the scan
shift check found a tie-driven buffer on every ``scan_out`` net (now removed by
the flow), the four-state simulation found ``out_symbol`` and ``out_entry`` unknown
after reset (the framer's head is now reset in the frozen RTL), and power came to
41.0 mW at full load with 99.98% of pins annotated, idle 0.122 and narrow 0.725 of
full load.

Changes that came from this run
-------------------------------

* The beat queue's index and entry shift through registers with a mux, and its data
  are written through a pointer (commit 1c12cdb). Placement repair then meets
  setup within 5 ps at placement. The CI placement of the frozen RTL (commit
  a12353e) reads WNS -4.7 ps and TNS -106 ps with ideal clocks, 129,754 cells and a
  start utilization of 0.5411 on the frozen outline.
* Setup repair at placement (commit 904b356), which took the placed WNS of the new
  RTL from -78.4 ps to +1.4 ps in 45 s.
* The framer reset (commit 61d96e5) and RTL freeze, with the outline fixed.
* Dead-driver removal after scan stitching and before fill.
* The ECO route off by default.
