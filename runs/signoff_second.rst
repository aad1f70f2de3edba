Second whole sign-off run
=========================

This run took the flow fixes that the first whole sign-off run called for through a
whole ``make -j3 signoff RECORD=1 THREADS=8`` from a clean clone: port buffers and
timed scan chain ends, the reworked tree stage, the slew guard of the ECO, the
dead-driver sweep before routing, the framer head change F-1, the new views stage
and the mutant tests of the wrap run. It is run ``signoff_second``.

Inputs and restarts
-------------------

A clean clone of main at 6d290d2 stopped in synthesis: under ``make -j3`` the ORFS
sub-make started its second step before the first had written its RTLIL. Commit
b4f427f runs the two steps one after the other, and the run started again from an
empty build folder. Global route then stopped at its first setup move with the
router's own error::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (401, 189) usage=65535 limit=3300

The stage opened an incremental global route around the resizer, which opens one
of its own when it works on global route parasitics. Commit e519255 repairs first
and opens the outer session only for the sweep and the legalization after it, and
holds the tree's buffers during the repair as the tree stage does. The clone was
moved to e519255 and ``make`` resumed from the stamps at global route, so synthesis,
placement and the tree are those of b4f427f, and every later stage is that of
e519255. No file that an earlier stage reads differs between the two.

Stages
------

==================  ==========  ==========  ==========  ==========================
Stage               Setup WNS   Setup TNS   Hold WNS    Note
                    SS (ps)     SS (ps)     FF (ps)
==================  ==========  ==========  ==========  ==========================
synthesis                                               129,733 cells
placement           +3.3        0           (ideal)     core utilization 0.538
tree, repaired      -41.3       -69         +4.7        6,478 hold buffers, port
                                                        registers within +16.6 ps
global route,       -68.8       -20,366     +4.5        overflow 0, 476 more hold
repaired                                                buffers
detailed route,     -38.4       -6,719      -7.3        0 violations after 6
extracted                                               iterations, SS hold -10.6
after ECO           -38.4       -1,237      -7.3        SLVT share 0.164
==================  ==========  ==========  ==========  ==========================

Detailed route took 122 minutes at 8 threads with a peak of 37.4 GB, and the
violations went 38,244, 6,215, 4,586, 207, 4, 0. Wire length is 642,182 um with 1.34
million vias. The finish stage found no dead driver, and the GDS merge ran clean with
the two SRAM stubs empty.

The reworked tree stage did what the first run asked of it: setup after the tree
went from -93.9 to -41.3 ps, its TNS from -59,197 to -69 ps, and the port registers
sit within +16.6 ps (SS) and +14.7 ps (FF) of the mean arrival. Only three endpoints
fail after the tree, all of them clock gate enables in the alignment buffer, and the
50 worst paths are all there (``flow/path_causes.tcl`` on the tree database, placement
parasitics):

::

   slack    skew   logic    wire cells  cause        endpoint
   -41.3   153.7   669.1    75.4    31  clock gate   u_align_buffer/_16435_/ENA
   -15.3   117.9   693.3    51.1    33  clock gate   u_align_buffer/u_framer/_2667_/ENA
   -12.0   117.9   701.5    50.9    33  clock gate   u_align_buffer/u_framer/_2668_/ENA
     0.9   109.9   680.4    78.4    31  skew         u_align_buffer/_16438_/D
     1.5    48.1   741.6    80.6    32  logic depth  u_align_buffer/slot_entry[252][0]_reg/D

The gate ``_16435_`` clocks ``beat_head_r`` and ``beat_head_entry`` from the
ungated ``clk`` tree at 224 ps, with an enable that the gated walker decides from
``oldest`` (clock at 342 ps). Synthesis was meant to keep these registers off clock
gates, but its selection reached only the tail's flops. The two framer gates clock
``mark_n[0]``, whose enable is the walker's read. Both are fixed in synthesis on main
since this run, and the slot decode behind them by change F-2.

Global route added what the tree's estimate did not see: -85.8 ps before repair, with
926 failing endpoints, the worst in a decimator's pre-adders, the alignment buffer and
a bank's write data. The bank path (``u_feeder/fifo_read[0]`` to
``u_bank_b/u_macro/wdata_in[1]``, -52.9 ps) fans out through three buffers to 128
loads and carries two hold buffers of 37 ps each. Hold repair at global route
inserted 476 buffers with setup violations allowed, and setup TNS went from -4.6 ns
after the setup repair to -20.4 ns.

Extraction then gave back most of it (-38.4 ps, TNS -6.7 ns), and hold moved the other
way: global route reported +6.0 ps at SS and +4.5 ps at FF after its repair, and the
extracted block has -10.6 ps and -7.3 ps, on scan inputs of the history macros'
read registers and the retune multiplier. The ECO's Vt swaps bring setup TNS to
-1.24 ns but mend no hold miss, and its hold buffers with an ECO route are not in
this run (flow of e519255).

Sign-off
--------

``signoff run`` ran every check at 8 jobs, beside the scan shift, four-state and
power runs of the project, and took about an hour. It ended in SIGNOFF FAIL with 22
checks passing, and runs/signoff.csv holds its figures. The pending list of the clone was that of the first whole run, so
five of its rows now fail only because nothing fails under them (port buffers, port
register arrival, clock pin slew and the two faults), and they are gone from the list.
The lock check found no lock beside this clone and was not applicable.

=============  ========  ===================================================================
Check          Result    Figure
=============  ========  ===================================================================
bench          pass      16 items, every run on the RTL
coverage       pass
mutants        open      25 of 30 caught (26 needed), 18 of 20 in control logic
gatesim        pass      the bench on the synthesized and the final netlist, 4 starts each
equiv          pass      final against synthesized netlist, scan_en = 0
rtl            open      148 of 15,581 registers differ over random runs, 10 macro inputs
                         undecided; synthesis of this run predates the fix of bd9bbaf
slack          open      setup -38.4 ps at SS (139 endpoints, TNS -1.24 ns); hold -10.6 ps
                         at SS (7), -6.4 ps at TT (7), -7.3 ps at FF (103), the same in the
                         shift mode, where the chain ends from scan_in now meet hold
clocks         pass      port registers and clock pin slew within their limits (every item
                         passes; only the two stale rows failed)
electrical     fail      data slew 21 pins over 320 ps at SS (335.4 ps), 25 at TT, 57 at FF
                         (344.9 ps); every data port buffered
crossings      pass
routing        pass      0 opens, shorts and rule violations, 642,182 um
drc, lvs       pass      258 rules; 0 opens and shorts of 136,850 nets
ir             pass      0.82% on VDD and 0.87% on VSS at 56.35 mW (TT workload with the
                         SRAM figures), worst at the alignment macro
power          pass      every pin annotated
faults         pass      every planted fault fails its check on a clean copy that passes
goals          pass      die 37,052 um2, input 2 and output 10 cycles per sample
=============  ========  ===================================================================

The own checks passed scan shift (32 chains, 15,264 flops), four-state (every control
output known after reset on the final netlist, so change F-1 works), gated flops
0.945, SLVT share 0.164, start utilization 0.5405, views and the idle power ratio
0.120. Narrow power stays at 0.729 of a 38.23 mW full load (0.727 before).

What this run leaves open
-------------------------

=============================  ======================  ======================================
Miss                           Cause                   On main since this run
=============================  ======================  ======================================
setup at SS                    head clock gate and     synthesis keeps the head and mark_n
                               slot decode in the      off clock gates; F-2 registers the
                               alignment buffer        slot test (+274 ps at placement)
hold after routing             extraction moves hold   ECO stage with hold buffers on
                               12 to 17 ps from the    extracted parasitics; its route is a
                               global route estimate   whole detailed route (about 2 hours)
data slew                      extracted loads over    not addressed
                               the estimate on a
                               multiplier select and
                               a scan input
rtl check                      synthesis recoded,      fixed in synthesis, 0 registers
                               folded and renamed      differ on the synthesized netlist
                               three registers
hold buffers                   6,478 at the tree,      scan chains re-stitched by clock
                               4,454 on scan links     leaf after the tree: 2,542
narrow power                   0.729                   F-3, 0.675 at placement
=============================  ======================  ======================================

None of these changes has been through a whole run. The picture beside this file is
drawn from the GDS, and runs/signoff_second_units.png shows the final placement
with each unit's cells in a colour of its own (decimator 0 red, decimator 1 orange,
the rest of the front end violet, the MAC engine blue, the feeder cyan, the rest of
the engine green, the alignment buffer yellow, the transmit registers white, other
cells grey), the macros outlined white and the transmit strips green.
