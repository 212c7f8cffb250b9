# Power grid of two databases compared shape by shape
proc from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set base_file [from_env BASE_ODB build/hyrrokkin_mc/final.odb]
set eco_file [from_env ECO_ODB build/hyrrokkin_mc_eco/final.odb]
set supplies {VDD VSS}

# Every special wire and via of the supplies, and the supply pins, one line
# a shape. Each database is read into a database object of its own, since
# the session's own database takes one file only.
proc grid_shapes {file} {
    global supplies
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $file} message] || [$db getChip] eq "NULL"} {
        puts "grid_unchanged: cannot read $file"
        exit 1
    }
    set block [[$db getChip] getBlock]
    set shapes {}
    foreach name $supplies {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            puts "grid_unchanged: $file has no net $name"
            exit 1
        }
        foreach wire [$net getSWires] {
            foreach box [$wire getWires] {
                set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    lappend shapes [list $name via [$via getName] {*}$corners]
                } else {
                    lappend shapes [list $name wire [[$box getTechLayer] getName] [$box getWireShapeType] {*}$corners]
                }
            }
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                foreach box [$pin getBoxes] {
                    lappend shapes [list $name pin [$bterm getName] [[$box getTechLayer] getName] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    odb::dbDatabase_destroy $db
    return [lsort $shapes]
}

set base [grid_shapes $base_file]
set eco [grid_shapes $eco_file]
foreach {label file shapes} [list base $base_file $base ECO $eco_file $eco] {
    set counts [dict create]
    foreach shape $shapes {
        dict incr counts [lrange $shape 0 1]
    }
    puts "$label $file"
    foreach name $supplies {
        set line [lmap kind {wire via pin} {
            set number [expr {[dict exists $counts [list $name $kind]] ? [dict get $counts [list $name $kind]] : 0}]
            string cat $number " " $kind s
        }]
        puts "  $name: [join $line {, }]"
    }
}

# Shapes on one side only, as multisets
set tally [dict create]
foreach shape $base {
    dict incr tally $shape 1
}
foreach shape $eco {
    dict incr tally $shape -1
}
set differences 0
dict for {shape balance} $tally {
    if {$balance == 0} {
        continue
    }
    incr differences [expr {abs($balance)}]
    if {$differences <= 10} {
        puts "  [expr {$balance > 0 ? {only in base} : {only in ECO}}]: $shape (dbu)"
    }
}
if {$differences} {
    puts "grid_unchanged: FAIL, $differences supply shapes differ"
    exit 1
}
puts "grid_unchanged: pass, [llength $base] supply shapes equal"
exit 0
