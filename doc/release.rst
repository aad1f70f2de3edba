=========================
Cahow-DFE release notes
=========================

Each release hands over ``cahow_dfe``, the receive front end of one antenna pair,
hardened flat on ASAP7 at 1228.8 MHz with five SRAM macros, as the layout of one
whole ``make signoff`` run with the hand-off views written from that run's final
database. How the top places and connects the block is described in *Cahow-DFE
chip integration*. Only a ``SIGNOFF PASS`` verdict from ``signoff run
signoff/cahow_dfe.toml`` signs the block off, and every target that signoff does not
measure must pass the project's own check as well. A commit cannot hold its own
hash, so each release is named by its hash in the commit that follows it.

Release 1.1 is the current release. Release 1.0 follows it.

Release 1.1
===========

**Release 1.1 is declared on run** ``signoff_eleventh`` (record *Eleventh whole
sign-off run*). signoff's verdict on it is ``SIGNOFF PASS cahow_dfe: 28 passed``
(with ``RECORD=1``, so the record check wrote runs/signoff.csv and was not
applicable; lock, frozen, antenna, rebuilt and levels are not applicable either).
Of the project's own checks two targets miss and are open, each listed in
signoff/pending with its figure and cause: the narrow power ratio (0.690 against
0.55) and the start utilization (0.5348 against 0.54 within 0.005). The block is
therefore signed off with two listed open items. ``signoff run --release`` applies
the release bars, under which an open item fails, so it was not run.

==================  ===========================================================
Item                Value
==================  ===========================================================
RTL                 Frozen at 61d96e5, with changes F-1, F-2, F-3, F-5 and F-6
                    and the symbol-mark repair of e1696f6 after the freeze
Layout commit       676b9bd
Views commit        676b9bd (the views of the release run itself)
Run                 ``signoff_eleventh``, ``make -j3 signoff RECORD=1 THREADS=8``
                    in a clone of main: synthesis to detailed route at 6712d4e
                    (synthesis and placement at 8 threads, detailed route at its
                    pinned 12, every other stage at the pinned 8); the ECO stage
                    stopped in its ECO route, and the same command went on at
                    676b9bd from the ECO, the content stamps accepting every
                    earlier stage
Verdict             ``SIGNOFF PASS cahow_dfe: 28 passed``; own checks 8 passed,
                    0 failed, 2 open (start utilization, narrow power ratio)
==================  ===========================================================

Release 1.1's commit is **cad45ac** on main.

No input of synthesis, floorplan, placement, tree, global route or detailed route
differs between 6712d4e and 676b9bd, so ``make signoff`` on a clean checkout of
676b9bd is expected to build the same layout at the same thread counts. The CI dry
run of a clean clone of 676b9bd (synthesis and placement at 8 threads) gave the
release run's synthesized netlist, apart from the source paths in its attributes,
and its placed DEF, apart from the header; the stages after placement were not
repeated from a clean clone. From 676b9bd to the release commit only the
documents, the run records, runs/signoff.csv, the generated integration tables, the
layout picture and signoff/pending change. signoff/pending no longer lists the
four-state check, which passes on the release run's final netlist. At the run's own
commit the own-check driver read 7 passed, 1 failed, 2 open, the failure being
that passing four-state check still listed; on the release commit's signoff/pending
its verdict on the run's four-state log is ``PASS four_state``.

Release 1.1 differs from release 1.0 in four ways, and the limits stay those of
release 1.0:

* The RTL keeps the symbol mark of a strobe on a sample counted after a
  ``SAMPLE_COUNT`` write (e1696f6). In release 1.0 a strobe on one of the first
  twelve samples after an accepted write lost its mark (record *Symbol marks across
  SAMPLE_COUNT writes*).
* The ``shift`` mode times ``scan_en`` with its 3.0 ns budget from the pin to every
  SE and test-enable pin. In release 1.0 ``scan_en`` was held by case analysis in
  both modes, so no mode timed it, and the hand-off ``shift`` constraints carry no
  figure for it.
* Synthesis maps every synchronous reset to its own library gate at the flop
  input (6712d4e, ``flow/reset_map.v``), so that a four-state simulation of the
  netlist resolves every reset flop during reset (specification, section
  *Resets*). The netlist is smaller (127,106 cells and 16,242.7 um2 after
  synthesis, against 129,227 in release 1.0), which takes the start utilization
  on the frozen outline to 0.5348.
* The ECO stage inserts and routes hold buffers (``ECO_ROUTE`` 1). In the release
  run it added one hold buffer and routed its nets on the second attempt, with no
  other net's wiring changed, and every hold endpoint at FF has at least the ECO's
  3 ps margin.

Detailed route runs at 12 threads from 07a96a2 (8 in release 1.0), so release 1.1
does not repeat release 1.0's wiring. The hand-off views are those of release 1.0's
section *Hand-off views*, written by the same stage at the layout commit, and the
views check passed on them.

Figures of release 1.1, from the release run's signoff report, except the
standard-cell power, which comes from its workload power run:

============================================  ======================  ==================
Figure                                        Release run             Target
============================================  ======================  ==================
Setup WNS, ``func`` at SS                     +4.84 ps (TNS 0)        0 or more
Hold WNS, ``func`` at FF                      +4.13 ps                0 or more
Hold WNS, ``shift`` at SS                     +24.78 ps               0 or more
Port registers against the mean arrival       21.1 ps (SS), 20.3 ps   within 30 ps
                                              (TT), 21.4 ps (FF)
Worst clock pin slew at TT                    55.0 ps                 60 ps
Static IR drop, VDD and VSS                   0.85% and 0.87%         2% per rail
Standard-cell power at TT, full load          33.42 mW (51.55 mW in
                                              signoff's power check,
                                              with the SRAM
                                              estimates)
Checks passed, failed and open                signoff 28, 0, 0; own
                                              8, 0, 2
============================================  ======================  ==================

What is open in release 1.1, each item listed in signoff/pending:

* The narrow power ratio: 0.690 of full load (23.06 of 33.42 mW of standard cells at
  TT) against at most 0.55, after three attempts of the narrow power plan (changes
  F-3 and F-5 in the RTL, F-4 judged and not taken). The running decimator alone is
  12.2 mW of narrow.
* The start utilization: 0.5348 against 0.54 within 0.005. The outline is frozen at
  RTL freeze and the reset gates made the netlist smaller, so neither the outline
  nor the netlist is changed to reach the figure.

Known weaknesses that do not fail a check: hold at FF has 4.13 ps of room, so a top
that times the block flat must expect hold inside it to read a few picoseconds
worse; the ECO route needed its retry, which strips the other net of a short, to
converge. The SRAM macros have typical timing views only, so every timing and power
figure that rests on them stays an estimate. The DRC deck ran on 80 of the die's 400
windows, equiv and rtl compared with ``scan_en`` at 0, and LVS traced the GDS metal
to the cells' pins, because the kit has no LVS deck.

Release 1.0
===========

Release 1.0 hands over ``cahow_dfe``, the receive front end of one antenna pair,
hardened flat on ASAP7 at 1228.8 MHz with five SRAM macros. It is the layout of one
whole ``make signoff`` run from a clean clone, with the hand-off views written from
that run's final database. How the top places and connects the block is described
in *Cahow-DFE chip integration*.

**Release 1.0 is declared on run** ``signoff_seventh`` (record *Seventh whole
sign-off run*). Only a ``SIGNOFF PASS`` verdict from ``signoff run
signoff/cahow_dfe.toml`` signs the block off, and every target that signoff does not
measure must pass the project's own check as well. The release run, a clean clone
of aa81035, holds changes F-1, F-2, F-3, F-5 and F-6 and the flow whose ECO mends
hold at FF by moving cells on the capture clock to SLVT. signoff's verdict on it is
``SIGNOFF PASS`` with all 28 checks that apply passing (with ``RECORD=1``; see below). Of the project's own checks
one target misses and is open: the narrow power ratio (0.688 against 0.55), after
three attempts of the narrow power plan. The block is therefore signed off with one
listed open item. ``signoff run --release`` applies the release bars, under which
an open item fails, so it was not run while that item stays open.

Release 1.0's commit is **1d38bf8** on main. A commit cannot hold its own hash, so
each release is named by its hash in the commit that follows it. An earlier text of
this note named a tag as the release commit, but the tag never reached main, so a
clone could not find it; the hash replaces it. From aa81035 to 1d38bf8 only the
documents, the run records, runs/signoff.csv, the generated integration tables and
signoff/pending change, and signoff/pending no longer lists the two FF hold rows
that run ``signoff_sixth`` had missed. Every input of the flow and of the checks
(RTL, testbench, constraints, flow, scripts, Makefile and the signoff
configuration) is that of aa81035, so ``make signoff`` on a clean checkout of
1d38bf8 builds the same layout, whose stages are repeatable at their pinned thread
counts (runs ``signoff_sixth`` and ``signoff_seventh`` agree to the last digit up to
the ECO). The values below come from the release run, and from nothing else.

The check count depends on how the run is made. The release run used ``RECORD=1``,
with which signoff writes the run's main figures to runs/signoff.csv instead of
comparing them, and counts the record check as not applicable, so its verdict
reads 28 passed. A clean run of the same commit without ``RECORD`` also runs the
record check, which compares the run's figures with runs/signoff.csv, so its verdict
reads 29 passed when the layout repeats.

Source
------

==================  ===========================================================
Item                Value
==================  ===========================================================
RTL                 Frozen at 61d96e5, with changes F-1, F-2, F-3, F-5 and F-6
                    after the freeze
Layout commit       |layout_commit|
Views commit        |views_commit|
Run                 |release_run|, ``make -j3 signoff RECORD=1 THREADS=4`` on a
                    clean clone with an empty build folder (synthesis and
                    placement at 4 threads, every later stage at the pinned 8)
Verdict             |verdict|
==================  ===========================================================

If the views stage or its check changes after the layout commit, the views are
written at the views commit by ``make views KEEP_LAYOUT=1`` from the run's final
database (``build/pnr/11_final.odb`` and ``11_final.gds``), and no stage before the
views runs again. In the release run the views came from the run itself, at the
layout commit, and the views check passed.

Hand-off views
--------------

Every view comes from ``make views``, which runs ``flow/views.tcl`` in one OpenROAD
session per corner and then one per mode. Each Liberty file is written in a session
that loaded only its own corner, so a fast view can never take slow arcs.

.. list-table::
   :header-rows: 1
   :widths: 18 27 55

   * - View
     - File
     - Built by
   * - Layout
     - ``cahow_dfe.gds``
     - The finish stage merges the cells into the routed DEF in KLayout, and the SS session copies it. ``fakeram_256x64`` and ``fakeregfile_128x64`` have no layout and stay empty cells
   * - Abstract
     - ``cahow_dfe.lef``
     - The SS session, from the bloated abstract, with M1 to M7 blocked whole, M8 blocked on the block's own straps and the supply pins on M9
   * - Timing model, SS
     - ``cahow_dfe_ss.lib``
     - The SS session (0.63 V, 100 C) on its own extraction, with the ``func`` constraints read without input drivers
   * - Timing model, TT
     - ``cahow_dfe_tt.lib``
     - The TT session (0.70 V, 25 C) in the same way. It is also the corner for power
   * - Timing model, FF
     - ``cahow_dfe_ff.lib``
     - The FF session (0.77 V, 0 C) in the same way
   * - Parasitics
     - ``cahow_dfe_ss.spef``, ``cahow_dfe_tt.spef``, ``cahow_dfe_ff.spef``
     - Each corner session, read back before its model is written
   * - Netlist
     - ``cahow_dfe.v``
     - The SS session, without fill and tap cells
   * - Constraints
     - ``cahow_dfe_func.sdc``, ``cahow_dfe_shift.sdc``
     - One session per mode on the SS parasitics, written back by the timer so that each file loads alone

All files are in ``build/pnr/views``. The views check reads each one back in a
session of its own and ends in ``PASS`` or ``FAIL``. The same check fails on a fast
view copied from the slow one, which is the views fault of signoff's faults check.
On the release run it reads |views_check|.

The pin, power and clock tables of *Cahow-DFE chip integration* are written by
``make integration KEEP_LAYOUT=1 RUN=name`` from these views and the final
database, and the release commit holds them as generated from the release run.

Figures
-------

Each figure comes from the release run's signoff report, except the standard-cell
power, which comes from its workload power run (``build/power/power_summary.txt``),
and runs/signoff.csv holds the recorded ones.

============================================  ======================  ==================
Figure                                        Release run             Target
============================================  ======================  ==================
Setup WNS, ``func`` at SS                     |setup_wns|             0 or more
Hold WNS, ``func`` at FF                      |hold_func|             0 or more
Hold WNS, ``shift`` at SS                     |hold_shift|            0 or more
Port registers against the mean arrival       |port_skew|             within 30 ps
Worst clock pin slew at TT                    |clock_slew|            60 ps
Static IR drop, VDD and VSS                   |ir_drop|               2% per rail
Standard-cell power at TT, full load          |power|
Checks passed, failed and open                |checks|
============================================  ======================  ==================

What is open
------------

Every item that the release run fails and that stands in signoff/pending is open, and
the release run's list is |pending_rows| row long:

* The narrow power ratio: 0.688 of full load (23.37 of 33.98 mW of standard cells at
  TT) against at most 0.55, after three attempts of the narrow power plan (changes
  F-3 and F-5 in the RTL, F-4 judged and not taken). The running decimator alone is
  12.3 mW of narrow.

Known weaknesses that do not fail a check: hold at FF has 2.39 ps of room, and
seven endpoints stay under the ECO's 3 ps margin, so a top that times the block
flat must expect hold inside it to read a few picoseconds worse; the ECO route of
hold buffers did not converge on this block in run ``signoff_sixth`` and was not
needed in the release run.

The SRAM macros have typical timing views only, so every timing and power figure
that rests on them stays an estimate even after sign-off. The DRC deck ran on 80 of
the die's 400 windows, equiv and rtl compared with ``scan_en`` at 0, and LVS traced
the GDS metal to the cells' pins, because the kit has no LVS deck.

.. |layout_commit| replace:: aa81035
.. |views_commit| replace:: aa81035 (the views of the release run itself)
.. |release_run| replace:: ``signoff_seventh``
.. |verdict| replace:: ``SIGNOFF PASS cahow_dfe: 28 passed``; own checks 9 passed, 0 failed, 1 open (narrow power ratio)
.. |views_check| replace:: ``PASS`` (every view read back in its own session)
.. |setup_wns| replace:: +2.60 ps (TNS 0)
.. |hold_func| replace:: +2.39 ps
.. |hold_shift| replace:: +10.51 ps
.. |port_skew| replace:: 19.2 ps (SS), 15.7 ps (TT), 15.1 ps (FF)
.. |clock_slew| replace:: 58.5 ps
.. |ir_drop| replace:: 0.82% and 0.87%
.. |power| replace:: 33.98 mW (52.11 mW in signoff's power check, with the SRAM estimates)
.. |checks| replace:: signoff 28, 0, 0; own 9, 0, 1
.. |pending_rows| replace:: one
