Power and share checks on the first placement
=============================================

The three power workloads of the testbench (``workload``, ``idle`` and
``narrow``) ran on the synthesized netlist, and their power was taken at TT on the
placed database. The same database gave the gated-flop share and the SLVT share, and
the floorplan database gave the start utilization.

Inputs
------

================  ==========================================================
checkout          8b834c5 (testbench taken from this commit)
netlist           ``build/flow/synth.v``, sha256 060a8de2...6c6f36
placed database   ``build/flow/7_place.odb``, sha256 e47094d9...496394
floorplan         ``build/flow/2_floorplan.odb``
libraries         ASAP7 TT NLDM, LVT, RVT and SLVT (the three the netlist uses)
RC                placement estimate (``estimate_parasitics -placement``)
================  ==========================================================

What was run::

    python3 scripts/power_run.py --stage build --bench build/power/cahow_dfe_tb.sv
    python3 scripts/power_run.py --stage simulate
    ODB=... VCD=... REPORT=... openroad -exit scripts/power.tcl   (per workload)
    python3 scripts/power_run.py --stage summary
    ODB=build/power/7_place.odb openroad -exit scripts/check_gated_flops.tcl
    ODB=build/power/7_place.odb openroad -exit scripts/check_slvt_share.tcl
    ODB=build/power/2_floorplan.odb openroad -exit scripts/check_start_utilization.tcl

The netlist ran under Verilator with cell models that
``scripts/liberty_models.py`` wrote from the Liberty functions. All three runs
ended with BENCH PASS on the netlist, with the same windows as the bench
prints on RTL::

    workload  FIGURE power_start_ns 17682.115  FIGURE power_end_ns 29810.715
    idle      FIGURE power_start_ns 4123.503   FIGURE power_end_ns 8192.503
    narrow    FIGURE power_start_ns 12057.375  FIGURE power_end_ns 23713.855

Results
-------

Power in mW at TT, standard cells only unless stated.

==========================  ========  =====  ======
unit                        workload  idle   narrow
==========================  ========  =====  ======
u_front.u_dec0              49.04     0.15   48.90
u_front.u_dec1              49.02     0.16   0.16
u_front other               2.92      2.84   2.90
u_engine.u_mac              0.56      0.47   20.98
u_engine other              5.89      0.82   3.39
u_align_buffer              1.00      0.69   0.73
u_apb and crossings         0.38      0.38   0.38
u_tx                        0.01      0.01   0.01
top and placement buffers   0.41      0.03   0.23
clock nets (no tree yet)    0.27      0.27   0.27
standard cells              109.48    5.80   77.94
SRAM at fixed figures       14.0      14.0   14.0
==========================  ========  =====  ======

=========================  ========  =========  ===========
figure                     result    target     verdict
=========================  ========  =========  ===========
idle / full                0.053     <= 0.15    estimate
narrow / full              0.712     <= 0.55    miss
annotated driven nets      0.125     >= 0.90    fail
gated flop share           0.939     >= 0.85    pass
SLVT share (placed)        0.349     <= 0.25    miss
start utilization          0.5400    0.54       pass
=========================  ========  =========  ===========

The narrow miss does not come from the engine alone. A decimator runs at the
full input rate whatever the part, so one antenna costs 49 mW, which is 45% of
full load already. The engine adds 21 mW in ``narrow`` because the 100 MHz
part of ``workload`` is a bypass entry and leaves u_mac idle. Without the
engine the narrow figure would be about 57 mW (0.52), so the decimator alone
leaves little margin under 0.55.

The SLVT share was 0.398 in synthesis and is 0.349 after placement
(L 28414, R 54170, SL 44253 cells). The start utilization passes on the
floorplan database only, because placement adds scan flops and buffers
(0.561 on the placed database).

What the figures rest on
------------------------

- Only the flop outputs, the eleven clock gates of the wrappers and the ports
  are annotated from the simulation (15978 of 127565 driven nets). The clock
  gates that synthesis inserted are among the unannotated cells, so the clock
  activity behind them is propagated from their enables. Verilator leaves names with a
  leading underscore out of its dump, and every combinational cell of the
  netlist is named so (``_0628_``). OpenSTA propagates activity through that
  logic, so the figures are estimates and ``power_run.py`` fails them on the
  annotation share.
- Attempts to dump those cells (``--trace-underscore``, and renaming the cells
  in a copy of the netlist) stopped Verilator with an internal error in the
  bench's clock fork. Both were left out.
- The simulation has zero delay, so glitch power in the multiplier trees is
  not seen.
- There is no clock tree yet. The clock nets are counted as C V^2 f from their
  pin load at 0.7 V, because report_power leaves out nets that a port drives.
- SRAM power is the fixed figure of the requirements (3.0 mW per 256x64,
  2.5 mW per 128x64), never from the macro Liberty, which exists for one
  corner only.

Not checked
-----------

The power ratios were not recomputed after routing, and the share checks were
not run on a database with a clock tree.
