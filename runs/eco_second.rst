Last hold misses in the post-route ECO
======================================

The ECO's hold step was run again on the routed database of run signoff_second to
see what the resizer leaves and what the ECO route costs. The first session ran at
commit d972f3c, with a fallback for the endpoints that the resizer gives up on and a
faster flavor for the drivers of slew misses.

Cause and fix
-------------

The resizer found 295 hold endpoints under the 3 ps margin on the extracted
parasitics and mended all but two of them. On those two it stopped with RSZ-0064
and left the worst at -10.16 ps at FF, on a scan input in the first lane::

    [INFO RSZ-0046] Found 295 endpoints with hold violations.
        0 |  0 |  0 |  0 | +0.0% | -10.622 | -219.865 | u_engine/u_retune/u_phase_multiplier/product[14]_reg/SI
    final |  0 |  3 |  0 | +0.1% | -10.157 |  -12.917 | u_engine/u_mac/g_lane[0].u_lane/g_half[0].g_component[0].accumulator[4]_reg/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Each endpoint that is still below zero now gets a BUFx2 in RVT of its own, placed
at the failing pin and driving only that pin, up to three deep. One round was
enough here.

============================  ==========  ==========  ==========  ============
Hold WNS (ps)                 SS          TT          FF          Setup SS
============================  ==========  ==========  ==========  ============
routed, extracted             -10.62      -6.43       -7.32       -38.39
after the Vt steps            -10.62      -6.43       -7.32       -38.39
after the resizer's buffers   -8.67       -8.80       -10.16      -38.39
after the two own buffers     +4.68       +3.74       +3.01       -38.39
============================  ==========  ==========  ==========  ============

The last two rows time the new nets on the placement estimate and every other net
on the SPEF. The session added 308 cells for 295 endpoints and left 613 nets for
the ECO route, every one of them with guides. It took 15.1 minutes and 6.8 GB at 2
threads.

Slew after the ECO
------------------

Extraction left 59 pins over the 320 ps limit, where global route had shown none.
Giving each one's driver a faster flavor under the swap guard mended 3 of them
(55 left). A second trial on the routed database before the Vt steps also mended 3,
of 60. Most of the misses sit on one
Booth select net of a multiplier in lane 0 (up to 342.6 ps on 24 of its loads) and on
scan inputs. A swap of flavor cannot reach them, so the global route stage now
repairs slew and capacitance with a margin of 10%, and hold with 12 ps instead of
5, to leave room for what extraction adds.

ECO route
---------

The ECO route of the same buffers (a first session of commit 3fa40df, 306 cells) was started at 4 threads beside the release run's
placement and stopped at 20% of its first iteration, after 9.4 minutes, at 28.7 GB,
when the machine ran out of memory. The router reported no violation up to there.
At that rate the first iteration takes about 47 minutes at 4 threads, and it routes
every net again.

Not checked
-----------

* The ECO route to its end, its violation count and the extracted result.
* The global route margins, which were set from this record and run signoff_second
  and are first measured in the next whole run.
