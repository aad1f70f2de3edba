# Yosys synthesis of cahow_dfe, run by ORFS as SYNTH_SCRIPT
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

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
# decides late in the cycle. A clock gate there would need that enable well
# ahead of the gate's early clock, so these registers keep a mux instead.
# The two name patterns are joined before the step to the flops, which
# otherwise reaches only the tail's.
dffunmap -ce-only w:*beat_head_* w:*beat_tail_* %u {%ci1:+[Q]}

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
