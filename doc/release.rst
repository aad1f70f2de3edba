======================
Cahow-DFE release 1.0
======================

Release 1.0 hands over ``cahow_dfe``, the receive front end of one antenna pair,
hardened flat on ASAP7 at 1228.8 MHz with five SRAM macros. It is the layout of one
whole ``make signoff`` run from a clean clone, with the hand-off views written from
that run's final database. How the top places and connects the block is described
in *Cahow-DFE chip integration*.

**Release 1.0 is not declared yet.** Only a ``SIGNOFF PASS`` verdict from ``signoff
run signoff/cahow_dfe.toml`` signs the block off, and every target that signoff does
not measure must pass the project's own check as well. The latest whole run, run
``signoff_sixth``, holds changes F-1, F-2, F-3, F-5 and F-6 and the flow of e12294b
up to detailed route. signoff's verdict on it is ``SIGNOFF FAIL``: hold at FF misses
by 4.02 ps on 18 endpoints. The detailed route of the ECO's hold buffers did not
converge in that run; the ECO's clock step of aa81035, which moves cells on the
capture clock to SLVT, took FF hold to +2.39 ps on the same routed database in the
ECO's own timing, and signoff has not yet timed a database that has it. The narrow
power ratio misses as well.
The run before it, ``signoff_fifth``, without F-5, had ``SIGNOFF PASS`` and missed
the narrow power ratio and the start utilization. This note gives the procedure and
the views, and the values printed as *(release run)* are filled in from the release
run, and from nothing else.

Source
======

==================  ===========================================================
Item                Value
==================  ===========================================================
RTL                 Frozen at 61d96e5, with changes F-1, F-2, F-3, F-5 and F-6
                    after the freeze
Layout commit       |layout_commit|
Views commit        |views_commit|
Run                 |release_run|, ``make -j3 signoff RECORD=1 THREADS=8`` on a
                    clean clone with an empty build folder
Verdict             |verdict|
==================  ===========================================================

If the views stage or its check changes after the layout commit, the views are
written at the views commit by ``make views KEEP_LAYOUT=1`` from the run's final
database (``build/pnr/11_final.odb`` and ``11_final.gds``), and no stage before the
views runs again. In runs ``signoff_fifth`` and ``signoff_sixth`` the views came from the run itself, and
the views check passed.

Hand-off views
==============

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
=======

Each figure comes from the release run's signoff report, and runs/signoff.csv holds
the recorded ones.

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
============

Every item that the release run fails and that stands in signoff/pending is open, and
the release run's list is |pending_rows| rows long. After run ``signoff_sixth`` the
list holds these items, each with its figure from that run:

* Hold at FF in both modes (-4.02 ps on 18 endpoints into the feeder's
  ``mix_in_sample`` registers), for which the ECO's clock step of aa81035 awaits a
  whole run
* The narrow power ratio (0.688 against 0.55), after three attempts

The SRAM macros have typical timing views only, so every timing and power figure
that rests on them stays an estimate even after sign-off. The DRC deck ran on part of
the layout, and LVS traced the GDS metal to the cells' pins, because the kit has no
LVS deck.

.. |layout_commit| replace:: *(release run)*
.. |views_commit| replace:: *(release run)*
.. |release_run| replace:: *(release run)*
.. |verdict| replace:: *(release run)*
.. |views_check| replace:: *(release run)*
.. |setup_wns| replace:: *(release run)*
.. |hold_func| replace:: *(release run)*
.. |hold_shift| replace:: *(release run)*
.. |port_skew| replace:: *(release run)*
.. |clock_slew| replace:: *(release run)*
.. |ir_drop| replace:: *(release run)*
.. |power| replace:: *(release run)*
.. |checks| replace:: *(release run)*
.. |pending_rows| replace:: *(release run)*
