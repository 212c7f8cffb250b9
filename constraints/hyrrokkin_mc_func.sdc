# Hyrrokkin-MC, functional mode (ps, fF)

set core_period 841.75
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}
set hclk_period 2500.0

# Clocks
create_clock -name core -period $core_period [get_ports core_clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks core]
set_clock_uncertainty -setup [expr {0.03 * $hclk_period}] [get_clocks hclk]
set_clock_uncertainty -hold 8 [all_clocks]

# core and hclk come from unrelated sources. The group documents that, and
# -allow_paths keeps the crossings under the bounds set below.
set_clock_groups -asynchronous -allow_paths -group [get_clocks core] -group [get_clocks hclk]

# Mode
# Scan shift is off in functional mode, so the scan muxes pass functional data
# and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# The hand-off timing models are written without input drivers, because the
# model would count each driving cell into its arcs and the top adds its own.
if {![info exists ::views_without_drivers] || !$::views_without_drivers} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [get_ports {vec_ready credit_* scan_out*}]
set_load 10 [get_ports {pix_valid pix_data* ahb_hrdata* ahb_hreadyout ahb_hresp}]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x34}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeregfile_128x64 */fakeram7_256x34}]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core]
set hclk_edge [at_mean_arrival hclk]

# Fill, vector and credit ports (the hub abuts the south edge)
set hub_inputs [get_ports {prev_fill_* next_fill_* vec_valid vec_data*}]
set hub_outputs [get_ports {vec_ready credit_*}]
set_input_delay {*}$core_edge -max [expr {0.40 * $core_period}] $hub_inputs
set_input_delay {*}$core_edge -min 0 $hub_inputs
set_output_delay {*}$core_edge -max [expr {0.40 * $core_period}] $hub_outputs
set_output_delay {*}$core_edge -min 0 $hub_outputs

# Pixel port (the frame writer sits across a channel)
set_input_delay {*}$core_edge -max [expr {0.50 * $core_period}] [get_ports pix_ready]
set_input_delay {*}$core_edge -min 0 [get_ports pix_ready]
set_output_delay {*}$core_edge -max [expr {0.50 * $core_period}] [get_ports {pix_valid pix_data*}]
set_output_delay {*}$core_edge -min 0 [get_ports {pix_valid pix_data*}]

# Core scan chains, timed like the pixel port
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max [expr {0.50 * $core_period}] $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max [expr {0.50 * $core_period}] $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

# AHB-Lite and its reset
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$hclk_edge -max [expr {0.55 * $hclk_period}] $ahb_inputs
set_input_delay {*}$hclk_edge -min 0 $ahb_inputs
set_output_delay {*}$hclk_edge -max [expr {0.55 * $hclk_period}] $ahb_outputs
set_output_delay {*}$hclk_edge -min 0 $ahb_outputs

# hclk scan chain
set_input_delay {*}$hclk_edge -max [expr {0.50 * $hclk_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$hclk_edge -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$hclk_edge -max [expr {0.50 * $hclk_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$hclk_edge -min 0 [get_ports {scan_out[8]}]

# Core reset
# core_rst_n is asserted without regard to core_clk and only enters the
# two-flop reset synchronizer, so it is bounded to one core period and has no
# hold check. Its zero input delay only names the launching clock.
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]

# Crossings
# The paths between the clocks are the commit handshake and the status
# levels, and in revision B also the event transfer (its request, acknowledge
# and in-flight mask). Each is caught by a two-flop synchronizer, or is data
# held still until the synchronized request arrives, so one core period
# bounds it and hold between the unrelated edges is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core] -to [get_clocks hclk] $core_period
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core]
set_false_path -hold -from [get_clocks core] -to [get_clocks hclk]
