Power by unit on the first whole sign-off run
=============================================

The narrow workload of run ``signoff_first`` (flow of commit fab89d2) came to 0.727
of full-load standard-cell power against the limit of 0.55. Its power is split by
unit here to see where narrow spends beyond its one running decimator. The figures come
from the same final netlist, database, TT SPEF and gate-level dumps as that run's
own power check, so the totals are the same to the last digit (38.14, 4.55 and
27.73 mW).

Inputs and method
-----------------

The run's final netlist (sha256 faa7910280f5...), final database (318dbe2cb4c5...),
TT SPEF of the hand-off views (7b116f068f5f...) and the three windowed dumps of its
power folder were copied into ``build/power_first`` and taken through the power
stage again with the unit split of ``scripts/power.tcl``::

    python3 scripts/power_run.py --build build/power_first --threads 1 --stage power
    python3 scripts/power_run.py --build build/power_first --stage summary

Every cell goes to the first row whose name pattern it matches, so a row such as
``u_engine/u_mac`` holds the cells of that instance that no row above it takes. The
lanes are split by antenna half (``g_half[0]`` and ``g_half[1]`` of every lane), and
``u_engine/u_mac/g_lane`` holds what the halves share (coefficient registers, flags,
rounding). The other rows are as follows:

- A clock buffer or inverter counts with the unit whose sinks it drives through the
  tree below it, and a clock gate counts as a sink of its own unit. A cell whose
  sinks lie in several units is trunk (132 cells) when it sits above every unit
  gate, and counts with the gate's unit below one. A dummy load counts with the
  sinks of its net.
- Hold buffers are found by the resizer's name (``hold<N>``), at the top and inside
  the unit names: 9,895 cells, 1,957 of them inside a unit's name.
- Port buffers would carry the names of ``buffer_ports`` (``input<N>`` and
  ``output<N>``), but this run predates the port buffers, so the row is empty.
- ``top`` holds the repair buffers and ties at the top, and the clock port nets are
  C V^2 f of the nets from the ``clk`` and ``pclk`` pins to the tree roots.

Results
-------

Power in mW at TT (0.7 V, 25 C), with the narrow workload split into internal,
switching and leakage power, and the part of each row that is clock tree:

=================================  ======  =====  ======  ========  =========  =======  ======
Row                                Full    Idle   Narrow  Internal  Switching  Leakage  Tree
=================================  ======  =====  ======  ========  =========  =======  ======
``u_front/u_dec0``                 14.534  0.094  14.472  8.053     6.372      0.047    1.783
``u_front/u_dec1``                 14.549  0.092  0.092   0.015     0.001      0.076    0.002
``u_front/u_time``                 0.358   0.359  0.358   0.260     0.092      0.006    0.077
``u_front/u_history``              0.257   0.234  0.247   0.213     0.034      0.001    0.165
``u_front/u_hist0``                0.025   0.005  0.025   0.016     0.009      0.000    0.015
``u_front/u_hist1``                0.029   0.006  0.010   0.005     0.005      0.000    0.009
``u_front``                        0.380   0.371  0.380   0.279     0.100      0.001    0.143
``u_engine/u_feeder/u_mixer``      1.621   0.053  0.894   0.509     0.370      0.015    0.175
``u_engine/u_feeder``              0.540   0.005  0.518   0.353     0.162      0.003    0.312
``u_engine/u_mac/g_lane/g_half0``  0.070   0.070  3.171   1.804     1.323      0.045    0.443
``u_engine/u_mac/g_lane/g_half1``  0.080   0.080  1.488   0.725     0.698      0.064    0.002
``u_engine/u_mac/g_lane``          0.002   0.002  0.521   0.201     0.319      0.001    0.057
``u_engine/u_mac/u_sequencer``     0.008   0.008  0.699   0.543     0.149      0.007    0.330
``u_engine/u_mac/u_bank_control``  0.015   0.004  0.084   0.053     0.028      0.003    0.009
``u_engine/u_mac/u_bank_a``        0.028   0.000  0.130   0.078     0.052      0.000    0.069
``u_engine/u_mac/u_bank_b``        0.021   0.001  0.043   0.010     0.033      0.000    0.025
``u_engine/u_mac/u_coeff_rom``     0.000   0.000  0.044   0.017     0.027      0.000    0.000
``u_engine/u_mac``                 0.140   0.106  0.528   0.322     0.205      0.001    0.300
``u_engine/g_context[0]``          0.296   0.019  0.297   0.220     0.074      0.003    0.139
``u_engine/g_context[1]``          0.019   0.019  0.019   0.016     0.000      0.003    0.000
``u_engine/u_retune``              0.124   0.124  0.124   0.119     0.001      0.003    0.000
``u_engine/u_filter``              0.104   0.038  0.060   0.042     0.015      0.003    0.032
``u_engine``                       0.001   0.000  0.001   0.000     0.000      0.000    0.000
``u_align_buffer/u_framer``        0.216   0.044  0.078   0.060     0.015      0.003    0.023
``u_align_buffer/u_align``         0.061   0.006  0.017   0.009     0.007      0.001    0.010
``u_align_buffer``                 2.207   0.821  1.105   0.774     0.286      0.045    0.355
``u_apb``                          0.044   0.044  0.044   0.037     0.005      0.001    0.010
crossings                          0.411   0.411  0.411   0.359     0.051      0.001    0.084
``u_tx``                           0.041   0.041  0.041   0.034     0.006      0.002    0.035
reset trees                        0.008   0.008  0.008   0.008     0.000      0.000    0.000
top                                0.247   0.021  0.186   0.033     0.151      0.002    0.000
hold buffers                       0.381   0.144  0.312   0.198     0.112      0.001    0.000
port buffers                       0.000   0.000  0.000   0.000     0.000      0.000    0.000
clock trunk                        1.311   1.311  1.311   0.688     0.623      0.000    1.311
clock port nets                    0.012   0.012  0.012   0.000     0.012      0.000    0.012
standard cells                     38.140  4.554  27.731  16.054    11.337     0.340    5.928
SRAM, fixed figures (estimate)     14.0    14.0   14.0
=================================  ======  =====  ======  ========  =========  =======  ======

The crossings are ``u_cmd_channel``, ``u_read_channel``, ``u_event_channel``,
``u_clk_link``, ``u_pclk_link`` and ``u_clk_bridge``, and the reset trees are
``u_clk_reset_tree`` and ``u_pclk_reset_tree``. The SRAM row is the specification's
3.0 mW per 256x64 and 2.5 mW per 128x64 macro (three and two of them) and is not
part of the ratios. The gated-flop share of the same database is 0.945 (14,417 of
15,264 flops behind a clock gate), and 489,786 of 489,788 pins have their activity
from the dumps.

What narrow spends beyond one decimator
---------------------------------------

Narrow must come down to 0.55 x 38.14 = 20.98 mW with full load as it is. The
running decimator takes 14.47 mW of it, so everything else may take 6.51 mW, and it
takes 13.26 mW now. About 4.46 mW of that runs in idle as well (clock trunk, time
base, history control, crossings, the alignment buffer's open gate), so the
workload itself adds about 8.8 mW.

===============================================  ======
Part of narrow beyond ``u_front/u_dec0``         mW
===============================================  ======
MAC engine, every ``u_engine/u_mac`` row         6.71
of which the antenna 0 halves of the lanes       3.17
of which the antenna 1 halves of the lanes       1.49
Clock trunk and clock port nets                  1.32
Alignment buffer, framer and ``u_align`` glue    1.20
Mixer and feeder                                 1.41
Time base, history and the rest of ``u_front``   1.02
Crossings, APB, TX, retune, filter, resets       0.69
Chain contexts                                   0.32
Hold buffers and top-level repair buffers        0.50
Idle decimator (leakage)                         0.09
Total                                            13.26
===============================================  ======

The engine dominates. It is 0.36 mW in full load, where the 100 MHz part bypasses
it, and 6.71 mW in narrow for 19.5 real products per decimated period, so about
0.34 mW per product against 0.24 mW for a decimator product (60 products in
14.47 mW, delay line included). The surprise is the antenna 1 half of the lanes. Its
clock gate keeps its registers still (0.03 mW under ``u_ant1_gate``), but 1.49 mW
of internal and switching power remains, because the shared coefficient register
feeds the first stage of the idle half's multipliers, whose operand is held. The
clock trunk draws 1.31 mW in every workload, and the alignment buffer draws
0.82 mW in idle, 0.60 mW of it under its own unit gate ``u_core_gate``.

What the figures rest on
------------------------

- The activity comes from a zero-delay Verilator run of the final netlist, so
  glitches in the carry-save trees of the multipliers are not in the switching
  power. Every pin carries its own activity from the dump.
- The SPEF is the TT extraction of the hand-off views, and the libraries are the
  kit's TT NLDM tables of the three Vt flavours.
- The SRAM figures are estimates from the specification, never from the macro
  Liberty, which has one corner only. The macro Liberty gives 11.9 mW in narrow,
  which the summary leaves out.
- The clock port nets are computed from their load, because report_power leaves
  out nets that a port drives.

Not checked
-----------

The run was not repeated with the port buffers, the reworked tree (7,809 hold
buffers at the tree stage against 9,105 here) or the framer change F-1, so the
table belongs to the netlist of ``signoff_first`` only. ``make power`` itself was
run as its two commands on the copied inputs, not from a clean clone after the flow,
because the flow takes about four and a half hours.
