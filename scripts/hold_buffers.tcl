# Hold buffers by the kind of pin they delay
read_db $::env(ODB)
set block [ord::get_db_block]

set hold [dict create]
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        dict set hold [$inst getName] $inst
    }
}

# Pins that a buffer's output reaches through other buffers and inverters
proc reached_pins {inst} {
    set kinds {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
            lappend kinds {*}[reached_pins $load]
        } elseif {[$master isBlock]} {
            lappend kinds macro
        } elseif {[string match SDF* [$master getName]]} {
            lappend kinds [expr {[[$iterm getMTerm] getName] eq "SI" ? "shift" : "flop"}]
        } else {
            lappend kinds logic
        }
    }
    return [lsort -unique $kinds]
}

set counts [dict create shift 0 flop 0 macro 0 logic 0 mixed 0]
set masters [dict create]
dict for {name inst} $hold {
    set kinds [reached_pins $inst]
    dict incr counts [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}]
    dict incr masters [[$inst getMaster] getName]
}
puts "hold buffers [dict size $hold]"
dict for {kind count} $counts {
    puts "  $kind $count"
}
dict for {master count} $masters {
    puts "  $master $count"
}
