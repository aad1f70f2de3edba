Fifth whole sign-off run
========================

This run is the first with synthesis mapped to LVT and RVT only, so that SLVT comes
in only where a repair or the post-route ECO swaps a cell for slack. It holds the
RTL of main (changes F-1, F-2, F-3 and F-6) and the synthesis of c7627a4, which maps
the decimators' delay line to registers ahead of memory_share. It is run
``signoff_fifth``.

Inputs and restarts
-------------------

Two clean clones of cbfc03f started side by side. The first ran
``make -j3 signoff RECORD=1 THREADS=8`` as committed, with ``ASAP7_USE_VT = LVT RVT
SLVT`` for synthesis. The second had that line changed to ``LVT RVT`` and ran
``make grt`` (synthesis and placement at 4 threads, the tree and global route at the
pinned 8). Both reached global route within an hour, and were compared there:

=========================  =====================  =====================
At SS                      LVT, RVT and SLVT      LVT and RVT
=========================  =====================  =====================
synthesis, SLVT share      0.389                  0
cells after synthesis      124,932                124,968
placement, WNS             +16.56 ps              +11.06 ps
placement, SLVT share      0.35                   0.003
tree, repaired, WNS        +5.12 ps               -5.92 ps
tree, port registers       +32.8 ps               -14.5 ps
global route, repaired     -11.41 ps, TNS -11     -6.53 ps, TNS -23
global route, hold (FF)    +10.36 ps              +10.00 ps
global route, SLVT share   0.330                  0.034
hold buffers, tree + GRT   2,365 + 1,218          2,423 + 1,371
=========================  =====================  =====================

The SLVT cells of synthesis bought 5.5 ps at placement and nothing after global
route, and placement's repair needed only 399 Vt swaps to reach +11 ps without them.
The first clone was stopped at the start of detailed routing, and the change was
committed (60d4c97, with the SLVT row at placement taken out of signoff/pending) and
pulled into the second clone, whose files then equalled 60d4c97 byte for byte, so that no
stage ran again. Its ``make -j3 signoff RECORD=1 THREADS=4`` went on from detailed
route. The stamps are content hashes, so this is the run that a clean clone of
60d4c97 makes. Synthesis and placement do not depend on the thread count: the CI dry
run of 60d4c97 at 8 threads gave the same netlist, apart from source paths in its
attributes, and the same placed slack and Vt counts. That dry run, on a clean clone
with an empty HOME beside this run's detailed route, ended with 9 passed, 0 failed
and 1 open (the start utilization) in 44 minutes.

Stages
------

==================  ==========  ==========  ==========  ==========================
Stage               Setup WNS   Setup TNS   Hold WNS    Note
                    SS (ps)     SS (ps)     FF (ps)
==================  ==========  ==========  ==========  ==========================
synthesis                                               124,968 cells, no SLVT,
                                                        gated flops 0.941
placement           +11.1       0           (ideal)     start utilization 0.5276,
                                                        SLVT share 0.003
tree, repaired      -5.9        -40         +3.9        2,423 hold buffers, port
                                                        registers within -14.5 ps
                                                        (SS) and -12.1 ps (FF)
global route        -58.9       -7,350      -8.9        overflow 0
global route,       -6.5        -23         +10.0       1,371 hold buffers, 604
repaired                                                link buffers, SLVT 0.034
detailed route,     -0.7        -1          -1.0        0 violations after 5
extracted                                               iterations; SS hold +19.4,
                                                        TT +12.5, no slew miss
ECO, Vt steps       +4.2        0           +0.9        SLVT share 0.034, no hold
                                                        buffer
==================  ==========  ==========  ==========  ==========================

Detailed route took 87 minutes at 8 threads with a peak of 37.9 GB, and the
violations went 37,828, 5,678, 4,231, 116, 0. Wire length is 634,472 um with 1.30
million vias. Extracted, before the ECO, one setup endpoint missed, the enable of the
transmit R1 clock gate (``u_tx/u_r1_gate/u_icg/ENA``, -0.69 ps), and two hold
endpoints at FF (-1.01 ps worst). The Vt recovery found nothing to give back, since
almost no cell is SLVT, and the setup and hold swaps closed all three. The ECO's
result in both modes, each in a session of its own:

==========  ==========  ==========  ==========  ==========  ==========  ==========
Mode        SS setup    SS hold     TT setup    TT hold     FF setup    FF hold
==========  ==========  ==========  ==========  ==========  ==========  ==========
func        +4.17       +25.37      +128.88     +12.50      +188.48     +0.90
shift       +550.72     +19.36      +632.57     +12.50      +676.38     +0.90
==========  ==========  ==========  ==========  ==========  ==========  ==========

The worst setup path after the ECO ends on the sequencer's ``task_centre_index[3]``
(+4.17 ps), and the worst hold path on a context's ``caught_up`` register (+0.90 ps
at FF). Hold at FF has less room than in signoff_fourth (+3.34 ps).

Signoff
-------

``make signoff`` ran ``signoff run`` with the pending list of 4e9917b, which no
longer lists the rtl check or the SLVT share at placement::

    PASS  rtl          7 of 7 items passed, 2245 s
            note: not a full proof: 290 of 47307 compare points rest on 20000 random cycles
    SIGNOFF PASS cahow_dfe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

(lock is not applicable in the clone, which sits outside the project's tree.) The
rtl check now pairs every register, so the delay line's mapping in synthesis fixed
the only failure of signoff_fourth. The figures of signoff's report:

==========================  ==========================================  ==========
Item                        signoff_fifth                               Limit
==========================  ==========================================  ==========
setup, func, SS             +4.17 ps, ``start_pending[1]`` into the     0
                            sequencer's ``task_centre_index[3]``
hold, func, FF              +0.91 ps, ``history_lag[19]`` into a        0
                            context's ``caught_up``
hold, func, SS and TT       +25.37 ps and +12.50 ps                     0
hold, shift, SS             +21.87 ps, ``scan_in[29]`` into a history   0
                            register's SI
port registers, clk         18.6 ps (SS), 13.9 ps (TT), 12.5 ps (FF)    40.7 ps
                            from the mean
clock slew, TT              45.4 ps                                     60 ps
data slew, SS               263.3 ps worst, 0 pins over                 320 ps
IR drop                     0.82% VDD, 0.88% VSS at 52.00 mW            2%
mutants                     26 of 30, 18 of 20 in control logic         26, 14
cell area                   18,114.8 um2
==========================  ==========================================  ==========

The project's own checks after it: scan shift (32 chains, 15,413 flops), four-state,
gated flops (0.941), SLVT share (0.034), views, idle power (0.134) and the power
annotation pass. The start utilization (0.5276) and the narrow power ratio (0.708)
fail and are listed in signoff/pending, so ``make signoff`` reports 8 passed, 0
failed and 2 open.

Power
-----

The workload power run on the final netlist at TT, with every pin annotated from the
extracted SPEF, gives:

=============================  ==========  ==========  ==========
Standard cells (mW)            full load   idle        narrow
=============================  ==========  ==========  ==========
total                          33.870      4.526       23.979
decimator 0, decimator 1       12.370,     0.052,      12.309,
                               12.347      0.053       0.053
clock tree                     7.092       2.263       6.037
hold buffers (3,876 cells)     0.219       0.075       0.133
leakage                        0.172       0.203       0.176
ratio to full load                         0.134       0.708
=============================  ==========  ==========  ==========

Full load is 0.13 mW lower than in signoff_fourth and the narrow ratio 0.002 higher.
Leakage is 0.5% of full load at TT, so leaving SLVT out of synthesis cannot move
either ratio by much.

Not run or not checked
----------------------

* The ECO route was not needed and did not run, so the router's DRT-1231 stop of
  signoff_third is still not handled by the flow.
* The clone with SLVT in synthesis was stopped at detailed route, so its final
  figures are not known. The comparison above rests on global route.
* signoff's DRC deck ran on 80 of the die's 400 windows, equiv and rtl compared with
  ``scan_en`` at 0, and 290 of the rtl check's 47,307 compare points rest on random
  cycles, as the tool's notes say.
* Hold at FF has 0.91 ps of room. Six endpoints stay under the ECO's hold margin,
  because only buffers would mend them and ``ECO_ROUTE`` is 0.
