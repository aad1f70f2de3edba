Sixth whole sign-off run
========================

This is the first whole run with change F-5, the folded halfband pairs, on top of
F-6. It is run ``signoff_sixth``. Its RTL and flow up to detailed route are those of
e12294b. Its ECO ran three times on the same routed database: as committed at
e12294b, with the hold buffers of 46047ad, and finally with the flow of aa81035,
which mends hold on the capture clock by Vt swaps. Only the first ECO's database
reached signoff's verdict. The machine that held the run was replaced while signoff
ran on the third ECO's database, so that database has no verdict, and the whole run
of aa81035 from a clean clone, run ``signoff_seventh``, stands in for it.

Inputs and restarts
-------------------

A clean clone of e12294b ran ``make -j3 signoff RECORD=1 THREADS=4`` (synthesis and
placement at 4 threads, every later stage at the pinned 8). It reached GDS, the views
and signoff. Its ECO ran with ``ECO_ROUTE`` at 0, the default then, and left 18 hold
misses at FF, so signoff's verdict on that database was ``SIGNOFF FAIL`` on slack
alone (below, "first ECO").

The misses all end on the feeder's ``mix_in_sample`` registers and start on the
``pair_data0`` and ``pair_data1`` registers that feed them through three gates. The
capture clock there arrives 81 ps after the launch clock at FF. Every data cell on
these paths was RVT already, the slowest flavor, and the ECO leaves registers on
their master. A timing session on the first ECO's database showed what a register
swap would give: with all 34 launching registers under the 3 ps margin moved from
LVT to RVT, hold at FF went from -4.02 to -2.15 ps, with 11 endpoints still below
zero. Only delay cells can close these paths, so commit 46047ad sets ``ECO_ROUTE``
to 1 by default, and ``flow/eco_route.sh`` strips the wiring of any net whose pin
stops the router with DRT-1231 and routes again, up to three attempts.

A second folder took a copy of the first one's build from synthesis through
detailed route, with the flow of 46047ad, and ran ``make -j3 signoff RECORD=1
THREADS=4`` from the ECO on. The ECO placed 63 hold buffers for 34 endpoints (FF hold
+3.07 ps with the new nets estimated from placement) and took 126 nets to route
again. The ECO route's first iteration ended with 1,293 violations, and the second
stood at 1,278 at 70% after 14 minutes, at 22 minutes an iteration and 37 GB, which
is the non-converging pattern of signoff_third's ECO route (1,209 and 1,189). The
route was stopped there, so no DRT-1231 stop occurred and the retry of
``flow/eco_route.sh`` did not run. ``ECO_ROUTE`` went back to 0 by default.

A timing session on the first ECO's database then followed the clock path of the
worst capture register, ``mix_in_sample[15]``, upwards: three leaf buffers of the
feeder's gated branch, the branch's clock gate (an ICGx1) and three delay buffers
that the tree had put ahead of that gate, then the feeder's own gate and the trunk.
Moving the three lowest buffers from LVT to SLVT alone took FF hold from -4.02 to
-1.66 ps with setup unchanged. Commit aa81035 makes this a step of the ECO: for each
hold endpoint under the 3 ps margin, the buffers, inverters and clock gates on the
capturing register's clock path with at most 256 registers below them go from LVT
to SLVT one at a time, and a swap stays only if FF hold rises and no corner's hold or
SS setup falls below its margin or its value before. The second folder then ran
``make -j3 signoff RECORD=1 THREADS=4`` again from the ECO with the flow of aa81035.
The stamps are content hashes, and neither 46047ad nor aa81035 changes a file that a
stage before the ECO reads, so this is the run that a clean clone of aa81035 makes.

Stages
------

==================  ==========  ==========  ==========  ==========================
Stage               Setup WNS   Setup TNS   Hold WNS    Note
                    SS (ps)     SS (ps)     FF (ps)
==================  ==========  ==========  ==========  ==========================
synthesis                                               129,227 cells, no SLVT,
                                                        gated flops 0.941
placement           +14.9       0           (ideal)     start utilization 0.5391,
                                                        SLVT share 0.003
tree, repaired      -22.0       -35         +4.2        2,943 hold buffers
global route        -48.2       -10,893     -1.0        overflow 0
global route,       -22.7       -1,129      +10.9       1,244 hold buffers, 574
repaired                                                link buffers
detailed route,     -38.5       -1,943      -4.0        0 violations after 5
extracted                                               iterations; 19 hold
                                                        endpoints below 0 at FF
ECO, Vt steps       +2.6        0           -4.0        526 cells faster, SLVT
                                                        share 0.035
ECO, clock Vt       +2.6        0           +2.4        9 clock cells to SLVT, 21
(aa81035)                                               put back, SLVT share 0.035
==================  ==========  ==========  ==========  ==========================

Detailed route took 84 minutes at 8 threads with a peak of 38.6 GB, and the
violations went 38,699, 5,652, 3,942, 116, 0. Wire length is 662,446 um with 1.37 million
vias. Setup read 16 ps worse extracted than at global route, against 6 ps better in
signoff_fifth, and the ECO's Vt steps (526 cells one flavor faster on 185 failing
paths) took it from -38.5 to +2.6 ps. The worst setup paths after the ECO end on the
alignment buffer's slot registers (``slot_full``, ``slot_open``).

The clock step of aa81035 kept these swaps, each with FF hold before and after:

=========================================================  ==================
Cell, in the order of the step                             FF hold (ps)
=========================================================  ==================
feeder gated branch, leaf buffer ``clkbuf_3_3__f``         -4.02 to -2.89
feeder gated branch, root buffer ``clkbuf_0``              -2.89 to -1.60
feeder gated branch, clock gate ``_2613_``                 -1.60 to +0.56
delay buffer ahead of that gate, ``delaybuf_107_clk``      +0.56 to +1.01
register leaf ``clkbuf_leaf_28_clk_regs``                  +1.01 to +1.28
register leaf ``clkbuf_leaf_15_clk_regs``                  +1.28 to +1.52
lane 2 gated branch ``_1616_``, buffer ``clkbuf_2_2__f``   +1.52 to +1.66
register leaf ``clkbuf_leaf_25_clk_regs``                  +1.66 to +2.13
lane 2 gated branch ``_1615_``, buffer ``clkbuf_3_6__f``   +2.13 to +2.39
=========================================================  ==================

Setup at SS stayed
+2.60 ps, TT hold rose from 8.23 to 8.36 ps and SS hold stayed 10.51 ps. Seven
endpoints remain under the 3 ps margin and none under 0, so the ECO had no hold
buffer to place.

Signoff on the first ECO
------------------------

signoff ran on the first ECO's database with the pending list of e12294b::

    FAIL  slack        34 of 36 items passed, 1540 s
            fail hold/func/FF: -0.004024 ns (at least 0), u_engine/u_feeder/pair_data0[47]_reg/QN to u_engine/u_feeder/mix_in_sample[15]_reg/D; 18 of 31194 endpoints miss, by 0.03914 ns in all
            fail hold/shift/FF: -0.004024 ns (at least 0), u_engine/u_feeder/pair_data0[47]_reg/QN to u_engine/u_feeder/mix_in_sample[15]_reg/D; 18 of 31226 endpoints miss, by 0.03914 ns in all
    SIGNOFF FAIL cahow_dfe (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, record

Every other check passed on it, among them rtl (7 of 7), equiv, gatesim, lvs (0 of
137,246 nets open), drc, ir (0.82% on VDD, 0.87% on VSS), clocks, electrical and
faults, so change F-5 passes the logic checks on a final netlist. The project's own
checks there: scan shift, four-state, start utilization (0.5391), gated flops
(0.941), SLVT share (0.035) and idle power (0.132) passed, and narrow power failed
at 0.688.

Pictures
--------

``signoff_sixth.png`` is the first ECO's final layout (routing metals M2 to M7), and
``signoff_sixth_units.png`` its placement with the cells coloured by unit and the
macros and transmit strips outlined; the later ECOs of the run change cell flavors
only, not the placement or the wiring.

End of the run
--------------

After the clock step the third ECO's database went through finishing, GDS, the views
and ``make integration``, and signoff started on it. The machine that held the run
was replaced before signoff ended, and the run's folder went with it, so there is
no verdict, no power figure and no final cell area for that database. Since the
stamps are content hashes and no stage before the ECO changed, a clean clone of
aa81035 runs the same stages on the same inputs at the same thread counts; that is
run ``signoff_seventh``.

Not run or not checked
----------------------

* signoff's DRC deck ran on 80 of the die's 400 windows, equiv and rtl compared with
  ``scan_en`` at 0, and some of the rtl check's compare points rest on random cycles,
  as the tool's notes say.
* The retry of ``flow/eco_route.sh`` after DRT-1231 has not run yet: the ECO route
  of 46047ad was stopped before any such stop.
* The ECO route of hold buffers does not converge on this block. Why its first
  iteration leaves about 1,300 violations on a database that routed clean was not
  found, since the router writes its violation report only at its end.
* FF hold has 2.39 ps of room after the clock step in the ECO's own timing, and seven
  endpoints stay under the ECO's 3 ps margin. signoff never timed that database.
