First global route
==================

Global route ran on the second tree before any repair, to see congestion and
the timing that routed wires give. Layer adjustments were 0.45 on M2, 0.35 on
M3 and 0.15 on M4 to M7, because at placement M2 and M3 carried most of the
demand (48% and 35%) while M6 and M7 stayed under 3%.

Routing fits with no overflow on any layer::

    Layer   Resource   Demand   Usage (%)   Overflow
    M2        613621   334908      54.58%   0
    M3        997641   391725      39.27%   0
    M4       1024884   233969      22.83%   0
    M5       1016314   122333      12.04%   0
    M6        697798    21410       3.07%   0
    M7        704315     6508       0.92%   0
    [INFO GRT-0018] Total wirelength: 863088 um

check_antennas found no violation. The technology LEF carries no antenna rules,
so that result says nothing about the GDS.

Timing on global route parasitics is far from closure:

=====================  ===========  ============
(ps)                   after tree   global route
=====================  ===========  ============
SS setup WNS           -141.4       -228.4
SS setup TNS           -17,966      -70,242
SS hold WNS            -115.2       -115.8
FF hold WNS            -95.0        -102.6
=====================  ===========  ============

The worst setup paths are the same clock gate enables in the alignment path
(``u_align_buffer/_16700_/ENA`` at -228 ps) and the address pins of
``u_align`` and ``u_bank_a`` (-146 ps and -102 ps), whose clocks arrive late
on the leaves that they were joined to. Detailed routing was not started,
because the stage's own rule is no overflow with setup within a few ps of zero
and hold met at FF. The cause lies in the tree (see the second tree's record).
