# Cahow-DFE

Cahow-DFE is the receive digital front end for one antenna pair of a handset modem. It
takes two antennas of 16-bit I/Q at 614.4 Msps, decimates each by five, mixes the
active bandwidth part to zero frequency, runs up to three halfbands and a cubic Farrow
resampler on a shared four-lane MAC engine, equalises the group delay of every entry
and streams 64-bit beats to the OFDM front end at 15.36 to 122.88 Msps. A retune to
another entry of its four-entry table happens at a scheduled input sample count, with
the standby chain warmed over stored history so that the first output after the seam
is exactly what the new entry would have produced had it run throughout. The
transmit path's 256-bit bus crosses the block through two registers of its own. The
block is hardened flat on ASAP7 at 1228.8 MHz (813.8 ps) with five SRAM macros.

![Final layout of the fifth whole sign-off run, routing metals M2 to M7: history macros west, state banks in the middle, alignment macro south-east, transmit strips along the north and south edges](runs/signoff_fifth.png)

The block is **not signed off**, and release 1.0 is not declared. The latest whole
sign-off run, signoff_sixth (runs/signoff_sixth.rst), is the first with change F-5,
the folded halfband pairs, and signoff's verdict on it is **SIGNOFF FAIL** on one
item: hold at FF misses by 4.02 ps on 18 endpoints in both modes, all into the
feeder's `mix_in_sample` registers. No Vt swap of a data cell mends them, and the
route of the ECO's 63 hold buffers did not converge, so it was stopped. The ECO of
aa81035 moves cells on their capture clock to SLVT instead, which took FF hold to
+2.39 ps in the ECO's own timing of that database, but the machine that held the run
was replaced before signoff ended on it, so that database has no verdict. The whole
run of aa81035 from a clean clone, signoff_seventh (runs/signoff_seventh.rst),
repeats signoff_sixth's figures to the last digit through detailed route, repeats
the clock step's ECO swap for swap (FF hold +2.39 ps), and was stopped while signoff
ran, so it has no verdict yet. The other 27 checks of
signoff pass there, among them rtl, equiv, gatesim, lvs, drc, ir, clocks and
electrical, and setup is met (+2.60 ps at SS). The run before it, signoff_fifth
(runs/signoff_fifth.rst), without F-5, had signoff's verdict **SIGNOFF PASS**. In
both runs the narrow power ratio, a target that signoff does not measure and that
the project's own check holds, is missed (68.8% with F-5, after three attempts). The
RTL was frozen at commit 61d96e5 with a die of 242.028 x 153.090 um (37,052 um2),
and five changes after the freeze stand in the specification's RTL freeze section,
each with the report that called for it. Each figure below names its run in
[runs/](runs/README.rst). The layout picture is that of signoff_fifth, the last run
that signoff passed.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, OCV 5% | 813.8 ps | +2.60 ps, TNS 0, at SS in both modes after the ECO; worst path into the alignment buffer's `slot_full` (met); +4.17 ps without F-5 | signoff_sixth; signoff_fifth |
| Hold at SS, TT and FF, both modes | met | +10.5 ps at SS and +8.2 at TT; **-4.02 ps at FF (miss)**, 18 endpoints into the feeder's `mix_in_sample`, which need the ECO's hold buffers; without F-5 +0.9 ps at FF (met) | signoff_sixth; signoff_fifth |
| Input throughput | at most 2.0 cycles per sample | 2.0 | bench `workload` |
| Output throughput | at most 10.0 cycles per sample at 122.88 Msps | 10.0 | bench `workload` |
| Gated flops | at least 85% | 94.1% of 15,437 flops on the final database | signoff_sixth |
| SLVT share | at most 25% of cells | 3.5% on the final database, 0.3% placed (synthesis maps to LVT and RVT only) | signoff_sixth; fold_on_f6 |
| Idle power | at most 15% of full load | 13.2% (full load 33.97 mW of standard cells at TT, every pin annotated from the extracted SPEF) | signoff_sixth |
| Narrow power (one antenna, 20 MHz) | at most 55% of full load | 68.8% with F-5 (miss), 70.8% without; at placement 67.5% with F-3, 68.2% with F-4 (not taken), 66.7% with F-5 on the RTL of 3fa40df, and 67.7% against 69.5% with F-5 on F-6 | signoff_sixth; signoff_fifth; power_attempt_operand_hold, power_attempt_align_gate, power_attempt_fold, fold_on_f6 |
| Start utilization | 54% | 53.91% on the frozen outline with F-5 and F-6 (met); 52.76% in signoff_fifth without F-5 (miss); 54.05% when the outline was frozen | signoff_sixth; signoff_fifth; signoff_second |
| Outline | 1.6:1, long side east-west | core 237.708 x 148.770 um (1.598), die 37,052 um2, frozen | signoff_sixth (goals) |
| Scan | chains of at most 500 flops | 32 chains of up to 485 flops, 15,437 flops, each shifting its pattern on the final netlist | signoff_sixth |
| Port registers | within 30 ps of the mean clock arrival | clk at most 19.1 ps at SS, 15.8 at TT and 15.2 at FF from the mean; signoff's clocks check passes | signoff_sixth |
| Clock slew | at most 60 ps at TT | 58.5 ps at most, on the feeder's `pair_ctx` register (45.4 ps without F-5) | signoff_sixth; signoff_fifth |
| Data slew | at most 320 ps | no pin over at any corner, worst 287.7 ps at FF | signoff_sixth |
| Cells | about 50,000 (estimate) | 129,227 after synthesis | signoff_sixth |
| Detailed route | no violation | 0 after 5 iterations, 84 min, 38.6 GB | signoff_sixth |
| Static IR drop | at most 2% per rail | 0.82% on VDD and 0.87% on VSS at 52.10 mW, with ideal supplies on the M9 pins | signoff_sixth |
| DRC, LVS | clean | DRC deck of 258 rules clean; LVS by tracing the GDS metal to the cells' pins, 0 opens of 137,246 nets and 0 shorts (the kit has no LVS deck, the macros are black boxes) | signoff_sixth |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 18 of 20, with the engine margin tested in `seam_down` | signoff_sixth |

## What is closed and what is open

In the latest whole run (signoff_sixth), 27 checks of signoff pass, among them
bench, coverage, mutants, gatesim, equiv, rtl, crossings, electrical, clocks,
routing, drc, lvs, ir, power, faults and goals, and so do the own scan shift,
four-state, start utilization, gated-flop, SLVT, idle power and annotation checks.
The specification, the review tables, the bit-exact model, the RTL with its
testbench, the constraints by mode and the whole flow to GDS and hand-off views
(`doc/integration.rst`) are in place.

Open, each listed in `signoff/pending` with its figure and cause:

- hold at FF in both modes: -4.02 ps on 18 endpoints in run signoff_sixth, all into
  the feeder's `mix_in_sample` registers from `pair_data0` and `pair_data1` through
  three RVT gates, with the capture clock 81 ps after the launch clock. No Vt swap
  of a data cell mends them, since every data cell is RVT already. The ECO's hold
  buffers (`ECO_ROUTE=1`, 63 buffers, +3.07 ps with the new nets estimated) need a
  detailed route that did not converge in that run, so they are off by default. The
  ECO's clock step of aa81035 reached +2.39 ps on the same database in the ECO's own
  timing; signoff has not yet timed a database that has it.
- the narrow power ratio (68.8% against 55%), after three attempts of the narrow
  power plan; F-5, the third, took it from 70.8% to 68.8% on the final netlist.

The cell count stays about 2.5 times the customer's estimate, because every
two-stage multiplier maps to about 2,000 cells at this clock
(runs/synthesis_first.rst).

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its
sign-off: only `SIGNOFF PASS` from it signs the block off. The flow also needs
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys
with `read_slang`, Verilator 5, Icarus Verilog, KLayout, GNU make and Python 3 with
NumPy.

## Building and testing

The test command is:

    make ci

It regenerates the coefficient tables and the test cases and checks that they equal
the committed ones, runs the model's self-test, parses the documents, runs
`signoff run signoff/cahow_dfe.toml --only lock,design,bench,coverage,mutants`, synthesizes
and places the block (`make place`), holds the placed database to the floorplan and
scan targets (`scripts/check_floorplan.py`), runs `signoff run --early` on it, and
runs the own share checks. A check whose key stands in `signoff/pending` may fail
and is reported as open. Stages are rebuilt only when the content of their inputs
changes. `make synth`, `make floorplan` and `make place` run the flow stage by
stage, with `THREADS` (default 4) pinned for repeatable results. `make cts`, `grt`,
`route`, `eco`, `finish` and `views` continue at 8 threads to the final layout and
its hand-off views, and `make signoff` runs `signoff run signoff/cahow_dfe.toml` on
it and then the project's own checks (`scripts/signoff.sh`): the scan shift and
four-state simulations and the workload power run go beside signoff, then the share
checks and the views check. `make power` runs the workload power on its own after
the views, writes its reports under `build/power/` and prints each unit's internal,
switching and leakage power, the idle and narrow ratios, the gated-flop share and
the annotated-pin share against their limits. It fails on any miss, and
`tests/power/check_damage.sh` shows it failing on a damaged dump and database.
Each own check has a fault planted in a copy of the
project (`[[fault]]` in the configuration, scripts in `tests/faults/` and
`tests/gate/`), which signoff's faults check shows failing. `make -j3 signoff` writes
the three corner views in parallel, and `make integration RUN=name` writes the pin and
clock tables of the integration notes from the views (`KEEP_LAYOUT=1` takes the final
database as it stands). Detailed routing needs about 40 GB. The whole run
from a clean clone took about four and a half hours at 8 threads in run
signoff_sixth, but detailed route alone took three hours of run signoff_seventh on
another machine of the same kind. When the ECO
stage places hold buffers, its detailed route routes every net again, which on the
routed database of signoff_second reached 20% of its first iteration in 9.4 minutes
at 4 threads and 28.7 GB (runs/eco_second.rst). In run signoff_third that route of
4 buffers stopped with DRT-1231 after two iterations and 51 minutes, so
`flow/eco_route.sh` now strips the wiring of the nets whose pins stop the router
that way and routes again, up to three attempts. In run signoff_sixth the route of
63 buffers did not converge (1,293 violations after its first iteration and 1,278
at 70% of the second, 22 minutes an iteration), so `ECO_ROUTE` is 0 by default,
which skips the buffers and keeps the routed wiring, and `ECO_ROUTE=1` turns them
on. The tree stage runs in two sessions, the tree with its
constraints and then the timing repair on the saved database. Global route repairs
hold to 12 ps and gives every scan link across clock leaves that is under 18 ps a
delay buffer, and in runs signoff_fourth and signoff_fifth the ECO then needed no hold
buffer; in run signoff_sixth it needed 63. Where every data cell of a hold miss is
RVT already, the ECO now moves the buffers and clock gates on the capturing
register's clock path, each with at most 256 registers below it, from LVT to SLVT
one at a time, and keeps a swap only if FF hold rises and no corner's hold or SS
setup falls below its margin (9 cells on the routed database of run signoff_sixth,
FF hold -4.02 to +2.39 ps in the ECO's own timing). The random comparison of the decimator with the module at the freeze
(`tests/decimator/compare.sh`, with `check_damage.sh` beside it) checks change F-6,
as `tests/align/compare.sh` checks F-2. CI took 43 minutes on a clean clone of
e12294b with an empty HOME on an idle machine, most of it in synthesis and placement
(41 minutes, 28 of them in global placement), with the function checks beside them
(14 minutes).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/gen/` holds the generated coefficient package, `rtl/models/` the own SRAM models |
| `model/` | Python reference model and its self-test |
| `tb/`, `tests/cases/` | testbench, and the scenario and expectation files with their generator |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the openroad stages |
| `scripts/` | generators and the project's own checks (floorplan, power, shares) |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review, integration notes and release notes; `doc/gen/` holds generated tables |
| `runs/` | table of runs and their records |
