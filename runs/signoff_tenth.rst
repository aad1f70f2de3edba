Tenth whole sign-off run (sign-off running when the work landed)
================================================================

Run ``signoff_tenth`` lays out main at 44f09a1: the count
epoch that keeps symbol marks across a ``SAMPLE_COUNT`` write (record *Symbol marks
across SAMPLE_COUNT writes*), ``scan_en`` timed in the ``shift`` mode with its
3.0 ns budget, the flow's ``scan_en`` constraints reduced to the minimum delay that
hold repair needs (record *Ninth whole sign-off run*, section *Clock tree*), and the
ECO stage with ``ECO_ROUTE`` 1. It is to be the release run of release 1.1.

Inputs
------

A clean clone of 44f09a1 with an empty build folder began ``make -j3 signoff
RECORD=1 THREADS=8`` at 04:40 (synthesis and placement at 8 threads, detailed route
at its pinned 12, every other stage at the pinned 8).

Stages
------

==================  ==========  ==========  ==========  ==========================
Stage               Setup WNS   Setup TNS   Hold WNS    Note
                    SS (ps)     SS (ps)     FF (ps)
==================  ==========  ==========  ==========  ==========================
synthesis                                               127,920 cells, 15,457 flops,
                                                        the netlist of run
                                                        ``signoff_ninth``; 04:40 to
                                                        04:47
placement           +12.4       0           (ideal)     start utilization 0.5371;
                                                        04:48 to 05:28
tree, repaired      -9.4        -194        +3.4        05:29 to 05:42 (-22.0, -35
                                                        and +4.2 in release 1.0)
global route        -44.4       -7,519      -3.6        overflow 0
global route,       -19.8       -41         +11.1       332 hold buffers (1,244 in
repaired                                                release 1.0), 05:43 to
                                                        06:05
detailed route,     -11.4       -43         +1.6        0 violations after 5
extracted                                               iterations, 06:05 to
                                                        07:24 at 12 threads; no
                                                        hold endpoint below 0
ECO, Vt steps       +4.0        0           +1.8        56 cells faster for setup,
                                                        2 slower for hold
ECO, clock Vt       +4.0        0           +3.1        7 clock cells to SLVT, 22
                                                        put back; 0 hold buffers,
                                                        so no ECO route; SLVT
                                                        share 0.034; 07:25 to
                                                        07:31
==================  ==========  ==========  ==========  ==========================

Detailed route at 12 threads took 1 hour 18 minutes, with pin access 4 minutes and
iterations of 21.5, 27.7, 18.6, 8.9 and 1.0 minutes (40,429, 6,194, 4,453, 181, 3
and then 0 violations), against 3 hours 35 minutes at 8 threads in run
``signoff_eighth``. Its peak was 39.9 GB. The wire is 644,314 um (662,446 um in
release 1.0).

The ECO's own report (``reports/eco_summary.txt``), three corners on the extracted
parasitics::

    == routed and extracted, before the ECO
    ss max wns -11.35 tns -43.27
    ss min wns 18.13 tns 0.00
    tt max wns 127.54 tns 0.00
    tt min wns 10.09 tns 0.00
    ff max wns 198.52 tns 0.00
    ff min wns 1.61 tns 0.00
    hold endpoints below 0 ps: 0
    ...
    == after setup and hold repair by Vt
    ss max wns 4.00 tns 0.00
    ss min wns 15.35 tns 0.00
    tt max wns 125.96 tns 0.00
    tt min wns 9.27 tns 0.00
    ff max wns 190.32 tns 0.00
    ff min wns 3.10 tns 0.00
    hold endpoints below 0 ps: 0
    cells L 54824 R 75498 SL 4631, SLVT share 0.034
    hold buffers (ECO_ROUTE 1): 0 cells added for 0 endpoints, 0 nets to route again, 0 of them without guides
    ECO route: no open net

The clock step reached the ECO's 3 ps hold margin at FF on every endpoint with seven
clock cells on SLVT, so the stage inserted no hold buffer and its route had nothing
to do. The clock cells moved, each with FF hold after the move: the feeder's
``clkbuf_3_1__f`` (+2.13 ps) and ``clkbuf_1_0_0`` (+2.37) on the branch of gate
``_1429_``, register leaves ``clkbuf_leaf_8_clk_regs`` (+2.38) and
``clkbuf_leaf_2_clk_regs`` (+2.57), ``clkbuf_3_0__f`` of a lane-3 multiplier's gate
``_0586_`` (+2.56), ``clkbuf_3_1_0`` of context 1's gate ``_1516_`` (+2.93) and
``clkbuf_macro_134593`` (+3.10).

The synthesized netlist equals run ``signoff_ninth``'s but for the source paths in
its attributes, since synthesis reads the ``func`` constraints without the flow's
branch. Placement differs slightly (+12.4 ps against +13.5 ps there), because the
flow's constraints no longer give ``scan_en`` a maximum delay. The placed database
holds the floorplan and scan targets (``check_floorplan: 56 passed, 0 failed, 0
open``, 32 chains of 424 to 485 flops, 15,457 scan flops).

The ECO's report of both modes on its final database (``reports/eco_modes.txt``, one
session a mode, three corners with the extracted SPEF), in ps:

==========  ==========  ==========  ==========  ==========  ==========  ==========
Mode        SS setup    SS hold     TT setup    TT hold     FF setup    FF hold
==========  ==========  ==========  ==========  ==========  ==========  ==========
func        +4.00       +15.35      +125.96     +9.27       +190.32     +3.10
shift       +614.16     +15.35      +677.97     +9.27       +713.45     +3.10
==========  ==========  ==========  ==========  ==========  ==========  ==========

No endpoint is below 0 and no register clock pin is without a clock in either mode.
The shift mode now times ``scan_en``. A session of its own on the same database,
SDC and SPEF (``find_timing_paths -from [get_ports scan_en]`` at each corner) gives,
in ps:

============  ==========================  ==========================
Corner        Setup, 15,636 endpoints     Hold, 15,204 endpoints
============  ==========================  ==========================
SS            +3,665.6                    +70.9
TT            +4,561.4                    +41.6
FF            +4,996.2                    +26.7
============  ==========================  ==========================

The 15,636 endpoints are the SE pins of the 15,457 scan flops and the test enables
of the 179 clock gates. The worst setup path ends at ``u_apb/answer_data[16]_reg/SE``
under the one-period bound of the ``pclk`` domain, and the worst hold path at an SE
pin of a lane-3 accumulator. The 432 ``pclk`` endpoints have no hold check, as for
every crossing.

Finish and sign-off
-------------------

The ECO's last part, both mode reports, finish (GDS merge and pictures) and the five
view sessions ran from 07:31 to 07:52, and ``scripts/signoff.sh`` began at 07:53.
When the work landed, signoff had printed::

    PASS  size         2 of 2 items passed, 52 s
    PASS  placement    4 of 4 items passed, 79 s
    PASS  structure    7 of 7 items passed, 94 s
    PASS  design       14 of 14 items passed, 104 s
    PASS  grid         7 of 7 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 573 s
    PASS  bench        16 of 16 items passed, 1236 s
    PASS  lvs          7 of 7 items passed, 1324 s
    PASS  coverage     3 of 3 items passed, 1355 s
    FAIL  crossings    6 of 7 items passed, 1905 s
            fail unlisted/shift: 4 crossings with no [[crossing]] entry: u_clk_link.xen_reg (clk) to u_pclk_link.u_sync_far_xen.stage1_reg_reg (pclk), u_clk_reset_tree.g_copy[3].rst_reg_reg (clk) to u_pclk_link.u_sync_far_rst.stage1_reg_reg (pclk), u_pclk_link.xen_reg (pclk) to u_clk_link.u_sync_far_xen.stage1_reg_reg (clk) and 1 more. Mend the design, or list them (drafts in /var/cache/cahow_dfe/r13build/signoff/cahow_dfe/crossings/unlisted.toml)
    PASS  parasitics   3 of 3 items passed, 2165 s
    PASS  electrical   13 of 13 items passed, 2166 s
    PASS  slack        36 of 36 items passed, 2171 s
    PASS  corners      11 of 11 items passed, 2171 s
    PASS  macros       11 of 11 items passed, 2346 s

signoff's slack check passes all 36 items, setup and hold in both modes at every
corner on the extracted parasitics, so the shift mode's timing of ``scan_en`` holds
in signoff as in the ECO's report.

The crossings check fails in the shift mode alone. Its entry for the resets and
crossing enables of ``cdc_reset_link`` was limited to the ``func`` mode, because
release 1.0's shift mode held ``scan_en`` at 1 and so had no such path. The shift
mode now times the functional paths as well, so the same crossings appear there.
signoff's own draft (``crossings/unlisted.toml`` in the run's sign-off folder) gives
the enables as a synchroniser and the pair of local resets as a reset crossing,
while the ``func`` mode accepts all four under the listed synchroniser entry. The
configuration now lists that entry for both modes (b4e4f93). On this run's final
netlist, ``signoff run signoff/cahow_dfe.toml --only crossings`` with that
configuration (in the run's clone, its own ``--out``) gave::

    PASS  crossings    7 of 7 items passed, 139 s

with ``unlisted/shift`` at 0 crossings with no entry and
``synchroniser/*reset_tree*rst_reg*`` passing 4 crossings. The session stopped
before signoff's remaining checks (drc, routing, antenna, power, ir, clocks, sdc,
constrained, exceptions, rebuilt, levels, goals, faults, gatesim, mutants, rtl and
record) had run, so this run has no verdict.

The project's own gate-level checks beside it gave:

* Scan shift: ``PASS: 32 chains shift their pattern through 15457 flops in
  build/pnr/11_final.v`` (longest chain 485, chain 31 of 424 ``pclk`` flops).
* Four-state reset simulation: **fail**, ``FAIL: 3 control outputs unknown after reset
  in build/pnr/11_final.v``. ``out_valid``, ``out_symbol`` and ``out_entry`` are
  unknown in 393 to 394 of about 400 samples after reset, from 57,794 ps on.
* Workload power at TT (``build/power/power_summary.txt``)::

      PASS idle ratio 0.134 (at most 0.15)
      FAIL narrow ratio 0.691 (at most 0.55)
      PASS annotated share 1.0000, clock pins 1.0000 (at least 0.95)
      PASS gated flop share 0.940 of 15457 flops (at least 0.85)
      FAIL full 33.43 mW, idle 0.134, narrow 0.691, annotated 1.0000, gated 0.940

  The narrow ratio is the listed miss of release 1.0 (0.688 there, full load
  33.98 mW).

The four-state failure was traced in a copy of the check's Icarus bench with probes
on the alignment buffer. Every new register of the count epoch is known after reset.
The first unknown is ``u_align_buffer/due_count[26]_reg``, which stays unknown through
the whole reset: synthesis folded its synchronous reset into reconvergent logic of
the other ``due_count`` bits (``OA31x2 _12842_``, whose inputs include ``OAI22x1
_12841_`` and the XOR of bits 25 and 26), so that the reset forces the flop's input
to 0 only when the values are known. Two cycles after reset the walker's due test
reads that bit, the core clock gate's enable turns unknown, and every register of
the framer on the gated clock follows. The RTL of ``due_count`` did not change, and
the release 1.0 netlist passed the same check, so the mapping of this synthesis is
the cause. The check stays as it is, and the failure is listed in signoff/pending.
The fix to try is a synthesis step that keeps every synchronous reset as its own
gate at the flop input after the logic mapping, which costs area and start
utilization (0.5371 now, at most 0.545 allowed), so it needs its own placement
before a new whole run.

.. figure:: signoff_tenth_units.png

   Final layout of run ``signoff_tenth`` (``make`` target
   ``build/pnr/reports/11_final_units.png``, written by ``flow/picture.py``), cells
   coloured by unit as in the README's picture of release 1.0.
