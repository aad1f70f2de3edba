Symbol marks across SAMPLE_COUNT writes
=======================================

A strobe on one of the first twelve samples counted after a ``SAMPLE_COUNT`` write
lost its mark on the RTL of cd5a08b, so the first beat of the next part came out with
``out_symbol`` at 0. The rule of *Cahow-DFE interface*, section *Output stream*, asks
for ``out_symbol`` on the first beat with ``r >= n_s``. A write drops only the marks of
strobes on samples counted before it.

Test
----

Bench run ``apb`` now goes on after its switch to idle with 18 parts. Each starts with
a ``SAMPLE_COUNT`` write of ``V`` while no part is active or pending and every beat has
left. A bypass entry is then started from idle with ``S = K + 6,200`` at
``N = ceil(S / 5)`` and switched back to idle once it runs. Every beat of every part is
checked for data, time, entry and ``out_symbol``.

* 16 parts put the only strobe on ``K = V + j`` for ``j`` from 0 to 15 and expect
  ``out_symbol`` on beat ``N`` alone. The values of ``V`` step through the index range,
  so some writes go below the running count.
* One part puts a strobe on a sample about 200 samples before the write, so its mark
  waits in the framer when the write arrives. The other puts it on the last sample of
  the old count. The count goes 2,000 indices up at these writes, so a mark kept across
  the write would fall on beat ``N``. No beat of either part may be marked.

With ``S = K + 6,100`` the notice would depend on when the schedule arrives. The model
allows 160 cycles for every crossing access, so the schedule can arrive up to about 165
samples into the new count, and 6,200 keeps its notice above 6,000 wherever it
arrives. Each write is placed so that the synchronizer gives the value to
the same sample whether it captures the request at ``clk`` edge 1 or misses it. The
model takes the loading sample from the bench's own clocks, and the three older writes
of ``seam_down``, ``seam_farrow`` and ``wrap`` keep their samples.

The parts extend ``apb`` instead of adding a run. signoff's design check allows 12
bench runs (``bench/runs: 12 runs (at most 12)``), and design.json already lists 12.
``apb`` grows from 44,058 to 515,866 cycles, and Verilator's wall time for it from
0.4 s (bench check of cd5a08b) to 3.5 s (the ``+keep_going`` run below).

The model (model/dfe_model.py) keeps one count epoch per write, and a mark can only be
taken by a beat of its own strobe's epoch. Its self-test ``test_count_write_marks``
checks marks for ``j`` = 0, 4, 11, 12 and 15 and drops both kinds of old mark. It fails
under ``--mutate marks_kept`` and ``--mutate marks_lost``.

Results on the RTL of cd5a08b
-----------------------------

From ``signoff run signoff/cahow_dfe.toml --only design,bench -j 2`` on commit
6d11179::

    PASS  design       14 of 14 items passed, 8 s
    FAIL  bench        15 of 16 items passed, 440 s
            fail run/test=apb: BENCH FAIL cycle 110196 time 89752047: beat 4443 (r = 1240) symbol 0, expected 1; see /var/cache/cahow_dfe/tb_build/so_bench_cd5a08b_tests/bench/run.test=apb.log

The other eleven runs pass. The bench stops at its first failure, which is the part
with ``j = 0``. The same binary run with ``+test=apb +keep_going`` gives one line for
every part from ``j = 0`` to ``j = 11``::

    BENCH FAIL cycle 110196 time 89752047: beat 4443 (r = 1240) symbol 0, expected 1
    BENCH FAIL cycle 136354 time 111044659: beat 5686 (r = 160001248) symbol 0, expected 1
    BENCH FAIL cycle 162534 time 132355179: beat 6929 (r = 320001255) symbol 0, expected 1
    BENCH FAIL cycle 188738 time 153685235: beat 8172 (r = 480001262) symbol 0, expected 1
    BENCH FAIL cycle 214898 time 174979475: beat 9415 (r = 103132357) symbol 0, expected 1
    BENCH FAIL cycle 241066 time 196280227: beat 10658 (r = 263132364) symbol 0, expected 1
    BENCH FAIL cycle 267236 time 217582607: beat 11901 (r = 423132372) symbol 0, expected 1
    BENCH FAIL cycle 293404 time 238883359: beat 13144 (r = 46263467) symbol 0, expected 1
    BENCH FAIL cycle 319614 time 260218299: beat 14387 (r = 206263474) symbol 0, expected 1
    BENCH FAIL cycle 345818 time 281548355: beat 15630 (r = 366263481) symbol 0, expected 1
    BENCH FAIL cycle 372028 time 302883295: beat 16873 (r = 526263488) symbol 0, expected 1
    BENCH FAIL cycle 398242 time 324221491: beat 18116 (r = 149394584) symbol 0, expected 1

=========================  ================  ============================  ================
Part of ``apb``            cd5a08b bench     cd5a08b RTL, new parts        e1696f6 RTL,
                                                                           new parts
=========================  ================  ============================  ================
``j`` = 0 to 11            not run           12 fail, beat ``N`` unmarked  12 pass
``j`` = 12 to 15           not run           4 pass                        4 pass
Old strobe, waiting        not run           pass                          pass
Old strobe, last sample    not run           pass                          pass
Bench runs                 12 of 12 pass     11 of 12 pass                 12 of 12 pass
=========================  ================  ============================  ================

Every data word and release time of the 18 parts matched, so only the marks differ.

In a copy of the RTL with the framer's ``strobe_flush`` input tied to 0, built in
build/ only, all 16 strobes after the writes were marked, and the two parts with old
strobes failed instead (``beat 1957 (r = 7631) symbol 1, expected 0`` and
``beat 3200 (r = 12244) symbol 1, expected 0``). A repair that keeps every mark
across the write is therefore caught too.

Not checked
-----------

* gatesim, coverage and mutants were not run. Each of their repeats of ``apb`` now
  has about 12 times the cycles.
* The bench builds only ``LANES = 4``, the default of ``cahow_dfe``, since it may not
  override the design's parameters. LANES = 6 is not tested.
* Each write is placed where both synchronizer outcomes give the same sample, so the
  bench does not tell them apart.
* An old mark kept across a write that sets a lower count would fall on a beat far
  past ``N`` or on none, so the old strobes are only tried with writes that raise the
  count.

On the mended RTL
-----------------

On e1696f6, whose time base carries a count epoch to the framer (the flush comes with
the first strobe slot of the new value, and no mark is taken from the count load to
the first tick of the new numbering), the same bench passes every part. From
``signoff run signoff/cahow_dfe.toml --only design,bench -j 2`` on 7e6b5d8 (the
tests merged onto that RTL)::

    PASS  design       14 of 14 items passed, 10 s
    PASS  bench        16 of 16 items passed, 446 s

Run ``apb`` ends in ``BENCH PASS`` after 515,866 cycles and 24,331 beats, in 3.7 s of
Verilator wall time. Every one of the 18 count-write parts has ``out_symbol`` on beat
``N`` alone (``j`` = 0 to 15) or on no beat (the two old strobes).

With the part of the next section added (commit 6981904), signoff's bench check
passed 16 of 16 items in 467 s, and its binary, run once more for each of the 12 runs
after that commit, ended every run with BENCH PASS.

Count write while beats wait for release
----------------------------------------

From the count load to the first tick of the new numbering the framer takes no waiting
mark, because the walker still releases old indices then (*Cahow-DFE specification*,
section *Alignment buffer and framer*). In ``align_buffer`` this is the register
``marks_armed``, which the strobe flush clears and that first tick sets again. signoff's
mutants check reports this survivor on the mended RTL::

    rtl/align_buffer.sv:519: u_clk_reset_tree.g_copy[2].rst_reg inverted in
    'marks_armed <= 1'b1;', in the logic of u_align_buffer.marks_armed

It keeps the marks open at all times. An old beat read after the first strobe of the new
count then compares its index with ``n_s`` modulo 2^29 and takes the mark. No part of
the bench could show this, since every count write came after the last beat had left.

The model used to refuse a count jump with beats in the buffer. It now keeps the beats
already read into the framer and discards the others without a count, as *Cahow-DFE
interface* (section *Requests that meet*) gives. A switch from a bypass entry is
complete within 20 cycles of ``tick(N)``, because that entry gives beat ``N`` right
after its tick and the roles flip two cycles later. Before, the model waited until
``tick(N + G)`` for every old entry. The self-test ``test_count_write_waiting`` checks
writes of 0 and 5 just after such a switch: the old beats up to the first tick of the
new count leave at their release times, the 100 after them are discarded with a drop
count of 0, and only beat ``N`` of the next part is marked. It fails under
``--mutate old_beats_marked``, which lets an old beat take a new mark as the mutant does.

The last count-mark part of ``apb`` (``j = 15``) now stops at its flip to idle, and the
count is written down to 0 at once, with a strobe on the first sample of the new count.
The next part starts entry 1 (bypass) with ``S = 6,200``. The old indices lie below
2^28, so with ``n_s = 0`` every old beat is at or after the mark modulo 2^29.

==============================================  ================  ====================
Event                                           Cycle             Beats
==============================================  ================  ====================
``tick(N)`` of the switch to idle               514,396           seam at 252,526,943
``SAMPLE_COUNT`` write of 0                     514,417
Count load, sample 257,212 with the strobe      514,440
Old beats presented after the load              514,450, 514,460  252,526,838 and 839
First tick of the new count                     514,468
Old beats discarded, not counted                                  252,526,840 to 942
Beat ``N`` of the next part, ``out_symbol`` 1   527,972           1240
==============================================  ================  ====================

``apb`` grows from 515,866 to 528,438 cycles (2.4%), and its Verilator wall time is
3.2 s (the bench check above).

Mutant copy
~~~~~~~~~~~

A copy of the RTL in build/ sets ``marks_armed`` to 1 in every cycle outside reset. It
was built with the Verilator command of the bench check (its build.log.cmd) pointed at
the copy. ``+test=apb +keep_going`` on it gives::

    BENCH FAIL cycle 514460 time 418822943: beat 24227 (r = 252526839) symbol 1, expected 0
    BENCH FAIL cycle 527972 time 429821711: beat 24228 (r = 1240) symbol 0, expected 1

Beat 252,526,838 is read before the strobe's mark reaches the framer and stays unmarked.
The 18 older parts pass on the copy.

======================  ====================  ====================
Bench run               RTL of 7e6b5d8        Mutant copy
======================  ====================  ====================
``apb`` of 7e6b5d8      pass                  pass
``apb`` with the part   pass                  fail, the two lines
Other eleven runs       pass                  pass
======================  ====================  ====================

Gate-level runs
~~~~~~~~~~~~~~~

``signoff run signoff/cahow_dfe.toml --only gatesim -j 2`` on commit 6981904 ran every
bench run on build/flow/synth.v from three random starts and from all ones. All 48
passed, and none hit a time-out. The check took 1,008 s, most of it the build of the
flattened netlist, and ended in an error for the final netlist::

    ERROR gatesim      12 of 13 items passed, 1008 s
            error final/build: files.odb: there is no file build/pnr/11_final.odb

Verilator wall times from the run logs, with the layout flow running on the same machine:

================  ============  ============  ==================
Run               Fastest (s)   Slowest (s)   Four starts (s)
================  ============  ============  ==================
``apb``           34.9          38.9          148.6
``seam_farrow``   19.4          24.6          87.1
``seam_up``       15.3          18.3          68.4
``kinds``         10.8          16.7          55.7
``wrap``          10.9          14.2          51.9
``seam_down``     5.4           7.3           25.7
``backpressure``  4.9           6.7           24.4
``resets``        5.5           5.9           22.7
``workload``      2.8           3.7           12.9
``resets_clk``    2.5           2.7           10.3
``narrow``        1.7           2.7           8.7
``idle``          0.2           0.4           1.2
All 12                                        517.8
================  ============  ============  ==================

``apb`` is by far the longest run at gate level, at about 12 us of simulated time per
second. The new part is 2.4% of its cycles, or about 0.9 s per start.

Not checked
~~~~~~~~~~~

* ``out_ready`` stays high across the write, so the framer holds no beat when the first
  tick of the new count arrives, and the rule that the presented beat and up to three
  behind it still leave is not exercised. Under a stall the number of kept beats would
  depend on the framer's read-ahead, which the model leaves open (its variants hold 2 to
  8 beats), so the model refuses such a part.
* The mutant shows through one beat (r = 252,526,839). How many old beats are read
  after the strobe's mark depends on where the old ticks fall against the count load,
  and only this one phase is run.
* The completion window of a switch from the bypass rests on the specification's step
  table. The RTL accepted the write 21 cycles after ``tick(N)``, which is its only test.
* gatesim on the final netlist failed, as above, because no final layout exists.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

On the RTL of e1696f6 with the bench of 7e6b5d8 (the 18 parts, without the part
above), signoff's mutants check failed, and the ``marks_armed`` survivor was one of
five::

    PASS  coverage     3 of 3 items passed, 524 s
    FAIL  mutants      1 of 2 items passed, 682 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)

With the part above (72ecba6)::

    PASS  coverage     3 of 3 items passed, 589 s
    PASS  mutants      2 of 2 items passed, 1485 s

26 of 30 are caught over all modules and 18 of 20 in control logic. The survivors
are the six of the earlier draws (2, 4, 12, 27, 96 and 102), which no specified
output shows (record *Mutants with the engine margin tested*).
