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

# Ports that the specification's limits leave out
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "core_*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "hclk"
driver = "BUFx2_ASAP7_75t_R"

# Scan shift: every port at half the 10 ns period
[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[power]
workload = "test=workload"
