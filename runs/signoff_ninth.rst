Ninth whole sign-off run (stopped at global route)
==================================================

Run ``signoff_ninth`` laid out the repair of e1696f6: the count epoch that keeps
symbol marks across a ``SAMPLE_COUNT`` write (record *Symbol marks across
SAMPLE_COUNT writes*), ``scan_en`` timed in the ``shift`` mode with its 3.0 ns
budget, and the ECO stage with ``ECO_ROUTE`` 1 that run ``signoff_eighth`` ran but
signoff never judged. It was stopped during global route, because the flow's own
constraints of ``scan_en`` had spoiled the clock tree repair (section *Clock
tree*), and run ``signoff_tenth`` followed on 44f09a1.

Inputs
------

A clean clone of e1696f6 with an empty build folder began ``make -j3 signoff
RECORD=1 THREADS=8`` at 03:06 (synthesis and placement at 8 threads, which gave the
same netlist and placement as 4 in run ``signoff_fifth``). At 03:17, with synthesis
to scan done and placement one minute in, the command was stopped, the clone was
moved to 07a96a2, which pins detailed route at 12 threads (8 before) and changes
nothing else, and the same command went on from its content-hash stamps: only
placement began again. From release 1.0's layout commit aa81035 the stage inputs
differ in the RTL of the time base, the alignment buffer and the framer, the three
SDC files, the ECO's scripts, and the detailed route's thread count, so no stage
is expected to repeat run ``signoff_seventh``.

Stages
------

==================  ==========  ==========  ==========  ==========================
Stage               Setup WNS   Setup TNS   Hold WNS    Note
                    SS (ps)     SS (ps)     FF (ps)
==================  ==========  ==========  ==========  ==========================
synthesis                                               127,920 cells (129,227 in
                                                        release 1.0), 15,457 flops
                                                        (15,437), gated share
                                                        0.940; 03:06 to 03:15
placement           +13.5       0           (ideal)     start utilization 0.5371,
                                                        SLVT share 0.005; 03:17
                                                        to 04:01 (8 threads)
tree, repaired      -134.3      -75,672     +4.8        ``scan_en`` paths of the
                                                        flow's constraints; 04:02
                                                        to 04:39
global route,       -180.7      -140,224    -6.7        stopped at 04:40, before
before repair                                           its repair
==================  ==========  ==========  ==========  ==========================

The synthesized netlist has 20 flops more than release 1.0's, the epoch registers
of the time base and the alignment buffer, and 1,307 cells fewer. The new logic
changes the order in which ABC sees the netlist, and earlier records show swings of
this size from such changes (record *Alignment buffer gate opened only for a
change*). The start utilization is 0.5371 (0.5391 in release 1.0), inside 0.54
within 0.005 (``scripts/check_start_utilization.tcl`` on the run's floorplan)::

    standard cells      16324.3 um2
    macros              2668.5 um2
    core                35363.8 um2
    start utilization   0.5371 (0.54 within 0.005)
    PASS start utilization

On the placed database, the flow's constraints time ``scan_en`` at a zero minimum
delay against both clocks. Its tree to the 15,457 SE pins and the clock gates' test
enables takes about 600 ps at SS, and the closest such path is a ``pclk``-timed
arrival at a ``clk`` register under the 813.8 ps crossing bound, with 119 ps of
slack (``reports/place_timing.txt``)::

    u_align_buffer/u_framer/out_data[27]_reg/SE (SDFHx2_ASAP7_75t_R)  712.75  593.59  119.15 (MET)

The placed database holds the floorplan and scan targets (``check_floorplan: 56
passed, 0 failed, 0 open``, chains of 424 to 485 flops) and the gated-flop share
(0.940).

Shift constraints
-----------------

The shift SDC of 07a96a2 gave ``scan_en`` a delay against each clock and held the
two crossed pairs with ``set_max_delay -from`` clock ``-through scan_en -to`` clock.
signoff's early run on this run's placed database failed on it::

    FAIL  exceptions   2 of 3 items passed, 111 s
            fail paths: 2 of 9 exceptions match no path in any mode: set_max_delay at
            constraints/cahow_dfe_shift.sdc:34, set_max_delay at constraints/cahow_dfe_shift.sdc:35

With the early run's ideal clocks, a ``-from`` clock filter did not take the paths
that start at the clock-referenced delay of ``scan_en``: within signoff's own audit
session, ``find_timing_paths -from clk -through scan_en -to pclk`` returned no path
while ``-through scan_en -to pclk`` returned 864, and an OpenROAD session with
propagated clocks on the same database returned 432 for the first filter. de6ec72
gives ``scan_en`` its budget against ``clk`` alone and holds its arrival at the
``pclk`` registers, a crossing, to one shift period with ``set_max_delay -from
[get_ports scan_en] -to [get_clocks pclk]``. The early run on the same database then
passes::

    PASS  exceptions   3 of 3 items passed, 150 s
    PASS  constrained  19 of 19 items passed, 151 s
    PASS  sdc          21 of 21 items passed, 151 s

Only the shift SDC changed. No stage up to the ECO reads it, and the ECO reads it
for its mode report alone.

The views check's ``scan_en`` rule was tried on SDC files written for the purpose: it
fails a ``shift`` file that holds ``scan_en`` at 1 (``scan_en case 1, expected
None``), one that gives it no delay (``1 ports without a delay (scan_en)``) and a
``func`` file without the case analysis (``scan_en case None, expected 0``), and
passes the two correct files.

Clock tree
----------

The flow reads the ``func`` constraints with ``scan_en`` free of its case analysis.
In e1696f6 they gave ``scan_en`` a delay of 0 against both clocks, minimum and
maximum, so that hold repair would pad its tree. Counted from the mean register
arrival, which is 549.8 ps at SS once the tree exists, the maximum side cannot be
met: the tree of about 330 ps reaches neither the test enables of the clock gates,
whose clock arrives early, nor the ``pclk`` SE pins under the 813.8 ps crossing
bound. ``reports/cts_summary.txt`` after the tree repair::

    == after repair
    ss max wns -134.31 tns -75671.79
    ss min wns 9.56 tns 0.00
    ff max wns 195.77 tns 0.00
    ff min wns 4.79 tns 0.00

and ``reports/cts_setup_ss.txt``::

    u_apb/answer_data[16]_reg/SE (SDFHx2_ASAP7_75t_R)  749.65  883.96 -134.31 (VIOLATED)
    u_engine/u_feeder/u_clock_gate/u_icg/SE (ICGx4_ASAP7_75t_L)  934.25 1049.24 -114.99 (VIOLATED)
    u_align_buffer/slot_open[36]_reg/D (SDFHx1_ASAP7_75t_L) 1241.85 1327.65  -85.80 (VIOLATED)

against -22.0 ps and a TNS of -35 ps after the same repair in release 1.0 (run
``signoff_seventh``). None of the ``scan_en`` paths exists in the functional mode,
where ``scan_en`` is held at 0. Global route read -180.7 ps before its repair, and
the run was stopped there. 44f09a1 gives ``scan_en`` only its minimum delay in the
flow. Read that way on this run's tree database, with placement parasitics, no
setup path starts at ``scan_en``, the worst setup slack at SS is -11.0 ps (TNS
-11.0 ps), and the worst ``scan_en`` hold at FF is -8.2 ps on an SE pin of the
command channel, which the flow's hold repair pads.

========================  =========================  =========================
After the tree repair     Release 1.0                This run
========================  =========================  =========================
SS setup WNS, TNS (ps)    -22.0, -35                 -134.3, -75,672
FF hold WNS (ps)          +4.2                       +4.8
Worst path                functional                 ``scan_en`` to a ``pclk``
                                                     SE pin
========================  =========================  =========================
