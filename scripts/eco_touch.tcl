# ECO touch count against the base
proc from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set base_file [from_env BASE_ODB build/hyrrokkin_mc/final.odb]
set eco_file [from_env ECO_ODB build/hyrrokkin_mc_eco/final.odb]
set limit [from_env ECO_TOUCH_LIMIT 4]

# Master, place and orientation of every instance but fillers and taps.
# Each database is read into a database object of its own and dropped
# again, since the session's own database takes one file only.
proc cell_states {file} {
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $file} message] || [$db getChip] eq "NULL"} {
        puts "eco_touch: cannot read $file"
        exit 1
    }
    set states [dict create]
    foreach inst [[[$db getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
            continue
        }
        dict set states [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    odb::dbDatabase_destroy $db
    return $states
}
set base [cell_states $base_file]
set eco [cell_states $eco_file]

# Changes by kind. A resized cell that also moved counts once, as resized.
set counts [dict create resized 0 added 0 removed 0 moved 0]
dict for {name state} $eco {
    if {![dict exists $base $name]} {
        dict incr counts added
    } elseif {[lindex [dict get $base $name] 0] ne [lindex $state 0]} {
        dict incr counts resized
    } elseif {[dict get $base $name] ne $state} {
        dict incr counts moved
    }
}
dict for {name state} $base {
    if {![dict exists $eco $name]} {
        dict incr counts removed
    }
}

set touched [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {100.0 * $touched / [dict size $base]}]
puts "base $base_file: [dict size $base] instances, fillers and taps aside"
puts "ECO $eco_file: [dict size $eco] instances"
puts "  sized or swapped [dict get $counts resized]"
puts "  added [dict get $counts added]"
puts "  removed [dict get $counts removed]"
puts "  moved [dict get $counts moved]"
puts [format "touched %d of %d, %.2f%% (limit %s%%)" $touched [dict size $base] $share $limit]
if {$share > $limit} {
    puts [format "eco_touch: FAIL, %.2f%% of the base instances touched, over %s%%" $share $limit]
    exit 1
}
puts "eco_touch: pass"
exit 0
