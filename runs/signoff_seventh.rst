Seventh whole sign-off run
==========================

This is the whole run of aa81035 from a clean clone: the RTL with changes F-1, F-2,
F-3, F-5 and F-6, and the flow whose ECO mends hold at FF by moving cells on the
capture clock to SLVT. It is run ``signoff_seventh``. It was stopped while
signoff ran, so this record holds the stages it finished; the run goes on from its
stamps, which rerun only the stage that was cut off.

Inputs
------

A clean clone of aa81035 with an empty build folder ran ``make -j3 signoff RECORD=1
THREADS=4`` (synthesis and placement at 4 threads, every later stage at the pinned
8), starting at 03:40. Up to detailed route its inputs are those of run
``signoff_sixth`` (commits 46047ad and aa81035 change only the ECO), and every stage
figure it has written so far repeats that run's to the last digit, on another
machine of the same kind.

Stages
------

==================  ==========  ==========  ==========  ==========================
Stage               Setup WNS   Setup TNS   Hold WNS    Note
                    SS (ps)     SS (ps)     FF (ps)
==================  ==========  ==========  ==========  ==========================
synthesis                                               129,227 cells, 03:40 to
                                                        03:47
placement           +14.9       0           (ideal)     start utilization 0.5391,
                                                        03:49 to 04:49
tree, repaired      -22.0       -35         +4.2        05:01 to 05:19
global route        -48.2       -10,893     -1.0        overflow 0
global route,       -22.7       -1,129      +10.9       1,244 hold buffers,
repaired                                                05:19 to 05:49
detailed route,     -38.5       -1,943      -4.0        0 violations after 5
extracted                                               iterations, 05:49 to
                                                        08:37; 19 hold endpoints
                                                        below 0 at FF
ECO, Vt steps       +2.6        0           -4.0        526 cells faster
ECO, clock Vt       +2.6        0           +2.4        9 clock cells to SLVT, 21
                                                        put back, SLVT share
                                                        0.035; 08:37 to 08:47
==================  ==========  ==========  ==========  ==========================

Detailed route ran the same iterations as in run ``signoff_sixth``, with the same
violation counts (38,699, 5,652, 3,942, 116, 0) and the same wire length (662,446
um), but its iterations took 39, 55, 41, 21 and 2 minutes, 2 hours 38 minutes in all
with pin access, where the whole route of run ``signoff_sixth`` took 84 minutes. The
peak was 38.9 GB. On this machine a whole run from a clean clone therefore takes
about seven hours, and synthesis and placement at 8 threads, which give the same netlist and placement (record *Fifth whole sign-off
run*, section Inputs and restarts), would save about half an hour.

The ECO repeated the third ECO of run ``signoff_sixth`` swap for swap. Extracted,
before the ECO, setup at SS was -38.52 ps (TNS -1,942.85 ps) and hold at FF -4.02
ps on 19 endpoints, with SS hold +10.51 ps and TT +8.23 ps. The ECO's Vt steps made
526 cells faster for setup, and its clock step then moved these cells to SLVT, each
with FF hold before and after: the feeder's gated branch ``clkbuf_3_3__f`` (-4.02
to -2.89), ``clkbuf_0`` (to -1.60) and clock gate ``_2613_`` (to +0.56), the delay
buffer ``delaybuf_107_clk`` (to +1.01), the register leaves ``clkbuf_leaf_28`` (to
+1.28) and ``clkbuf_leaf_15`` (to +1.52), lane 2's ``clkbuf_2_2__f`` (to +1.66),
the leaf ``clkbuf_leaf_25`` (to +2.13) and lane 2's ``clkbuf_3_6__f`` (to +2.39).
Setup at SS stayed +2.60 ps, TT hold rose to 8.36 ps, SS hold stayed 10.51 ps, no
endpoint is below 0 and seven are under the 3 ps margin, so the ECO placed no hold
buffer and routed nothing again. The cells are 60,194 LVT, 72,283 RVT and 4,823
SLVT (share 0.035). The final layout has the placement and wiring of run
``signoff_sixth``, whose pictures (``signoff_sixth.png`` and
``signoff_sixth_units.png``) therefore show it too.

Not run or not checked
----------------------

* The finish (09:06, GDS at 09:07) and the views (09:16) ended, and ``scripts/signoff.sh``
  started at 09:17. signoff and the project's own checks had not ended when the run
  was stopped,
  so FF hold of +2.39 ps is the ECO's own timing, and signoff has not timed a
  database with the clock step.
