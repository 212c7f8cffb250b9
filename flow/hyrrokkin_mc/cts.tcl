# Hyrrokkin-MC clock tree and repair settings

# Tree
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_ndr half
set cts_cluster_size 20
set cts_cluster_diameter 60

# With insertion delay on, the tree builder put about 460 ps of delay buffers
# ahead of every clock gate, and a derate of 0 did not stop it. Without
# insertion delay the gates hang at leaf depth, and their subtrees arrive up
# to 300 ps after the ungated flops, which hold repair pays for.
set cts_delay_buffer_derate 0
set cts_insertion_delay 0

# The macros' clock pins are taken off the tree while it is built and then
# hung on the register tree: window pins behind their pair's clock gate
# (about 470 ps at the slow corner), vector pins on the leaf net of their
# nearest flop (about 370 ps). Each macro clock net gets its own buffer.
set macro_clock_pins {rclk wclk clk}
set macro_clock_buffer BUFx16f_ASAP7_75t_L

# Repair
set hold_margin 10

# The gated subtrees hang below their clock gates at leaf depth and arrive up
# to 300 ps after the ungated flops, so shift paths between them take about
# 11,000 hold buffers, over the repair's default limit of 20% of the cells.
set hold_buffer_percent 40
set setup_margin 0
set eco_period 809.39

# Hold buffers. The platform's *xp* pattern bars the HB delay cells, so they
# are freed for hold repair alone.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

set flow_threads 8

