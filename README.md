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

![Final layout of the first whole sign-off run, routing metals M2 to M7: history macros west, state banks in the middle, alignment macro south-east, transmit strips along the north and south edges](runs/signoff_first.png)

The block is **not signed off**. The RTL is frozen at commit 61d96e5 with a die of
242.028 x 153.090 um (37,052 um2). The first whole sign-off run (runs/signoff_first.rst)
built the frozen RTL from a clean clone of commit fab89d2 to a routed layout with no
router violation, a GDS and the hand-off views, and ran `make signoff` on it:
23 checks passed, and rtl, slack, clocks, electrical and faults failed, each item
now listed in `signoff/pending` (the run was not repeated with that list), with the
mutant score open as before. Each figure below names its run in [runs/](runs/README.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, OCV 5% | 813.8 ps | placed with ideal clocks: WNS -4.7 ps; routed, extracted and after ECO: WNS -94.8 ps, TNS -60,378 ps (alignment buffer, miss); the reworked tree alone reaches -31.7 ps | signoff_first |
| Hold at SS and FF | met | FF -6.2 ps after ECO in the functional mode (miss) | signoff_first |
| Input throughput | at most 2.0 cycles per sample | 2.0 | bench `workload` |
| Output throughput | at most 10.0 cycles per sample at 122.88 Msps | 10.0 | bench `workload` |
| Gated flops | at least 85% | 94.5% of 15,264 flops on the final database | signoff_first |
| SLVT share | at most 25% of cells | 14.1% on the final database after the post-route ECO (34.7% placed) | signoff_first |
| Idle power | at most 15% of full load | 11.9% (full load 38.1 mW of standard cells at TT, every pin annotated from the extracted SPEF) | signoff_first |
| Narrow power (one antenna, 20 MHz) | at most 55% of full load | 72.7% (miss) | signoff_first |
| Start utilization | 54% | 54.1% on the frozen outline | CI |
| Outline | 1.6:1, long side east-west | core 237.708 x 148.770 um (1.598), frozen | plan, Floorplan |
| Scan | chains of at most 500 flops | 32 chains of 424 to 479 flops, each shifting its pattern on the final netlist | signoff_first |
| Port registers | within 30 ps of the mean clock arrival | 103.2 ps early after the tree (miss); +22.0 ps with the reworked tree stage | signoff_first |
| Cells | about 50,000 (estimate) | 129,754 after synthesis of the frozen RTL | CI |
| Detailed route | no violation | 0 after 5 iterations, 128 min, 38.7 GB | signoff_first |
| Static IR drop | at most 2% per rail | 0.82% on VDD and 0.88% on VSS at signoff's workload power, with ideal supplies on the M9 pins | signoff_first |
| DRC, LVS | clean | DRC deck clean on 80 of 400 windows; LVS by tracing the GDS metal to the cells' pins (the kit has no LVS deck); the macros are black boxes | signoff_first |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table
(`doc/design_review.rst`), the bit-exact reference model (`model/`), the full RTL at
`LANES` = 4, the self-checking testbench with twelve runs that all pass on RTL,
coverage (99.05% of lines, 98.93% of branches), the constraints for the `func` and
`shift` modes, RTL freeze with the frozen outline, and the whole flow from synthesis
to GDS and hand-off views (GDS, LEF, netlist, an SDC per mode, and SS, TT and FF
Liberty and SPEF, each written in a session of its own corner) with `make signoff` at its end.

Open, each listed in `signoff/pending` with its figure:

- setup at SS (-94.8 ps, alignment buffer slot decode behind the tree's skew) and
  hold after routing (-6.2 ps at FF, and scan_in in the shift mode);
- port register arrival and clock slew on three long clock wires (clocks), slew on
  the decimators' multiplier enables and unbuffered ports (electrical);
- the rtl check (148 registers differ over its random runs, cause not traced);
- the four-state simulation (out_symbol and out_entry unknown behind an empty framer
  head), which calls for an RTL change after freeze;
- the mutant score (24 of 30 caught where 26 are needed, survivors reasoned in the
  pending list);
- the narrow power ratio (72.7% against 55%) and the SLVT share at placement;
- the cell count, about 2.5 times the customer's estimate because every two-stage
  multiplier maps to about 2,000 cells at this clock (see runs/synthesis_first.rst).

The first whole sign-off run predates five flow fixes that it and a signoff run on
the first full layout called for: port buffers, the scan chain ends timed in the
flow, a slew guard on the ECO's Vt swaps, the dead-driver sweep before routing and
the reworked tree stage. The next release run takes them.

## Tools

The project needs the machine's `signoff` command (version 1.6), which is its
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
run from a clean clone takes about four and a half hours at 8 threads. The ECO stage
can be expected to add about two more when it places hold buffers, because the router
then routes every net again. `ECO_ROUTE=0` skips the buffers and keeps the routed wiring.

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
