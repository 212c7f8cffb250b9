# Worst setup slack of a synthesized netlist with no wires, by register group
# Environment: BLOCK_CONFIG, NETLIST, ZW_PERIOD (ps), ZW_REPORT (worst
# path into the output FIFO's pixel register, in full)
source $::env(BLOCK_CONFIG)
suppress_message STA 1212
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $design
set ::env(CORE_PERIOD) $::env(ZW_PERIOD)
read_sdc constraints/${design}_func.sdc

set registers [all_registers -cells]
foreach {group pattern} {fifo_pixel u_fifo.pix_data* blend g_blend* filter *u_filter.* all *} {
    set cells {}
    foreach cell $registers {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend cells $cell
        }
    }
    if {$cells eq {}} {
        error "no register matches $pattern"
    }
    # One path a clock group; the core clock's is the one that binds
    foreach path [find_timing_paths -to $cells -path_delay max -group_path_count 1] {
        puts [format "%-10s %5d registers  %-5s slack %6.1f ps  %s" $group [llength $cells] \
            [get_name [$path target_clk]] [expr {[$path slack] * 1e12}] [get_full_name [$path pin]]]
    }
}
set fifo [lsearch -all -inline -glob [lmap cell $registers {get_full_name $cell}] u_fifo.pix_data*]
report_checks -path_delay max -format full -digits 1 -fields {fanout} -to [get_cells $fifo] > $::env(ZW_REPORT)
