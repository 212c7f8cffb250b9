# Design queries shared by the floorplan and its check

# Returns {edge port span} for every port, in file order
proc read_pin_order {path} {
    set block [ord::get_db_block]
    set entries {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign $line edge ports span
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $ports -> base first last]} {
            set step [expr {$first <= $last ? 1 : -1}]
            set names {}
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend names "$base\[$bit\]"
            }
        } else {
            set names [list $ports]
        }
        foreach name $names {
            if {[$block findBTerm $name] eq "NULL"} {
                error "pin order names $name, which the design does not have"
            }
            lappend entries [list $edge $name $span]
        }
    }
    close $handle
    return $entries
}

# Instances of a master whose names match a pattern, in name order
proc macros_of {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

# Window banks in bank order. A window is found by its reference index
# (g_reference[0] holds the previous frame) and a bank by its pair and side,
# so bank 2k is the even bank of pair k.
proc window_banks {reference} {
    set index [dict get {prev 0 next 1} $reference]
    set numbered {}
    foreach inst [macros_of fakeregfile_128x64 *] {
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp {g_reference\[(\d+)\]\.u_window\.bank_pair\[(\d+)\]\.u_bank_(even|odd)} $name -> window pair side]
            && $window == $index} {
            lappend numbered [list [expr {2 * $pair + ($side eq "odd")}] $inst]
        }
    }
    if {[llength $numbered] != 8} {
        error "expected 8 banks in the $reference window, found [llength $numbered]"
    }
    return [lmap item [lsort -integer -index 0 $numbered] {lindex $item 1}]
}

# Planned orientation of a window bank: the west bank of each facing pair is mirrored
proc bank_orientation {bank} {
    return [expr {($bank / 2) % 2 == 0 ? "MY" : "R0"}]
}
