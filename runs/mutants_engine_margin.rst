Mutants with the engine margin tested
=====================================

signoff's mutants check caught 25 of 30 mutants in run signoff_second, where 26 are
needed. One survivor, a constant bit inverted in context Y's block residue
(``rtl/engine_sequencer.sv``, ``g_init[1].doubled``), moved beats only inside the
release delay G, and the specification gave no bound that such a move breaks.

Change
------

The specification's section "Release delay" now sets ``ENGINE_MARGIN`` to 19 periods
(190 cycles): while the other context is idle or on the bypass, every beat must reach
the alignment buffer that far ahead of ``tick(r + G)``. The model holds the same
number and its self-test fails with ``--mutate engine_margin``. The bench run
``seam_down`` gained a bypass-to-bypass retune and a retune back to 3 HB, with a
stall that runs past the reserve. Its first 3 HB beat sits on the seam, at the lane 0
position of an HB3 block. The RTL delivers that beat 214 cycles ahead of its tick.
Under the mutant it comes 174 cycles ahead and is dropped as late.

Results
-------

==========================  ==========================  ==========================
Check (commit 5f31050)      Before                      After
==========================  ==========================  ==========================
mutants, all                25 of 30                    26 of 30 (86.7%)
mutants, control logic      18 of 20                    18 of 20
bench                       16 of 16                    16 of 16 (403 s)
coverage                    pass                        pass (99.08% of lines)
==========================  ==========================  ==========================

The CI dry run of 55cc151 ran the same mutants check and passed it.

Survivors
---------

No specified output shows any of the four that are left:

* The resync slot compare in the alignment buffer acts only at an accepted
  ``SAMPLE_COUNT`` write, which needs no part active or pending, so no beat reaches
  the slot it touches.
* The seam detector of context X leaves X in role new, which shows only 2^28 periods
  after its seam.
* The reset value of ``multiply_valid`` gives one stray result after reset, which the
  role filter drops while both contexts are idle.
* The read acknowledge synchronizer has no reset, and the sender copies it while it
  is disabled, so both compared values invert together.

The two control survivors (the ``set_value`` load in the time base and the event
channel's accept) are left as they are, since the control bar passes.

Not checked
-----------

* The gate-level runs of the longer ``seam_down`` on a synthesized netlist.
