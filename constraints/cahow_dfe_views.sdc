# Functional mode for the hand-off views, without input drivers (ps, fF)

# write_timing_model adds the delay of an input's driving cell to every arc
# from that input, the clock ports included, and the top adds its own driver
# again. The functional constraints are therefore read with set_driving_cell
# turned into a no-op, and the command is restored afterwards.
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
source [file join [file dirname [info script]] cahow_dfe_func.sdc]
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
