# Hyrrokkin-MC clock tree and repair settings

# Roots
set clock_ports {core_clk hclk}
set root_pin_buffer BUFx16f_ASAP7_75t_L

# Clock gates
# Each gate is copied so that no copy drives more than 16 registers, and sized
# up to drive them directly. At 24 registers an ICGx4 gave up to 77 ps of clock
# slew at the typical corner, over the 60 ps limit.
set gate_fanout 16
set gate_master ICGx5_ASAP7_75t_L

# A copy's registers also lie within 30 um each way. Split by count alone,
# one copy drove 15 registers over 33 x 44 um with 65.5 ps of slew at TT.
set gate_extent 30

# Tree
set cts_root_buffer BUFx16f_ASAP7_75t_L
set cts_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_ndr half
set cts_cluster_size 20
set cts_cluster_diameter 60

# With the gates' own subtrees gone, insertion delay balances each gate copy
# against the free registers and adds no delay buffer.
set cts_delay_buffer_derate 0
set cts_insertion_delay 1

# The macros' clock pins are taken off the tree while it is built and then
# hung on the register tree: window pins behind their pair's clock gate, and
# vector pins on the leaf net of their nearest flop. Each window clock net gets its own buffer.
set macro_clock_pins {rclk wclk clk}
set macro_clock_buffer BUFx16f_ASAP7_75t_L

# Macro clocks lead the register mean at the slow corner by this much, which
# covers the macros' 50 ps input hold at the fast corner.
set macro_clock_lead 60

# Chains are reordered after the tree in bins of fast-corner arrival, each
# bin swept in serpentine bands as at placement.
set scan_arrival_bin 6
set scan_band 10.8

# Repair
set hold_margin 10

# Global-route repair keeps the tree's hold margin. What the routed clock
# then moves is repaired after detailed routing on extracted parasitics. A
# 20 ps margin here took 4,033 hold buffers, 3,457 of them on shift paths.
set route_hold_margin 10
set hold_buffer_percent 20

# Setup is repaired 30 ps past the base period, the 32.4 ps that the ECO
# period takes away, so that the routed base starts the ECO close to closure.
set setup_margin 30
set eco_period 809.39

# Hold buffers. The platform's *xp* pattern bars the HB delay cells, so they
# are freed for hold repair alone. Repair takes its hold buffers from the
# least leaky threshold only, so every threshold's HB cells are freed.
set hold_cells {}
foreach tag {L R SL} {
    foreach size {1 2 3 4} {
        lappend hold_cells HB${size}xp67_ASAP7_75t_$tag
    }
}

# Detailed routing passes. S8 converged in eight.
set droute_passes 30

set flow_threads 8

