First synthesis and the choice of LANES
=======================================

The first synthesis of the full design ran through the project's ORFS settings
(``make synth``) on the RTL of commit 148ce10, at ``LANES`` = 4, with every unit and
all five macros of the plan. Its count sets ``LANES`` and the outline, as the
specification requires.

::

    kind                            cells     area_um2
    logic                          109913      11658.7
    flop                            15161       4420.9
    buffer                           9376        823.1
    standard cells                 134743      16953.6
    macros                              5       2668.5
    cells without buffers, ties    125248
    gated flop share                0.939
    Vt mix                       L 24287  R 57126  SL 53330 (SLVT 39.6%)

The plan expected about 50,000 cells. The difference lies almost entirely in the
multipliers. The 33 two-stage multipliers (12 in the decimators, 4 in the mixer, 16
in the lanes, 1 in the time base) come to about 67,600 cells, about 2,000 each,
where the plan allowed about 1,100. Yosys and ABC map the Booth select and the
carry-save tree for speed into XOR, majority and AOI cells (about 1,400 cells) and
the final adder with its accumulator into a Kogge-Stone adder (about 640). A study
of single instances tried the kit's full-adder cells (stage 1 then misses by 203 ps),
ABC's area script (larger), a Brent-Kung final adder (stage 2 misses by 10 ps) and a
different Booth sign placement (larger). None shrank them within the 813.8 ps
period. The next largest parts are the two decimators' 10:1 tap selects and delay
lines (about 11,000 cells each beside their multipliers) and the alignment buffer's
256 slots of open, full and entry flags (about 9,100 cells).

``LANES`` stays at 4. It is the lowest value that the engine budget accepts, and
every larger value moves the count further from the estimate. The cell count is
still inside the size bar of sign-off (1.5 times the planned 100,000 cells, buffers
and ties aside), but it is about 2.5 times the customer's estimate, and this is
recorded as a known deviation.

The outline was then set from 54% start utilization at 1.6:1. After the RTL fixes
that followed (commit 8b834c5, 131,584 cells, 16,598 um2 of standard cells) the core
is 238.95 x 149.31 um and the die 243.27 x 153.63 um, against the plan's estimate of
178 x 111 um.

Not checked here: the SLVT share, which is 39.6% after synthesis against the
specification's 25%. It is measured again on the placed and routed databases.
