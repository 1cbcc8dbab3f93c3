include = "signoff/raa_enc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/raa_enc.v"
def = "build/flow/final/raa_enc.def"
gds = "build/flow/final/raa_enc.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# memories: our own behavioural models (the kit's ORs writes, and the 64x256 has none)
[[macro]]
name = "fakeram7_64x256"
model = ["sim/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["sim/models/fakeram7_256x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["sim/models/fakeram7_256x32.sv"]

# scan is stitched in layout
[[inserted]]
hold = { scan_en_i = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after the first global placement"

# static IR: the specification's macro estimates on top of Liberty power
[power]
mode = "func"
macro_mw.fakeram7_256x256 = 5.0
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeram7_256x32 = 1.0
