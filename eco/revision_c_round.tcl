# Revision C's timing round at 1.2355 GHz

# ECO period
set ::env(CORE_PERIOD) 809.39
read_sdc eco/hyrrokkin_mc_func.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Clock tree held as built, leaf buffers included
set held {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    lappend held $net
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend held [$iterm getInst]
        }
    }
}
foreach object $held {
    $object setDoNotTouch 1
}
puts "clock nets and cells held: [llength $held]"

# Repair
# C's own synthesis maps the blend and filter sums as long chains of SLVT
# majority gates, where sizing and threshold swaps gain nothing. Pin swaps
# move the late carry to each gate's fastest input and cloning splits the
# loads of the chain's heavy nodes; both are allowed by the frozen logic
# check. Rebuffering and buffer removal stay out, as in round 1, because
# rebuffering on the routed database stops with RSZ-0074.
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffering \
    -skip_buffer_removal
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 10 -max_buffer_percent 2
set_dont_use [get_lib_cells $hold_cells]

foreach object $held {
    $object setDoNotTouch 0
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
