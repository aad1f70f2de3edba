=============================
Cahow-DFE chip integration
=============================

``cahow_dfe`` is a hard macro for the ASAP7 PDK that holds the receive front end of
one antenna pair, with the transmit bus of the modem passing through it from north
to south. A modem with four receive antennas places two instances, one per antenna
pair, on the same ``clk``. The function, ports and registers are given in
*Cahow-DFE specification* and *Cahow-DFE interface*. This note gives what the top
level needs to place, power, clock and time the two instances.

This note describes release 1.1, the layout of run ``signoff_eleventh``, which
signoff signed off (``SIGNOFF PASS``) with two own targets open, the narrow power
ratio and the start utilization. What is closed and what is open is listed in
*Cahow-DFE release notes*, section *Release 1.1*. The generated tables below name the run that made them, and
they are written again from every release run by ``make integration RUN=name``
(``scripts/gen_integration.py``).

Outline and pins
================

The die is 242.028 x 153.090 um (37,052 um2) around a core of 237.708 x 148.770 um,
long side east to west. The outline is frozen, and the LEF gives it.

Every pin sits on the die edge. East and west pins use M4 and M6, north and south
pins M5 and M7. An offset is the position of the pin centre along its edge, in um
from the south-west corner, so it is a y value on the west and east edges and an x
value on the north and south edges. For example, a pin at offset 76 on the west edge
lies 76 um above the block's south-west corner. The full list, one row per bit, is
in the section *Pin offsets* at the end of this note.

A budget is the external delay that the block was closed to, counted from the mean
clock arrival at the port registers (see *Clocks*). The top must meet the same budget
on its side of the pin, with the driver and load given in the table.

.. include:: gen/integration_pins.rst

Power
=====

The supply pins are the block's M9 straps, 1.6 um wide across the whole height of
the block at a pitch of 21.6 um, which is the top's grid pitch. M8 and M9 carry the
top's power, and the block keeps its signals on M1 to M7.

.. include:: gen/integration_power.rst

The top's M9 straps must land on the block's M9 pins with the same net, x and width.
With the block at its R0 origin ``(X, Y)``, the west edges of the top's VSS straps lie
at ``X + 5.36 + 21.6 k`` and those of its VDD straps at ``X + 8.56 + 21.6 k``, so ``X``
must be chosen on the top's M9 grid. The block also has horizontal M8 straps of its
own, which the abstract gives as M8 obstructions at the y values in the table. A top
M8 strap may cross the block only in the gaps between them, about 16.8 um wide, or
it stops at the block edge and the M9 straps carry the supply over the block. M9 has
no obstruction, so the top can place further M9 power straps between the pins.

The static drop limit of 2% per rail is shared between the levels, because the drop
in the top's grid and the drop inside the block add. In run ``signoff_eleventh`` the block
dropped 0.85% on VDD and 0.87% on VSS at 0.70 V (TT), at signoff's workload power of
51.55 mW. That analysis feeds each net with an ideal supply at every M9 pin and
counts 3.0 mW per ``fakeram_256x64`` and 2.5 mW per ``fakeregfile_128x64``. The
top's grid therefore has 1.13% (7.9 mV) left from its supply to the block's M9 pins,
measured at the same power.

Clocks
======

=========  ============  ==========================================================
Clock      Period        Note
=========  ============  ==========================================================
``clk``    813.8 ps      1228.8 MHz, ten times 122.88 Msps, twice the ADC rate
``pclk``   5.0 ns        200 MHz, asynchronous to ``clk``, no phase relation needed
=========  ============  ==========================================================

Both clocks enter as plain inputs, and each has its own tree inside the block. The
port budgets count from the mean arrival at the port registers, which is the arrival
at the block's clock pin plus the latency in the table below. The table takes every
register that a port reaches through logic alone (scan ports left out), in one
session per corner with that corner's SPEF and the ``func`` constraints, so that
``clk`` and ``pclk`` are driven by ``BUFx4_ASAP7_75t_R``. The tree mean is over every
register of the clock. The slew at the registers is the largest at the port
registers' clock pins, and the slew at the pin is the edge that the driver gives at
the block's clock pin.

.. include:: gen/integration_clocks.rst

To balance the two instances, the top delivers ``clk`` to both clock pins with the
same arrival, since both instances have the same latency at every corner. A top
register that talks to a block port should see its clock about one mean latency
later than the block's clock pin, as if it were a register inside the block, so
that the whole budget in the pin table is available. For example, a top register
that launches ``adc_data`` 50 ps after the mean arrival inside the block leaves
only 315 ps of the 365 ps input budget for its path.

The Liberty views carry the clock tree as scalar latencies at an ideal input edge,
because the views are written without input drivers. A slower edge at ``clk`` adds
latency that the model does not show, so the top must deliver each clock with an
edge no slower than the slew at the pin in the table. The signoff limit on clock pin
slew inside the block is 60 ps at TT.

Inside the block, run ``signoff_eleventh`` left +4.84 ps of setup at SS and +4.13 ps
of hold at FF (+14.53 ps at TT, +24.78 ps at SS), and every hold endpoint at FF has
at least the ECO's 3 ps margin. Those figures hold
for the clock edge and drive that the block's constraints assume at its pins. A
chip that times the block flat, with its own tree and parasitics around it, can
read hold inside the block a few picoseconds worse than the block alone, which this
margin may not cover, so the top must time hold at FF through the block's netlist
and SPEF and not only through its Liberty view.

Resets
======

Both resets are synchronous and active low, so each clock must run while its reset
is low. They can be asserted and released in any order, alone or together. At
power-up both are held until both clocks are stable.

===========  ====================  ===========================================================
Reset        Minimum length        Effect when asserted alone
===========  ====================  ===========================================================
``rst_n``    64 ``clk`` cycles     Clears the whole ``clk`` side: no part active, no schedule
             (52 ns)               pending, counters at 0, buffer empty, drop count 0. The
                                   ``pclk`` registers keep their values.
``presetn``  8 ``pclk`` cycles     Clears the ``pclk`` registers (table, offsets,
             (40 ns)               ``SCHED_COUNT``, ``IRQ_*``). The ``clk`` side keeps running
                                   its active entry and any accepted schedule.
===========  ====================  ===========================================================

Either reset disables both ends of every crossing until both sides are out of reset
and ready. After a release, software waits for ``STATUS.CLK_READY`` before it makes
a crossing access, and a crossing access made earlier ends with ``pslverr``. An input
sample is counted only if ``rst_n`` was high in its own cycle and the three before
it. Neither reset touches the transmit registers.

Scan
====

The block has full scan with 32 chains. Chain 31 holds the ``pclk`` flops and chains
0 to 30 the ``clk`` flops, so no chain mixes domains and there is no lockup latch.
ASAP7 scan flops have only QN, so every chain inverts, and the pattern tool must be
given the inversion of each chain.

================  ====  =====================================================
Port              Dir   Use
================  ====  =====================================================
``scan_en``       in    Shift enable of every scan flop and test enable of
                        every clock gate. Low in functional use.
``scan_in[i]``    in    Input of chain ``i``, clocked by ``clk`` (``i`` = 0 to
                        30) or ``pclk`` (``i`` = 31)
``scan_out[i]``   out   Output of chain ``i``
================  ====  =====================================================

The chain lengths of release 1.1 (run ``signoff_eleventh``, 15,457 flops) are:

==========  ========  ==========
Chains      Clock     Flops each
==========  ========  ==========
0 to 30     ``clk``   484 or 485
31          ``pclk``  424
==========  ========  ==========

The ``shift`` mode runs both clocks at 10 ns with a 3.0 ns budget on every port, in
and out, with ``scan_en`` timed against ``clk``. At the ``pclk`` scan flops and clock
gates its arrival is held to one shift period. The ``shift`` mode does not hold
``scan_en`` at a constant, so it times the functional paths at 100 MHz as well
(*Cahow-DFE specification*, section *Clocks, modes, scan and clock gating*). In the
``func`` mode ``scan_en`` is held at 0 and the chain ends are false paths.

Transmit crossing
=================

The transmit bus (``tx_in_data[255:0]``, ``tx_in_valid``) passes through two registers,
R1 in a strip along the north edge and R2 in a strip along the south edge, and
leaves on ``tx_out_*`` two cycles after it enters. From the top's launching register
to its capturing register the crossing takes three ``clk`` cycles: pin to R1, R1 to
R2 across the block, and R2 to the pin, with a 405 ps budget at each pin. Neither
register has a reset, so a reset of the receive path never drops transmit traffic.
The data registers load only with valid, so ``tx_out_data`` keeps the last valid
word. The transmit side should drive ``tx_in_valid`` from power-up, because
``tx_out_valid`` is unknown until two cycles after it is first driven.

Each output pin lies straight below its input pin, so bit ``i`` runs one vertical
track from R1 to R2 on M5 or M7. The strips are 3.24 um deep and sit over the
middle third of the core, under the transmit pins:

.. include:: gen/integration_strips.rst

Placing two instances
=====================

The two instances are independent. Each has its own ADC bus, output stream and APB
slot, and both run on the same ``clk``. Each counts its own input samples from its
own reset. When ``rst_n`` of both is released in the same cycle and both ADC buses
start together, the two counts stay equal, so software retunes all four antennas at
one sample by scheduling both instances with the same ``S``. A ``SAMPLE_COUNT`` write
cannot align the two, because the sample at which it takes effect depends on the
phase of ``pclk`` against ``clk`` (*Cahow-DFE interface*, section *Commands*). If only
one instance lies on the transmit route, the other has ``tx_in_valid`` tied low and
``tx_in_data`` tied to a constant, so its transmit registers never load.

==============  ========  ==========================================================
Orientation     Allowed   Reason
==============  ========  ==========================================================
R0              yes       As built
MX              yes       The M9 pins run the whole height and keep their x, so
                          they land on the same top grid. North and south swap, so
                          ``tx_in`` and APB come to the south edge and the bus runs
                          south to north through that instance.
MY, R180        no        Within each pair of M9 pins VDD would come west of VSS,
                          so the pins no longer fit the grid that serves an R0
                          instance. ``adc_*`` and ``out_*`` also swap sides.
R90, R270       no        M9 pins would run east to west, across the top's M9
                          straps, and pins would sit on the wrong layer direction.
==============  ========  ==========================================================

The abstract blocks M1 to M7 over the whole outline, so no top cell, wire or fill
can enter it on those layers. The block has a core margin of 2.16 um inside its
outline, with its own tap and end cells, so the top needs no halo for the block's
rows. The pins are dense on short stretches of edge (see the pin table), so a
placement halo of 4.32 um in front of each pin group, the same keep-out
that the block leaves on the pin side of its own macros. It gives the top's router
room to fan the pins out on M4 to M7. This halo is a recommendation and has not
been checked on a top level. Every edge carries pins, so the two instances should
not abut.

What each view leaves out
=========================

``make views`` writes every view from the final database, in one OpenROAD session per
corner or mode.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - View
     - Content and what it leaves out or estimates
   * - GDS
     - The full layout with the standard cells merged. ``fakeram_256x64`` and
       ``fakeregfile_128x64`` have no layout in the PDK, so their cells are empty and
       the top's DRC and LVS must take them as black boxes. The kit has no LVS deck,
       and the block's DRC deck of 258 rules ran clean in run ``signoff_eleventh``.
   * - LEF
     - Abstract with the pins on their layers and edges, M1 to M7 blocked whole, M8
       blocked on the block's own straps and the supply pins on M9. It carries no
       antenna data, because the kit has no antenna rules.
   * - Liberty (SS, TT, FF)
     - Timing model at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C),
       each written in a session that loaded only that corner. The arcs are indexed
       by output load only, at an ideal input edge. The SRAM arcs come from typical-
       only views with a 10% derate at every corner. The model carries no power.
   * - Netlist
     - Verilog after scan insertion and routing, without fill and tap cells and
       without supply ports.
   * - SPEF (SS, TT, FF)
     - OpenRCX extraction of the routed block. The kit's rules hold one RC model, so
       the three files hold the same parasitics and differ only in their corner line.
       Coupling below 0.1 fF is grounded.
   * - SDC (``func``, ``shift``)
     - Each mode's constraints written back by the timer, so every number is resolved
       and the file loads alone on the netlist. Port delays refer to a register clock
       pin at the mean arrival at SS. Times are in ps and capacitances in fF, the
       units of the kit's Liberty files.

The views check (``scripts/check_views.py``) reads each view back in a session of its
own and fails on a missing or misplaced pin, a corner mix-up or an SDC that does not
load.

Pin offsets
===========

.. include:: gen/integration_pin_offsets.rst
