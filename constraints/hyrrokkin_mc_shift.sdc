# Hyrrokkin-MC, scan shift mode (ps, fF)

set shift_period 10000.0
set core_period 841.75
if {[info exists ::env(CORE_PERIOD)]} {
    set core_period $::env(CORE_PERIOD)
}

# Clocks
create_clock -name core -period $shift_period [get_ports core_clk]
create_clock -name hclk -period $shift_period [get_ports hclk]
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The tester drives both clocks from unrelated sources. The group documents
# that, and -allow_paths keeps the crossings under the bounds set below.
set_clock_groups -asynchronous -allow_paths -group [get_clocks core] -group [get_clocks hclk]

# Mode
# Scan shift holds scan_en high, so every flop takes its scan input and the
# clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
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

# Core chains and core ports
set core_inputs [get_ports {prev_fill_* next_fill_* vec_valid vec_data* pix_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {vec_ready credit_* pix_valid pix_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max [expr {0.50 * $shift_period}] $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max [expr {0.50 * $shift_period}] $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# hclk chain, AHB-Lite and its reset
set hclk_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready hresetn scan_in[8]}]
set hclk_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[8]}]
set_input_delay {*}$hclk_edge -max [expr {0.50 * $shift_period}] $hclk_inputs
set_input_delay {*}$hclk_edge -min 0 $hclk_inputs
set_output_delay {*}$hclk_edge -max [expr {0.50 * $shift_period}] $hclk_outputs
set_output_delay {*}$hclk_edge -min 0 $hclk_outputs

# Core reset
# core_rst_n is asserted without regard to core_clk and only enters the
# two-flop reset synchronizer, so it keeps its functional bound and has no
# hold check. Its zero input delay only names the launching clock.
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
set_false_path -hold -from [get_ports core_rst_n]

# Crossings
# Chains never cross clocks, so the paths between core and hclk are those of
# the functional mode: the commit handshake, the status levels and, in
# revision B, the event transfer. They keep their functional bound of one
# core period, and hold between the unrelated edges is not checked.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core] $core_period
set_max_delay -ignore_clock_latency -from [get_clocks core] -to [get_clocks hclk] $core_period
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core]
set_false_path -hold -from [get_clocks core] -to [get_clocks hclk]
