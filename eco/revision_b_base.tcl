# Revision B at 1.188 GHz
source eco/revision_b.tcl

# Base constraints, as read by the post-route stage
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Clock tree held, as in round 1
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

# Repair
# The new nets have no extracted parasitics yet, so slew and length go
# first. Setup and hold are then repaired as in round 1.
repair_design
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
