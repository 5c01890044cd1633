include = "signoff/murrelet_rse.limits.toml"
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
