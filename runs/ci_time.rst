=======================
CI time against its aim
=======================

The test command is ``make ci`` (README, section Test). Its aim is 20 minutes on a
clean clone with an empty HOME. This record holds the time of each CI step on the
clean clones that were timed, and what decides it.

Clean clones of release 1.0's flow
==================================

Clean clone of e12294b
----------------------

With an empty HOME on an idle machine: 43 minutes, most of it in synthesis and
placement (41 minutes, 28 of them in global placement), with the function checks
beside them (14 minutes).

Clean clone of a3aadf9
----------------------

With an empty HOME, on the machine of run ``signoff_seventh``: 95 minutes, 10 passed,
0 failed, 0 open.

=====================================================  ============
Step                                                   Time
=====================================================  ============
Generated files                                        4 s
Model self-test                                        2 s
Documents                                              4 s
Synthesis to placement                                 5,417 s
  synthesis                                            7.5 min
  floorplan to scan                                    1.5 min
  placement                                            71 min
Floorplan check                                        10 s
``signoff run --early``                                246 s
Gated-flop share                                       14 s
Placed SLVT share                                      54 s
Start utilization                                      48 s
Function checks (beside the flow)                      1,249 s
=====================================================  ============

The placement stage used 86 minutes of CPU in its 71 minutes at 8 threads, so more
threads do not shorten it.

Where placement spends its time
-------------------------------

A second run of the placement stage on the same inputs, with each log line timed,
showed where the time goes. Global placement runs ``global_placement -timing_driven
-routability_driven``. It made two timing-driven iterations, at overflow 0.632 and
0.193. In each the resizer first repairs the design (half a minute in the first),
and then rebuffers every driver pin of the block (119,502) on one thread: in the
first iteration that took 50 minutes, after a pause of 7 minutes. The Nesterov
iterations and the four routability iterations took seconds each. That run was
slower than the stage inside CI, so times on this machine vary between runs of the
same stage.

The log of the placement stage of run ``signoff_seventh`` shows what the two
rebuffers bought: the first removed 9,225 buffers and inserted 5,715, the second
removed 5,775 and inserted 6,952, and after each the placer's worst slack stood at
the same -2 ns.

What was changed and what was not
=================================

Three cheaper settings of the timing-driven placement were judged at placement
against release 1.0's (record *Timing-driven global placement against its cost*):
one iteration early, one iteration late, and none. Each placed worse (the best,
one late iteration, +6.92 ps against +14.91), so the setting stays, and with it
about three quarters of the CI time.

The placement stage's report also spent about 10 minutes on its density map, which
measured every cell against every bin. ``flow/density.tcl`` now adds each cell to
the bins it overlaps in one pass and writes the same report in 18 seconds from the
placed database of run ``signoff_seventh``. The placement itself does not change,
and run ``signoff_eighth``, a clean clone of 1a115f8, placed to the same timing
and utilization reports as run ``signoff_seventh`` (+14.91 ps).

Clean clone of 1a115f8
======================

``.ci/run`` on a clean clone of 1a115f8 with an empty environment and HOME passed
in 102 minutes (``ci: 10 passed, 0 failed, 0 open, 6130 s`` after the package
install). The machine was loaded the whole time: run ``signoff_eighth``'s tree,
global route and detailed route, and two ECO route trials of 8 threads each, on
15 cores. The times therefore show the share of each step, not what an idle
machine gives.

=====================================================  ============
Step                                                   Time
=====================================================  ============
Generated files                                        7 s
Model self-test                                        5 s
Documents                                              6 s
Synthesis to placement                                 5,876 s
  synthesis                                            12.8 min
  floorplan to scan                                    2 min
  placement                                            83 min
Floorplan check                                        10 s
``signoff run --early``                                236 s
Gated-flop share                                       14 s
Placed SLVT share                                      67 s
Start utilization                                      62 s
Function checks (beside the flow)                      1,766 s
Total                                                  6,130 s against an aim of 1,200 s
=====================================================  ============

The aim of 20 minutes is not met. The function checks alone, which run beside the
flow, took 29 minutes under this load (21 on the machine of run
``signoff_seventh``), so even without placement CI would not reach its aim on a
loaded machine.

Clean clone of 44f09a1
======================

``make ci THREADS=4`` on a clean clone of 44f09a1 with an empty environment and
HOME passed in 53 minutes (``ci: 10 passed, 0 failed, 0 open, 3151 s``). It ran
beside the synthesis and placement of run ``signoff_tenth`` at 8 threads, whose
placement also spends most of its time on one thread. ``.ci/run`` itself gives
``THREADS=8``, and its package install was not part of this run. signoff's lock
check was not applicable in the clone, which has no locked limits beside it.

=====================================================  ============
Step                                                   Time
=====================================================  ============
Generated files                                        10 s
Model self-test                                        5 s
Documents                                              3 s
Synthesis to placement                                 2,988 s
  synthesis                                            6 min
  floorplan to scan                                    1 min
  placement                                            42 min
Floorplan check                                        5 s
``signoff run --early``                                145 s
Gated-flop share                                       8 s
Placed SLVT share                                      31 s
Start utilization                                      29 s
Function checks (beside the flow)                      1,660 s
Total                                                  3,151 s against an aim of 1,200 s
=====================================================  ============

The function checks took 28 minutes (21 on the clone of a3aadf9). Bench run ``apb``
now holds 528,438 cycles instead of 44,058, and every coverage and mutant run repeats
it. How much of the difference that explains, and how much the load, was not
measured.

Clean clone of 676b9bd
======================

``.ci/run`` itself (its package install, then ``make ci THREADS=8``) on a clean
clone of 676b9bd with an empty HOME, under ``nice -n 10`` beside the sign-off of
run ``signoff_eleventh`` (signoff at 8 jobs and the workload power run at 4
threads): 54 minutes (``ci: 9 passed, 0 failed, 1 open, 3218 s``). The open item is
the start utilization, listed in signoff/pending as ``floorplan/start_utilization``;
the CI of 04479ef had failed on it, since its step reported under a key of its own
that signoff/pending did not list. signoff's lock check was not applicable in the
clone, which has no locked limits beside it.

=====================================================  ============
Step                                                   Time
=====================================================  ============
Generated files                                        11 s
Model self-test                                        5 s
Documents                                              5 s
Synthesis to placement                                 3,031 s
  synthesis                                            6 min
  floorplan to scan                                    1 min
  placement                                            43 min
Floorplan check                                        9 s
``signoff run --early``                                165 s
Gated-flop share                                       13 s
Placed SLVT share                                      45 s
Start utilization (open)                               41 s
Function checks (beside the flow)                      1,249 s
Total                                                  3,218 s against an aim of 1,200 s
=====================================================  ============
