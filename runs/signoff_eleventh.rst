Eleventh whole sign-off run
===========================

Run ``signoff_eleventh`` is the run of release 1.1 (``SIGNOFF PASS``, section
*Sign-off*). It lays out main at 6712d4e, and its ECO and everything after it ran at
676b9bd (section *The run goes on at 676b9bd*): the RTL and constraints of run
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
not the final one, run while the ECO route had stopped; the same checks on the final
netlist are in *Own checks* below.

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
finish, views and sign-off follow from that.

The run goes on at 676b9bd
--------------------------

The clone was moved to 676b9bd with no file changed (``git pull`` of main: the
mended ``flow/eco_route.sh`` and ``flow/eco_route.tcl`` of 74ffd55, the documents,
signoff/pending, and the own-check drivers' key for the start utilization step), and
``make -j3 signoff RECORD=1 THREADS=8`` began again at 16:13 in the same build
folder. The content stamps of synthesis, floorplan, placement, tree, global route
and detailed route accepted their inputs, so none of those stages ran again; the
ECO stage's stamp did not, since its scripts changed, and the ECO ran from the
routed database. Every input of the stages before the ECO is the same at 6712d4e
and at 676b9bd, so a clean clone of 676b9bd is expected to build this layout stage
for stage at the same thread counts. The CI dry run of a clean clone of 676b9bd
(record *CI time against its aim*; synthesis and placement at 8 threads) wrote a
synthesized netlist equal to this run's once the clone's folder name is taken out of
the source attributes, and a placed DEF equal to this run's apart from its header
(``diff`` of ``build/flow/synth.v`` and ``build/flow/7_place.def``); the stages
after placement were not repeated from a clean clone.

The ECO (16:13 to 16:22) gave the same figures to the last digit as at 13:37 to
13:47: 50 Vt steps, the same 9 clock cells to SLVT (2 put back), 1 hold buffer, SS
setup +5.05 ps, FF hold +4.13 ps. The mended ECO route then converged on its second
attempt (16:22 to 16:50 and 16:50 to 17:18), and the ECO's extracted report reads::

    ECO route: 2 nets (0 stripped after an earlier attempt), 449 nets with their
    rule taken off and their wiring kept, 1 windows, steps with violations after
    each: 7/1/1, 28.1 min; markers touching the ECO: 0 before, 1 after; other
    markers in the windows: 11 before, 11 after, 0 of them new; 0 nets still
    without wiring; 0 nets outside the ECO with changed wiring
    ECO route: 3 nets (1 stripped after an earlier attempt), 449 nets with their
    rule taken off and their wiring kept, 1 windows, steps with violations after
    each: 12/0, 27.5 min; markers touching the ECO: 0 before, 0 after; other
    markers in the windows: 11 before, 11 after, 0 of them new; 0 nets still
    without wiring; 0 nets outside the ECO with changed wiring
    == after hold buffers and ECO route, extracted
    ss max wns 5.42 tns 0.00
    ss min wns 24.78 tns 0.00
    tt max wns 102.94 tns 0.00
    tt min wns 14.53 tns 0.00
    ff max wns 151.87 tns 0.00
    ff min wns 4.13 tns 0.00
    hold endpoints below 0 ps: 0
    cells L 55843 R 73896 SL 4605, SLVT share 0.034

The last hold repair by Vt changed nothing. Finish, the layout picture and the five
view sessions ran from 17:27 to 17:35, and ``scripts/signoff.sh`` from 17:35 to
18:51 (signoff itself 17:35 to 18:46).

Sign-off
--------

signoff's verdict (``build/signoff/own/signoff.log``)::

    PASS  size         2 of 2 items passed, 40 s
    PASS  placement    4 of 4 items passed, 60 s
    PASS  structure    7 of 7 items passed, 76 s
    PASS  design       14 of 14 items passed, 89 s
    PASS  grid         7 of 7 items passed, 106 s
    PASS  equiv        6 of 6 items passed, 480 s
    PASS  bench        16 of 16 items passed, 665 s
    PASS  coverage     3 of 3 items passed, 756 s
    PASS  crossings    7 of 7 items passed, 942 s
    PASS  lvs          7 of 7 items passed, 1295 s
    PASS  macros       11 of 11 items passed, 1688 s
    PASS  electrical   13 of 13 items passed, 2043 s
    PASS  parasitics   3 of 3 items passed, 2046 s
    PASS  slack        36 of 36 items passed, 2050 s
    PASS  corners      11 of 11 items passed, 2051 s
    PASS  power        4 of 4 items passed, 2615 s
    PASS  drc          3 of 3 items passed, 2696 s
    PASS  gatesim      24 of 24 items passed, 2788 s
    PASS  ir           2 of 2 items passed, 3027 s
    PASS  mutants      2 of 2 items passed, 3140 s
    PASS  exceptions   3 of 3 items passed, 3227 s
    PASS  clocks       16 of 16 items passed, 3228 s
    PASS  constrained  19 of 19 items passed, 3228 s
    PASS  sdc          21 of 21 items passed, 3229 s
    PASS  rtl          7 of 7 items passed, 3590 s
    PASS  routing      6 of 6 items passed, 3904 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 342 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cahow_dfe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

lock is not applicable in the run's folder, which holds no locked limits beside the
clone; ``signoff lock`` in the project's folder compares them (``LOCK PASS``, 0 of
1 locked files missing or changed). Figures from signoff's report
(``build/signoff/cahow_dfe/report.json``):

=========================================  ==========================================
Figure                                     Run signoff_eleventh
=========================================  ==========================================
setup, ``func``, SS / TT / FF              +4.84 / +100.76 / +151.75 ps
hold, ``func``, SS / TT / FF               +24.78 / +14.53 / +4.13 ps
setup, ``shift``, SS                       +582.19 ps
``scan_en`` in ``shift``, setup             +4.25 / +4.92 / +5.31 ns over 15,636
SS / TT / FF                               SE and test-enable endpoints
``scan_en`` in ``shift``, hold              +72.2 / +38.7 / +23.0 ps over 15,204
SS / TT / FF                               endpoints
hold, ``shift``, SS / TT / FF              +24.78 / +14.53 / +4.13 ps
worst setup path at SS                     ``out_ready`` to
                                           ``u_align_buffer/u_framer/out_data[33]_reg/D``
port registers of ``clk``, SS / TT / FF    21.1 / 20.3 / 21.4 ps from the mean
                                           (at most 40.7 in signoff's check)
clock pin slew at TT                       55.0 ps (``u_tx/out_valid_reg/CLK``)
data slew, worst                           283 ps at SS (``output13271/A``)
static IR drop, VDD / VSS                  0.85% / 0.87% at 51.55 mW
DRC deck                                   258 rules, 0 violations (80 of 400
                                           windows)
LVS                                        0 shorts, 0 of 134,275 nets open
wire                                       642,651 um
cell area after routing                    18,405.7 um2
mutants                                    26 of 30, 18 of 20 in control logic
=========================================  ==========================================

The ``scan_en`` rows are the least slacks among the rows whose startpoint is
``scan_en`` in signoff's slack tables of the ``shift`` mode
(``build/signoff/cahow_dfe/timing/shift/*/sta.tsv``).

Own checks
----------

The project's checks after signoff, as ``scripts/signoff.sh`` printed them::

    PASS signoff
    OPEN floorplan/start_utilization (listed in signoff/pending)
    PASS gated_flop_share
    PASS slvt_share
    PASS views
    PASS scan_shift
    FAIL four_state passes but is still listed in signoff/pending
    PASS idle_power_ratio
    OPEN narrow_power_ratio (listed in signoff/pending)
    PASS power_annotation
    signoff: 7 passed, 1 failed, 2 open

The four-state check passed on the final netlist (``PASS: every control output is
known after reset in build/pnr/11_final.v``), and the driver failed it only because
its row still stood in signoff/pending, as it must. The release commit removes the
row; the driver's own verdict function, given the run's four-state log and that
commit's signoff/pending, prints ``PASS four_state`` (run by hand in the run's
folder). So on the release commit the own checks read 8 passed, 0 failed, 2 open.
Their figures: start utilization 0.5348 against 0.54 within 0.005 (open), gated
flop share 0.940 of 15,457 flops, SLVT share 0.034 (L 55,843, R 73,896, SL 4,605),
views ``PASS``, scan shift ``PASS`` (32 chains, longest 485, 660 shift cycles),
workload power at TT with every pin annotated: full 33.42 mW of standard cells,
idle 0.136, narrow 0.690 (open), annotation 1.0000.

The chain lengths (placement's restitch report): chains 0 to 30 hold 484 or 485
``clk`` flops (chains 11 and 24 hold 484), chain 31 holds 424 ``pclk`` flops. The
nine clock cells on SLVT are the transmit R2 tree's root buffer
``clkbuf_0_u_tx/r2_clk``, its buffer ``clkbuf_1_0__f_u_tx/r2_clk`` and leaf
``clkbuf_leaf_2_u_tx/r2_clk``, the five delay buffers ahead of the R2 clock gate
(``u_tx/u_r2_gate/delaybuf_21_clk`` to ``delaybuf_25_clk``) and the register leaf
``clkbuf_leaf_40_clk_regs``.

The layout picture is runs/signoff_eleventh_units.png. Release 1.1 is declared on
this run (*Cahow-DFE release notes*, section *Release 1.1*).
