Global route on the third tree
==============================

Global route ran on the repaired third tree with the same layer adjustments
as the first (0.45 on M2, 0.35 on M3, 0.15 above). There is no overflow on any
layer, so the adjustments stay::

    Layer   Resource   Demand   Usage (%)   Overflow
    M2        613620   339507      55.33%   0
    M3        997641   397657      39.86%   0
    M4       1024884   239246      23.34%   0
    M5       1016314   127627      12.56%   0
    M6        697798    22593       3.24%   0
    M7        704315     8086       1.15%   0
    [INFO GRT-0018] Total wirelength: 883942 um
    [INFO GRT-0014] Routed nets: 138826

check_antennas reports nothing, which only means that the technology LEF has
no antenna rules. The clock nets' guides lie mostly on M4 and M5 (about 12 and
7 mm), which confirms the clock wire estimate of the tree.

Routed wires cost the worst path 100 ps against the placement estimate. It is
the enable of ``u_align_buffer/_16700_`` again, where one BUFx24 drives 84
loads and its far branch took 182 ps at global route (115 ps estimated).
Repair on global route parasitics, with the same sizing-only sequence as after
the tree, resized 838 cells, and hold repair added 495 buffers::

    final |  0 | 838 | 0 | 0 | 72 | +0.0% | -125.461 | -6728.1 | -1304.6 | 221 | u_align_buffer/_16700_/ENA
    [INFO RSZ-0032] Inserted 495 hold buffers.

=====================  ===========  ============  ============
(ps)                   after tree   global route  after repair
=====================  ===========  ============  ============
SS setup WNS           -57.1        -156.3        -125.9
SS setup TNS           -155         -28,237       -1,514
SS hold WNS            +8.9         -6.4          +5.2
FF hold WNS            +3.6         -6.3          +4.4
FF setup WNS           +232.1       +188.7        +236.3
=====================  ===========  ============  ============

The run took 17.8 minutes and 3.7 GB. It stopped at the report of the design
area after it had saved ``9_grt.odb``, because ``report_design_area`` takes no
redirection. This database was also saved before the stage ran global_connect,
so the supply pins of the placement's repair cells and of every clock and hold
buffer are still open in it (33,320 pins after the tree).

Detailed routing was not started. Two clock gate enables fail by 110 and
126 ps and a few ``fifo_data`` bits by 21 ps, against the stage's rule of
setup within a few ps of zero.

A trial on this database limited fanout to 24 and ran repair_design inside an
incremental global route, to split the 84-load net on the enable path. It
buffered 1,440 nets with 1,957 buffers, and the incremental route then stopped::

    [INFO RSZ-0035] Found 1440 fanout violations.
    [INFO RSZ-0038] Inserted 1957 buffers in 1440 nets.
    Error: GRT-0183

So the fanout limit has no timing figure yet. GRT-0183 has been seen before on
clock nets that carry the tree's non-default rule, so the next trial clears
that rule from the clock nets before the incremental route.
