First clock tree
================

The first tree was built on the placed database with LVT buffers (BUFx4 to
BUFx12), clock wires estimated on M5, the SRAM clock pins taken off before the
tree and joined to their own net's nearest leaf after it, and the nine unit
clock gates moved beside the ``clk`` pin. Timing was read at SS and FF after the
constraints were sourced again with the tree built.

The tree builder treats every clock gate as a macro sink. It builds one tree
for the gates and one for the registers on each net, then pads the shorter
side with delay buffers::

    [INFO CTS-0011]  Clock net "clk" for macros has 51 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 505 sinks.
    [INFO CTS-0033] Balancing latency for clock clk
    [INFO CTS-0036]  inserted 198 delay buffers

The padding overshot. The transmit R1 registers, which sit behind one gate on
``clk``, got thirteen delay buffers and arrived at 665 ps, while the register
nearest the mean arrived at 489 ps. Their input budget counts from the mean, so
every ``tx_in_data`` bit failed hold by up to 191 ps. The unit gate of the
alignment path (ICGx1) drove a trunk across the core from the root with a slew
of 139 ps, and the fine gate ``u_align_buffer/_16700_`` on ``clk`` then had its
enable launched 145 ps after its own clock, which is the worst setup path.

In the second run the unit gates were sized to ICGx4, and the post-tree step
strips delay buffers from the clock path of every port register that arrives
more than 15 ps after the mean, nearest the register first, about one buffer
for each 25 ps. The first try of that step matched no register, because
OpenSTA gives instance names without the escapes that the database keeps in
bus names (``r1_data_reg\[77\]_reg``). Names are now taken from the database.

=========================  ==========  ==========
SS, before repair (ps)     first tree  ICGx4 unit
=========================  ==========  ==========
setup WNS                  -127.7      -130.3
setup TNS                  -37,228     -29,306
hold WNS                   -168.4      -149.1
hold TNS                   -116,133    -103,316
FF hold WNS                -107.1      -95.0
register latency, mean     551         about 455
register latency, range    500 to 660
delay buffers              198         182
=========================  ==========  ==========

The first run was stopped during setup repair, since the skew at the port
registers had to be fixed before any repair was worth its run time.
