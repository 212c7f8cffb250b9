# Clock tree stage
source $::env(BLOCK_CONFIG)
source $block_dir/cts.tcl
source flow/scan.tcl
set out $::env(BUILD_DIR)
set_thread_count $flow_threads

# Libraries at the slow and fast corners. The macros have one typical view,
# which serves both under the SDC's 10% derate.
suppress_message STA 1212
define_corners slow fast
foreach lib [concat [vt_libs SS] $macro_libs] {
    read_liberty -corner slow $lib
}
foreach lib [concat [vt_libs FF] $macro_libs] {
    read_liberty -corner fast $lib
}

read_db $out/place.odb

# Functional constraints. A name that matches nothing stops the flow.
proc read_func_constraints {} {
    global design
    sta::redirect_string_begin
    set failed [catch {read_sdc constraints/${design}_func.sdc} message]
    set warnings [sta::redirect_string_end]
    puts -nonewline $warnings
    if {$failed} {
        error $message
    }
    if {[regexp {not found} $warnings]} {
        error "the constraints name objects that the design does not have"
    }

    # scan_en stays free, as in placement, so hold repair sees the shift
    # paths. It is static in both modes at speed, so its own hold check is
    # dropped: at the gated flops it read -180 ps and would take thousands
    # of buffers.
    unset_case_analysis [get_ports scan_en]
    set_input_delay -clock core 0 [get_ports scan_en]
    set_false_path -hold -from [get_ports scan_en]
}
read_func_constraints

source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Macro clock pins off the tree
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in $macro_clock_pins && [$iterm getNet] ne "NULL"} {
            lappend macro_clocks [list $iterm [$iterm getNet]]
            $iterm disconnect
        }
    }
}
puts "macro clock pins taken off: [llength $macro_clocks]"

# Clock roots at the pins
# Each clock port drives one strong buffer beside its pin, so the port net
# stays short and the tree starts from a sharp edge.
proc buffer_clock_pin {port master} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${port}_root_buffer]
    set root [odb::dbNet_create $block ${port}_root]
    $root setSigType CLOCK
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $root
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $root
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$pin xMax], [$core xMin])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return ${port}_root
}
set root_nets {}
foreach port $clock_ports {
    lappend root_nets [buffer_clock_pin $port $root_pin_buffer]
}

# The root buffers are legalized at their pins and then locked. Left free,
# they were moved to the tree's centre, and the port's own weak driver then
# took a 100 um wire (132 ps and 212 ps of slew at the slow corner).
detailed_placement
foreach port $clock_ports {
    [$block findInst ${port}_root_buffer] setPlacementStatus LOCKED
}

# Clock gate copies
# A gate that drives more registers than one leaf buffer would is copied, and
# each copy drives one placement cluster of its registers with no buffer in
# between. The tree builder then takes each copy as a sink with the copy's
# own delay as its insertion delay.
proc split_sinks {sinks fanout extent} {
    set count [llength $sinks]
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$count == 1 || ($count <= $fanout && $width <= $extent && $height <= $extent)} {
        return [list $sinks]
    }
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set groups [expr {max(2, ($count + $fanout - 1) / $fanout)}]
    set cut [expr {int(round(double($count) * ($groups / 2) / $groups))}]
    return [concat [split_sinks [lrange $sorted 0 $cut-1] $fanout $extent] \
        [split_sinks [lrange $sorted $cut end] $fanout $extent]]
}

proc place_at_centre {inst sinks} {
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc copy_clock_gates {fanout extent master_name} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set gates 0
    set copies 0
    foreach gate [$block getInsts] {
        if {![string match ICG* [[$gate getMaster] getName]]} {
            continue
        }
        set gated [[$gate findITerm GCLK] getNet]
        set sinks {}
        foreach iterm [$gated getITerms] {
            if {[$iterm getInst] ne $gate} {
                lassign [[$iterm getInst] getLocation] x y
                lappend sinks [list $iterm $x $y]
            }
        }
        if {[llength $sinks] == 0} {
            continue
        }
        $gate swapMaster $master
        set groups [split_sinks $sinks $fanout $extent]
        place_at_centre $gate [lindex $groups 0]
        set index 0
        foreach group [lrange $groups 1 end] {
            incr index
            set copy [odb::dbInst_create $block $master [$gate getName]_copy$index]
            set net [odb::dbNet_create $block [$gated getName]_copy$index]
            $net setSigType CLOCK
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            place_at_centre $copy $group
            incr copies
        }
        incr gates
    }
    puts "clock gates: $gates resized to $master_name, $copies copies added"
}
copy_clock_gates $gate_fanout [expr {int($gate_extent * [$block getDbUnitsPerMicron])}] $gate_master

# Tree
# Only the root nets are listed, so the gated nets keep their direct drive.
set insertion [expr {$cts_insertion_delay ? {} : {-no_insertion_delay}}]
clock_tree_synthesis {*}$insertion -clk_nets $root_nets -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -apply_ndr $cts_ndr -delay_buffer_derate $cts_delay_buffer_derate -repair_clock_nets

# Driver of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

# Gate tree against the register tree
# The builder makes one tree for the gate copies and one for the free
# registers, and with delay buffers off it does not balance them. Where a
# block sets gate_balance_ps, buffers go in ahead of the earlier tree until
# the gated and free registers' mean arrivals at the slow corner lie within
# that figure.
# Clock gates and other sinks below a tree buffer's input. The macro clock
# step hangs some gates on the register tree, so a tree is told by which of
# the two it mostly drives.
proc subtree_sinks {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
        return {1 0}
    }
    if {![string match BUF* $master]} {
        return {0 1}
    }
    set gates 0
    set others 0
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        return {0 0}
    }
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            lassign [subtree_sinks $load] load_gates load_others
            incr gates $load_gates
            incr others $load_others
        }
    }
    return [list $gates $others]
}

proc branch_means {} {
    lassign [::clock_arrival::measure core] name pins means
    set sums {gated 0.0 free 0.0}
    set counts {gated 0 free 0}
    dict for {pin corners} $pins {
        set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
        set branch [expr {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]] ? "gated" : "free"}]
        dict set sums $branch [expr {[dict get $sums $branch] + [dict get $corners slow] * 1e12}]
        dict incr counts $branch
    }
    return [list [expr {[dict get $sums gated] / [dict get $counts gated]}] [expr {[dict get $sums free] / [dict get $counts free]}]]
}



# Macro clock pins back. A pin whose net is the clock port's own (the vector
# memories) joins the leaf net of the nearest register instead, which puts it
# at the flops' depth rather than at the root.
proc nearest_leaf_net {iterm} {
    set box [$iterm getBBox]
    set x [$box xMin]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 1e18
    foreach pin [sta::all_registers -clock_pins] {
        set register [sta::sta_to_db_inst [$pin instance]]
        if {[[$register getMaster] isBlock]} {
            continue
        }
        set clock_iterm [sta::sta_to_db_pin $pin]
        lassign [$register getLocation] rx ry
        set distance [expr {abs($rx - $x) + abs($ry - $y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best [$clock_iterm getNet]
        }
    }
    return $best
}
foreach entry $macro_clocks {
    lassign $entry iterm net
    if {[$net getBTerms] ne ""} {
        set net [nearest_leaf_net $iterm]
    }
    $iterm connect $net
    puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$net getName]"
}

# Macro clock buffers. An ICGx1 gave 840 ps of slew into its pair's two
# macros, so each macro clock net gets one strong buffer between its pins.
set gate_nets {}
foreach entry $macro_clocks {
    set net [[lindex $entry 0] getNet]
    if {$net ni $gate_nets} {
        lappend gate_nets $net
    }
}
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set index 0
foreach net $gate_nets {
    set macro_pins {}
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_pins $iterm
            set box [$iterm getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
    set branch [odb::dbNet_create $block macro_clock_$index]
    $branch setSigType CLOCK
    foreach iterm $macro_pins {
        $iterm disconnect
        $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    $buffer setLocation [expr {$x / [llength $macro_pins]}] [expr {$y / [llength $macro_pins]}]
    $buffer setPlacementStatus PLACED
    incr index
}
global_connect

# Port budgets follow the tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_func_constraints

# Arrival of a pin's rising clock edge at a corner, in ps
proc clock_arrival_at {iterm corner {clock core}} {
    sta::worst_slack_cmd max
    set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    set vertex [lindex [$pin vertices] end]
    set times [::clock_arrival::at_vertex $vertex rise 1]
    if {![dict exists $times $clock $corner]} {
        return ""
    }
    return [expr {[dict get $times $clock $corner] * 1e12}]
}

proc distance_to_net {x y net} {
    set best 1e18
    foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] px py
        set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
    return $best
}

# Tree nets of the core clock with their arrival at the slow corner
proc core_tree_nets {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" || [string match macro_clock_* [$net getName]]} {
            continue
        }
        set driver [net_driver $net]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        set arrival [clock_arrival_at $driver slow]
        if {$arrival ne ""} {
            lappend found [list $net $arrival]
        }
    }
    return $found
}

# Moves a clock input pin to the nearby tree net that brings its arrival
# forward by about advance ps at the slow corner
proc advance_clock_pin {mover advance tree_nets} {
    set block [ord::get_db_block]
    set desired [expr {[clock_arrival_at $mover slow] - $advance}]
    lassign [[$mover getInst] getLocation] x y
    set best ""
    set best_cost 1e18
    foreach entry $tree_nets {
        lassign $entry net arrival
        if {$arrival > $desired + 10 || $net eq [$mover getNet] || [llength [$net getITerms]] > 12} {
            continue
        }
        set cost [expr {abs($desired - $arrival) + 0.15 * [distance_to_net $x $y $net] / double([$block getDbUnitsPerMicron])}]
        if {$cost < $best_cost} {
            set best_cost $cost
            set best $net
        }
    }
    if {$best eq ""} {
        return ""
    }
    $mover disconnect
    $mover connect $best
    return [$best getName]
}

# Macro clocks ahead of the registers
# The macros hold their inputs for 50 ps, so a macro clocked with the
# registers needs a chain of hold buffers on every write data pin. Each macro
# clock is moved up the tree until it arrives macro_clock_lead ahead of the
# register mean at the slow corner: a window's gate is hung on an earlier
# tree net, and a vector macro's buffer likewise.
lassign [::clock_arrival::measure core] clock_name register_pins register_means
set register_mean [expr {[dict get $register_means slow] * 1e12}]
set tree_nets [core_tree_nets]
foreach buffer [$block getInsts] {
    if {![string match macro_clock_buffer_* [$buffer getName]]} {
        continue
    }
    set macro_arrival 0
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set macro_arrival [expr {max($macro_arrival, [clock_arrival_at $iterm slow])}]
        }
    }
    set advance [expr {$macro_arrival - ($register_mean - $macro_clock_lead)}]
    if {$advance < 5} {
        continue
    }
    set mover [$buffer findITerm A]
    set driver [net_driver [$mover getNet]]
    if {[string match ICG* [[[$driver getInst] getMaster] getName]] && [llength [[$mover getNet] getITerms]] == 2} {
        set mover [[$driver getInst] findITerm CLK]
    }
    set moved [advance_clock_pin $mover $advance $tree_nets]
    puts [format "%s: macros at %.1f ps, %s moved to %s" [$buffer getName] $macro_arrival [[$mover getInst] getName] $moved]
}
estimate_parasitics -placement

if {[info exists gate_balance_ps]} {
    set root [[[$block findInst core_clk_root_buffer] findITerm Y] getNet]
    set buffer_master [[ord::get_db] findMaster [lindex $cts_buffers 0]]
    for {set step 1} {$step <= 6} {incr step} {
        estimate_parasitics -placement
        lassign [branch_means] gated_mean free_mean
        puts [format "gate tree balance: gated mean %.1f ps, free mean %.1f ps" $gated_mean $free_mean]
        if {abs($gated_mean - $free_mean) <= $gate_balance_ps} {
            break
        }
        set delay_gated [expr {$gated_mean < $free_mean}]
        set root_next ""
        foreach load [$root getITerms] {
            set master [[$load getInst] getMaster]
            if {![$load isInputSignal] || ![string match BUF* [$master getName]]} {
                continue
            }
            lassign [subtree_sinks $load] gates others
            if {($gates > $others) != $delay_gated} {
                continue
            }
            set inst [$load getInst]
            set buffer [odb::dbInst_create $block $buffer_master [$inst getName]_balance$step]
            set net [odb::dbNet_create $block core_clk_root_balance$step]
            $net setSigType CLOCK
            $load disconnect
            $load connect $net
            [$buffer findITerm A] connect $root
            [$buffer findITerm Y] connect $net
            lassign [$inst getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            puts "gate tree balance: [$buffer getName] ahead of [$inst getName]"
            set root_next $net
        }
        if {$root_next eq ""} {
            break
        }
        set root $root_next
    }
}

# Chains in arrival order
lassign [::clock_arrival::measure core] clock_name register_pins register_means
set fast_arrivals [dict create]
foreach clock {core hclk} {
    lassign [::clock_arrival::measure $clock] clock_name pins means
    dict for {pin corners} $pins {
        dict set fast_arrivals [[sta::sta_to_db_inst [$pin instance]] getName] [expr {[dict get $corners fast] * 1e12}]
    }
}
set chain_report [open $out/cts_chains.txt w]
puts $chain_report "chain flops hops_to_a_later_bin_before after"
foreach bit {0 1 2 3 4 5 6 7 8} {
    set clock [expr {$bit == 8 ? "hclk" : "core_clk"}]
    set result [reorder_scan_chain "scan_in\[$bit\]" "scan_out\[$bit\]" $clock $fast_arrivals \
        $scan_arrival_bin [expr {int($scan_band * [$block getDbUnitsPerMicron])}] {core_rst_n}]
    puts $chain_report $result
}
puts $chain_report "buffers left without loads and removed: [remove_unloaded_buffers]"
close $chain_report
puts [exec cat $out/cts_chains.txt]
estimate_parasitics -placement
report_clock_latency > $out/cts_latency.txt
report_clock_skew -digits 1 >> $out/cts_latency.txt

# Register arrivals by branch
# Registers behind a gate and free ones are listed apart at each corner, with
# the registers on port paths, whose budgets count from the mean.
proc report_arrivals {clock} {
    lassign [::clock_arrival::measure $clock] name pins means
    set groups {}
    dict for {pin corners} $pins {
        set iterm [sta::sta_to_db_pin $pin]
        set driver [net_driver [$iterm getNet]]
        set branch [expr {$driver ne "" && [string match ICG* [[[$driver getInst] getMaster] getName]] ? "gated" : "free"}]
        dict for {corner seconds} $corners {
            dict lappend groups "$corner $branch" [expr {$seconds * 1e12}]
            dict lappend groups "$corner all" [expr {$seconds * 1e12}]
        }
    }
    set lines {}
    dict for {key values} [lsort -stride 2 -index 0 $groups] {
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        lappend lines [format "%-6s %-12s %6d registers  min %6.1f  mean %6.1f  max %6.1f ps" \
            $name $key [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    }
    return [join $lines \n]
}
set arrivals [open $out/cts_arrivals.txt w]
foreach clock {core hclk} {
    puts $arrivals [report_arrivals $clock]
}
close $arrivals
puts [exec cat $out/cts_arrivals.txt]

# Repair at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
set_dont_use [get_lib_cells $hold_cells]

# Legal placement
if {[catch {detailed_placement} message]} {
    write_db $out/cts_failed.odb
    error $message
}
check_placement -verbose
global_connect

# Timing: setup at the slow corner, hold at the fast one
estimate_parasitics -placement
set timing $out/cts_timing.txt
report_checks -scenes slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $timing
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 1 >> $timing
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing
report_clock_skew -digits 1 >> $timing
proc slack_figures {} {
    set slow [sta::find_scene slow]
    set fast [sta::find_scene fast]
    return [join [list \
        "setup_wns_slow [sta::format_time [sta::worst_slack_scene $slow max] 1]" \
        "setup_tns_slow [sta::format_time [sta::total_negative_slack_scene_cmd $slow max] 1]" \
        "hold_wns_fast [sta::format_time [sta::worst_slack_scene $fast min] 1]" \
        "hold_wns_slow [sta::format_time [sta::worst_slack_scene $slow min] 1]"] \n]
}
set summary [open $out/cts_summary.txt w]
puts $summary "period $core_period\n[slack_figures]"
write_db $out/cts.odb

# Setup at the ECO period, as figures only
set ::env(CORE_PERIOD) $eco_period
read_func_constraints
puts $summary "period $eco_period\n[slack_figures]"
close $summary
puts [exec cat $out/cts_summary.txt]
report_design_area
