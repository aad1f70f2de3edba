Alignment buffer gate opened only for a change
==============================================

The narrow power check of run ``signoff_second`` gave 0.729 of full load against the
limit of 0.55. The narrow power plan (*Cahow-DFE specification*, section "Narrow
power plan", row "Alignment buffer and framer") charges 0.60 mW in idle to what the
alignment buffer's ``u_core_gate`` clocks on a final netlist, and says the gate is
open in every workload. This is the plan's second attempt on the narrow ratio.

In the frozen RTL the gate's registered enable was raised by each raw input and
again by its registered copy (``tick`` and ``tick_q``, the strobe, the clear), by a
valid beat at the input and by the beat queue, and by the walker and framer busy
flags. Each term keeps the gate open one cycle after the last change it stands for.
In idle the walker acts only in the cycle after a tick, yet the gate opened in two
cycles of every ten.

The change is kept on its branch and is not in the RTL of main. It leaves the ratio
where it was, and its synthesis takes start utilization out of the band of the
frozen outline (figures below).

Change
------

Change F-4 keeps the
enable in a register, ``core_enable``, which drives the gate's enable pin through
one inverter as before. Its input now predicts whether any register under the gate
changes in the next cycle:

=====================  ==================================================================
Term                   Opens the next cycle for
=====================  ==================================================================
``rst``                every register under the gate, while a reset lasts
``tick``               the walker's step, the slot flags and a ``SAMPLE_COUNT`` restart
``strobe_valid``       a new symbol mark
``clear_drops``        the drop count, overflow flag and event
walker                 a restart, or a release still due after this cycle's step
queue                  a beat in the queue, unless its one beat surely leaves now
drop event             the event flag, which clears one cycle after it rises
framer                 a read issued or in flight, a queued beat, or a head that is
                       not taken in this cycle
=====================  ==================================================================

A waiting symbol mark changes only with a read or a new strobe, so it opens
nothing by itself. A beat decided while a release is still due may lose the port to
the read, and the queue term keeps the gate open for it rather than wait for the
read decision, which is the latest signal in the module. A walker that stalls for
read credit needs no term, because the framer then holds four beats.

Every output bit and cycle is unchanged. The random comparison
``tests/align/compare.sh`` now also runs the changed module with its gate held open
by the test enable, and checks every cycle that the state under the gate (walker,
slot flags, entries of full slots, drop count, framer) matches that copy. A new mode
offers few beats, so that the gate is closed in 36 to 41% of its cycles. Sixteen
seeds of a million cycles pass, with the gate closed in 8.6% of all cycles out of
reset. Six enables with one term removed each fail it in 5 seeds of 200,000
cycles (strobe, clear, drop event, the second due release, the queue's last beat,
the framer). A seventh, a term for the credit stall, passed when removed and is not
in the RTL. The comparison
now holds a reset for at least two cycles, because the gate lets a reset through from
its second cycle on, as the frozen module does. The changed RTL passes all 16 bench
items (``signoff run signoff/cahow_dfe.toml --only bench -j 1``, 433 s) and
coverage (``--only coverage``, 99.08% of lines and 98.98% of branches).

In the dumps of the power runs below the gate's enable is high for this share of
the window:

==========  ========  =======
Workload    Before    After
==========  ========  =======
Full load   0.650     0.500
Idle        0.200     0.100
Narrow      0.294     0.194
==========  ========  =======

Inputs and method
-----------------

Both placements were measured the same way as in the first attempt (record *Operand
holding in the idle antenna's lane halves*)::

    openroad: read_db build/<name>_place/7_place.odb
              write_verilog build/<name>_place/7_place.v
    python3 scripts/power_run.py --netlist build/<name>_place/7_place.v \
        --odb build/<name>_place/7_place.odb --placement --build build/power_<name> --threads 2

=================  ====================================  ====================================
                   Baseline                              Attempt
=================  ====================================  ====================================
RTL                3fa40df (main)                        503a228, branch ``power-align-gate``
placement          release run, 8 threads                ``make place THREADS=2``
synthesis          ``synth.v`` dcaaf4b5f671...           ``synth.v`` 73cc49d5a231...
placed database    ``7_place.odb`` 3dd9d643319d...       ``7_place.odb`` a447fe07d1b6...
placed netlist     ``write_verilog``, f2928975e96a...    ``write_verilog``, 235230dabfa5...
=================  ====================================  ====================================

Both runs annotate 100.00% of pins and clock pins from the dumps, and every
gate-level run ended with BENCH PASS.

Results
-------

Standard-cell power in mW at TT at placement, by the parts of the plan:

===========================================  ======  ======  ======  ======  ======  ======
Part                                         Full            Idle            Narrow
-------------------------------------------  --------------  --------------  --------------
\                                            Before  After   Before  After   Before  After
===========================================  ======  ======  ======  ======  ======  ======
Running decimator (``u_dec0``)               19.507  19.205  0.155   0.143   19.449  19.147
Idle decimator (``u_dec1``)                  19.417  19.419  0.155   0.152   0.155   0.152
Lanes, antenna 0 halves and shared           0.146   0.141   0.146   0.140   3.607   3.683
Lanes, antenna 1 halves                      0.141   0.135   0.141   0.135   0.148   0.143
Engine fixed cost                            0.456   0.450   0.370   0.370   1.689   1.695
Mixer and feeder                             1.950   1.941   0.136   0.133   1.190   1.182
Alignment buffer and framer                  3.859   3.844   3.753   3.669   3.737   3.732
Clock port nets (no tree yet)                0.265   0.265   0.265   0.265   0.265   0.265
Time base, history, rest of ``u_front``      1.271   1.276   1.219   1.220   1.245   1.247
Crossings, APB, TX, retune, filter, resets   1.601   1.604   1.539   1.541   1.561   1.565
Chain contexts                               0.365   0.365   0.168   0.168   0.367   0.367
Top-level and port buffers                   0.251   0.265   0.035   0.036   0.170   0.194
Standard cells                               49.229  48.910  8.082   7.973   33.583  33.371
Ratio to full load                                           0.164   0.163   0.682   0.682
===========================================  ======  ======  ======  ======  ======  ======

The cells under ``u_core_gate`` read 2.968, 3.029 and 2.992 mW before and 2.965,
2.949 and 2.994 mW after (full, idle, narrow). The alignment buffer moves by
0.08 mW in idle and by under 0.02 mW in the other two workloads, although its gate
now opens in a quarter to a half fewer cycles. The running decimator reads 0.30 mW
lower although its RTL did not change, and the changes in narrow and full load are
within that difference between two placements.

The placement cannot show this lever. Without a tree, ``core_clk`` is one net from
the gate's ICGx1 to 1,292 flops, with 520 to 670 fF and a slew of 5.7 ns. The power
tool holds the activity of that net to about 2.53e8 transitions per second (0.21
per cycle) in every dump, so a flop under the gate costs the same whether the gate
opens in a tenth of the cycles or in two thirds of them. Only the attempt's idle
dump falls below that limit::

    u_align_buffer/u_core_gate/u_icg/GCLK 2.52641e+08 0.100 vcd slew 5735.945312   (before, idle)
    u_align_buffer/u_core_gate/u_icg/GCLK 2.45761e+08 0.050 vcd slew 5736.160645   (after, idle)
    u_align_buffer/slot_entry[5][0]_reg   2.48e-6 W before, 2.41e-6 W after (idle)

With the activity of that flop's clock pin set by hand it reads 2.48 uW for any
value from about 0.21 to 2 transitions per cycle, and 1.21 uW at 0.1. The other
unit gates have slews under 0.5 ns at placement, and their clock nets carry the
activity of the dump (``u_hist_gate`` 4.91e8 per second with its enable high in
0.200 of the cycles), so the limit is taken to come from the slew. The figures at
placement therefore neither confirm nor refute the lever, and the plan credits a
gated clock with its final-netlist figure.

Final-netlist estimate
----------------------

On the final netlist of run ``signoff_first`` the cells under ``u_core_gate`` drew
0.60 mW in idle, with the frozen enable open in 20% of the cycles as in the
baseline above. In idle only the walker
and two slot flags change at each tick, so nearly all of it follows the gate's
clock. Taken in proportion to the open share, that is about 2.8 mW for a gate open
in every cycle, after about 0.04 mW of leakage. The shares above then
give these savings on a final netlist (estimate):

==========  ============  ===================================
Workload    Saving (mW)   Ratio on ``signoff_second`` figures
==========  ============  ===================================
Full load   0.42          (37.81 mW)
Idle        0.28          0.120 to 0.114
Narrow      0.28          0.729 to 0.730
==========  ============  ===================================

Full load loses more than narrow, because the gate closes between ticks there as
well, so the narrow ratio does not move (review case P-3). The lever saves power in
every workload and brings the idle ratio down, but it is no lever on the narrow
ratio.

Timing and size
---------------

The worst setup slack at placement is +2.79 ps at ``open_ok_reg`` (+1.64 ps before,
at ``beat_tail_r[20]_reg``). The enable register has +7.84 ps, fourth worst in
``clk``, because its input now follows the walker's due count and the framer's
state. Its output path to the gate is the same inverter as before, so the gate's
early clock after the tree costs it no more than in the frozen RTL.

Synthesis gave 133,201 cells and 16,755.2 um2 of standard cells (131,507 and
16,576.4 um2 before), with 15,401 flops in both. A synthesis of 3fa40df in the same
clone at ``THREADS=2`` gives exactly the release run's 131,507 cells and
16,576.4 um2, so the thread count does not explain the difference. Most of it sits
in units whose RTL did not change (the Booth trees of every multiplier have 1,529
more cells, and the sequencer and coefficient ROM about 200 more), and the
alignment buffer and framer have 230 more. This is taken to be the mapping's
sensitivity to the order of its input, which shifts with any RTL change, but it was
not proved. The start utilization is 0.5493 (0.5442 before), outside 0.54 within
0.005, so the floorplan check would fail on this synthesis. The placed core holds
17,924.7 um2 (17,706.9 before).

What the figures rest on
------------------------

- The baseline was placed at 8 threads by the release run and the attempt at 2,
  because of this run's thread cap, so the rule that an attempt is placed at its
  baseline's thread count was not met.
- The dumps come from zero-delay Verilator runs of the placed netlists.
- The final-netlist figures are estimates in proportion to the open share, from the
  idle figure of run ``signoff_first``. No final netlist of the changed RTL exists.
- The SRAM macros are left out of both ratios.

Not checked
-----------

The attempt was not taken through the clock tree, routing or the final power run.
Gate-level simulation, equivalence, the RTL match of the final netlist, the mutants
and the floorplan check were not run on the changed RTL, and the floorplan check
would fail on the start utilization of this synthesis.
