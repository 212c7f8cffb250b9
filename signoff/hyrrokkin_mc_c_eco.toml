# Hyrrokkin-MC revision C at 1.2355 GHz, the timing round on C's routed database
include = "signoff/hyrrokkin_mc_c_eco.limits.toml"
name = "hyrrokkin_mc_c_eco"
design = "build/hyrrokkin_mc_b/src/design.json"
patience = 4

# Revision B's patched RTL is the design, and C's own synthesis of it the
# reference for equivalence
[files]
synth = "build/hyrrokkin_mc_c/synth.v"
odb = "build/hyrrokkin_mc_c_eco/final.odb"
gds = "build/hyrrokkin_mc_c_eco/final.gds"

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
sdc = ["eco/hyrrokkin_mc_func.sdc"]

# The shift constraints bound the clock crossings by the functional core
# period, which is the ECO's here.
[[mode]]
name = "shift"
sdc = ["constraints/hyrrokkin_mc_shift.sdc"]
vars = { CORE_PERIOD = "809.39" }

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

# Netlist structure
[[allow]]
what = "unread_input"
names = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_hsize", "ahb_htrans[0]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "registers are word-addressed, every access is taken as a word, SEQ and NONSEQ are alike, and no register has a field above bit 24"

[[allow]]
what = "constant_output"
names = ["ahb_hrdata[25]", "ahb_hrdata[28]", "ahb_hrdata[29]", "ahb_hrdata[31]"]
reason = "no register has a field above bit 24, and the ID register's constant bits there are zero"

# Coverage
[[coverage.exclude]]
module = "mc_vector_buffer"
text = ["end else if (rows_ahead_next[2])"]
reason = "a link node is written only while the writer is at most two rows ahead of quad setup, so the row count never passes three and its upper clamp is never taken"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_sync.sample"]
modes = ["func"]
reason = "the core reset pin is asserted asynchronously and enters through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.request", "u_config.acknowledge"]
reason = "four-phase commit handshake, each direction through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.event_request", "u_config.event_acknowledge"]
reason = "four-phase core event transfer, each direction through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.cfg_configured", "rst_n"]
reason = "quasi-static core status levels read by software through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_config.committed"]
to = ["u_config.captured"]
reason = "the committed copy changes only while no commit is open and is captured when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_config.event_flight"]
reason = "the in-flight event mask changes only at a launch, while no request is open, and hclk reads it only while the synchronized request is high and its acknowledge still low"

[[crossing]]
scheme = "qualified"
from = ["u_config.result_late", "u_config.result_discarded"]
to = ["u_config.status_late", "u_config.status_discarded"]
reason = "the result is held while the acknowledge is high and captured when the synchronized acknowledge is seen"

[power]
# The bench's workload run at the ECO period
workload = "test=workload,seed=1 +period_ns=0.80939"

# Frozen against C's routed database
# C's round holds the whole clock tree, leaf buffers included.
[frozen]
start = "build/hyrrokkin_mc_c/final.odb"
keep = ["pins", "pin_order", "outline", "logic", "clock_tree"]
layers = ["M8", "V8", "M9"]

# ECO touch limit: new, removed, resized and moved cells over C's
[[goal]]
figure = "eco_touched_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 4
