# Post-route stage
source $::env(BLOCK_CONFIG)
source $block_dir/cts.tcl
source flow/route_lock.tcl
set out $::env(BUILD_DIR)
set_thread_count $threads

proc from_env {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set input [from_env ECO_INPUT $out/route.odb]
set output [from_env ECO_OUTPUT $out/post_route.odb]
set prefix [file rootname $output]
set eco_setup_margin [from_env ECO_SETUP_MARGIN $setup_margin]
set eco_hold_margin [from_env ECO_HOLD_MARGIN $hold_margin]
set route_iterations [from_env ECO_ROUTE_ITERATIONS 30]
set route_passes 4

# The detailed router takes about 22 GB on this block at four threads, and
# the build machine is shared, so each pass waits for 26 GB of free memory.
set route_memory_gb [from_env ECO_ROUTE_MEMORY_GB 26]

# Libraries at the slow and fast corners
suppress_message STA 1212
define_corners slow fast
foreach lib [concat [vt_libs SS] $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat [vt_libs FF] $macro_libs] {
    read_liberty -corner fast $lib
}

read_db $input
set block [ord::get_db_block]

# Extraction and timing figures
# extract_parasitics rewrites every wire of the database that it measures
# and drops the router's patches (102,009 of them on the routed base), after
# which the detailed router finds violations everywhere. Each database is
# therefore extracted from its file in a session of its own.
proc extract_file {database spef} {
    global platform threads
    set commands [join [list \
        "read_db $database" \
        "define_process_corner -ext_model_index 0 X" \
        "extract_parasitics -ext_model_file $platform/rcx_patterns.rules" \
        "write_spef $spef"] \n]
    exec openroad -exit -no_init -threads $threads << $commands >& [file rootname $spef]_extract.log
}

proc read_parasitics {spef} {
    global design
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc constraints/${design}_func.sdc
}

proc timing_figures {suffix} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    return [list \
        "period_$suffix $::env(CORE_PERIOD)" \
        "setup_wns_slow_$suffix [sta::format_time [sta::worst_slack_scene $slow max] 1]" \
        "setup_tns_slow_$suffix [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 1]" \
        "hold_wns_fast_$suffix [sta::format_time [sta::worst_slack_scene $fast min] 1]" \
        "hold_tns_fast_$suffix [sta::format_time [sta::total_negative_slack_scene_cmd $fast min] 1]" \
        "setup_failing_endpoints_$suffix [sta::endpoint_violation_count max]" \
        "hold_failing_endpoints_$suffix [sta::endpoint_violation_count min]" \
        "max_slew_violations_$suffix [sta::max_slew_violation_count]" \
        "max_capacitance_violations_$suffix [sta::max_capacitance_violation_count]"]
}

extract_file $input ${prefix}_before.spef
read_parasitics ${prefix}_before.spef
set summary [timing_figures before]
puts [join $summary \n]

# Routing and repair settings as at global route
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} {M2 0.4 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2} {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use

# Cells and nets as routed
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {block} {
    set pins {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend names [$bterm getName]
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

remove_fillers
set routed_cells {}
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [cell_state $inst]
}
set routed_pins [net_pins $block]

# Second hold pass
# repair_timing -hold leaves an endpoint under the margin when it judges that
# a buffer there would cost setup (RSZ-0064), however much setup slack the
# path has. On the base of 1d0dd7b that was the head of scan chain 0
# (scan_in[0] to the SI pin of a window write register, 229 ps of setup
# slack at SS), which the post-route stage left at -0.3 ps at FF and
# sign-off read at -0.7 ps. A second pass that may trade setup takes only the
# endpoints still under the margin, and does nothing when there are none;
# the figures after the route show what it cost.
proc repair_hold_rest {margin buffer_percent} {
    set short [find_timing_paths -path_delay min -slack_max $margin \
        -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $short] == 0} {
        return
    }
    puts "second hold pass: [llength $short] endpoints under $margin ps"
    foreach path $short {
        puts "  [get_full_name [$path pin]] [sta::format_time [$path slack] 1]"
    }
    repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent \
        -allow_setup_violations
}

# Repair
# ECO_EDITS names a Tcl file that replaces the default repair, for a timing
# ECO round with its own edits. It runs here, in this scope, and may set
# env(CORE_PERIOD) and read the constraints again; the figures after the
# route are taken at that period.
global_route -start_incremental
set edits [from_env ECO_EDITS ""]
if {$edits ne ""} {
    source $edits
} else {
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $hold_buffer_percent
    repair_hold_rest $eco_hold_margin $hold_buffer_percent
    set_dont_use [get_lib_cells $hold_cells]
}

# Legalize the new and resized cells
# Every cell that the repair left alone is held FIRM, so the legalizer moves
# only new and resized cells, and their neighbours keep their wires.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed_cells $name]
            && [dict get $routed_cells $name] eq [cell_state $inst]} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
    write_db ${prefix}_failed.odb
    error "cells are not legal after the ECO's legalization: $message"
}
global_connect

# Touched cells
set added 0
set resized 0
set moved 0
set touched_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [cell_state $inst]
    if {![dict exists $routed_cells $name]} {
        incr added
    } elseif {[lindex [dict get $routed_cells $name] 0] ne [lindex $state 0]} {
        incr resized
    } elseif {[dict get $routed_cells $name] ne $state} {
        incr moved
    } else {
        continue
    }
    lappend touched_cells $inst
}
set removed 0
foreach name [dict keys $routed_cells] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}

# Nets to route again: those with a pin added or removed, and those on a
# new, resized or moved cell, whose pins have moved
set reroute {}
dict for {name pins} [net_pins $block] {
    if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne $pins} {
        dict set reroute $name 1
    }
}
foreach inst $touched_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set reroute [$net getName] 1
        }
    }
}
foreach name [dict keys $reroute] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
# The incremental router counts the usage of the guides kept from the first
# route. On the routed base one overflowed M2 edge stopped it (GRT-0116),
# and the detailed route of the same nets came out clean, so overflow is
# allowed here and shown in the congestion report.
global_route -end_incremental -allow_congestion -verbose -congestion_report_file ${prefix}_congestion.rpt

set cell_count [dict size $routed_cells]
set touched [expr {$added + $resized + $moved + $removed}]
lappend summary \
    "cells_added $added" \
    "cells_resized $resized" \
    "cells_moved $moved" \
    "cells_removed $removed" \
    "cells_touched_percent [format %.2f [expr {100.0 * $touched / $cell_count}]]" \
    "nets_rerouted [dict size $reroute]"

# Detailed route
# A pass can stop with DRT-1231 (a pin without access point) on a net that
# the ECO did not touch. That net loses its wires too and the route runs
# again. The router keeps its own copy of the design between runs in one
# session, with the wires that it first read, and pin_access reloads it from
# the database.
for {set pass 1} {$pass <= $route_passes} {incr pass} {
    set lock [take_route_lock]
    while {1} {
        set meminfo [open /proc/meminfo]
        regexp {MemAvailable:\s+(\d+)} [read $meminfo] -> available
        close $meminfo
        set available [expr {$available / 1048576}]
        if {$available >= $route_memory_gb} {
            break
        }
        puts "detailed route waits for $route_memory_gb GB of free memory ($available GB available)"
        after 60000
    }

    set drc ${prefix}_drc_$pass.rpt
    set log ${prefix}_droute_$pass.log
    file delete $drc
    utl::teeFileBegin $log
    set failed [catch {detailed_route -output_drc $drc -droute_end_iter $route_iterations -verbose 1} message]
    utl::teeFileEnd
    release_route_lock $lock
    if {!$failed} {
        set violations 0
        if {[file exists $drc]} {
            set report [open $drc]
            set violations [regexp -all {violation type} [read $report]]
            close $report
        }
        lappend summary "route_pass_$pass $violations violations"
        break
    }

    set file [open $log]
    set lost_pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    if {$lost_pins eq "" || $pass == $route_passes} {
        error "detailed route failed in pass $pass: $message"
    }
    set lost_nets {}
    foreach {line pin} $lost_pins {
        set split [string last / $pin]
        set owner [string range $pin 0 [expr {$split - 1}]]
        set term [string range $pin [expr {$split + 1}] end]
        if {$owner eq "PIN"} {
            set net [[$block findBTerm $term] getNet]
        } else {
            set net [[[$block findInst $owner] findITerm $term] getNet]
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set lost_nets [$net getName] 1
    }
    puts "DRT-1231 in pass $pass: wires of [join [dict keys $lost_nets]] destroyed"
    lappend summary "route_pass_$pass DRT-1231 on [dict size $lost_nets] nets, rerouted"
    pin_access
}

# Fill. Plain fillers of each threshold's implant, as after the first route.
set fillers {}
foreach tag $vt_tags {
    lappend fillers FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
filler_placement $fillers
global_connect
set legal [expr {![catch {check_placement -verbose}]}]

if {$violations == 0 && $legal} {
    set written $output
} else {
    set written ${prefix}_failed.odb
}
write_db $written

# Timing after the route, on the written database
extract_file $written ${prefix}_after.spef
read_parasitics ${prefix}_after.spef
lappend summary {*}[timing_figures after]
set timing ${prefix}_timing.txt
report_checks -scenes slow -path_delay max -group_path_count 5 -digits 1 > $timing
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing

set file [open ${prefix}_summary.txt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]

if {$violations > 0} {
    error "detailed route left $violations violations, see $drc and $written"
}
if {!$legal} {
    error "the routed database is not legal, see $written"
}
