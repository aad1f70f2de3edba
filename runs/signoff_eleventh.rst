Eleventh whole sign-off run
===========================

Run ``signoff_eleventh`` lays out main at 6712d4e: the RTL and constraints of run
``signoff_tenth`` (record *Tenth whole sign-off run*) with one change in synthesis,
each synchronous reset mapped to its own library gate at the flop input
(``flow/reset_map.v``), so that logic mapping cannot fold a reset into the logic of
the next value. Run ``signoff_tenth`` failed the project's four-state reset check
because such a fold left ``u_align_buffer/due_count[26]_reg`` unknown through reset.

Inputs
------

A clone of main in its own folder, reset to 6712d4e with no file changed, began
``make -j3 signoff RECORD=1 THREADS=8`` at 10:14 (synthesis and placement at 8
threads, detailed route at its pinned 12, every other stage at the pinned 8). Its
build folder held only the synthesis of the same inputs from 09:55, which the
content stamp of the synthesis stage did not accept (a first start at 10:10 on the
wrong checkout was stopped within three minutes and had rewritten the stamp), so the run
synthesized again from its own inputs.

Synthesis
---------

=====================  ===============  ===============
Figure                 signoff_tenth    signoff_eleventh
=====================  ===============  ===============
standard cells         127,920          127,106
standard-cell area     16,324.3 um2     16,242.7 um2
logic cells            103,058          102,892
buffers                9,123            8,475
flops                  15,457           15,457
start utilization      0.5371           0.5348
=====================  ===============  ===============

The reset gates replace logic that mapping had built around the resets, so the
netlist is smaller, not larger. The start utilization falls below the
specification's 0.54 within 0.005 on the frozen outline: the floorplan check gives
``FAIL start_utilization: 0.5348 against 0.54`` on the placed database, and the item
is listed in signoff/pending (``floorplan/start_utilization``), since neither the
outline nor the netlist is changed to reach the figure. The synthesized netlist of each run, flattened by
Yosys (``setattr -mod -unset keep_hierarchy; flatten``) and given to
``scripts/xstate_sim.py``, gave::

    signoff_tenth:    FAIL: 3 control outputs unknown after reset
    signoff_eleventh: PASS: every control output is known after reset

Stages
------

==================  ==========  ==========  ==========  ==========================
Stage               Setup WNS   Setup TNS   Hold WNS    Note
                    SS (ps)     SS (ps)     FF (ps)
==================  ==========  ==========  ==========  ==========================
synthesis                                               127,106 cells, 15,457
                                                        flops; 10:14 to 10:21
placement           +14.9       0           (ideal)     start utilization 0.5348;
                                                        10:23 to 11:06
tree, repaired      -5.5        -181        +4.1        2,301 hold buffers; 11:06
                                                        to 11:26
global route        -47.4       -8,286      -16.2       overflow 0
global route,       -33.2       -348        +9.0        1,222 hold buffers; 11:26
repaired                                                to 11:57
detailed route,     -19.0       -150        -5.1        0 violations after 6
extracted                                               iterations, 11:57 to 13:37
                                                        at 12 threads
ECO, Vt steps and   +5.05       0           +2.73       50 cells faster for
clock Vt                                                setup, 9 clock cells to
                                                        SLVT (2 put back)
ECO, hold buffer    +5.05       0           +4.13       1 hold buffer for the
                                                        endpoint under the 3 ps
                                                        margin; 13:37 to 13:47
==================  ==========  ==========  ==========  ==========================

The worst paths after global route and after extraction end at operand registers of
lane 3 of the MAC engine (``g_lane[3].u_lane/g_half[1].operand[14]_reg``, -33.2 ps
at global route, -19.0 ps extracted); no reset gate is on them. The worst hold
endpoint before the ECO was ``u_tx/out_data[49]_reg/SI`` (-5.13 ps at FF), on the
transmit R2 clock; the ECO moved nine cells of that clock's tree to SLVT.

Detailed route at 12 threads took 1 hour 34 minutes to 0 violations (39,716, 6,318,
4,376, 155, 6, 1 and 0), with a peak of 40.2 GB; the wire is 642,649 um.

The ECO's own report (``reports/eco_summary.txt``), three corners on the extracted
parasitics::

    == routed and extracted, before the ECO
    ss max wns -19.03 tns -149.73
    ss min wns -4.52 tns -4.52
    tt max wns 93.62 tns 0.00
    tt min wns -2.50 tns -2.50
    ff max wns 146.64 tns 0.00
    ff min wns -5.13 tns -5.13
    == after setup and hold repair by Vt
    ss max wns 5.05 tns 0.00
    ss min wns 24.78 tns 0.00
    tt max wns 102.78 tns 0.00
    tt min wns 13.82 tns 0.00
    ff max wns 151.85 tns 0.00
    ff min wns 2.73 tns 0.00
    == after hold buffers, new nets estimated from placement
    ss max wns 5.05 tns 0.00
    ss min wns 24.78 tns 0.00
    tt max wns 102.78 tns 0.00
    tt min wns 14.53 tns 0.00
    ff max wns 151.85 tns 0.00
    ff min wns 4.13 tns 0.00
    hold endpoints below 0 ps: 0
    cells L 55843 R 73896 SL 4605, SLVT share 0.034

ECO route
---------

The one hold buffer (``hold18430``) gave 2 nets to route. The first attempt of
``flow/eco_route.sh`` (13:47 to 14:16) ended with 1 marker touching the ECO, a short
on M2 between ``u_front/u_dec1/_01308_`` and a net of a decimator multiplier, with
0 other markers new and 0 nets outside the ECO changed::

    ECO route: 2 nets (0 stripped after an earlier attempt), 449 nets with their
    rule taken off and their wiring kept, 1 windows, steps with violations after
    each: 7/1/1, 27.9 min; markers touching the ECO: 0 before, 1 after; other
    markers in the windows: 11 before, 11 after, 0 of them new

The script then stripped the marker's net and began a second attempt at 14:16.
The second attempt (14:16 to 14:49) stripped only ``u_front/u_dec1/_01308_``, the
ECO's own net, again: the marker names the other net of the short in braces
(``{net:u_front/u_dec1/g_component[1].g_multiplier[2].u_mul/u_tree/net8866}``), and
the script's parser took only words that begin with ``net:``. It ended with the
same marker, named nothing new, and stopped the stage with an error, as it is meant
to, so no buffer was left unrouted and the run went no further. Two faults were
mended after it: ``flow/eco_route.sh`` takes every net that a marker names, braces
included, and ``flow/eco_route.tcl`` finds a net whose printed name holds the
brackets of a flattened module name (the database keeps them escaped; the first
trial stopped with ``eco_route: no net ...net8866``).

Checks on the netlist after the ECO
-----------------------------------

The netlist of ``10_eco_hold.odb`` (every cell change of the ECO, the hold buffer
included, before its route), written by ``write_verilog``, was given to the
project's gate-level checks that ``scripts/signoff.sh`` runs on the final netlist::

    PASS: every control output is known after reset in .../eco_hold.v
    PASS: 32 chains shift their pattern through 15457 flops in .../eco_hold.v

(longest chain 485, 660 shift cycles). These are the checks of a netlist that is
not the final one: the ECO route changes wiring, not cells, but the run has no final
netlist, so signoff and the final checks have not run.

Trial of the mended retry
-------------------------

``flow/eco_route.tcl`` of 74ffd55 was run by hand on the run's ``10_eco_hold.odb``
(8 threads, 14:53 to 15:19) with the strip list that the mended ``eco_route.sh``
writes after the first attempt (``u_front/u_dec1/_01308_`` and
``...u_tree/net8866``)::

    ECO route: 3 nets (1 stripped after an earlier attempt), 449 nets with their
    rule taken off and their wiring kept, 1 windows, steps with violations after
    each: 12/0, 27.4 min; markers touching the ECO: 0 before, 0 after; other
    markers in the windows: 11 before, 11 after, 0 of them new; 0 nets still
    without wiring; 0 nets outside the ECO with changed wiring

So the second attempt of the mended stage converges on this database. The trial is
not the run: ``make`` reruns the whole ECO stage, since its scripts changed, and
finish, views and sign-off follow from that. The session ended its work before
those could run.
