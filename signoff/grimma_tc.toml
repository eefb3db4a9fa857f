# grimma_tc sign-off: the implementation's files, modes, macros and exceptions
include = "signoff/grimma_tc.limits.toml"
design = "design.json"

[files]
synth = "build/grimma_tc/1_synth.v"
odb = "build/grimma_tc/6_final.odb"
gds = "build/grimma_tc/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros, with our own models since the kit's ORs writes
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement; the RTL ties scan_out low"
