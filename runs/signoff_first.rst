First whole sign-off run
========================

This run built the frozen RTL from a clean clone to a routed layout, its GDS and
hand-off views, and ran ``make signoff`` on it: every check of signoff in both
modes at SS, TT and FF, then the project's own checks. It is the first run in which
every result comes from one commit and one ``make`` command.

Inputs
------

A clone of main at commit 0d31cc0 started ``make signoff RECORD=1 THREADS=8`` with
an empty build folder on local disk. Two commits were pulled into the clone while
synthesis and placement ran: 2151c17 (the layout picture from the GDS) and fab89d2
(the own checks beside signoff and the faults of the own checks). Neither touches a
file that an earlier stage reads, so every result equals that of a clean run of
fab89d2. The flow commits that followed on main (port buffers, timed scan ends,
the slew guard of the ECO and the dead-driver sweep before routing) are not in this
run.

Stages
------

==================  ==========  ==========  ==========  ==========================
Stage               Setup WNS   Setup TNS   Hold WNS    Note
                    SS (ps)     SS (ps)     FF (ps)
==================  ==========  ==========  ==========  ==========================
placement           -4.7        -106        (ideal)     129,754 cells, as in CI
tree, repaired      -93.9       -59,197     +1.3        port register 103.2 ps
                                                        early at SS
global route,       -121.7      -92,585     +4.8        overflow 0
repaired
detailed route,     -106.8      -65,602     -7.2        0 violations
extracted
after ECO           -94.8       -60,378     -6.2        SLVT share 0.141
==================  ==========  ==========  ==========  ==========================

Detailed route took 128 minutes at 8 threads with a peak of 38.7 GB, and the
violations went 38,418, 5,808, 4,306, 113, 0. Wire length is 648,924 um with 1.35
million vias. The finish stage found no dead driver after routing, and the GDS
merge ran clean with the two SRAM stubs empty (the picture beside this file is
drawn from that GDS). The three hand-off views were written in sessions of their
own, in parallel: ``make`` was restarted with ``-j3`` when the ECO stage began, and
resumed from its content stamps.

Setup is worse than on the first full layout (-73.8 ps), although placement met
timing within 5 ps. The tree loses it. The worst path runs from the beat queue's
head index (clock at 613 ps) into the slot entries (clock at 462 ps), so 151 ps of
skew between a late ungated branch and an early gated one come on top of 766 ps of
slot decode. The reworked tree stage of commit aaa015b balances every branch to
the mean arrival and ends on the same placement at -31.7 ps and -8,256 ps, with
the port registers within +22.0 ps (SS) of the mean. It is not in this run.

Sign-off
--------

``signoff run`` ran every check at 8 jobs, beside the scan shift, four-state and
power runs of the project. The signoff run took 77 minutes and ended in
SIGNOFF FAIL, since nothing was on the pending list yet: 23 checks passed, rtl,
slack, clocks, electrical and faults failed, and mutants stayed open. Every failing
item is now listed in signoff/pending with its figure. The run was not repeated
with that list. The own checks then gave 5 passes, the four-state and narrow power
misses, and one failure of the listing itself (scan_shift passed while still
listed, and its row is gone).

=============  ========  ===================================================================
Check          Result    Figure
=============  ========  ===================================================================
lock, design   pass
bench          pass      16 items, every run on the RTL
coverage       pass
mutants        open      24 of 30 caught (26 needed), 18 of 20 in control logic
gatesim        pass      the bench on the synthesized and the final netlist, 4 starts each
size           pass      129,754 cells
equiv          pass      final against synthesized netlist, scan_en = 0
rtl            fail      148 of 15,581 registers differ over random runs, 7 macro inputs
                         undecided
structure      pass
crossings      pass
placement      pass
macros         pass
grid           pass
routing        pass      no open, short or rule error (the dead-driver stubs of the first
                         layout are gone)
antenna        n/a       the kit has no antenna rules
power          pass      signoff's own workload figure
ir             pass      0.82% (VDD), 0.88% (VSS), ideal supplies on the M9 pins
drc            pass      80 of 400 windows, macros as black boxes
lvs            pass      GDS metal traced to the cells' pins, no device extraction
corners        pass
parasitics     pass
slack          fail      setup -94.8 ps at SS; hold -6.2 ps (FF, func), -111.2 ps (SS,
                         shift, scan_in)
clocks         fail      adc_strobe_reg 96.5 ps early at SS (limit 40.7 ps); clock slew
                         145.7 ps at TT on 3 pins (limit 60 ps)
electrical     fail      slew over 320 ps on 17 pins at SS, 83 at FF; 111 ports without
                         a buffer
sdc            pass
constrained    pass
exceptions     pass
faults         fail      3 of 5: the views fault's copy lacked the views, and the
                         four-state fault's clean copy fails
goals          pass      2.0 input and 10.0 output cycles per sample
record         n/a       18 figures written to runs/signoff.csv
=============  ========  ===================================================================

The worst setup path starts at the beat queue's head index, 2 levels of buffers fan
it out to the slot decode, and it ends at a slot entry::

    613.4  clock network delay (propagated), launch
    699.1  u_align_buffer/beat_head_r[1]_reg/QN
   1031.5  u_align_buffer/_11569_/Y (OR5x1)
   1286.7  u_align_buffer/place3999/Y (BUFx12f)
   1380.2  u_align_buffer/slot_entry[193][0]_reg/D
    462.5  clock network delay (propagated), capture

(global route figures; the extracted path is the same and reads -94.8 ps).

Own checks
----------

=====================  ========  ======================================================
Check                  Result    Figure
=====================  ========  ======================================================
scan_shift             pass      32 chains shift their pattern through 15,264 flops
                                 (Icarus, 185 s)
four_state             fail      out_symbol and out_entry unknown in 397 of 400 samples
                                 after reset
start_utilization      pass      0.5411
gated_flop_share       pass      0.945
slvt_share             pass      0.141
views                  pass      SS, TT and FF Liberty, SPEF, netlist, SDC, LEF
idle_power_ratio       pass      0.119 (full load 38.1 mW of standard cells at TT)
narrow_power_ratio     fail      0.727
power_annotation       pass      every pin and clock pin annotated from the TT SPEF
=====================  ========  ======================================================

The four-state miss is in the framer. Its head register is reset, but it loads
from the alignment macro's read data whenever the head is empty, so an unwritten
word reaches ``out_symbol`` and ``out_entry`` while ``out_valid`` is low. Gating the
load with the incoming beat's valid is an RTL change after freeze, and this failing
check is its reason.

The rtl check compares the final netlist with the RTL register by register and
falls back on random runs where a proof is incomplete. It found 148 registers whose
next states differ there, while equivalence with the synthesized netlist and the
whole bench on both netlists pass. Synthesis left 37 registers of the final netlist
and 3 of the RTL without a partner (hist_rd_word in the feeder and room_ahead in the
contexts among them), so the comparison around them starts from unmatched states.
The cause lies in synthesis (run ``rtl_check_first``).

Sign-off of the first full layout
---------------------------------

Before the release run reached its own layout, signoff ran on the first full
layout's final database (RTL of da98e04), with the GDS streamed again by the
repaired GDS step. It ran every layout, timing, deck and logic check at 4 jobs and
took 83 minutes beside the release run. It found five faults of the flow that the
flow's own reports had not shown, and each has a fix on main that the release run
above does not have:

==============================  =========================================  ==========
Finding                         Cause                                      Fix
==============================  =========================================  ==========
110 ports meet logic with no    no port buffers were ever inserted         3dd5f48
buffer (electrical)
shift-mode hold from scan_in    the functional SDC false-paths the chain   3dd5f48
-98.5 ps at SS, -66.2 ps at FF  ends, and the flow loads no other mode
11 pins over the 320 ps slew    the ECO's Vt recovery slowed drivers       cc63141
limit, worst 405 ps             without a slew check
4 M1 minimum-area errors        the finish stage removed three dead        fe25f5b
(routing, and 3 in the DRC      repair buffers after routing and left
deck)                           stubs of their input nets
port register 66.3 ps early     the tree pads no early port register       aaa015b
against a 40.7 ps limit
==============================  =========================================  ==========

The limit on port registers is 40.7 ps (5% of the period) in signoff's clocks check,
where the issue's target of 30 ps is tighter. Three clock pins (u_engine/u_feeder/
pair_ctx_reg among them) had 108 ps of slew at TT against signoff's 60 ps. Setup
read -73.8 ps at SS as in the flow's own ECO report, hold in the functional mode
-5.7 ps at FF, and the IR drop was 1.06% (7.4 mV) with ideal supplies on the M9
pins. Power was 56.5 mW on signoff's workload. LVS (GDS metal traced to the cells'
pins, since the kit has no LVS deck), equivalence with the synthesized netlist,
crossings, the grid, the macros and the bench on both netlists (gatesim) passed.

The rtl check failed on that layout: 1,416 of 15,214 registers' next states and
208 macro inputs differ from the RTL of da98e04, with 83 registers of the final
netlist that have no partner in the RTL. The release run shows whether this
holds for the frozen RTL.

Reworked tree stage
-------------------

The tree stage of commit aaa015b was run on this run's placement, restarted from
its saved tree (``CTS_RESTART=tree``) and not from the placement, so that the tree
itself is the same size as above. After the tree, every register and SRAM is brought
toward the mean arrival in measured rounds (15 ps for port registers, 25 ps for the
rest): a late branch loses its nearest delay buffer, an early one gets a BUFx4 ahead
of its highest clock pin. Four registers reached over up to 125 um of wire get a
buffer halfway, and the tree's buffers are held during repair.

==================================  ==================  ==================
End of the tree stage               this run            aaa015b
==================================  ==================  ==================
clk port registers, SS / FF         -103.2 / -65.1 ps   +22.0 / +12.1 ps
setup at SS before repair           -147.3 / -83,791    -70.6 / -31,132
setup at SS after repair            -93.9 / -59,197     -31.7 / -8,256
hold at SS / FF                     +6.7 / +1.3 ps      +8.3 / +4.7 ps
hold buffers                        9,105               7,809
worst clock pin slew at SS          195 ps              54.7 ps
==================================  ==================  ==================

A global route on that tree read -58.2 ps and -31,742 ps after repair, against
-121.7 and -92,585 here. The alignment buffer's slot decode (about 770 ps of
logic) still fails by up to 32 ps after the tree. Global route and the ECO can
still resize clock buffers and move the port registers off the mean.
