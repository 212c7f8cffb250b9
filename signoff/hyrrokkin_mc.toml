# Hyrrokkin-MC base revision, flat in ASAP7
include = "signoff/hyrrokkin_mc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/hyrrokkin_mc/synth.v"
odb = "build/hyrrokkin_mc/final.odb"
gds = "build/hyrrokkin_mc/final.gds"

# Window banks and vector rows
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/hyrrokkin_mc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hyrrokkin_mc_shift.sdc"]

# Scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by placement after synthesis"

[power]
workload = "test=workload"
