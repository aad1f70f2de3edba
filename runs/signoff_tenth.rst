Tenth whole sign-off run (in progress)
======================================

Run ``signoff_tenth`` lays out main at 44f09a1: the count
epoch that keeps symbol marks across a ``SAMPLE_COUNT`` write (record *Symbol marks
across SAMPLE_COUNT writes*), ``scan_en`` timed in the ``shift`` mode with its
3.0 ns budget, the flow's ``scan_en`` constraints reduced to the minimum delay that
hold repair needs (record *Ninth whole sign-off run*, section *Clock tree*), and the
ECO stage with ``ECO_ROUTE`` 1. It is to be the release run of release 1.1.

Inputs
------

A clean clone of 44f09a1 with an empty build folder began ``make -j3 signoff
RECORD=1 THREADS=8`` at 04:40 (synthesis and placement at 8 threads, detailed route
at its pinned 12, every other stage at the pinned 8).

Stages
------

==================  ==========  ==========  ==========  ==========================
Stage               Setup WNS   Setup TNS   Hold WNS    Note
                    SS (ps)     SS (ps)     FF (ps)
==================  ==========  ==========  ==========  ==========================
synthesis                                               127,920 cells, 15,457 flops,
                                                        the netlist of run
                                                        ``signoff_ninth``; 04:40 to
                                                        04:47
placement           +12.4       0           (ideal)     start utilization 0.5371;
                                                        04:48 to 05:28
tree, repaired      -9.4        -194        +3.4        05:29 to 05:42 (-22.0, -35
                                                        and +4.2 in release 1.0)
global route        -44.4       -7,519      -3.6        overflow 0
global route,       -19.8       -41         +11.1       332 hold buffers (1,244 in
repaired                                                release 1.0), 05:43 to
                                                        06:05
==================  ==========  ==========  ==========  ==========================

The synthesized netlist equals run ``signoff_ninth``'s but for the source paths in
its attributes, since synthesis reads the ``func`` constraints without the flow's
branch. Placement differs slightly (+12.4 ps against +13.5 ps there), because the
flow's constraints no longer give ``scan_en`` a maximum delay. The placed database
holds the floorplan and scan targets (``check_floorplan: 56 passed, 0 failed, 0
open``, 32 chains of 424 to 485 flops, 15,457 scan flops).
