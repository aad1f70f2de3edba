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

![Final layout of the seventh whole sign-off run (the placement and wiring of signoff_sixth, whose picture this is), routing metals M2 to M7: history macros west, state banks in the middle, alignment macro south-east, transmit strips along the north and south edges](runs/signoff_sixth.png)

The block is **signed off**: signoff's verdict on the whole run signoff_seventh
(runs/signoff_seventh.rst), a clean clone of aa81035 built with `make -j3 signoff`,
is **SIGNOFF PASS**, with all 28 checks that apply passing, and its layout is
release 1.0 (doc/release.rst). One target that signoff does not measure and that
the project's own check holds is missed and stays open: the narrow power ratio
(68.8% against 55%, after three attempts of the narrow power plan). Every other own
check passes on that run. The RTL was frozen at commit 61d96e5 with a die of 242.028
x 153.090 um (37,052 um2), and five changes after the freeze stand in the
specification's RTL freeze section, each with the report that called for it. Each
figure below names its run in [runs/](runs/README.rst). The layout picture is that
of run signoff_sixth, whose placement and wiring signoff_seventh repeats; its ECO
changed the flavor of cells only.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, OCV 5% | 813.8 ps | +2.60 ps, TNS 0, at SS in both modes after the ECO; worst path into the alignment buffer's `slot_full` (met) | signoff_seventh |
| Hold at SS, TT and FF, both modes | met | +10.51 ps at SS, +8.36 at TT and +2.39 at FF (met); FF hold was -4.02 ps before the ECO's clock step in signoff_sixth | signoff_seventh; signoff_sixth |
| Input throughput | at most 2.0 cycles per sample | 2.0 | bench `workload` |
| Output throughput | at most 10.0 cycles per sample at 122.88 Msps | 10.0 | bench `workload` |
| Gated flops | at least 85% | 94.1% of 15,437 flops on the final database | signoff_seventh |
| SLVT share | at most 25% of cells | 3.5% on the final database, 0.3% placed (synthesis maps to LVT and RVT only) | signoff_seventh; fold_on_f6 |
| Idle power | at most 15% of full load | 13.2% (full load 33.98 mW of standard cells at TT, every pin annotated from the extracted SPEF) | signoff_seventh |
| Narrow power (one antenna, 20 MHz) | at most 55% of full load | **68.8% (miss)** with F-5, 70.8% without; at placement 67.5% with F-3, 68.2% with F-4 (not taken), 66.7% with F-5 on the RTL of 3fa40df, and 67.7% against 69.5% with F-5 on F-6 | signoff_seventh; signoff_fifth; power_attempt_operand_hold, power_attempt_align_gate, power_attempt_fold, fold_on_f6 |
| Start utilization | 54% | 53.91% on the frozen outline with F-5 and F-6 (met) | signoff_seventh |
| Outline | 1.6:1, long side east-west | core 237.708 x 148.770 um (1.598), die 37,052 um2, frozen | signoff_seventh (goals) |
| Scan | chains of at most 500 flops | 32 chains of up to 485 flops, 15,437 flops, each shifting its pattern on the final netlist | signoff_seventh |
| Port registers | within 30 ps of the mean clock arrival | clk at most 19.2 ps at SS, 15.7 at TT and 15.1 at FF from the mean; signoff's clocks check passes | signoff_seventh |
| Clock slew | at most 60 ps at TT | 58.5 ps at most, on the feeder's `pair_ctx` register | signoff_seventh |
| Data slew | at most 320 ps | no pin over at any corner, worst 287.7 ps at FF | signoff_seventh |
| Cells | about 50,000 (estimate) | 129,227 after synthesis | signoff_seventh |
| Detailed route | no violation | 0 after 5 iterations | signoff_seventh |
| Static IR drop | at most 2% per rail | 0.82% on VDD and 0.87% on VSS at 52.11 mW, with ideal supplies on the M9 pins | signoff_seventh |
| DRC, LVS | clean | DRC deck of 258 rules clean; LVS by tracing the GDS metal to the cells' pins, 0 opens of 137,246 nets and 0 shorts (the kit has no LVS deck, the macros are black boxes) | signoff_seventh |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 18 of 20, with the engine margin tested in `seam_down` | signoff_seventh |

## What is closed and what is open

In run signoff_seventh all 28 checks of signoff that apply pass, among them bench,
coverage, mutants, gatesim, equiv, rtl, crossings, slack, electrical, clocks,
routing, drc, lvs, ir, power, faults and goals, and so do the own scan shift,
four-state, start utilization, gated-flop, SLVT, views, idle power and annotation
checks. The specification, the review tables, the bit-exact model, the RTL with its
testbench, the constraints by mode and the whole flow to GDS and hand-off views
(`doc/integration.rst`) are in place.

Open, listed in `signoff/pending` with its figure and cause:

- the narrow power ratio (68.8% against 55% in run signoff_seventh), after three
  attempts of the narrow power plan; F-5, the third, took it from 70.8% to 68.8% on
  the final netlist. The running decimator alone is 12.3 of the 23.4 mW of narrow.

Weaknesses that are known and not closed:

- hold at FF has 2.39 ps of room, and seven endpoints stay under the ECO's 3 ps
  margin; a top's flat timing can read hold inside the block a few picoseconds
  worse than the block alone (doc/integration.rst).
- the ECO route of hold buffers did not converge on this block in run signoff_sixth,
  and the flow's retry after DRT-1231 has never run; the release run needed neither.
- signoff's DRC deck runs on 80 of the die's 400 windows, equiv and rtl compare with
  `scan_en` at 0, and the SRAM timing and power figures are estimates (typical-only
  views and the specification's fixed figures).
- CI takes 43 to 95 minutes by machine against an aim of 20, most of it in the
  placement stage (see Building and testing).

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
signoff_sixth, but in run signoff_seventh, on another machine of the same kind,
detailed route alone took 2 hours 38 minutes and signoff with the own checks about
85 minutes, so a clean run can take seven hours. When the ECO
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
FF hold -4.02 to +2.39 ps in the ECO's own timing; the same 9 cells in run
signoff_seventh, where signoff read the same +2.39 ps). The random comparison of the decimator with the module at the freeze
(`tests/decimator/compare.sh`, with `check_damage.sh` beside it) checks change F-6,
as `tests/align/compare.sh` checks F-2. CI took 43 minutes on a clean clone of
e12294b with an empty HOME on an idle machine, most of it in synthesis and placement
(41 minutes, 28 of them in global placement), with the function checks beside them
(14 minutes). On the machine of run signoff_seventh, a clean clone of a3aadf9 with
an empty HOME passed in 95 minutes (10 passed, 0 failed, 0 open): generated files 4
s, model 2 s, documents 4 s, synthesis to placement 5,417 s (synthesis 7.5 minutes,
floorplan to scan 1.5 minutes, placement 71 minutes), then side by side the
floorplan check 10 s, `signoff run --early` 246 s, the gated-flop share 14 s, the
placed SLVT share 54 s and the start utilization 48 s, with the function checks
beside the flow (1,249 s). The aim of 20 minutes is not met. The placement stage
used 86 minutes of CPU in its 71 minutes at 8 threads, so more threads do not
shorten it. A second run of the stage on the same inputs, with each log line timed,
shows where the time goes: in the first of the two timing-driven iterations of
global placement the resizer repaired the design in half a minute, paused for 7
minutes and then rebuffered 119,502 pins on one thread for 50 minutes, while the
Nesterov iterations and the four routability iterations took seconds each. That
run was slower than the stage inside CI, so times on this machine vary between runs
of the same stage. A cheaper timing-driven setting would change the placement that
release 1.0 rests on, so it waits for a later whole run.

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
