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

![Final layout of the first full run: history macros west, state banks in the middle, alignment macro south-east, transmit strips along the north and south edges](runs/first_full_run.png)

The block is **not signed off**. The RTL is frozen at commit 61d96e5 with a die of
242.028 x 153.090 um (37,052 um2). The first full layout run, on the RTL of
da98e04, reached a detailed route with no router violation, a post-route ECO and a
finished database, and its GDS step failed, so the whole sign-off run has not been
made. Each figure below names its run in [runs/](runs/README.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Main clock at SS, 0.63 V, 100 C, OCV 5% | 813.8 ps | frozen RTL placed with ideal clocks: WNS -4.7 ps; first full layout after routing and ECO: WNS -73.8 ps, TNS -27,266 ps (alignment buffer) | first_full_run |
| Hold at SS and FF | met | SS +3.3 ps, FF -5.7 ps after extraction and ECO (miss) | first_full_run |
| Input throughput | at most 2.0 cycles per sample | 2.0 | bench `workload` |
| Output throughput | at most 10.0 cycles per sample at 122.88 Msps | 10.0 | bench `workload` |
| Gated flops | at least 85% | 94.5% (placed, frozen RTL) | CI |
| SLVT share | at most 25% of cells | 34.7% placed, 15.8% after the post-route ECO | first_full_run |
| Idle power | at most 15% of full load | 12.2% (global-route netlist, 99.98% of pins annotated) | first_full_run |
| Narrow power (one antenna, 20 MHz) | at most 55% of full load | 72.5% (miss) | first_full_run |
| Start utilization | 54% | 54.1% on the frozen outline | CI |
| Outline | 1.6:1, long side east-west | core 237.708 x 148.770 um (1.598), frozen | plan, Floorplan |
| Scan | chains of at most 500 flops | 32 chains, 424 to 479 flops | CI |
| Port registers | within 30 ps of the mean clock arrival | worst 77.7 ps early (miss) | first_full_run |
| Cells | about 50,000 (estimate) | 129,754 after synthesis of the frozen RTL | CI |
| Detailed route | no violation | 0 after 8 iterations, 117 min, 38 GB | first_full_run |
| Static IR drop | at most 2% per rail | not measured yet | |
| DRC, LVS | clean | not reached (GDS step failed) | |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`, `doc/interface.rst`), the review table
(`doc/design_review.rst`), the bit-exact reference model (`model/`), the full RTL at
`LANES` = 4, the self-checking testbench with twelve runs that all pass on RTL,
coverage (99.05% of lines, 98.93% of branches), the constraints for the `func` and
`shift` modes, RTL freeze with the frozen outline, and the flow from synthesis to a
detailed route with no violation, with its floorplan check, post-route ECO and
views stage.

Open, each listed in `signoff/pending` with its figure:

- the whole sign-off run (`make signoff`), which needs a GDS from the finish stage;
  its KLayout step exited with an error on the first full layout;
- setup in the alignment buffer and hold at FF after routing, and the port register
  skew after the tree, on the first full layout (the frozen RTL and the setup repair
  at placement address the first, the others need a new run);
- the mutant score (24 of 30 caught where 26 are needed, survivors listed);
- the narrow power ratio (72.5% against 55%) and the SLVT share at placement;
- the scan shift and four-state simulations on a final netlist;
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
`signoff run signoff/cahow_dfe.toml --only lock,design,bench,coverage,mutants`, synthesizes
and places the block (`make place`), holds the placed database to the floorplan and
scan targets (`scripts/check_floorplan.py`), runs `signoff run --early` on it, and
runs the own share checks. A check whose key stands in `signoff/pending` may fail
and is reported as open. Stages are rebuilt only when the content of their inputs
changes. `make synth`, `make floorplan` and `make place` run the flow stage by
stage, with `THREADS` (default 4) pinned for repeatable results. `make cts`, `grt`,
`route`, `eco`, `finish` and `views` continue at 8 threads to the final layout and
its hand-off views, and `make signoff` runs `signoff run signoff/cahow_dfe.toml` on
it and then the project's own checks (`scripts/signoff.sh`). Detailed routing needs
about 40 GB.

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
