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

# inputs that the interface leaves unread (interface, port table and stream rules)
[[allow]]
what = "unread_input"
names = ["s0_axis_tuser[8]", "s0_axis_tuser[9]", "s0_axis_tuser[10]", "s0_axis_tuser[11]", "s0_axis_tuser[12]", "s0_axis_tuser[13]", "s0_axis_tuser[14]", "s0_axis_tuser[15]", "s1_axis_tuser[8]", "s1_axis_tuser[9]", "s1_axis_tuser[10]", "s1_axis_tuser[11]", "s1_axis_tuser[12]", "s1_axis_tuser[13]", "s1_axis_tuser[14]", "s1_axis_tuser[15]", "s2_axis_tuser[8]", "s2_axis_tuser[9]", "s2_axis_tuser[10]", "s2_axis_tuser[11]", "s2_axis_tuser[12]", "s2_axis_tuser[13]", "s2_axis_tuser[14]", "s2_axis_tuser[15]"]
reason = "tuser bits 15 to 8 of the radio ports are ignored: only bits 7 to 0, the station index, carry meaning"

[[allow]]
what = "unread_input"
names = ["s3_axis_tuser"]
reason = "the host port ignores the station index and every other tuser bit"

[[allow]]
what = "unread_input"
names = ["s0_axis_tkeep[0]", "s1_axis_tkeep[0]", "s2_axis_tkeep[0]", "s3_axis_tkeep[0]"]
reason = "tkeep is a run of ones from bit 0 on every beat, so bit 0 is always 1 and the length comes from the highest set bit"

# the block's abstract and timing models, from make views
[[rebuilt]]
committed = "views/mfe.lef"
built = "$build/views/mfe.lef"

[[rebuilt]]
committed = "views/mfe_*.lib"
built = "$build/views/mfe_*.lib"
