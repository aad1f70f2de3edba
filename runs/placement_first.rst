First placements of the trial netlist
=====================================

The trial netlist was taken through the project's own stages (floorplan, macros,
pins, power grid, scan swap, global placement with scan stitching, repair and
legalization) and timed at SS with 5% OCV derates, 10% on the macros, 25 ps of setup
uncertainty and the port budgets from the mean clock arrival. There is no clock tree
at this stage, so the clocks are ideal.

The first placement (RTL of commit 148ce10, before the engine and framer fixes)
missed by 34 ps. Its worst endpoints were the decimators' pre-adder registers
(``pair_sum``) and the alignment buffer's write FIFO and slot test::

    u_front/u_dec0/g_component[1].pair_sum[0][15]_reg/D  766.09  800.14  -34.05
    u_align_buffer/open_ok_reg/D                         751.17  773.62  -22.45
    u_align_buffer/fifo_data[0][62]_reg/D                760.21  779.46  -19.26

The RTL fixes that followed shortened the engine's coefficient lookup and start
path and registered the slot test in its tick's own cycle, and the flow buffered the
scan enable and module feedthroughs. On RTL commit 4ed8ba3 with the flow of commit
4775495 one endpoint is left, the alignment buffer's slot test, which is inside the
trial netlist's bound of 5% of the period (41 ps)::

    u_align_buffer/open_ok_reg/D                         750.86  764.23  -13.37
    u_front/u_dec1/g_component[1].pair_sum[0][32]_reg/D  759.74  745.59   14.15

=======================  ============  ============
SS, ideal clocks         first         4ed8ba3
=======================  ============  ============
setup WNS (ps)           -34.05        -13.37
setup TNS (ps)           -338.6        -13.4
hold WNS (ps)            -8.9          -8.9
standard cells (um2)     17,396        17,639
core utilization         0.529         0.534
=======================  ============  ============

Hold is not repaired before the tree, so its figure here only shows scale.
Utilization by region (free area, after the scan swap and repair) follows the
plan's sizing by area::

    region        cells_um2   free_um2     util
    west             7440.4    13936.9    0.534
    middle           8346.2    15493.1    0.539
    east             1852.4     3579.1    0.518

The density map is even at 50 to 60% of free area outside the macros and
keep-outs, and the transmit strips hold R1 and R2 at 37%. The 32 scan chains hold
478 or 479 flops on ``clk`` and 424 on ``pclk``, none mixing the clocks. The
floorplan check (``scripts/check_floorplan.py``) passes on this database.
The picture is ``runs/placement.png``.

Not checked at this stage: hold after repair, the clock tree, routed parasitics and
the SLVT share (0.349 on this database, against 0.25).

Supply pins of repair cells
---------------------------

The floorplan check gained an item that every supply pin of every instance is on
``VDD`` or ``VSS``. On the 04:23 database it failed::

    FAIL supplies: 11256 supply pins off VDD/VSS, first u_clk_link/u_sync_far_rst/_6__7642/VDD, ...

The tie cells and repair buffers of the placement stage are created after the power
grid stage's ``global_connect``, so they were left unpowered. The placement stage
now runs ``global_connect`` before it saves the database. On a copy of that database
with the connection applied the item passes (0 supply pins off the rails).
