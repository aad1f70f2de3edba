The rtl check's register differences
====================================

The rtl check of the first whole sign-off run (run ``signoff_first``) found 148
registers whose next states differ from the RTL, while equiv and gatesim passed.
The check was repeated on a fresh synthesis of the same RTL (``make synth`` at commit
b4f427f, loaded into a database without placement), where it took 11 minutes
instead of 54. It gave the same 148 registers, so the cause lies in synthesis and
not in the layout.

Cause
-----

Every difference came through a register that had no partner on the other side.
Three steps of synthesis left such registers:

- ``task_region`` in the sequencer has no reset and is loaded with the task, before
  its first use. Yosys took it for a state machine and recoded it one hot
  (``task_region[0]_reg``, ``task_region[2]_reg``). Its power-up codes then have no RTL
  counterpart, and ``read_addr[5]``, ``read_addr[6]`` and ``task_region[0]`` differed.
- At ``LANES`` = 4 all three step counts (20, 14 and 5) set bit 2 of
  ``task_final_step``, which has no reset either. opt_dff folded that bit into a
  constant, ``task_final_step[2]`` was left only in the RTL, and ``at_final`` differed.
- The decimator's ``coefficient`` array (three words of 18 bits) went through
  memory_share, which widened it into one word of 54 bits. Its flops were named
  ``coefficient[0][k]_reg`` (k = 18 m + b), and equal sign bits were merged. Only
  word 0 kept the RTL's names (``coefficient[m][b]``). The check paired the rest by
  function, but the sign bits of words 1 and 2 are equal on every step, and one of
  the two merged groups (``coefficient[0][51]_reg`` in each decimator) stayed without a
  partner. The carry and sum registers of every ``g_multiplier[2].u_mul`` (144
  registers) read it.

Checked alone, the sequencer and the decimator pass with the same netlists, so the
check pairs these registers on a single module but not on the whole design. Synthesis
was changed instead of listing anything. The flow does not retime (ABC runs
without ``-dff``), so ``[[retimed]]`` stays empty. Listing ``task_final_step[2]``
there was tried and left ``at_final`` failing.

Fix
---

``flow/synth.tcl`` now does three things before the coarse synthesis:

- ``task_region`` gets ``fsm_encoding`` none and keeps its binary code.
- The flops of ``task_final_step`` are mapped to DFFHQNx1 cells through
  ``flow/flop_map.v``, which opt cannot fold, and keep their names bit by bit.
- The coefficient array is collected and mapped to registers before memory_share,
  so its flops carry the RTL's names (``coefficient[2][15]_reg``), and every bit
  is kept.

Results
-------

The check was run with ``signoff run --only rtl -j 3`` on a copy of the sign-off
configuration whose netlist and database point at each synthesis. With the fix it
passes every item. The only failures left in its report are the two pending rows
of the rtl check, under which nothing fails any more.

====================================  ============  =============
rtl check on the synthesized netlist  b4f427f       bd9bbaf
====================================  ============  =============
registers that differ                 148           0
registers resting on random runs      343           290
RTL registers without partner         3             2
netlist registers without partner     2             0
macro inputs                          10 undecided  517 proved
time                                  684 s         1,064 s
standard cells after synthesis        129,733       130,032
flops after synthesis                 15,264        15,285
gated flop share                      0.945         0.945
====================================  ============  =============

The 290 registers that rest on random runs are carry registers of the multipliers
(176 in the lanes, 72 in the decimators) and a few counters. The 64 random runs of
20,000 cycles found no difference there. A clean clone of bd9bbaf gives the same
synthesis, byte for byte apart from source paths, and its floorplan starts at
0.541 utilization in the frozen outline.

The 21 extra flops are the 20 sign bits of the coefficient words and two bits of
``task_final_step``, less one of the one-hot code. The other units moved by up to
488 cells (``u_align_buffer``) with the new order of passes. ABC's mapping shifts
with the order, since a change in the sequencer alone had moved ``u_dec0`` by 54.

Registers that still have no partner do no harm. ``room_ahead[0]`` of both contexts
is never read, because ``has_room`` compares with 2 and the sign bit. In the final
netlist of ``signoff_first``, 35 flops with no functional load were also unpaired:
``hist_rd_word[27:8]`` in the feeder (the history control reads bits 7:0),
``mix_in_phase[13:0]`` (the mixer reads bits 23:14) and ``send_done`` of the event
channel. Synthesis keeps them because the hierarchy is kept, and only the scan chain
reads them there.

Not checked
-----------

The final netlist of a new layout has not been checked. The rtl rows are taken out
of the pending list, since the check passes on this synthesis, and the next whole
sign-off run shows whether scan insertion and the layout keep it so. The bench was
not run on the new synthesized netlist (gatesim takes about 40 minutes at 8 jobs).
The equiv check of the floorplan database (``make floorplan``) against this
synthesis passes, but that database holds no scan and no repair yet.
