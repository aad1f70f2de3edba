Seventh whole sign-off run
==========================

This is the whole run of aa81035 from a clean clone: the RTL with changes F-1, F-2,
F-3, F-5 and F-6, and the flow whose ECO mends hold at FF by moving cells on the
capture clock to SLVT. It is run ``signoff_seventh``, the release run of release
1.0. signoff's verdict on it is ``SIGNOFF PASS``, and of the project's own checks
only the listed narrow power ratio fails. The run was stopped once, while signoff
ran; the same command in the same folder then went on from its content-hash stamps
and ran only the sign-off stage again.

Inputs
------

A clean clone of aa81035 with an empty build folder ran ``make -j3 signoff RECORD=1
THREADS=4`` (synthesis and placement at 4 threads, every later stage at the pinned
8), starting at 03:40. Up to detailed route its inputs are those of run
``signoff_sixth`` (commits 46047ad and aa81035 change only the ECO), and every stage
figure up to the ECO repeats that run's to the last digit, on another machine of
the same kind.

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
``signoff_sixth_units.png``) therefore show it too: the pictures that this run's
finish stage wrote (``11_final.png`` and ``11_final_units.png``) are the same files
byte for byte, so they are not committed again.

Signoff
-------

``scripts/signoff.sh`` started at 09:17 and was stopped at about 09:30 with the run.
At 11:07 ``make -j3 signoff RECORD=1 THREADS=4`` ran again in the same folder. Its
log shows one command, ``scripts/signoff.sh``: no stage from synthesis to the views
ran again, since none of their inputs had changed. signoff ran with the pending
list of aa81035, which lists only the narrow power ratio, and ended at 12:41::

    PASS  slack        36 of 36 items passed, 2965 s
    PASS  rtl          7 of 7 items passed, 3825 s
            note: not a full proof: 210 of 47286 compare points rest on 20000 random cycles
    PASS  faults       5 of 5 items passed, 419 s
    SIGNOFF PASS cahow_dfe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

(lock is not applicable in the clone, which sits outside the project's tree.) Every
other check passed as well, among them bench (16 of 16), coverage, gatesim, equiv,
lvs (0 of 137,246 nets open, 0 shorts), drc (258 rules), ir, clocks, electrical,
routing (0 violations) and goals. The figures of signoff's report, by mode and
corner (ps):

==========  ==========  ==========  ==========  ==========  ==========  ==========
Mode        SS setup    SS hold     TT setup    TT hold     FF setup    FF hold
==========  ==========  ==========  ==========  ==========  ==========  ==========
func        +2.60       +10.51      +134.50     +8.36       +196.53     +2.39
shift       +596.83     +10.51      +663.39     +8.36       +698.91     +2.39
==========  ==========  ==========  ==========  ==========  ==========  ==========

==========================  ==========================================  ==========
Item                        signoff_seventh                             Limit
==========================  ==========================================  ==========
setup, func, SS             +2.60 ps, ``oldest[1]`` into the alignment  0
                            buffer's ``slot_full[52]``
hold, func and shift, FF    +2.39 ps, ``pair_data0[39]`` into the       0
                            feeder's ``mix_in_sample[7]``
hold, SS and TT             +10.51 ps and +8.36 ps, a context's         0
                            ``offset0[14]`` into a scan input of the
                            retune multiplier
port registers, clk         19.2 ps (SS), 15.7 ps (TT), 15.1 ps (FF)    40.7 ps
                            from the mean, 0 of 666 over
clock slew, TT              58.5 ps at the feeder's ``pair_ctx``        60 ps
data slew                   287.7 ps worst at FF, 0 pins over           320 ps
IR drop                     0.82% VDD, 0.87% VSS at 52.11 mW            2%
mutants                     26 of 30, 18 of 20 in control logic         26, 14
cell area                   18,639.6 um2
wire length                 662,446 um
==========================  ==========================================  ==========

The 18 endpoints that missed hold at FF by 4.02 ps in run ``signoff_sixth`` pass
here with the same placement and wiring, so the ECO's clock step, not a change of
the layout, closed them, and signoff's timing of the final database equals the
ECO's own (+2.39 ps).

The project's own checks after it: scan shift (32 chains, 15,437 flops), four-state,
start utilization (0.5391), gated flops (0.941), SLVT share (0.035), views (each view
read back in a session of its own), idle power (0.132) and the power annotation
(1.0000) pass. The narrow power ratio (0.688) fails and is listed in
signoff/pending, so ``make signoff`` reports 9 passed, 0 failed and 1 open.

Power
-----

The workload power run on the final netlist at TT, with every pin annotated from
the extracted SPEF, gives:

=============================  ==========  ==========  ==========
Standard cells (mW)            full load   idle        narrow
=============================  ==========  ==========  ==========
total                          33.980      4.492       23.369
decimator 0, decimator 1       12.361,     0.050,      12.300,
                               12.417      0.052       0.052
clock tree                     7.025       2.172       5.849
hold buffers (4,187 cells)     0.238       0.116       0.195
leakage                        0.182       0.213       0.186
ratio to full load                         0.132       0.688
=============================  ==========  ==========  ==========

The SRAM macros add 14.0 mW in every workload at the specification's fixed figures,
an estimate. The nine clock cells that the ECO moved to SLVT change full load by
0.01 mW against run ``signoff_sixth`` (33.97 mW).

Integration tables
------------------

``make integration KEEP_LAYOUT=1 RUN=signoff_seventh`` in the run's folder wrote
the pin, clock, power and strip tables of *Cahow-DFE chip integration* from this
run's views and final database; the views stage did not run again.

Not run or not checked
----------------------

* signoff's DRC deck ran on 80 of the die's 400 windows, equiv and rtl compared with
  ``scan_en`` at 0, and 210 of the rtl check's 47,286 compare points rest on random
  cycles, as the tool's notes say.
* ``signoff run --release`` was not run, because the narrow power ratio is open.
* The retry of ``flow/eco_route.sh`` after DRT-1231 has not run: this run placed no
  ECO hold buffer, so the ECO route did not run.
* The ECO route of hold buffers does not converge on this block (run
  ``signoff_sixth``); why was not found.
* Hold at FF has 2.39 ps of room, and seven endpoints stay under the ECO's 3 ps
  margin. The top's flat timing may read hold inside a block a few picoseconds
  worse than the block alone, which *Cahow-DFE chip integration* must carry.
