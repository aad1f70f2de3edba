Folded halfband pairs on change F-6
===================================

Change F-5 folds the symmetric halfband pairs in the engine's lanes (record *Folding
the symmetric halfband pairs*). On the RTL of 3fa40df it took narrow from 0.682 to
0.667 of full load at placement, but its 471 um2 of cells took the start utilization
of the frozen outline to 0.5575, so it stayed on its branch. Change F-6 has since
taken 610 um2 out of the decimators, and synthesis now maps to LVT and RVT only.
This run puts the RTL, generator and tests of F-5 (fb966d3, 9a6138b, 5106833,
picked from fcf424d, 8ec96d6 and 6f09a2c without conflicts) on main at 4e9917b and
takes them to placement in the same flow as run ``signoff_fifth``.

``scripts/gen_coeffs.py`` and ``tests/cases/generate.py`` were run again on
5106833 and changed no file, so the only generated difference against main is the
fold order table ``FOLD_ORDER`` in ``rtl/gen/dfe_coeff_pkg.sv``. The model has no
lane widths and did not change.

Area and timing
---------------

Both placements ran at 4 threads, the attempt's with ``make place THREADS=4``. The baseline is the placement of
the release run ``signoff_fifth`` (main at 4e9917b), whose reports were read in its
build folder. The attempt is this clone at 5106833.

======================================  ==================  ==================
SS, ideal clocks                        main (4e9917b)      F-5 on F-6
======================================  ==================  ==================
cells after synthesis                   124,968             129,227
standard cells after synthesis (um2)    15,990.3            16,395.2
flops                                   15,413              15,437
cells in ``u_engine/u_mac``             44,827              49,326
start utilization                       0.5276              0.5391
placed instances                        129,045             134,018
placed standard cells in the core       17,386.5            17,882.0
setup WNS at placement (ps)             +11.06              +14.91
setup TNS at placement (ps)             0                   0
SLVT share at placement                 0.003               0.003
pins over 320 ps slew at placement      8                   5
======================================  ==================  ==================

The fold adds 405 um2 of cells, against 471 um2 on 3fa40df, and 4,499 cells in the
lanes. The start utilization of 0.5391 is inside 0.54 within 0.005::

    standard cells      16395.2 um2
    macros              2668.5 um2
    core                35363.8 um2
    start utilization   0.5391 (0.54 within 0.005)
    PASS start utilization

The ten worst ``clk`` endpoints of ``build/flow/reports/place_timing.txt``::

    u_front/u_dec1/g_component[1].pair_sum[0][30]_reg/D             14.91
    u_engine/g_context[0].u_context/phase1[23]_reg/D                14.94
    u_engine/u_mac/u_bank_a/u_macro/wdata_in[21]                    15.04
    u_engine/u_mac/u_bank_a/u_macro/wdata_in[14]                    15.38
    u_front/u_dec0/g_component[0].pair_sum[0][16]_reg/D             16.07
    u_engine/u_mac/g_lane[3].u_lane/g_half[0].operand[15]_reg/D     16.09
    u_engine/g_context[1].u_context/phase1[23]_reg/D                16.11
    u_align_buffer/slot_full[168]_reg/D                             16.19
    u_front/u_dec1/out_sample[13]_reg/D                             16.25
    u_align_buffer/beat_head_window_reg/D                           16.43

The worst path starts at the decimator's ``step_hot[3]`` and ends on a pre-adder
of decimator 1. On main the alignment buffer's ``open_ok_reg`` was worst at
+11.06 ps, with decimator pre-adders next. One lane operand, behind the new
pre-adder of the fold, is sixth at +16.09 ps.
The pins over the slew limit are scan inputs in ``u_front`` and input port
buffers on both placements. On main the later stages repair them (run
``signoff_fourth``, no pin over), and with the fold that is not yet checked.

The SLVT share is 331 of 129,787 cells (``env ODB=build/flow/7_place.odb openroad
-no_init -exit scripts/check_slvt_share.tcl``), against 399 of 124,814 on the copy
of main's placement. ``python3 scripts/check_floorplan.py
build/flow/7_place.odb`` first gave 55 passed and 1 failed::

    FAIL start_utilization: passes but is still listed in signoff/pending: 0.5391 against 0.54

With the start utilization rows out of ``signoff/pending`` (b53eecf) it passes 56 of
56, with nothing open.

Function
--------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Command (RTL of 5106833)
     - Result
   * - ``signoff run signoff/cahow_dfe.toml --only design,bench,coverage -j 2 --out
       build/signoff/fold-bench``
     - design 14 of 14, bench 16 of 16 (686 s), coverage 3 of 3 with 99.09% of lines
       (1,419 of 1,432) and 98.98% of branches (681 of 688)
   * - ``signoff run signoff/cahow_dfe.toml --only mutants -j 2 --out
       build/signoff/fold-mutants``
     - 26 of 30 (3 equivalent), 18 of 20 in control logic (2 equivalent), 881 s
   * - ``bash tests/engine/compare.sh 61d96e5``
     - 12 of 12 bench runs match, 37,692 engine events, 834 s
   * - ``bash tests/decimator/compare.sh``
     - 16 seeds of a million cycles, no difference, 26 s
   * - ``python3 model/test_model.py``
     - 93 checks pass

The survivors are the six of the F-6 run (2, 4, 12, 27, 96 and 102), none of them
in ``rtl/mac_lane.sv``. Every engine result and stage write of the twelve bench runs comes in
the same cycle and with the same value as with the RTL at the freeze, and both
benches end with BENCH PASS in all 24 runs. The old record counted 37,228 events
because ``seam_down`` was extended afterwards (5f31050). ``workload``, ``idle``,
``resets`` and ``resets_clk`` have no engine events, so they compare nothing. On a
scratch copy of 135464b whose lanes drop the held sample from the pre-add
(``held_value`` tied to 0 in ``rtl/mac_lane.sv``) the same comparison fails every
one of the other eight runs, for example::

    FAIL narrow: first difference < ENGINE result 2661000 0 184 00000000043503c0

The decimator is unchanged by F-5, and its comparison was run because the
coefficient package it reads has the new table.

Power at placement
------------------

Both placed databases were written out as netlists and measured with the same
command at 2 threads. The baseline is a copy of the placement of run
``signoff_fifth`` (``7_place.odb`` 9e107bd6d03e, netlist aafe3e063e30), and the
attempt is this run's (``7_place.odb`` 936b50b0a18c, netlist fd42fd0db5bb)::

    cp build/flow/7_place.odb build/attempt_place/
    openroad: read_db build/attempt_place/7_place.odb
              write_verilog build/attempt_place/7_place.v
    python3 scripts/power_run.py --netlist build/attempt_place/7_place.v \
        --odb build/attempt_place/7_place.odb --placement --build build/power_attempt --threads 2

and the same for ``build/base_place`` into ``build/power_base``. Both runs annotate
every pin but two from the dumps (454,005 of 454,007 on main, 472,104 of 472,106
with the fold), every gate-level run ended with BENCH PASS, and each took about 13
minutes.

=================================  ======  ======  ======  ======  ======  ======
Standard cells at TT (mW)          Full            Idle            Narrow
---------------------------------  --------------  --------------  --------------
\                                  Main    F-5     Main    F-5     Main    F-5
=================================  ======  ======  ======  ======  ======  ======
Running decimator (``u_dec0``)     16.646  16.643  0.042   0.041   16.589  16.587
Lanes, antenna 0 halves            0.017   0.017   0.017   0.017   3.029   2.034
Lanes, antenna 1 halves            0.017   0.017   0.017   0.017   0.024   0.040
Lanes, shared                      0.001   0.002   0.001   0.002   0.302   0.567
Sequencer                          0.003   0.003   0.003   0.003   0.827   0.823
Mixer                              1.498   1.514   0.061   0.061   0.809   0.825
Top level                          0.301   0.377   0.025   0.033   0.184   0.240
Standard cells                     43.220  43.366  7.453   7.458   30.033  29.372
Ratio to full load                                 0.172   0.172   0.695   0.677
=================================  ======  ======  ======  ======  ======  ======

The closing lines of the two summaries::

    FAIL full 43.22 mW, idle 0.172, narrow 0.695, annotated 1.0000, gated 0.941
    FAIL full 43.37 mW, idle 0.172, narrow 0.677, annotated 1.0000, gated 0.941

Narrow falls by 0.66 mW and its ratio by 0.018, about as on 3fa40df (0.85 mW and
0.015). The lanes fall from 3.355 to 2.641 mW. As before, the pre-adders of both
halves carry no half name and are counted in the shared row, which rises by
0.27 mW, and the antenna 1 halves rise by 0.016 mW. The rows left out of the table
move by at most 0.04 mW. Full load rises by 0.15 mW and idle by 0.005 mW, both near the resolution of a
comparison at placement. The limits of the ratios at placement are those of the
old record: no clock tree, zero-delay dumps and the SRAM macros left out.

Not run or not checked
----------------------

* No clock tree, routing or final power run was made with the fold, so its saving
  on a final netlist is not known, and the narrow power row stays in
  ``signoff/pending`` with the figure of run ``signoff_fifth``.
* Gate-level simulation, equivalence, the rtl check and the four-state simulation
  were not run on a netlist with the fold.
* The bench runs only at ``LANES`` = 4, so no simulation covers the fold orders for
  5 and 6 lanes, which the generator checks.
