# Sign-off configuration of cahow_dfe, following the implementation
include = "signoff/cahow_dfe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth.v"
odb = "build/pnr/11_final.odb"
gds = "build/pnr/11_final.gds"

# power workload
# The full-load run prints its settled window, after the chains are up and
# before the bench drains.
[power]
workload = "test=workload"
from_ns = "power_start_ns"
to_ns = "power_end_ns"

# modes
[[mode]]
name = "func"
sdc = ["constraints/cahow_dfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cahow_dfe_shift.sdc"]

# macros
[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and are stitched by location after global placement"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["*req_toggle*", "*ack_toggle*"]
reason = "request and acknowledge toggles of the clk and pclk channels, each into a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["*req_hold*", "*ack_hold*"]
reason = "words held by the sender until acknowledged and captured on the synchronized toggle"

[[crossing]]
scheme = "synchroniser"
from = ["*reset_tree*rst_reg*", "*xen_reg*"]
reason = "each domain's local reset and crossing enable, synchronized into the other domain by cdc_reset_link; the shift mode has these paths too, since it no longer holds scan_en"

# structure
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "the APB byte address bits [1:0] are ignored, since every register is a whole word"

# faults for the own checks on the final layout
[[fault]]
name = "cut_scan_chain"
needs = ["build/pnr/11_final.v"]
build = "python3 tests/gate/break_chain.py build/pnr/11_final.v --build build/gate/fault_scan"
command = "python3 scripts/scan_shift.py --netlist build/pnr/11_final.v --build build/gate/fault_scan"
says = "scan faults in"

[[fault]]
name = "control_register_without_reset"
needs = ["build/pnr/11_final.v"]
build = "python3 tests/gate/drop_reset.py build/pnr/11_final.v --build build/gate/fault_xstate"
command = "python3 scripts/xstate_sim.py --netlist build/pnr/11_final.v --build build/gate/fault_xstate"
says = "control outputs unknown after reset"

[[fault]]
name = "all_cells_slvt"
needs = ["build/pnr/11_final.odb"]
build = "env ODB=build/pnr/11_final.odb openroad -no_init -exit tests/faults/all_slvt.tcl"
command = "env ODB=build/pnr/11_final.odb openroad -no_init -exit scripts/check_slvt_share.tcl"
says = "FAIL SLVT share"

[[fault]]
name = "clock_gates_bypassed"
needs = ["build/pnr/11_final.odb"]
build = "env ODB=build/pnr/11_final.odb openroad -no_init -exit tests/faults/ungate_clocks.tcl"
command = "env ODB=build/pnr/11_final.odb openroad -no_init -exit scripts/check_gated_flops.tcl"
says = "FAIL gated flop share"

[[fault]]
name = "fast_view_from_slow_session"
needs = ["build/pnr/views/cahow_dfe.gds", "build/pnr/views/cahow_dfe.lef", "build/pnr/views/cahow_dfe.v",
         "build/pnr/views/cahow_dfe_ss.lib", "build/pnr/views/cahow_dfe_tt.lib", "build/pnr/views/cahow_dfe_ff.lib",
         "build/pnr/views/cahow_dfe_ss.spef", "build/pnr/views/cahow_dfe_tt.spef", "build/pnr/views/cahow_dfe_ff.spef",
         "build/pnr/views/cahow_dfe_func.sdc", "build/pnr/views/cahow_dfe_shift.sdc"]
build = "cp build/pnr/views/cahow_dfe_ss.lib build/pnr/views/cahow_dfe_ff.lib"
command = "python3 scripts/check_views.py build/pnr/views --jobs 2"
says = "FAIL"
