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

![Cells of the final layout coloured by unit](runs/signoff_sixth_units.png)

*Final layout of release 1.0 (run signoff_sixth, whose placement and wiring run
signoff_seventh repeats), cells coloured by unit: decimator of antenna 0 red,
decimator of antenna 1 orange, the rest of the front end (mixer, input and
history logic) violet, MAC lanes blue, feeder cyan, the rest of the engine
(sequencer, contexts, output) green, alignment buffer yellow, other logic grey.
The five macros are dark red with light outlines: history macros at the west
corners, state banks in the middle of the north and south edges, alignment macro
south-east. The two transmit strips are the green-outlined fences in the middle of
the north and south edges.*

## Status

Release 1.0 is **signed off**. Its release commit is 1d38bf8, its layout commit
aa81035 and its run signoff_seventh (runs/signoff_seventh.rst): a clean clone built
with `make -j3 signoff RECORD=1`, whose verdict is `SIGNOFF PASS cahow_dfe: 28
passed` (a run with `RECORD=1` writes runs/signoff.csv and has no record check to
run; a clean run without it also runs the record check, 29 checks). One target that
only the project's own check measures misses and stays open: the narrow power ratio.
doc/release.rst holds the release notes.

Main is ahead of release 1.0 and is **not signed off**. Its RTL keeps the symbol
mark of a strobe on one of the first samples counted after a `SAMPLE_COUNT` write,
which release 1.0 loses, its shift-mode constraints time `scan_en` from the pin to
every SE and test-enable pin, which release 1.0 leaves untimed, its synthesis maps
every synchronous reset to its own gate at the flop input, and its ECO stage routes
the hold buffers it inserts. `make signoff` on main builds that design. No layout of
main has been signed off yet, so the figures below are release 1.0's:

- run signoff_tenth (runs/signoff_tenth.rst) passed signoff's slack check (36 of
  36, `scan_en` in the shift mode at every corner, worst +26.7 ps of hold at FF) and
  the other checks it reached, but its netlist failed the project's four-state reset
  check, and the session stopped before signoff's verdict. signoff's crossings
  check, run alone on its netlist with main's configuration, passes 7 of 7 in both
  modes.
- run signoff_eleventh (runs/signoff_eleventh.rst), with the reset gates, met
  timing in the ECO's own extracted report (+5.05 ps of setup at SS, +4.13 ps of
  hold at FF) and its netlist passes the four-state and scan shift checks, but the
  ECO route of its one hold buffer did not converge, because the retry did not
  strip the other net of a short; flow/eco_route.sh and flow/eco_route.tcl now
  do (a trial route with both nets stripped converged, 0 markers), and that run
  goes on from its routed database.

## Targets and results

Figures from run signoff_seventh unless another run is named.

| Target | Specification | Measured |
|---|---|---|
| Main clock at SS, 0.63 V, 100 C, OCV 5% | 813.8 ps | +2.60 ps, TNS 0, both modes |
| Hold at SS, TT and FF, both modes | met | +10.51 ps SS, +8.36 TT, +2.39 FF |
| Input throughput | at most 2.0 cycles per sample | 2.0 (bench `workload`) |
| Output throughput at 122.88 Msps | at most 10.0 cycles per sample | 10.0 (bench `workload`) |
| Gated flops | at least 85% | 94.1% of 15,437 flops |
| SLVT share | at most 25% of cells | 3.5% |
| Idle power | at most 15% of full load | 13.2% (full load 33.98 mW of standard cells at TT) |
| Narrow power (one antenna, 20 MHz) | at most 55% of full load | **68.8% (miss)**, after three attempts (runs/README.rst) |
| Start utilization | 54% | 53.91% |
| Outline | 1.6:1, long side east-west | core 237.708 x 148.770 um (1.598) |
| Scan | chains of at most 500 flops | 32 chains of up to 485 flops |
| Port registers | within 30 ps of the mean clock arrival | 19.2 ps SS, 15.7 TT, 15.1 FF |
| Clock slew | at most 60 ps at TT | 58.5 ps |
| Data slew | at most 320 ps | 287.7 ps worst, at FF |
| Cells | about 50,000 (estimate) | 129,227 after synthesis |
| Detailed route | no violation | 0 |
| Static IR drop | at most 2% per rail | 0.82% VDD, 0.87% VSS at 52.11 mW |
| DRC, LVS | clean | deck of 258 rules clean; 0 opens of 137,246 nets, 0 shorts |
| Mutants | 26 of 30, 14 of 20 in control logic | 26 of 30, 18 of 20 |

## Closed and open

Closed: every check of signoff that applies (among them bench, coverage, mutants,
gatesim, equiv, rtl, crossings, slack, electrical, clocks, routing, drc, lvs, ir,
power, faults and goals) and the own scan shift, four-state, start utilization,
gated-flop, SLVT, views, idle power and annotation checks.

Open, listed in `signoff/pending` with its figure and cause: the narrow power ratio,
68.8% against 55%. The running decimator alone is 12.3 of the 23.4 mW of narrow.
The four-state reset check is listed as well until a final netlist of main passes
it: on run signoff_tenth's it failed, because synthesis folded the synchronous reset
of one bit of the alignment buffer's due count into logic that a four-state
simulation cannot resolve; the reset gates of main's synthesis mend that (the check
passes on run signoff_eleventh's netlist after its ECO), but that run has no final
netlist yet.
The start utilization of main's netlist is listed too: 0.5348 on the frozen outline
(run signoff_eleventh) against 0.54 within 0.005, since the reset gates took 81.6 um2
of logic out of the netlist; the outline stays as frozen at RTL freeze.

On main, before its layout is signed off: the bench passes 16 of 16 items, coverage
and mutants (26 of 30, 18 of 20 in control logic) pass on 72ecba6, and a CI dry run
of 44f09a1 from a clean clone with an empty HOME gave 10 passed, 0 failed, 0 open in
53 minutes beside a layout run. Every check that needs the final layout waits for
a finished run of main.

Known weaknesses, not closed:

- hold at FF has 2.39 ps of room in release 1.0, and seven endpoints stay under the
  ECO's own 3 ps margin; a top's flat timing can read hold inside the block a few
  picoseconds worse (doc/integration.rst);
- release 1.0 drops the symbol mark of a strobe on one of the first twelve samples
  counted after an accepted `SAMPLE_COUNT` write (runs/count_write_marks.rst), and
  none of its modes times `scan_en`; main mends both, but no layout of main has
  been signed off yet;
- the ECO stage of main inserts hold buffers and routes their nets alone
  (`ECO_ROUTE` 1): in run signoff_eighth it routed 7 buffers' 14 nets to 0
  violations with no other net's wiring changed, and its own timing read FF hold
  +3.03 ps (runs/eco_route.rst); that run ended before its sign-off;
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
