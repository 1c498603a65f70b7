include = "signoff/mfe.limits.toml"
design = "design.json"
# about 140,000 cells with fill: every tool gets twice its time
patience = 2

[vars]
build = "build/mfe"

[files]
synth = "$build/synth/mfe_synth.v"
def = "$build/final/mfe.def"
gds = "$build/final/mfe.gds"

[[mode]]
name = "func"
sdc = ["constraints/mfe_func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/mfe_scan.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched by location after global placement, so the RTL only declares their ports"
