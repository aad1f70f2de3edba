Folding the symmetric halfband pairs
====================================

The narrow workload of run ``signoff_second`` came to 0.729 of full-load
standard-cell power against the limit of 0.55. The largest workload part after the
running decimator is the antenna 0 halves of the engine's lanes, which take every
halfband tap as its own product, although the taps come in equal pairs. This is the
third attempt of the narrow power plan (*Cahow-DFE specification*, section "Narrow
power plan", row "Lanes, antenna 0 halves and shared lane registers").

The change is kept on its branch and is not in the RTL of main, because its cells
take start utilization out of the band of the frozen outline (figures below).

Change
------

Each lane half now has a 32-bit hold register (change F-5). A halfband block reads its odd-offset samples in a
folded order, the first sample of a tap pair waits in the hold register, and when its
partner is read the lane loads the 17-bit sum into its operand register and multiplies
once. With one hold register per half, 6 of the 28 HB1 pairs and 4 of the 16 HB2 pairs
of a block stay unfolded at 4 lanes, the fewest that any read order leaves. Narrow
then needs 12.5 products per decimated period instead of 19.5.

The multipliers of the lanes take 17 bits instead of 16, because two full-scale
samples add to -65,536. To pay for part of the area, the accumulators and the
carry-save vectors of the lanes are 35 bits wide instead of 40, which is the width the
decimator uses and holds every sum of the engine exactly. The number of reads and the
step of each task's last read are unchanged, so the latency and the engine cycle
budget stay as they were. Every output bit is unchanged.

Inputs and method
-----------------

The baseline is the placement of main at 3fa40df that the release run made, measured
with the same command as the attempt:

=================  ==================================  ==================================
                   Baseline                            Attempt
=================  ==================================  ==================================
RTL                3fa40df (main)                      fcf424d, branch ``power-fold``
synthesis          ``synth.v`` dcaaf4b5f671...         ``synth.v`` a8c0b5665c2a...
placed database    ``7_place.odb`` 3dd9d643319d...     ``7_place.odb`` d6ec491713e9...
placed netlist     ``write_verilog``, f2928975e96a...  ``write_verilog``, b81b684b78b6...
placement threads  8                                   2
=================  ==================================  ==================================

For the attempt::

    make place THREADS=2
    cp build/flow/7_place.odb build/attempt_place/
    openroad: read_db build/attempt_place/7_place.odb
              write_verilog build/attempt_place/7_place.v
    python3 scripts/power_run.py --netlist build/attempt_place/7_place.v \
        --odb build/attempt_place/7_place.odb --placement --build build/power_attempt --threads 2

Both runs annotate 100.00% of pins and clock pins from the dumps (489,250 of 489,252
pins in the attempt), and every gate-level run ended with BENCH PASS. The attempt's
power run took 19.5 minutes.

Results
-------

Standard-cell power in mW at TT, by the parts of the plan:

===========================================  ======  ======  ======  ======  ======  ======
Part                                         Full            Idle            Narrow
-------------------------------------------  --------------  --------------  --------------
\                                            Before  After   Before  After   Before  After
===========================================  ======  ======  ======  ======  ======  ======
Running decimator (``u_dec0``)               19.507  19.401  0.155   0.154   19.449  19.344
Idle decimator (``u_dec1``)                  19.417  19.405  0.155   0.155   0.155   0.155
Lanes, antenna 0 halves and shared           0.146   0.150   0.146   0.150   3.607   2.810
Lanes, antenna 1 halves                      0.141   0.135   0.141   0.135   0.148   0.158
Engine fixed cost                            0.456   0.455   0.370   0.371   1.689   1.663
Mixer and feeder                             1.950   1.965   0.136   0.139   1.190   1.197
Alignment buffer and framer                  3.859   3.855   3.753   3.752   3.737   3.734
Clock port nets (no tree yet)                0.265   0.265   0.265   0.265   0.265   0.265
Time base, history, rest of ``u_front``      1.271   1.270   1.219   1.218   1.245   1.242
Crossings, APB, TX, retune, filter, resets   1.601   1.606   1.539   1.539   1.561   1.565
Chain contexts                               0.365   0.365   0.168   0.168   0.367   0.367
Top-level and port buffers                   0.251   0.240   0.035   0.034   0.170   0.233
Standard cells                               49.229  49.111  8.082   8.081   33.583  32.734
Ratio to full load                                           0.164   0.165   0.682   0.667
===========================================  ======  ======  ======  ======  ======  ======

The lines of the attempt's summary that carry the verdict::

    u_engine/u_mac/g_lane/g_half0             0.135      0.135      2.220
    u_engine/u_mac/g_lane                     0.015      0.015      0.590
    FIGURE power_narrow_ratio 0.667
    FAIL full 49.11 mW, idle 0.165, narrow 0.667, annotated 1.0000, gated 0.941

Narrow falls by 0.85 mW and the ratio by 0.015. The lane row falls by 0.80 mW, 22%,
while the products fall by 36%. The antenna 0 halves drop from 3.325 to 2.220 mW, and
the shared lane row rises from 0.282 to 0.590 mW, because the synthesized pre-adders
of both halves carry no half name and are counted there. The pre-adders follow the
bank output on every read, whether or not the lane loads, so they cost switching
power in every read cycle of the engine. The running decimator again reads about
0.1 mW lower with unchanged RTL, which is the resolution of this comparison. Full load
moves by 0.12 mW and idle by less than 0.01 mW.

The area does not fit. Synthesis gives 136,133 cells and 17,047.3 um2 of standard
cells against 131,507 and 16,576.4 um2 on main, and 15,425 flops against 15,401. Each
lane module grows by about 1,000 cells, most of them in the pre-adders, which the
mapping for speed builds as carry-lookahead adders. The Booth trees of the wider
operand add 1,184 cells in all, and the narrower carry-save registers and final adders
save 608. The start utilization is 0.5575
on the floorplan database (0.5442 on main), outside 0.54 within 0.005, so the
floorplan check passes 55 of 56 items and fails ``start_utilization``. The placed
database holds 137,377 instances (132,878 on main) and 18,193.0 um2 in the core
(17,706.9 on main). The worst setup slack at placement is +0.92 ps at SS with ideal
clocks (+1.64 ps on main), on the alignment buffer's ``open_ok_reg``, and none of the
20 worst ``clk`` endpoints of the flow's report lies in the engine.

The changed RTL passes all 16 bench items (``signoff run signoff/cahow_dfe.toml
--only bench -j 2``, 390 s) and coverage (99.08% of lines, 98.98% of branches).
``tests/engine/compare.sh`` finds every engine result and stage write of the twelve
bench runs in the same cycle and with the same value as with the RTL at the freeze
(37,228 events), so the worst engine latency stays at 916 cycles against
``10 G = 1,100``. The same comparison fails on a lane that drops the held sample
from the pre-add.

What the figures rest on
------------------------

- There is no clock tree at placement, so each gated clock is one net from its gate
  and the trunk row is empty. The ratios at placement differ from those of a final
  netlist, and a placement ranks the lever only by its change against the baseline.
- The baseline was placed at 8 threads by the release run and the attempt at 2
  threads, because of this run's thread cap. The flow and its settings are the same.
- The dumps come from zero-delay Verilator runs, so glitches in the pre-adders and
  multiplier trees are not in the figures.
- The SRAM macros are left out of both ratios.

Not checked
-----------

The attempt was not taken through the clock tree, routing or the final power run, so
its saving on a final netlist is not known. Gate-level simulation, equivalence, the
RTL match of the final netlist and the mutants were not run on the changed RTL. The
fold orders for 5 and 6 lanes were checked against the coefficient ROM's roles and
taps, but the bench runs only at 4 lanes, so no simulation covers them. The
attempt does not fit the frozen outline. At 0.545 the 35,363.8 um2 core takes at most
16,604.8 um2 of standard cells beside the macros, so the fold needs about 440 um2 less,
from smaller pre-adders or another part, before it can be merged.
