Third clock tree and repair
===========================

This run carries the fixes from the second tree's record. Each SRAM clock pin
is driven by its own BUFx12 beside the macro, fed from the parent of the
nearest leaf that drives registers. The port register branches are trimmed in
up to three rounds, before the constraints are read again, so that the
reference register of the port budgets is picked on the final tree and on
estimated clock wires::

    port registers: 1033, mean 506.8 ps, clock delay buffers removed: 4
    port registers: 1033, mean 501.9 ps, clock delay buffers removed: 3
    port registers: 1033, mean 494.6 ps, clock delay buffers removed: 1

In the second run the alignment macro had been joined to a leaf of the tree
that clocks the gates, which runs early by the latency below them. It was
clocked 150 ps before its registers and failed setup by 98 ps on its address
pins. Only leaves that drive registers are taken now.

Setup repair was limited to sizing, Vt swaps and pin swaps. With buffering and
cloning in the sequence it had not finished one row of its log in 13 minutes,
and without them it ended in about four::

    final |  0 | 586 | 0 | 0 | 16 | +0.0% | -56.680 | -5199.0 | -152.8 | 24 | u_align_buffer/_16700_/ENA
    [INFO RSZ-0051] Resized 586 instances: 71 up, 0 up match, 0 down, 515 VT
    [INFO RSZ-0032] Inserted 6207 hold buffers.

=========================  =============  ============
(ps)                       before repair  after repair
=========================  =============  ============
SS setup WNS               -141.4         -57.1
SS setup TNS               -17,039        -155
SS hold WNS                -115.2         +8.9
FF hold WNS                -85.4          +3.6
FF setup WNS               +244.7         +232.1
=========================  =============  ============

The register tree of ``clk`` at SS has a mean arrival of 490.8 ps and spans
434 to 556 ps (FF: 291.9 ps, 259 to 338 ps). The worst port register sits
20.3 ps before the mean (``u_front/adc_strobe_reg[0]_reg``). On ``pclk`` the
registers span 138 to 152 ps. OpenROAD's own skew report reads 347 ps for
``clk``, because it counts the clock pins of the gates as sinks. The tree and
repair left 21,422 um2 of cells at 60% utilization, with no slew, capacitance
or fanout violation. The run took 18.6 minutes and 3.0 GB.

Two paths still fail by more than a few ps, the enables of the fine gates
``u_align_buffer/_16700_`` (-57 ps) and ``_16699_`` (-46 ps). Both gates hang
on ``clk`` directly, and their enables come from registers behind the
alignment unit gate, which arrive about 100 ps after the gates' own clock. The
rest are accumulator bits of one MAC lane, within 14 ps.
