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
