=============================
Cahow-DFE chip integration
=============================

``cahow_dfe`` is a hard macro for the ASAP7 PDK: the receive front end of one antenna
pair, with the transmit bus of the modem passing through it from north to south. The
function, ports and registers are given in *Cahow-DFE specification* and
*Cahow-DFE interface*. This note covers what the top level needs to place, connect
and time the block.

Status
======

The block is not closed and not signed off. Open items stand in signoff/pending with
their figures until they are closed. The figures measured so far, with the run that
made each:

.. list-table::
   :header-rows: 1
   :widths: 30 28 14 28

   * - Figure
     - Result
     - Target
     - Run
   * - Cells after synthesis of the frozen RTL
     - 129,754 (120,166 without buffers and ties)
     - about 50,000 (estimate)
     - ``signoff_first``
   * - Setup WNS at SS, routed and extracted
     - -94.8 ps, missed
     - 0
     - ``signoff_first``
   * - Hold WNS at FF, routed and extracted
     - -6.2 ps, missed
     - 0
     - ``signoff_first``
   * - Port registers against the mean arrival
     - 103.2 ps early, missed
     - within 30 ps
     - ``signoff_first``
   * - Gated flops
     - 0.945
     - at least 0.85
     - ``signoff_first``
   * - SLVT share of cells, final
     - 0.141
     - at most 0.25
     - ``signoff_first``
   * - Full-load power at TT, standard cells
     - 38.1 mW
     -
     - ``signoff_first``
   * - Idle over full load
     - 0.119
     - at most 0.15
     - ``signoff_first``
   * - Narrow over full load
     - 0.727, missed
     - at most 0.55
     - ``signoff_first``
   * - Mutants killed
     - 24 of 30, missed, and 18 of 20 in control logic
     - 26 of 30, 14 of 20
     - CI

The SRAM macros have typical timing views only, so every timing and power figure
that rests on them stays an estimate even after sign-off. The ``workload`` run
measures 2.0 cycles per input sample and 10.0 cycles per output sample, and coverage
passes. The figures of the whole sign-off run are in runs/signoff_first.rst.

Hand-off views
==============

The Makefile builds every view from a clean checkout with the installed tools.

==========================  ==========================================================
View                        Contents
==========================  ==========================================================
GDS                         Full layout, standard cells and the five macros merged
LEF                         Abstract with pins on M4 to M7, supply pins on M8 and M9,
                            and routing blockages on M1 to M7
Liberty, SS, TT and FF      Timing model of the block at the setup corner (SS, 0.63 V,
                            100 C), TT and the hold corner (FF), from the routed
                            database, each written in a session of its own corner
Netlist and SPEF            Verilog netlist after scan insertion, with the extracted
                            parasitics of the routed block
SDC                         One file per mode: ``func`` and ``shift``
Power reports               TT power of the ``workload``, ``idle`` and ``narrow``
                            runs, from the testbench's activity on the final netlist
==========================  ==========================================================

Outline and pins
================

The die is 242.028 x 153.090 um (37,052 um2) around a core of 237.708 x 148.770 um
(1.6 to 1, long side east to west), set from the synthesis of the frozen RTL at 54%
start utilization. The outline is fixed from RTL freeze on, and the LEF gives it.

=======  ==================================================  =====================
Edge     Ports                                               Layers
=======  ==================================================  =====================
West     ``adc_*``, ``clk`` and ``rst_n`` in the middle      M4, M6
East     ``out_*``, ``out_ready``                            M4, M6
North    ``tx_in_*`` in the middle third (x 81 to 162 um),   M5, M7
         APB, ``pclk``, ``presetn`` and ``irq`` in the
         east third
South    ``tx_out_*`` in the middle third, ``scan_en`` and   M5, M7
         ``scan_in`` in the west third, ``scan_out`` in
         the east third
=======  ==================================================  =====================

The port budgets in *Cahow-DFE interface* are external delays from the mean clock
arrival at the port registers, which sit within 30 ps of it. Every input is timed with
a ``BUFx4_ASAP7_75t_R`` driver and every output with 4 fF, except the transmit outputs
with 10 fF. The top must meet the same budgets on its side.

Clocks and resets
=================

===========  ===========================  =================================================
Signal       Requirement                  Note
===========  ===========================  =================================================
``clk``      1228.8 MHz                   Ten times 122.88 Msps, twice the ADC rate
``pclk``     200 MHz                      Asynchronous to ``clk``, no phase relation needed
``rst_n``    low for 64 ``clk`` cycles    Synchronous, so ``clk`` must run while it is low
``presetn``  low for 8 ``pclk`` cycles    Synchronous, so ``pclk`` must run while it is low
===========  ===========================  =================================================

The resets may be asserted and released in any order, alone or together. At power-up
both are held until both clocks are stable. After a release, software waits for
``STATUS.CLK_READY`` before it makes a crossing access, and a crossing access made
earlier ends with ``pslverr``. The first input sample is counted three cycles after
``rst_n`` rises.

Transmit feed-through
=====================

The transmit bus (``tx_in_data[255:0]``, ``tx_in_valid``) passes through two registers,
R1 in a strip along the north edge and R2 in a strip along the south edge, and leaves
on ``tx_out_*`` two cycles after it enters. Neither register has a reset, so a reset of
the receive path never drops transmit traffic. The data registers load only with valid.
The budgets are 405 ps in and 405 ps out, for neighbours some distance away. The
transmit side should drive ``tx_in_valid`` from power-up, because ``tx_out_valid`` is
unknown until two cycles after it is first driven.

Scan
====

The block has full scan with 32 chains of at most 500 flops (``scan_in[31:0]``,
``scan_out[31:0]``). Chain 31 holds the ``pclk`` flops, the others the ``clk`` flops,
so no chain mixes domains. The chains invert, because ASAP7 scan flops have only QN,
so the pattern tool must be given the inversion of each chain. ``scan_en`` is the shift
enable and the test enable of every clock gate. Shift runs at 100 MHz on both clocks
with a 3.0 ns budget on every scan port. On the placed database the ``clk`` chains
hold 478 or 479 flops each and the ``pclk`` chain 424.

Power grid
==========

The block's grid runs M1 and M2 followpins, M5, M6 and M7 straps, and M8 and M9
straps at a pitch of 21.6 um, which carry its supply pins. M8 and M9 belong to the
top's power, so the top connects to the block's straps there and routes no signals
over it on those layers. The block uses M1 to M7 for signals.

The static drop limit of 2% per rail is shared between the levels, because the drop
in the top's grid and the drop inside the block add. The block is checked against 2%
from its own supply pins. The top must therefore keep its own drop to the block's
pins within whatever the block's measured figure leaves of the 2%. That figure is not
measured yet. Its analysis uses 3.0 mW per 256 x 64 macro and 2.5 mW per
128 x 64 macro.

Two instances
=============

A modem with four receive antennas carries two instances, one per antenna pair. They
are independent: each has its own ADC bus, output stream and APB slot, and both run
on the same ``clk``. Each counts its own input samples from its own reset. When
``rst_n`` of both is released in the same cycle and both ADC buses start together,
the two counts stay equal, so software retunes all four antennas at one sample by
scheduling both instances with the same ``S``. A ``SAMPLE_COUNT`` write cannot align
the two, because the sample at which it takes effect depends on the phase of ``pclk``
against ``clk`` (*Cahow-DFE interface*, section *Commands*). If only one instance lies
on the transmit route, the other has ``tx_in_valid`` tied low and ``tx_in_data``
tied to a constant, so its transmit registers never load.
