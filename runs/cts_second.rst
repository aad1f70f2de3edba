Second clock tree and its repair
================================

This run kept the first run's tree settings, with the unit gates sized to
ICGx4, and stripped delay buffers from late port register branches after the
tree. Six buffers came off::

    port registers: 1033, clock delay buffers removed: 6

That moved the worst hold path (``tx_in_data`` into R1 at SS) from -149 ps to
-115 ps but not into the 30 ps window, because the R1 branch still carries the
padding of its gate's level. Setup got worse by 11 ps where the stripped
branches also launch.

=====================  ================  ==================
SS unless stated (ps)  before stripping  after stripping
=====================  ================  ==================
setup WNS              -130.3            -141.4
setup TNS              -29,306           -17,966
hold WNS               -149.1            -115.2
hold TNS               -103,316          -71,860
FF hold WNS            -95.0             -95.0
=====================  ================  ==================

Setup repair then started on 183 of 915 failing endpoints and printed no
second row in 13 minutes::

    [INFO RSZ-0099] Repairing 183 out of 915 (20.00%) violating endpoints...
       0* | ... | -141.383 | -10782.4 | -17966.2 | 915 | u_align_buffer/_16700_/ENA

It was stopped there, so no ``8_cts.odb`` was written and hold repair never ran.
The worst endpoint is a clock gate enable. Its gate hangs on ``clk`` directly,
and the tree builder clocks it early by the latency of its own subtree, while
its enable comes from registers behind the alignment unit gate at the root.
The timer sees that as lost cycle time, which no sizing on the enable logic can
recover, so repair spends its passes on it.

The fixes for the next run are on the tree, not on repair:

* Give the fine gates of a unit the same parent as the registers that drive
  their enables, or give those enable paths their own budget in the
  constraints, since the skew between a gate and its enable registers is set by
  the tree.
* Join each SRAM clock pin through a buffer placed at the macro, rather than
  to the nearest leaf driver. The ``u_bank_a`` clock landed on a leaf 42 um
  away and arrived at 624 ps against 449 ps for the registers that feed it,
  which fails about 100 ps of setup into the macro and hold out of it.
* Strip the padding above a port register gate as well as below it, so that
  R1 and R2 come within 30 ps of the mean.
