include = ["signoff/murrelet_rse.limits.toml", "signoff/bumps.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/murrelet_rse.v"
odb = "build/flow/final/murrelet_rse.odb"
gds = "build/flow/final/murrelet_rse.gds"

# project models: the kit's fakeram models OR their writes, and the
# fakeregfile and fakeram7_128x64 models have the wrong ports or none
[[macro]]
name = "fakeram_256x128"
model = ["tb/ram/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/ram/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/ram/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/ram/fakeram7_128x64.sv"]

[[mode]]
name = "gen4"
sdc = ["constraints/gen4.sdc"]

[[mode]]
name = "gen3"
sdc = ["constraints/gen3.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis; the RTL ties scan_out low"

# asynchronous inputs that the SDC bounds by set_max_delay
[[crossing]]
scheme = "synchroniser"
from = ["rate_sel"]
reason = "the router's rate request, synchronized into clk_g4 and clk_g3 inside the clock mux"

[[crossing]]
scheme = "reset"
from = ["clk_rst_n", "core_rst_n", "host_rst_n", "presetn"]
modes = ["gen4", "gen3"]
reason = "each reset asserts at once and is released through rse_reset_sync in its own clock"

[[crossing]]
scheme = "other"
from = ["clk_rst_n", "core_rst_n", "host_rst_n", "presetn"]
modes = ["shift"]
reason = "in shift every domain runs on scan_clk and the tester holds the resets inactive"
