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
modes = ["func"]
reason = "each domain's local reset and crossing enable, synchronized into the other domain by cdc_reset_link"

# structure
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "the APB byte address bits [1:0] are ignored, since every register is a whole word"
