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

![Placed layout: history macros west, state banks in the middle, alignment macro south-east, transmit strips along the north and south edges](runs/placement.png)

The block is **not signed off**. It is placed, its clock tree is built and it is
globally routed, and setup is not closed after the tree. The figures below come from
commit 4ed8ba3 of the RTL (placement with the flow of 4775495, the tree and global
route with the flow of 53b2eb9, power on 8b834c5) and name their run in
[runs/](runs/README.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, OCV 5% | 813.8 ps | placed, ideal clocks: WNS -13.4 ps; after the tree and global route with repair: WNS -125.9 ps, TNS -1,514 ps | placement_first, grt_second |
| Hold at SS and FF | met | met after global route (SS +5.2 ps, FF +4.4 ps) | grt_second |
| Input throughput | at most 2.0 cycles per sample | 2.0 | bench `workload` |
| Output throughput | at most 10.0 cycles per sample at 122.88 Msps | 10.0 | bench `workload` |
| Gated flops | at least 85% | 93.9% | power_first_placement |
| SLVT share | at most 25% of cells | 34.9% (miss) | power_first_placement |
| Idle power | at most 15% of full load | 5.3% (estimate) | power_first_placement |
| Narrow power (one antenna, 20 MHz) | at most 55% of full load | 71.2% (estimate, miss) | power_first_placement |
| Start utilization | 54% | 54.0% | placement_first |
| Outline | 1.6:1, long side east-west | core 238.95 x 149.31 um (1.600) | synthesis_first |
| Scan | chains of at most 500 flops | 32 chains, 424 to 479 flops | placement_first |
| Port registers | within 30 ps of the mean clock arrival | worst 20.3 ps before the mean | cts_third |
| Cells | about 50,000 (estimate) | 131,584 after synthesis | synthesis_first |
| Static IR drop | at most 2% per rail | not measured yet | |
| DRC, LVS | clean | not reached | |

The power ratios are estimates. They rest on gate-level activity for the flops and
ports only (12.5% of nets), propagated through the logic, with no clock tree and the
SRAMs at the specification's fixed figures.

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table
(`doc/design_review.rst`), the bit-exact reference model (`model/`), the full RTL at
`LANES` = 4, the self-checking testbench with twelve runs that all pass on RTL,
coverage, the constraints for the `func` and `shift` modes, and the flow through
global placement with its floorplan check.

Open, each listed in `signoff/pending` or `tb/pending` with its figure:

- the mutant score (24 of 30 caught where 26 are needed, survivors listed);
- the narrow power ratio (71% against 55%) and the SLVT share (35% against 25%);
- timing after the clock tree and routing, and everything after routing (GDS,
  DRC, LVS, IR drop, hand-off views);
- the cell count, about 2.5 times the customer's estimate because every two-stage
  multiplier maps to about 2,000 cells at this clock (see runs/synthesis_first.rst).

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
`signoff run signoff/cahow_dfe.toml --only lock,design,bench,mutants`, synthesizes
and places the block (`make place`), holds the placed database to the floorplan and
scan targets (`scripts/check_floorplan.py`), runs `signoff run --early` on it, and
runs the own share checks. A check whose key stands in `signoff/pending` may fail
and is reported as open. Stages are rebuilt only when the content of their inputs
changes. `make synth`, `make floorplan` and `make place` run the flow stage by
stage, with `THREADS` (default 4) pinned for repeatable results.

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
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | table of runs and their records |
