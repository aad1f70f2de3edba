Placement with the registered head slot test
============================================

The first whole sign-off run (``signoff_first``) missed setup by 94.8 ps at SS on a
path from the beat queue's head index to a slot entry. It spent about 766 ps in
logic: the 29-bit offset of the head against ``oldest``, the head slot's open and
full flags picked out of 256, the accept decision, the pop and the 256-way decode
into the slot enables. Change F-2 registers the head's slot test one cycle ahead
and writes a slot's entry whenever the slot is not full (see *Cahow-DFE
specification*, section "RTL freeze"). This run takes the RTL of F-2 through
``make place THREADS=4`` and times the placed database at SS with ideal clocks, as
the flow's own report does.

Synthesis
---------

The first synthesis of the new RTL showed that the flow's unmap of late enables
did not reach the head registers. In ``flow/synth.tcl`` the step from the two name
patterns to their flops applied to the tail pattern alone, so only the tail's
flops lost their enable. On the frozen RTL this went unseen, because synthesis
found no enable on ``beat_head_r``. With F-2 it found one, and the netlist had
``beat_head_r`` and ``beat_head_entry`` behind a clock gate on the late pop::

    ICGx1_ASAP7_75t_L _19201_ (.CLK(clk), .ENA(_02635_), .GCLK(_10235_), ...)
        31 flops on _10235_: beat_head_r[28:0], beat_head_entry[1:0]

The patterns are now joined before that step. All 98 ``beat_head_*`` and
``beat_tail_*`` flops of the netlist are clocked by ``clk`` directly. The one-hot
halves of the head slot are decoded again in every cycle, so they have no enable at
all.

Results
-------

The worst path from the head registers into the slot flags now starts at the
registered ticked flag and arrives at 486.4 ps::

    Startpoint: u_align_buffer/beat_head_ticked_reg
    Endpoint: u_align_buffer/slot_full[132]_reg
       71.7   71.7 v u_align_buffer/beat_head_ticked_reg/QN (SDFHx1_ASAP7_75t_L)
       41.2  333.2 v u_align_buffer/place4156/Y (BUFx4f_ASAP7_75t_L)
       44.9  378.2 v u_align_buffer/_16799_/Y (OR2x4_ASAP7_75t_SL)
       10.0  486.3 ^ u_align_buffer/_17045_/Y (INVx1_ASAP7_75t_SL)
                    274.1   slack (MET)

The head index itself now feeds only the next cycle's candidates. Its worst path
ends at ``beat_head_window`` with 78.6 ps of slack, and the worst slot entry has
390.9 ps.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - SS
     - frozen RTL
     - F-2 (this run)
   * - Cells after synthesis
     - 129,754 (``signoff_first``)
     - 131,420
   * - Standard cells after synthesis (um2)
     - about 16,467 (from the start utilization)
     - 16,532.7
   * - Standard cells after placement (um2)
     -
     - 17,706.0
   * - Start utilization
     - 0.5411 (``signoff_first``)
     - 0.5430
   * - Setup WNS at placement, ideal clocks (ps)
     - -4.7 (CI placement of the frozen RTL)
     - 0.0, worst slack +3.0
   * - Setup TNS at placement (ps)
     - -106 (CI placement of the frozen RTL)
     - 0
   * - Head registers to slot flags and entries (ps)
     - -94.8 routed (``signoff_first``)
     - +274.1

Before repair the placement was 44.0 ps short, at ``slot_full[197]``. The repair
resized 41 cells and added one buffer. The worst path of the block is now the
walker's own read decision. It runs from ``oldest`` through the 256-way selection of
``slot_full`` by the walker slot, the read and step decision and the walker slot's
decode into ``slot_open`` and ``slot_full``, with 3.0 ps of slack after repair::

    u_align_buffer/slot_open[45]_reg/D   763.45  760.43   3.02 (MET)
    u_align_buffer/slot_full[132]_reg/D  760.49  755.80   4.69 (MET)
    u_align_buffer/open_ok_reg/D         765.30  759.89   5.41 (MET)
    u_align_buffer/u_align/u_macro/addr_in[2]  738.80  727.89  10.91 (MET)

That path is the same in the frozen RTL, and F-2 leaves it alone. It is the next
candidate if the tree's skew costs setup again.

Function
--------

All 16 bench items pass on the RTL of this run (``signoff run ... --only bench``,
430 s), and coverage passes with 99.084% of lines (1,406 of 1,419) and 98.975% of
branches (676 of 683). On the frozen alignment buffer (commit 6d290d2) the same run
gives 99.048% (1,352 of 1,365) and 98.930% (647 of 654), with the same 13 lines and
7 branches uncovered, none of them in the alignment buffer. The
random comparison ``tests/align/compare.sh`` drives the new and the frozen
``align_buffer`` with the same inputs and compares every output in four states,
and the registered accept and ticked flags against the frozen direct ones while the
queue holds a beat. Its 16 seeds of a million cycles found no difference. It fails
on each of 4 seeds of half a million cycles when the new RTL loses the same-slot case
of a loaded head, the edge of the window test after a step, or the ticked flag's
update on a tick.

The placement report lists seven pins over the 320 ps slew limit, all scan inputs
in ``u_front`` and input port buffers (worst 363.7 ps), none in the alignment
buffer. They were not compared with the frozen RTL's placement.

Not checked in this run: the clock tree and routing, hold, the mutants, the
gate-level simulations and the equivalence and rtl checks on a new netlist.
