# Yosys synthesis of cahow_dfe, run by ORFS as SYNTH_SCRIPT
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# state encoding
# task_region has no reset and is loaded before its first use. Recoded to one
# hot, its power-up codes would have no RTL counterpart, so it keeps its own.
setattr -set fsm_encoding {"none"} w:task_region

# constant flops
# At LANES = 4 every step count sets bit 2 of task_final_step, which has no
# reset, so opt would fold that bit into a constant before its first load.
# Its flops are mapped to library cells here, which opt leaves alone, and the
# rtl check of sign-off then finds a partner for every bit.
simplemap w:task_final_step {%ci1:+[Q]} w:task_final_step %d
splitnets w:task_final_step
yosys rename -wire -suffix _reg w:task_final_step* {%ci1:+[Q]} w:task_final_step* %d
techmap -map [file join [file dirname [info script]] flop_map.v] \
  w:task_final_step* {%ci1:+[Q]} w:task_final_step* %d

# coefficient registers
# The decimator's coefficient array is mapped to registers before memory_share
# can widen its three words into one, so its flops keep the RTL names
# (coefficient[2][15]_reg, not coefficient[0][51]_reg). Every bit is kept as
# well. The sign bits of words 1 and 2 are equal on every step, and merged
# they left registers that the rtl check of sign-off could not pair.
memory_collect m:coefficient
memory_map c:coefficient
opt_clean
setattr -set keep 1 w:coefficient* {%ci1:+[Q]} w:coefficient* %d

# delay line registers
# The decimators read their delay line only at constant indices, and the line
# shifts as a whole, so memory_share would make one word of it.
memory_collect m:*line
memory_map c:*line
opt_clean

# coarse synthesis
set synth_args [list -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
if {$::env(SYNTH_HIERARCHICAL)} {
  synth -run :fine
  if {$::env(SYNTH_MINIMUM_KEEP_SIZE) > 0} {
    convert_liberty_areas
    keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  } else {
    keep_hierarchy
  }
  synth -flatten -run coarse:fine {*}$synth_args
} else {
  synth -flatten -run :fine {*}$synth_args
}

# fine synthesis
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# late enables
# The alignment buffer's beat queue shifts on a pop that the gated walker
# decides late in the cycle, and the framer's first strobe mark moves on the
# walker's read. A clock gate there would need that enable well ahead of the
# gate's early clock, so these registers keep a mux instead. The name patterns
# are joined before the step to the flops, which otherwise reaches only the
# last one's. In the tree of run signoff_second the gates of the head and of
# mark_n[0] were the three setup misses (-41.3, -15.3 and -12.0 ps at SS).
dffunmap -ce-only w:*beat_head_* w:*beat_tail_* %u w:*mark_n* %u {%ci1:+[Q]}

# fine clock gates
# Every register group with its own enable gets an ICG. Its test enable is
# tied low here and joins scan_en when the flops are swapped to scan flops.
clockgate -pos {*}$::env(SYNTH_CLOCK_GATE) -tie_lo SE -min_net_size $::env(SYNTH_CLOCK_GATE_MIN_BITS)
opt_clean

# register names
# Registers keep their RTL name with a _reg suffix, bit by bit, so that the
# equivalence check pairs them by name.
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# synchronous resets
# The enables left after the clock gates become a hold mux behind the reset,
# and every synchronous reset becomes its own library gate at the flop input
# (flow/reset_map.v), so that logic mapping cannot fold it into the next
# value's logic. In run signoff_tenth the reset of the alignment buffer's
# due_count[26] was folded into reconvergent logic of its neighbours, and a
# four-state simulation of that netlist kept the flop unknown through reset.
dffunmap -ce-only
techmap -map [file join [file dirname [info script]] reset_map.v] t:\$_SDFF_*
select -assert-none t:\$_SDFF* t:\$_SDFFE* t:\$_SDFFCE* t:\$_DFFE*

# flops and latches
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
opt
setundef -zero

# logic
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)

# A wire passed straight from a module input to its output would lose its
# port connection in the flat netlist written from the layout, so it gets a
# buffer.
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
