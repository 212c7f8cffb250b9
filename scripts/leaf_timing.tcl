# Clock arrival and slew at chosen leaf nets
source $::env(BLOCK_CONFIG)
set_thread_count $threads

set corner $::env(LEAF_CORNER)
if {$corner ni {SS FF}} {
    error "LEAF_CORNER must be SS or FF, not '$corner'"
}
set sdc constraints/${design}_func.sdc
if {[info exists ::env(LEAF_SDC)]} {
    set sdc $::env(LEAF_SDC)
}

suppress_message STA 1212
foreach lib [concat [vt_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_db $::env(ODB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $sdc

# One line a leaf: sinks, earliest and latest arrival, worst slew
set block [ord::get_db_block]
set failed 0
foreach name $::env(LEAF_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "leaf $name: no such net"
        set failed 1
        continue
    }
    set arrivals {}
    set slews {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        lappend arrivals [get_property $pin arrival_max_rise]
        lappend slews [get_property $pin slew_max_rise]
    }
    if {[llength $arrivals] == 0} {
        puts "leaf $name: no sinks"
        set failed 1
        continue
    }
    set arrivals [lsort -real $arrivals]
    puts [format "leaf %-40s %s sinks %3d  arrival %6.1f to %6.1f ps  slew %5.1f ps" $name $corner \
        [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [tcl::mathfunc::max {*}$slews]]
}
if {$failed} {
    exit 1
}
