# ECO round 1 at 1.2355 GHz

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
# Cloning, pin swaps and buffer removal are left out, so every change is a
# new, resized or moved cell. Setup is repaired by sizing and threshold swap
# alone, because rebuffering on the routed database stopped with RSZ-0074
# (a routed net with no complete global route). Hold buffers go in at the
# loads and are not affected.
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_buffering \
    -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 10 -max_buffer_percent 2
repair_hold_rest 10 2
set_dont_use [get_lib_cells $hold_cells]

foreach object $held {
    $object setDoNotTouch 0
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
