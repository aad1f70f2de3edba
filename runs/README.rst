Runs
====

Each row is a run that decided something. Timing is at SS with 5% OCV and the
specification's uncertainty. Hold is at FF once a tree exists. Records of the runs
sit beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - First synthesis
     - 148ce10
     - synthesis
     -
     -
     -
     -
     -
     - 16,954
     - synthesis_first.rst
   * - First placement
     - 148ce10
     - global placement
     - -34.1
     - -338.6
     - (ideal clocks)
     -
     -
     - 17,396
     - placement_first.rst
   * - Placement after RTL fixes
     - 4ed8ba3
     - global placement
     - -13.4
     - -13.4
     - (ideal clocks)
     -
     -
     - 17,639
     - placement_first.rst
   * - Power on the first placement
     - 8b834c5
     - placement, TT power
     -
     -
     -
     -
     -
     -
     - power_first_placement.rst
   * - First clock tree
     - 8b990b7
     - tree, before repair
     - -127.7
     - -37,228
     - -107.1 (FF)
     -
     -
     -
     - cts_first.rst
   * - Second clock tree
     - 8b990b7
     - tree, setup repair stopped
     - -141.4
     - -17,966
     - -95.0 (FF)
     -
     -
     -
     - cts_second.rst
   * - First global route
     - 8b990b7
     - global route, no repair
     - -228.4
     - -70,242
     - -102.6 (FF)
     - 0
     -
     -
     - grt_first.rst
   * - Third clock tree
     - 2eae583
     - tree, repaired
     - -57.1
     - -155
     - +3.6 (FF)
     -
     -
     - 18,630
     - cts_third.rst
   * - Global route on the third tree
     - 53b2eb9
     - global route, repaired
     - -125.9
     - -1,514
     - +4.4 (FF)
     - 0
     -
     - 18,674
     - grt_second.rst
   * - First full layout run
     - da98e04 (RTL), branch first-pass
     - detailed route, ECO, finish (GDS step failed)
     - -73.8
     - -27,266
     - -5.7 (FF)
     - 0
     - 0 router violations
     -
     - first_full_run.rst
   * - Placement of the frozen RTL (CI)
     - a12353e
     - placement with setup repair
     - -4.7
     - -106
     - (ideal clocks)
     -
     -
     -
     - first_full_run.rst
   * - Sign-off of the first full layout
     - da98e04 (RTL), flow of 2151c17
     - signoff, layout, timing, deck and logic checks
     - -73.8
     - -27,266
     - -5.7 (FF)
     - 0
     - 3 (M1 area)
     - 18,516
     - signoff_first.rst
   * - First whole sign-off run
     - fab89d2
     - make signoff from a clean clone
     - -94.8
     - -60,378
     - -6.2 (FF)
     - 0
     - 0 (80 of 400 windows)
     - 18,642
     - signoff_first.rst
   * - Reworked tree stage
     - aaa015b
     - tree, repaired (placement of fab89d2)
     - -31.7
     - -8,256
     - +4.7 (FF)
     -
     -
     -
     - signoff_first.rst
   * - Power by unit of the first whole sign-off run
     - fab89d2
     - final netlist, TT power by unit
     -
     -
     -
     -
     -
     - 18,642
     - power_breakdown_first.rst
   * - RTL check on the synthesized netlist
     - bd9bbaf
     - synthesis, rtl check of signoff
     -
     -
     -
     -
     -
     - 16,470
     - rtl_check_first.rst
   * - Placement with the registered head slot test
     - a4ca4d7
     - placement with setup repair
     - 0.0
     - 0
     - (ideal clocks)
     -
     -
     - 17,706
     - placement_slot_decode.rst
   * - Hold buffers in the post-route ECO
     - e153508 (routed database of fab89d2)
     - ECO first session; the ECO route was stopped
     - -94.8
     - -60,436
     - +3.0 (all corners, before the ECO route)
     -
     - not routed
     -
     - eco_first.rst
   * - Operand holding in the idle lane halves, narrow 0.675 at placement
     - 969b4fe
     - placement, TT power of the three workloads
     - +4.4
     - 0
     - (ideal clocks)
     -
     -
     - 17,648
     - power_attempt_operand_hold.rst
   * - Scan chains re-stitched by clock leaf
     - 48b64bc, on the release run's tree (e519255)
     - tree, repaired
     - -41.3
     - -82
     - +4.5 (FF)
     -
     -
     - 20,981
     - scan_restitch.rst
   * - Second whole sign-off run
     - b4f427f to the tree, e519255 after it
     - make signoff from a clean clone
     - -38.4
     - -1,237
     - -7.3 (FF), -10.6 (SS)
     - 0
     - 0 (258 rules)
     - 18,499
     - signoff_second.rst
   * - Last hold misses in the post-route ECO
     - d972f3c (routed database of run signoff_second)
     - ECO first session; the ECO route was stopped
     - -38.4
     - -1,237
     - +3.0 (FF, new nets estimated)
     -
     - not routed
     -
     - eco_second.rst
   * - Mutants with the engine margin tested, 26 of 30
     - 5f31050
     - bench, coverage and mutants on the RTL
     -
     -
     -
     -
     -
     -
     - mutants_engine_margin.rst
   * - Alignment buffer gate opened only for a change, narrow 0.682 at placement
     - 503a228, branch power-align-gate (not taken)
     - placement, TT power of the three workloads
     - +2.8
     - 0
     - (ideal clocks)
     -
     -
     - 17,925
     - power_attempt_align_gate.rst
   * - Folded halfband pairs, narrow 0.667 at placement
     - fcf424d, branch power-fold (taken later on F-6, fold_on_f6.rst)
     - placement, TT power of the three workloads
     - +0.9
     - 0
     - (ideal clocks)
     -
     -
     - 18,193
     - power_attempt_fold.rst
   * - Third whole sign-off run, ended in the ECO route
     - 3fa40df to placement, 0be7445 after it
     - make signoff from a clean clone, to the ECO route (DRT-1231)
     - -44.3
     - -509
     - -4.0 (FF, extracted), +3.1 with 4 ECO buffers
     - 0
     - 0 (router)
     -
     - signoff_third.rst
   * - Fourth whole sign-off run
     - c3f5022 to the tree, d2a1b2e after it
     - make signoff from a clean clone, to GDS, views and signoff
     - +3.5
     - 0
     - +3.3 (FF, extracted, after the ECO)
     - 0
     - 0 (router)
     - 17,893
     - signoff_fourth.rst
   * - Synthesis with SLVT, stopped at detailed route
     - cbfc03f
     - make signoff from a clean clone, stopped at detailed route
     - -11.4 (global route, repaired)
     - -11
     - +10.4 (FF, global route)
     - 0
     -
     -
     - signoff_fifth.rst
   * - Fifth whole sign-off run, synthesis in LVT and RVT
     - 60d4c97
     - make signoff, to GDS, views and signoff
     - +4.2
     - 0
     - +0.9 (FF, extracted, after the ECO)
     - 0
     - 0 (router)
     - 18,115
     - signoff_fifth.rst
   * - Folded halfband pairs on F-6, start utilization 0.5391, narrow 0.677 at placement
     - b53eecf
     - placement, TT power of the three workloads against the placement of main
     - +14.9
     - 0
     - (ideal clocks)
     -
     -
     - 17,882
     - fold_on_f6.rst
   * - Sixth whole sign-off run with F-5, first ECO (SIGNOFF FAIL on FF hold)
     - e12294b
     - make signoff, to GDS, views and signoff
     - +2.6
     - 0
     - -4.0 (FF, extracted, after the ECO)
     - 0
     - 0 (router)
     - 18,640
     - signoff_sixth.rst
   * - Sixth run, ECO with 63 hold buffers, ECO route stopped
     - 46047ad
     - ECO route, stopped in its second iteration (1,278 violations)
     - +2.6
     - 0
     - +3.1 (FF, new nets estimated)
     - 0
     -
     -
     - signoff_sixth.rst
   * - Sixth run, ECO with hold by Vt on the capture clock
     - aa81035
     - make signoff from the ECO to the views; signoff cut off
     - +2.6
     - 0
     - +2.4 (FF, extracted, after the ECO)
     - 0
     - 0 (router)
     - 
     - signoff_sixth.rst
   * - Seventh whole sign-off run, clean clone, release run of release 1.0 (SIGNOFF PASS)
     - aa81035
     - make signoff, to GDS, views and signoff (stopped once in signoff and resumed from its stamps)
     - +2.6
     - 0
     - +2.4 (FF, extracted, after the ECO)
     - 0
     - 0 (router and signoff's deck)
     - 18,640
     - signoff_seventh.rst
   * - Placement, one timing-driven iteration at overflow 0.64 (variant A)
     - 1d38bf8
     - placement
     - -15.8
     - -299.8
     - (ideal clocks)
     -
     -
     -
     - placement_td.rst
   * - Placement, one timing-driven iteration at overflow 0.20 (variant B)
     - 1d38bf8
     - placement
     - +6.9
     - 0
     - (ideal clocks)
     -
     -
     -
     - placement_td.rst
   * - Placement without timing-driven iterations (variant D)
     - 1d38bf8
     - placement
     - -52.8
     - -7,329.8
     - (ideal clocks)
     - 0
     -
     -
     - placement_td.rst
   * - ECO route of 7 hold buffers on the routed database of signoff_seventh, plain detailed_route
     - 1d38bf8
     - ECO route, two iterations (1,265 and 1,258 violations, all on the 454 nets with a non-default rule)
     - +2.6
     - 0
     - +3.0 (FF, new nets estimated)
     -
     - 1,258 (router)
     -
     - eco_route.rst
   * - ECO route of the same 7 buffers, router stepped in its incremental mode, rules relaxed after a check in the same session (so unseen by the router), rule nets' wiring kept
     - e86372c
     - ECO route, two steps (1,261 and 1,258), DRT-1231 in the third; stage stopped with an error
     - +2.6
     - 0
     - +3.0 (FF, new nets estimated)
     -
     - 1,258 (router)
     -
     - eco_route.rst
   * - ECO route of 7 hold buffers in the eighth whole sign-off run, stage of 7dfe9b2 (rules off, rule nets' wiring kept, incremental steps)
     - 7dfe9b2
     - ECO route, two steps (3 and 0 violations), no other net's wiring changed, extracted
     - +2.6
     - 0
     - +3.0 (FF, extracted)
     -
     - 0 (router)
     -
     - eco_route.rst
   * - Eighth whole sign-off run, clean clone of 1a115f8 continued at 7dfe9b2 with ECO_ROUTE=1 (not finished)
     - 7dfe9b2
     - ECO; finish and views done, build folder lost before sign-off
     - +2.6
     - 0
     - +3.0 (FF)
     - 0
     - 0 (router)
     -
     - signoff_eighth.rst
   * - Bench with count writes and strobes in run apb, on the RTL of cd5a08b
     - 6d11179
     - bench on the RTL, apb fails on 12 of its 18 count-write parts
     -
     -
     -
     -
     -
     -
     - count_write_marks.rst
   * - Ninth whole sign-off run, clean clone of e1696f6 moved to 07a96a2 one minute into placement (stopped)
     - 07a96a2
     - global route, stopped: the flow's scan_en constraints spoiled the tree repair
     - -134.3 (tree)
     - -75,672
     - +4.8
     -
     -
     - 20,268 (placed)
     - signoff_ninth.rst
   * - Tenth whole sign-off run, clean clone of 44f09a1 (sign-off stopped with the session, no verdict)
     - 44f09a1
     - sign-off partly run; the own four-state check fails on the final netlist
     - +4.0 (ECO, extracted)
     - 0
     - +3.1
     - 0
     - 0 (router)
     - 21,127 (design area, final)
     - signoff_tenth.rst
   * - Eleventh whole sign-off run, clone of main at 6712d4e (reset gates at the flop inputs), release run of release 1.1 (SIGNOFF PASS)
     - 6712d4e to detailed route, 676b9bd from the ECO
     - make signoff, to GDS, views and signoff (its first ECO route stopped at 6712d4e; the mended retry of 74ffd55 converged at 676b9bd)
     - +4.84
     - 0
     - +4.13 (FF, signoff, after the ECO)
     - 0
     - 0 (router and signoff's deck)
     - 18,405.7
     - signoff_eleventh.rst

The clock tree and routing runs used the placement of 03:36 (flow of commit
4775495 before the supply fix of 8d79dc1). The first full layout run routed the
block in detail after the beat queue was reworked (first_full_run.rst).
