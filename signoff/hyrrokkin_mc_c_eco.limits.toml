# Hyrrokkin-MC revision C at 1.2355 GHz (809.39 ps): the ECO revision's limits with C's die goal

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_256x34 = 0.5

# Clocks. Setup uncertainty is 3% of each period, hold uncertainty 8 ps.
[[timing.clock]]
name = "core"
modes = ["func"]
period_ns = 0.80939
uncertainty_ns = [0.008, 0.02428]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Ports on the south edge. The video hub abuts the fill, vector and credit pins.
[[timing.port]]
name = "prev_fill_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "next_fill_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "vec_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "credit_*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# The frame writer sits across a channel.
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# AHB-Lite on the west edge, timed to hclk.
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Sustained throughput: output pixels per clock over lanes, on the workload run.
[[goal]]
figure = "full_rate_share"
value = "bench_pixels_per_clock / bench_lanes"
min = 0.99

# Outline of revision C: at least 20% below the 1.0 die of 28,018 um2, about
# 1.6:1 with the long edge south. With 1.0's 12,746 um2 of cells and macros
# and its 2.16 um core margin, the core is at most 183.7 x 114.8 um, a
# starting utilization of at least 60%.
[[goal]]
figure = "die_area_um2"
max = 22400
