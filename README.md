# Cahow-DFE

Cahow-DFE is the receive digital front end for one antenna pair of a handset modem. It
takes two antennas of 16-bit I/Q at 614.4 Msps, decimates each by five, mixes the
active bandwidth part to zero frequency, runs up to three halfbands and a cubic Farrow
resampler on a shared four-lane MAC engine, equalises the group delay of every entry
and streams 64-bit beats to the OFDM front end at 15.36 to 122.88 Msps. A retune to
another entry of its four-entry table happens at a scheduled input sample count,
with the standby chain warmed over stored history. The transmit path's 256-bit bus
crosses the block through two registers of its own. The block is hardened flat on
ASAP7 at 1228.8 MHz (813.8 ps) with five SRAM macros, on a die of 242.028 x 153.090 um.

![Cells of the final layout coloured by unit](runs/signoff_eleventh_units.png)

*Final layout of release 1.1 (run signoff_eleventh), cells coloured by unit:
decimator of antenna 0 red, decimator of antenna 1 orange, the rest of the front
end (mixer, input and history logic) violet, MAC lanes blue, feeder cyan, the rest
of the engine (sequencer, contexts, output) green, alignment buffer yellow, other
logic grey. The five macros are dark red with light outlines: history macros at the
west corners, state banks in the middle of the north and south edges, alignment
macro south-east. The two transmit strips are the green-outlined fences in the
middle of the north and south edges.*

## Status

Release 1.1 is **signed off**. Its release commit is cad45ac, its layout commit
676b9bd and its run signoff_eleventh (runs/signoff_eleventh.rst), whose verdict is
`SIGNOFF PASS cahow_dfe: 28 passed` (a run with `RECORD=1` writes runs/signoff.csv and has no
record check to run; a clean run without it also runs the record check, 29 checks).
The run synthesized, placed and routed a clone of main at 6712d4e, and its ECO,
finish, views and sign-off ran at 676b9bd, whose earlier stages have the same
inputs. Two targets that only the project's own checks measure miss and stay open:
the narrow power ratio and the start utilization. doc/release.rst holds the release
notes; release 1.0 (release commit 1d38bf8, run signoff_seventh) is described there
too.

Against release 1.0, release 1.1 keeps the symbol mark of a strobe on one of the
first samples counted after a `SAMPLE_COUNT` write, times `scan_en` in the shift
mode from the pin to every SE and test-enable pin, maps every synchronous reset to
its own gate at the flop input, so that a four-state simulation of the netlist
resolves every reset flop, and routes the hold buffers that its ECO inserts.

## Targets and results

Figures from run signoff_eleventh unless another run is named.

| Target | Specification | Measured |
|---|---|---|
| Main clock at SS, 0.63 V, 100 C, OCV 5% | 813.8 ps | +4.84 ps, TNS 0, both modes |
| Hold at SS, TT and FF, both modes | met | +24.78 ps SS, +14.53 TT, +4.13 FF |
| `scan_en` in the shift mode, 3.0 ns budget | met at every corner | setup +4.25 ns at SS (15,636 endpoints), hold +23.0 ps at FF (15,204), in signoff's slack check |
| Input throughput | at most 2.0 cycles per sample | 2.0 (bench `workload`) |
| Output throughput at 122.88 Msps | at most 10.0 cycles per sample | 10.0 (bench `workload`) |
| Gated flops | at least 85% | 94.0% of 15,457 flops |
| SLVT share | at most 25% of cells | 3.4% |
| Idle power | at most 15% of full load | 13.6% (full load 33.42 mW of standard cells at TT) |
| Narrow power (one antenna, 20 MHz) | at most 55% of full load | **69.0% (miss)**, after three attempts (runs/README.rst) |
| Start utilization | 54% | **53.48% (miss)**, 54% within 0.5% specified |
| Outline | 1.6:1, long side east-west | core 237.708 x 148.770 um (1.598) |
| Scan | chains of at most 500 flops | 32 chains of up to 485 flops |
| Port registers | within 30 ps of the mean clock arrival | 21.1 ps SS, 20.3 TT, 21.4 FF |
| Clock slew | at most 60 ps at TT | 55.0 ps |
| Data slew | at most 320 ps | 283 ps worst, at SS |
| Cells | about 50,000 (estimate) | 127,106 after synthesis |
| Detailed route | no violation | 0 |
| Static IR drop | at most 2% per rail | 0.85% VDD, 0.87% VSS at 51.55 mW |
| DRC, LVS | clean | deck of 258 rules clean; 0 opens of 134,275 nets, 0 shorts |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 18 of 20 |

## Closed and open

Closed: every check of signoff that applies (among them bench, coverage, mutants,
gatesim, equiv, rtl, crossings, slack, electrical, clocks, routing, drc, lvs, ir,
power, faults and goals) and the own scan shift, four-state, gated-flop, SLVT,
views, idle power and annotation checks.

Open, each listed in `signoff/pending` with its figure and cause:

- the narrow power ratio, 69.0% against 55%; the running decimator alone is 12.2 of
  the 23.1 mW of narrow;
- the start utilization, 0.5348 on the frozen outline against 0.54 within 0.005,
  since the reset gates took 81.6 um2 of logic out of the netlist; the outline stays
  as frozen at RTL freeze.

A CI dry run of 676b9bd from a clean clone with an empty HOME (`.ci/run`) gave 9
passed, 0 failed, 1 open (start utilization) in 54 minutes, beside the release run's
sign-off (runs/ci_time.rst).

Known weaknesses, not closed:

- hold at FF has 4.13 ps of room; a top's flat timing can read hold inside the
  block a few picoseconds worse (doc/integration.rst);
- the ECO route of the release run's one hold buffer converged only on its retry,
  which strips the other net of a short as well;
- signoff's DRC deck runs on 80 of the die's 400 windows, equiv and rtl compare
  with `scan_en` at 0, and the SRAM timing and power figures are estimates
  (typical-only views and the specification's fixed figures);
- CI takes 43 to 102 minutes by machine and load against an aim of 20, most of it in the
  timing-driven iterations of global placement; every cheaper setting placed worse
  (runs/placement_td.rst), so the setting stays (runs/ci_time.rst).

## Tools

The project needs the machine's `signoff` command (version 1.6d), which is its
sign-off: only `SIGNOFF PASS` from it signs the block off. The flow needs OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys with
`read_slang`, Verilator 5, Icarus Verilog, KLayout, GNU make and Python 3 with
NumPy.

## Test

    make ci

checks that the generated coefficient tables and test cases equal the committed
ones, runs the model's self-test, parses the documents, runs `signoff run
signoff/cahow_dfe.toml --only lock,design,bench,coverage,mutants`, synthesizes and
places the block, holds the placed database to the floorplan and scan targets, runs
`signoff run --early` on it and runs the own share checks. A check whose key
stands in `signoff/pending` may fail and is reported as open.

## Build

| Command | Result |
|---|---|
| `make synth`, `floorplan`, `place` | the flow stage by stage at `THREADS` (default 4), pinned for repeatable results |
| `make cts`, `grt`, `route`, `eco`, `finish`, `views` | the final layout and its hand-off views, at 8 threads (detailed route at 12) |
| `make -j3 signoff` | everything above, then `signoff run signoff/cahow_dfe.toml` and the own checks (`scripts/signoff.sh`); `RECORD=1` renews runs/signoff.csv |
| `make power` | workload power by unit at TT, and the idle, narrow, gated-flop and annotation checks |
| `make integration KEEP_LAYOUT=1 RUN=name` | the tables of the integration notes from the views |

A stage reruns only when the content of its inputs changes. Detailed routing needs
about 40 GB. Run signoff_seventh took about seven hours from a clean clone with
`THREADS=4`, detailed route 2 hours 38 minutes of it and signoff with the own
checks about 85 minutes (runs/signoff_seventh.rst). Each own check has a fault
planted in a copy of the project (`[[fault]]` in the configuration), which signoff's
faults check shows failing.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/gen/` the generated coefficient package, `rtl/models/` the own SRAM models |
| `model/` | Python reference model and its self-test |
| `tb/`, `tests/` | testbench, scenario and expectation files with their generator, and the fault and comparison scripts |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis settings and the openroad stages |
| `scripts/` | generators and the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, design review, integration and release notes; `doc/gen/` generated tables |
| `runs/` | table of runs and their records |
