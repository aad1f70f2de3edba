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

The latest whole sign-off run, signoff_fifth (runs/signoff_fifth.rst), has
signoff's verdict **SIGNOFF PASS** (28 checks passed, none failed), but the block is
**not signed off at every target of the specification**. Two targets that signoff
does not measure, and that the project's own checks hold, are missed: the narrow
power ratio and the start utilization (below). Release 1.0 is not declared. The RTL
was frozen at commit 61d96e5 with a die of 242.028 x 153.090 um (37,052 um2), and
five changes after the freeze stand in the specification's RTL freeze section, each
with the report that called for it. Run signoff_fifth built changes F-1, F-2, F-3
and F-6 with the flow of 60d4c97, which synthesizes to LVT
and RVT only, to a routed layout with no router violation, a GDS and the hand-off
views, and ran `make signoff` on it. Setup, hold and slew are met at every corner in
both modes, and the project's scan shift, four-state, share, views and idle power
checks pass. Main has since taken change F-5, the folded halfband pairs, whose cells
bring the start utilization back into its band (53.91%) and which lowers narrow power
at placement (runs/fold_on_f6.rst). No layout has F-5 yet.
Each figure below names its run in [runs/](runs/README.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, OCV 5% | 813.8 ps | +4.17 ps, TNS 0, at SS in both modes after the ECO; worst path into the sequencer's `task_centre_index` (met) | signoff_fifth |
| Hold at SS, TT and FF, both modes | met | +21.9 ps at SS, +12.4 at TT, +0.9 at FF (met), without a hold buffer in the ECO | signoff_fifth |
| Input throughput | at most 2.0 cycles per sample | 2.0 | bench `workload` |
| Output throughput | at most 10.0 cycles per sample at 122.88 Msps | 10.0 | bench `workload` |
| Gated flops | at least 85% | 94.1% of 15,413 flops on the final database | signoff_fifth |
| SLVT share | at most 25% of cells | 3.4% on the final database, 0.3% placed (synthesis maps to LVT and RVT only) | signoff_fifth; CI dry run of 60d4c97 |
| Idle power | at most 15% of full load | 13.4% (full load 33.87 mW of standard cells at TT, every pin annotated from the extracted SPEF) | signoff_fifth |
| Narrow power (one antenna, 20 MHz) | at most 55% of full load | 70.8% (miss); at placement 67.5% with F-3, 68.2% with F-4 (not taken), 66.7% with F-5 on the RTL of 3fa40df, and 67.7% against 69.5% with F-5 on F-6 (in the RTL since, no layout yet) | signoff_fifth; power_attempt_operand_hold, power_attempt_align_gate, power_attempt_fold, fold_on_f6 |
| Start utilization | 54% | 53.91% on the frozen outline with F-5 and F-6 (met at placement, no layout yet); 52.76% in signoff_fifth without F-5 (miss); 54.05% when the outline was frozen | fold_on_f6; signoff_fifth; signoff_second |
| Outline | 1.6:1, long side east-west | core 237.708 x 148.770 um (1.598), die 37,052 um2, frozen | signoff_fifth (goals) |
| Scan | chains of at most 500 flops | 32 chains of up to 484 flops, 15,413 flops, each shifting its pattern on the final netlist | signoff_fifth |
| Port registers | within 30 ps of the mean clock arrival | clk at most 18.6 ps at SS, 13.9 at TT and 12.5 at FF from the mean; signoff's clocks check passes | signoff_fifth |
| Clock slew | at most 60 ps at TT | 45.4 ps at most, on every clock pin | signoff_fifth |
| Data slew | at most 320 ps | no pin over at any corner, worst 263.3 ps at SS | signoff_fifth |
| Cells | about 50,000 (estimate) | 124,968 after synthesis | signoff_fifth |
| Detailed route | no violation | 0 after 5 iterations, 87 min, 37.9 GB | signoff_fifth |
| Static IR drop | at most 2% per rail | 0.82% on VDD and 0.88% on VSS at 52.00 mW, with ideal supplies on the M9 pins | signoff_fifth |
| DRC, LVS | clean | DRC deck of 258 rules clean; LVS by tracing the GDS metal to the cells' pins, 0 opens of 131,969 nets and 0 shorts (the kit has no LVS deck, the macros are black boxes) | signoff_fifth |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 18 of 20, with the engine margin tested in `seam_down` | signoff_fifth |

## What is closed and what is open

In the latest whole run (signoff_fifth), all 28 checks of signoff that apply pass,
among them bench, coverage, mutants, gatesim, equiv, rtl, crossings, slack,
electrical, clocks, routing, drc, lvs, ir, power, faults and goals, and so do the own
scan shift, four-state, gated-flop, SLVT, views, idle power and annotation checks.
The specification, the review tables, the bit-exact model, the RTL with its
testbench, the constraints by mode and the whole flow to GDS and hand-off views
(`doc/integration.rst`) are in place.

Open, each listed in `signoff/pending` with its figure and cause:

- the narrow power ratio (70.8% against 55%), after three attempts of the narrow
  power plan. The third, F-5, is in the RTL since F-6 made room for its cells, and
  its figure on a final netlist waits for the next whole run.

In run signoff_fifth the start utilization missed as well (52.76%, after F-6 took
610 um2 of cells out of the decimators). With F-5 the placement of main reaches
53.91%, so the own check and the floorplan check pass in CI and the item has left
`signoff/pending`. The next whole run must confirm it.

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
database as it stands). Detailed routing needs about 40 GB, and the whole
run from a clean clone takes about four and a half hours at 8 threads. When the ECO
stage places hold buffers, its detailed route routes every net again, which on the
routed database of signoff_second reached 20% of its first iteration in 9.4 minutes
at 4 threads and 28.7 GB (runs/eco_second.rst). In run signoff_third that route of
4 buffers stopped with DRT-1231 after two iterations and 51 minutes, so `ECO_ROUTE`
is 0 by default, which skips the buffers and keeps the routed wiring, and
`ECO_ROUTE=1` turns them on. The tree stage runs in two sessions, the tree with its
constraints and then the timing repair on the saved database. Global route repairs
hold to 12 ps and gives every scan link across clock leaves that is under 18 ps a
delay buffer, and in runs signoff_fourth and signoff_fifth the ECO then needed no hold
buffer. The random comparison of the decimator with the module at the freeze
(`tests/decimator/compare.sh`, with `check_damage.sh` beside it) checks change F-6,
as `tests/align/compare.sh` checks F-2. CI took 44 minutes on a clean clone of
60d4c97 beside a detailed route, most of it in synthesis and placement (42 minutes,
28 of them in global placement), with the function checks beside them (16 minutes).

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
