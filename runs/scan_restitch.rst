Scan chains re-stitched by clock leaf
=====================================

The tree stage of the release run (flow e519255) inserted 6,478 hold buffers on
15,264 flops. The trace of its 8_cts.odb by ``flow/hold_trace.tcl`` found 5,676
cells named ``hold*``, and the worst FF hold path through 4,454 of them ends on a
scan input (SI). The chains are stitched at placement, band by band from west to
east, so only 6,456 of the 15,232 links join two flops on the same clock leaf. On a
link between two leaves, the skew, the 10 ps of hold uncertainty and the 5 ps repair
margin can add up to more than the flop's clock-to-QN delay. Before repair, 2,864 SI
pins were under the margin at FF, each of them on such a link.

Change
------

The stage now stitches the chains again once the tree is balanced and before the
constraints are read for repair (``flow/scan_restitch.tcl``, sourced from
``flow/cts.tcl``). The placement stitch stays, since the floorplan check and the
early sign-off read it. The new stitch works like this:

* Every net that drives scan flop clock pins is a leaf. Each domain's flops are cut
  in two again and again across the longer side, sorted by their leaf's center, so
  that every chain gets a compact region and only the leaf on a cut is split.
  Chain 31 keeps the ``pclk`` flops, and the chains stay at 478 or 479 flops.
* Each chain is built backwards from its ``scan_out`` pin, whole leaf by whole
  leaf, nearest first. A leaf that is clocked earlier than the leaf after it counts
  10 um farther away for every ps of difference, so a chain moves on to an earlier
  leaf where one is near.
* The port buffers stay. The ``scan_out`` buffer moves to the new last flop, and a
  chain never ends on a ``*stage1_reg*`` flop. Where placement repair had put an SI
  behind a buffer of its own (29 flops), the new successor goes on that branch.

Results
-------

Both runs start from the release run's saved tree (``8_1_tree.odb``,
``CTS_RESTART=tree``). The re-stitched run is the tree stage of commit 48b64bc at 4
threads, and the release run used 8.
The balancing rounds came out identical in both. The hold cells were counted by
``flow/hold_trace.tcl`` on each run's ``8_cts.odb``.

==========================================  =================  =================
End of the tree stage                       release run        re-stitched
==========================================  =================  =================
links within one leaf                       6,456              13,922
hold endpoints found (RSZ-0046)             3,878              1,221
hold buffers inserted (RSZ-0032)            6,478              2,542
cells named ``hold*``                       5,676              1,442
hold cells ending on SI                     4,454              313
hold cells ending on D                      1,131              1,094
setup at SS after repair, WNS / TNS (ps)    -41.34 / -68.59    -41.33 / -82.11
failing setup endpoints after repair        52                 109
hold at SS / FF (ps)                        +5.18 / +4.68      +11.52 / +4.47
worst port register at SS (ps)              +16.6              +16.6
worst clock pin slew (ps)                   62.9               62.9
design area (um2)                           21,252             20,981
==========================================  =================  =================

The largest branches of the trace, as launch and capture pairs under the same gate,
show where the hold cells went::

    release   re-stitched   branch
        777           757   u_tx/u_r1_gate/u_icg
        472            59   clk (no gate)
        269            78   u_engine/u_retune/_2706_
        241            10   u_front/u_dec0/_18530_
        229            15   u_front/u_dec1/_18344_
        190            16   u_engine/u_mac/u_bank_control/_2414_
        167           168   u_front/_295_
        157            10   u_align_buffer/u_core_gate/u_icg

What is left is mostly functional. The transmit R1 registers (``u_tx``) and the
front end's gated branch ``u_front/_295_`` see a mean skew of about -320 ps on
their hold paths, and they hold 925 of the 1,442 cells. That is a tree problem and
is not touched here.

The stage took 19.7 minutes at 4 threads with a peak of 3.2 GB.

Choice of the weight
--------------------

The weight was picked on the release run's ``8_2_tree_sdc.odb`` (tree balanced,
before repair) by counting the SI endpoints whose FF hold slack stays under the
5 ps margin after a re-stitch. The placement stitch has 2,864 of them.

==========================================  =============  =============
Re-stitch                                   SI under 5 ps  chain wire
==========================================  =============  =============
placement stitch                            2,864          33,830 um
by leaf, forward from scan_in, no weight    407            35,836 um
forward, 2 um per ps                        297            36,883 um
forward, 10 um per ps                       230            40,059 um
forward, 40 um per ps                       195            43,318 um
backward from scan_out, 10 um per ps        225            41,001 um
==========================================  =============  =============

Every remaining one is a link between two leaves. Chain wire is the sum of the
Manhattan steps from the ``scan_in`` pin to the last flop, so it includes the
first step from the pin.

Setup
-----

Setup at SS before repair reads worse than on the release run (-119.48 ps and
-14,220.80 ps against -94.53 ps and -7,915.81 ps). The worst cases traced sit at
the two ends of the chains. The first link runs from the ``scan_in`` buffer
(HB3xp67) to the chain's region, up to 349 um away. In a session on the release
run's ``8_2_tree_sdc.odb`` with the same re-stitch, its 1,080 ps slew gave -130 ps
on an SI. ``repair_design`` buffers those nets (100 buffers on 43 nets, against 10
on 7), and setup repair then starts from -94.56 ps and -12,937 ps, against -94.53 ps
and -7,916 ps on the release run. The last flop of a chain drives logic too, and its
net now runs to the ``scan_out`` buffer. Chain 13 ends on
``u_engine/u_feeder/fifo_read[0]_reg``, about 80 um from its ``scan_out`` pin, and the path from
it into ``u_engine/u_mac/u_sequencer/written[1][28]_reg`` lost 73 ps in that
session (19.9 fF at 191 ps slew on the flop's output). Links between leaves
explain little: of the 171 endpoints that got at least 3 ps worse there, 21 pass a
flop whose new link is longer than 8 um.

After repair the cost is 13.5 ps of TNS. Besides the three gate enables that fail
on the release run too (``u_align_buffer/_16435_/ENA`` at -41.33 ps), no endpoint
fails by more than 4.8 ps. A next step would end each chain on a flop with setup
slack, or put the last link behind a buffer of its own.

Not checked
-----------

* Global route, detailed route and sign-off were not run on the re-stitched tree,
  so the hold cell count after routing and extraction is unknown.
* The scan shift simulation (``scripts/scan_shift.py``) passed on a netlist
  written from this run's ``8_cts.odb`` with ``write_verilog``, which is not the
  final netlist. All 32 chains delivered their pattern after 424 to 479 cycles.
* ``scripts/check_floorplan.py`` passed all 56 items on this run's ``8_cts.odb``
  (``scan/chains``: 32 chains, 424 to 479 flops). CI runs it on the placed
  database, which the change does not touch.
* Shift mode was not timed. Workload power was not measured, so the saving from
  about 4,200 fewer hold cells is not quantified.
