Operand holding in the idle antenna's lane halves
=================================================

The power by unit of run ``signoff_first`` put 1.49 mW of narrow into the antenna 1
halves of the engine's lanes, although narrow never uses their results. The half
clock ``clk_ant1`` was stopped and the operand registers held, but the coefficient
register and the first flag were shared by both halves and ran on the engine clock.
Every new coefficient therefore went through the Booth trees of the idle half, and
the first flag switched the addend of its accumulate fold between zero and the held
accumulator. This is the first attempt of the narrow power plan (*Cahow-DFE
specification*, section "Narrow power plan", row "Lanes, antenna 1 halves").

Change
------

Each half of ``mac_lane`` now has its own coefficient register and its own first
flag, on its own gated clock, loaded with the same enable as its operand register
(change F-3 in section "Changes after the freeze" of the same document). With
``clk_ant1`` stopped no input of an idle half's multipliers moves. The shared
18-bit coefficient register and the two shared flags are gone, so each lane gains
20 flops net and the engine 80. A half's clock passes the load, multiply and accumulate edges of
every step whose antenna mask includes it, so its copies hold the old shared values
wherever its result is used. Every output bit is unchanged.

Inputs and method
-----------------

The changed RTL was placed with the project's flow and compared with the baseline
placement of the current RTL, measured the same way:

=================  ==================================  ==================================
                   Baseline                            Attempt
=================  ==================================  ==================================
RTL                e519255 (same RTL and flow as main  969b4fe, branch ``narrow-power``
                   at 8cbdb18)
synthesis          ``synth.v`` 7d232d06c000...         ``synth.v`` c4fd5283a975...
placed database    ``7_place.odb`` 7251b5ec56f5...     ``7_place.odb`` ec07330e6854...
placed netlist     ``write_verilog``, cdc62a29594d...  ``write_verilog``, 2bc40a8f441b...
placement threads  8                                   2
=================  ==================================  ==================================

The netlist was written from each placed database, so every pin of the database
has a partner in the dump. Each one then went through the three bench workloads
and the power stage, with the placement estimate of parasitics and ideal clocks::

    make place THREADS=2
    cp build/flow/7_place.odb build/attempt_place/
    openroad: read_db build/attempt_place/7_place.odb
              write_verilog build/attempt_place/7_place.v
    python3 scripts/power_run.py --netlist build/attempt_place/7_place.v \
        --odb build/attempt_place/7_place.odb --placement --build build/power_attempt --threads 2

The baseline ran the same command on its own copies with ``--threads 1``. Both runs
annotate 100.00% of pins and clock pins from the dumps, and every gate-level run
ended with BENCH PASS.

Results
-------

Standard-cell power in mW at TT, by the parts of the plan:

===========================================  ======  ======  ======  ======  ======  ======
Part                                         Full            Idle            Narrow
-------------------------------------------  --------------  --------------  --------------
\                                            Before  After   Before  After   Before  After
===========================================  ======  ======  ======  ======  ======  ======
Running decimator (``u_dec0``)               19.432  19.267  0.160   0.149   19.373  19.209
Idle decimator (``u_dec1``)                  19.469  19.464  0.163   0.164   0.163   0.164
Lanes, antenna 0 halves and shared           0.149   0.145   0.149   0.145   3.803   3.613
Lanes, antenna 1 halves                      0.140   0.140   0.140   0.140   1.642   0.147
Engine fixed cost                            0.438   0.433   0.352   0.352   1.647   1.647
Mixer and feeder                             1.968   1.957   0.135   0.135   1.196   1.190
Alignment buffer and framer                  3.422   3.480   3.305   3.293   3.306   3.299
Clock port nets (no tree yet)                0.247   0.247   0.247   0.247   0.247   0.247
Time base, history, rest of ``u_front``      1.239   1.233   1.186   1.180   1.213   1.206
Crossings, APB, TX, retune, filter, resets   1.532   1.529   1.462   1.462   1.491   1.491
Chain contexts                               0.355   0.355   0.158   0.158   0.357   0.357
Top-level and port buffers                   0.261   0.335   0.029   0.035   0.187   0.214
Standard cells                               48.653  48.587  7.490   7.462   34.623  32.784
Ratio to full load                                           0.154   0.154   0.712   0.675
===========================================  ======  ======  ======  ======  ======  ======

The lines of the attempt's summary that carry the verdict::

    u_engine/u_mac/g_lane/g_half1             0.140      0.140      0.147
    u_engine/u_mac/u_ant1_gate                0.003      0.003      0.011
    FIGURE power_narrow_ratio 0.675
    FAIL full 48.59 mW, idle 0.154, narrow 0.675, annotated 1.0000, gated 0.945

Narrow falls by 1.84 mW and the ratio by 0.037. The idle halves keep 0.147 mW, of
which 0.140 mW is leakage. The shared lane row drops from 0.580 to 0.321 mW because
the flags and the coefficient register no longer run on the engine clock, and the
antenna 0 halves rise from 3.223 to 3.292 mW with their own copies. The running
decimator reads 0.16 mW lower in all three workloads although its RTL did not
change. That is the difference between two placements, so about 0.2 mW is the
resolution of this comparison. Full load moves by 0.07 mW and idle by 0.03 mW.

The changed RTL passes all 16 bench items (``signoff run signoff/cahow_dfe.toml
--only bench -j 3``, 448 s) and coverage (99.05% of lines, 98.93% of branches,
with every line of ``mac_lane`` covered). Synthesis has 15,344 flops (15,264 before) and
16,527.0 um2 of standard cells (16,445.9 before), and the placed core holds
17,648.2 um2 (17,602.8 before). The start utilization is 0.5428 on
the floorplan database, inside 0.54 within 0.005, and the floorplan check passes
56 of 56 items. The worst setup slack at placement is +4.41 ps (+3.27 ps before).

Against the plan, this row was to reach 0.10 mW on the final netlist from 1.49 mW.
At placement it saves 1.50 mW in the idle halves and 0.19 mW in the antenna 0
halves and shared row together, more than the plan estimated. The narrow ratio at placement stays far above the
0.52 target.

What the figures rest on
------------------------

- There is no clock tree at placement. Each gated clock is one net from its gate,
  so the clock power sits in the units and the trunk row is empty. The ratios at
  placement differ from those of the final netlist (idle 0.154 here against 0.119),
  mostly because the clock under ``u_core_gate`` of the alignment buffer is one
  estimated net to most of its flops and draws 2.9 mW in idle here, against
  0.60 mW with the tree of run ``signoff_first``.
- The dumps come from zero-delay Verilator runs, so glitches in the multiplier
  trees are not in the figures.
- The baseline was placed at 8 threads by the release run and the attempt at 2
  threads, because of this run's thread cap. The flow and its settings are the
  same.
- The SRAM macros are left out of both ratios.

Not checked
-----------

The attempt was not taken through the clock tree, routing or the final power run,
so the ratio on a final netlist is not known. Gate-level simulation, equivalence,
the RTL match of the final netlist and the mutants were not run on the changed
RTL.
