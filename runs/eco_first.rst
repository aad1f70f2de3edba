Hold repair in the post-route ECO
=================================

The post-route ECO now mends hold with buffers where Vt swaps cannot. It runs in
three sessions. The first extracts the routed block, recovers Vt and repairs by Vt
as before, then lets the resizer add hold buffers. The second routes in detail, and
the third extracts the result, swaps Vt once more for any hold miss the new wiring
left, and reports. Two short sessions then time the result in the func and shift
modes at SS, TT and FF (reports/eco_modes.txt). The global route stage now holds
the tree's buffers during its repairs too, as the tree stage does.

Cause and fix
-------------

On the first full layout the resizer judged hold on global route parasitics. It saw
1,867 misses where extraction showed 225, added 1,910 buffers, and the incremental
global route stopped on congestion. The ECO now makes the placement estimate first and
reads the SPEF over it, so every net the resizer leaves alone keeps its extracted
parasitics and only the nets it cuts or adds are estimated. The tree's 1,805
buffers and inverters are held, the new cells are legalized with every other cell
locked, and the incremental global router, started before the repair, gives the
nets of new and moved cells fresh guides after their wires are removed.

Run
---

The first whole sign-off run's routed database (10_route.odb of fab89d2, frozen
RTL) was copied into a build folder and taken through the first session of commit
e153508 at 4 threads. That flow predates 3dd5f48, so the scan chain ends are not
padded and scan_in starts far below zero. The session times them with scan_en free,
which covers every shift path. With a 3 ps margin the resizer closed every endpoint
in one call::

    [INFO RSZ-0046] Found 177 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% | -113.066 | -1813.295 | u_front/u_hist1/rdata[40]_reg/SI
    final |       0 |     265 |            0 |    +0.1% |   3.011 |   0.000 | u_align_buffer/u_align/u_macro/wd_in[47]
    [INFO RSZ-0032] Inserted 265 hold buffers.

The legalizer moved no buffer more than 18.4 um, 454 nets lost their wires, and
every one of them got guides. The session took 12.5 minutes with a peak of 6.9 GB.

========================  ==========  ==========  ==========  ============
Scan_en free (ps)         Hold SS     Hold TT     Hold FF     Setup SS
========================  ==========  ==========  ==========  ============
routed, extracted         -113.1      -86.7       -70.6       -106.8
after the Vt steps        -113.1      -86.7       -70.6       -94.8
after 265 buffers         +3.0        +3.0        +3.0        -94.8
========================  ==========  ==========  ==========  ============

The last row is the resizer's worst over the three corners, with the new nets
estimated from placement. The Vt steps left the SLVT share at 0.141 and 91 pins
over the slew limit, all of them over before the ECO. Vt swaps cannot reach these
misses, since the scan paths run from a port or a flop's QN straight into SI. On the
186 failing paths the hold pass swapped 25 cells, and the worst slack stayed.

Detailed route
--------------

The route after the buffers could not be finished here. The router has no
incremental mode, and its first iteration routes every net of a routed block again.
On the platform's gcd design a routed, clean copy run through detailed_route with
nothing changed came back from its first iteration with 4 violations, and the
step-wise router in DRC mode left destroyed nets open. On this block the ECO route
spent 13.4 minutes on pin access at 4 threads, then passed 14 GB within two minutes
of its first iteration and was stopped there (14.8 GB), at the memory this work could
use. The route stage of the same run took 128 minutes and 38.7 GB at 8 threads, and
the ECO route can be expected to cost about as much. ``ECO_ROUTE=0`` skips the
buffers and keeps the routed wiring.

Mode reports
------------

The third session and the mode reports were run on the release run's own ECO
result (10_eco.odb, Vt swaps only) to see whether they agree with signoff. The third
session took 6.5 minutes and 4.9 GB, each mode report about 5 minutes and 4.7 GB.

=============================  ==========  ==========  ==========  ============
Hold WNS (ps)                  SS          TT          FF          signoff
=============================  ==========  ==========  ==========  ============
func                           -1.50       -1.94       -6.17       -1.5, -1.9,
                                                                   -6.2
shift, scan_en free            -113.1      -86.7       -70.6       -111.2,
                                                                   -87.4, -70.7
shift, scan_en held at 1       +3.60       +0.82       -11.38
=============================  ==========  ==========  ==========  ============

The func report also gives 54 hold endpoints below zero and setup -94.76 ps at SS,
both as in signoff. With scan_en held at 1 OpenSTA timed no path from scan_in at
all, so the shift report reads the shift SDC with scan_en free, which lands within
2 ps of signoff.

Not checked
-----------

* The detailed route of the 265 buffers, its violation count, and hold, setup and
  slew on the extracted result.
* The stage end to end from ``make eco``. Its sessions ran one by one, and the
  third and the mode reports ran on another database.
* Repeatability at 8 threads. The first session ran once at its final settings.
* The global route stage with the tree held, which was not rerun.
