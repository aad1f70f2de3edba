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

![Final layout of the second whole sign-off run, routing metals M2 to M7: history macros west, state banks in the middle, alignment macro south-east, transmit strips along the north and south edges](runs/signoff_second.png)

The block is **not signed off**. The RTL was frozen at commit 61d96e5 with a die of
242.028 x 153.090 um (37,052 um2), and three changes after the freeze stand in the
specification's RTL freeze section, each with the report that called for it. The
latest whole sign-off run (runs/signoff_second.rst) built the block from a clean
clone (commit b4f427f to the tree, e519255 after it, change F-1 only) to a routed layout with no router
violation, a GDS and the hand-off views, and ran `make signoff` on it. Each figure
below names its run in [runs/](runs/README.rst). The third whole run
(runs/signoff_third.rst, a clean clone of 3fa40df with the flow fixes of 0be7445)
took the RTL that main holds now (changes F-2 and F-3, the synthesis fixes for the
rtl check and the late clock gate enables) with the scan re-stitch by clock leaf and
the global route margins through detailed routing, extraction and the ECO's hold
step. It ended in the ECO route, so it has no final database and no signoff run,
and its figures below are the flow's own reports.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, OCV 5% | 813.8 ps | routed, extracted and after ECO: WNS -38.4 ps, TNS -1.24 ns on 139 endpoints (miss: the beat queue head's clock gate and the slot decode); with F-2 and the gate fix the flow reports -44.3 ps and TNS -509 ps after the ECO's Vt steps, every miss on a decimator pre-adder behind 99 ps of skew (miss) | signoff_second; signoff_third (flow reports) |
| Hold at SS, TT and FF, both modes | met | -10.6 ps at SS, -6.4 at TT, -7.3 at FF on scan links (miss); with the re-stitch and the global route margin 2 endpoints below zero extracted (-4.0 ps at FF), mended by 4 ECO buffers whose route did not finish | signoff_second; signoff_third (flow reports) |
| Input throughput | at most 2.0 cycles per sample | 2.0 | bench `workload` |
| Output throughput | at most 10.0 cycles per sample at 122.88 Msps | 10.0 | bench `workload` |
| Gated flops | at least 85% | 94.5% of 15,264 flops on the final database | signoff_second |
| SLVT share | at most 25% of cells | 16.4% on the final database after the post-route ECO (33.9% placed) | signoff_second; CI |
| Idle power | at most 15% of full load | 12.0% (full load 38.23 mW of standard cells at TT, every pin annotated from the extracted SPEF) | signoff_second |
| Narrow power (one antenna, 20 MHz) | at most 55% of full load | 72.9% (miss); at placement 67.5% with F-3 (in the RTL), 68.2% with F-4 and 66.7% with F-5 (neither taken) | signoff_second; power_attempt_operand_hold, power_attempt_align_gate, power_attempt_fold |
| Start utilization | 54% | 54.05% on the frozen outline (54.42% with F-2 and F-3 on main) | signoff_second; CI dry run of 39a1354 |
| Outline | 1.6:1, long side east-west | core 237.708 x 148.770 um (1.598), die 37,052 um2, frozen | signoff_second (goals) |
| Scan | chains of at most 500 flops | 32 chains of 424 to 479 flops, each shifting its pattern on the final netlist | signoff_second |
| Port registers | within 30 ps of the mean clock arrival | clk between -7.4 and +26.8 ps at SS; signoff's clocks check passes | signoff_second |
| Clock slew | at most 60 ps at TT | every clock pin within the limit; 48.1 ps at the port registers | signoff_second |
| Data slew | at most 320 ps | 21 pins over at SS (335.4 ps), 25 at TT, 57 at FF (miss); 66 pins of one mixer net (449.4 ps) extracted (miss) | signoff_second; signoff_third (flow reports) |
| Cells | about 50,000 (estimate) | 129,733 after synthesis in signoff_second, 131,507 on main | signoff_second; signoff_third |
| Detailed route | no violation | 0 after 6 iterations, 122 min, 37.4 GB; 0 after 5 iterations, 102 min, 38.2 GB | signoff_second; signoff_third |
| Static IR drop | at most 2% per rail | 0.82% on VDD and 0.87% on VSS at 56.35 mW, with ideal supplies on the M9 pins | signoff_second |
| DRC, LVS | clean | DRC deck of 258 rules clean; LVS by tracing the GDS metal to the cells' pins, 0 opens and shorts (the kit has no LVS deck, the macros are black boxes) | signoff_second |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 18 of 20, with the engine margin tested in `seam_down` | mutants check on 5f31050 |

## What is closed and what is open

In the latest whole run (signoff_second), 22 checks of signoff pass, among them
bench, coverage, gatesim, equiv, crossings, clocks (port registers and clock slew),
routing, drc, lvs, ir, power, faults and goals, and so do the own scan shift,
four-state, gated-flop, SLVT, utilization, views and idle power checks. The
specification, the review tables, the bit-exact model, the RTL with its testbench,
the constraints by mode and the whole flow to GDS and hand-off views
(`doc/integration.rst`, with tables generated from that run) are in place.

Open, each listed in `signoff/pending` with its figure and cause:

- setup at SS: -38.4 ps in signoff_second, and -44.3 ps in signoff_third's flow
  reports, where every miss ends on a decimator pre-adder register behind a step
  register clocked 99 ps later;
- hold after routing: -10.6 ps at SS and -7.3 ps at FF in signoff_second; in
  signoff_third 2 endpoints (-4.0 ps at FF), mended by 4 ECO buffers whose detailed
  route did not finish;
- data slew: 21, 25 and 57 pins in signoff_second, and in signoff_third 66 pins of
  one mixer net, which the ECO cannot yet size or buffer;
- the narrow power ratio (72.9% against 55%), after three attempts of the narrow
  power plan, and the SLVT share at placement.

The mutant score now meets its bar (26 of 30), so its row is gone. The rtl check
failed in signoff_second (148 registers) and is fixed in synthesis, where it passes
on the synthesized netlist, and signoff_third did not reach a signoff run to confirm
it on a final netlist. The cell count stays about 2.6 times the customer's
estimate, because every two-stage multiplier maps to about 2,000 cells at this
clock (runs/synthesis_first.rst).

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
constraints and then the timing repair on the saved database.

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
