# Scan flops and chains on the database

proc net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}

# The Liberty files have no test_cell data, so each DFFHQN is swapped for the
# SDFH of the same drive and threshold by hand. SDFH has only QN, as DFFHQN
# does, so the function is unchanged and the chains invert at every stage.
proc swap_scan_flops {scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set enable_net [[$block findBTerm $scan_enable] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
            continue
        }
        set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets [dict create]
        foreach pin {CLK D QN} {
            dict set nets $pin [net_of $inst $pin]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable_net
        incr swapped
    }
    return $swapped
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set iterm ""
        foreach pin {CLK A} {
            if {[set next [$cell findITerm $pin]] ne "NULL"} {
                set iterm $next
                break
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
    return ""
}

# Whether a flop takes a signal from another clock or an asynchronous port,
# within three gates of its D pin (a synchronous reset adds one)
proc takes_foreign {inst clock async_ports} {
    set nets [list [list [net_of $inst D] 0]]
    while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item net depth
        if {$net eq "NULL"} {
            continue
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] in $async_ports} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {[string match SDFH* [[$driver getMaster] getName]]} {
                if {[clock_source [$driver findITerm CLK]] ne $clock} {
                    return 1
                }
            } elseif {$depth < 3 && ![[$driver getMaster] isBlock]} {
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} {
                        lappend nets [list [$input getNet] [expr {$depth + 1}]]
                    }
                }
            }
        }
    }
    return 0
}

# The one flop that a flop feeds within three gates and nothing else does, or nothing
proc single_follower {flop} {
    set followers {}
    set nets [list [list [net_of $flop QN] 0]]
    while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item net depth
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            return {}
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[string match SDFH* [$master getName]]} {
                if {[[$iterm getMTerm] getName] eq "D" && $load ni $followers} {
                    lappend followers $load
                }
            } elseif {$depth < 3 && ![$master isBlock]} {
                foreach output [$load getITerms] {
                    if {[$output isOutputSignal]} {
                        lappend nets [list [$output getNet] [expr {$depth + 1}]]
                    }
                }
            } else {
                return {}
            }
        }
    }
    if {[llength $followers] == 1} {
        return [lindex $followers 0]
    }
    return {}
}

# The net a chain starts from: its port buffer's output. The scan inputs are
# unread in the RTL, so buffer_ports leaves them alone and the buffer is
# added here.
proc scan_input_net {bterm} {
    global port_buffer
    set block [ord::get_db_block]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            return [net_of $buffer Y]
        }
    }
    lassign $port_buffer master input output
    set name [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
    set buffered [odb::dbNet_create $block ${name}_buffered]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    [$buffer findITerm $input] connect $net
    [$buffer findITerm $output] connect $buffered
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$pin xMax], [$core xMin])}] \
        [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setPlacementStatus PLACED
    return $buffered
}

# The scan outputs are tied low in the RTL. The chain end takes over the
# port, or the input of its port buffer, and a tie cell left without loads goes.
proc connect_scan_output {bterm net} {
    set old [$bterm getNet]
    set pin $bterm
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set pin [[$iterm getInst] findITerm A]
            set old [$pin getNet]
        }
    }
    $pin disconnect
    $pin connect $net
    set loads [lmap iterm [$old getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0 && [llength [$old getBTerms]] == 0} {
        foreach iterm [$old getITerms] {
            if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        odb::dbNet_destroy $old
    }
}

# Chains by placement, each entry {clock_port scan_inputs scan_outputs}. A
# synchronizer's first stage is always followed by its second, so no chain
# ends on it and its output feeds no other flop. Flops that capture held data
# from the other clock never end a chain either.
proc stitch_scan_chains {chains async_ports band} {
    set block [ord::get_db_block]
    set domains [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        dict lappend domains [clock_source [$inst findITerm CLK]] $inst
    }

    set report {}
    foreach chain $chains {
        lassign $chain clock ins outs
        if {![dict exists $domains $clock]} {
            error "no scan flops are clocked from $clock"
        }

        # Serpentine order
        set ordered {}
        foreach inst [dict get $domains $clock] {
            lassign [$inst getLocation] x y
            set row [expr {int($y / $band)}]
            set key [expr {$row % 2 ? -$x : $x}]
            lappend ordered [list $row $key $inst]
        }
        set ordered [lmap item [lsort -integer -index 1 $ordered] {set item}]
        set ordered [lmap item [lsort -integer -index 0 $ordered] {lindex $item 2}]

        # Synchronizer pairs stay together
        set follower [dict create]
        set captures {}
        foreach inst $ordered {
            if {[takes_foreign $inst $clock $async_ports]} {
                set next [single_follower $inst]
                if {$next eq ""} {
                    lappend captures $inst
                } else {
                    dict set follower $inst $next
                }
            }
        }
        set seconds [dict values $follower]
        set sequence {}
        foreach inst $ordered {
            if {$inst in $seconds} {
                continue
            }
            lappend sequence $inst
            if {[dict exists $follower $inst]} {
                lappend sequence [dict get $follower $inst]
            }
        }
        if {[lindex $sequence end] in $captures} {
            set sequence [linsert [lrange $sequence 0 end-1] 0 [lindex $sequence end]]
        }

        # Equal chains, never cut between a first and a second stage
        set count [llength $ins]
        set total [llength $sequence]
        set start 0
        for {set index 0} {$index < $count} {incr index} {
            set end [expr {($index + 1) * $total / $count}]
            while {$end < $total && ([dict exists $follower [lindex $sequence [expr {$end - 1}]]]
                                     || [lindex $sequence [expr {$end - 1}]] in $captures)} {
                incr end
            }
            set members [lrange $sequence $start [expr {$end - 1}]]
            set start $end

            set previous [scan_input_net [$block findBTerm [lindex $ins $index]]]
            foreach inst $members {
                [$inst findITerm SI] connect $previous
                set previous [net_of $inst QN]
            }
            connect_scan_output [$block findBTerm [lindex $outs $index]] $previous
            lappend report [list [lindex $ins $index] [lindex $outs $index] $clock [llength $members]]
        }
    }
    return $report
}

# The scan pins that a net reaches through buffers and inverters: SI pins of
# scan flops and the named output port
proc scan_loads {net scan_out} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $scan_out} {
                lappend found $bterm
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                lappend nets [net_of [$iterm getInst] Y]
            }
        }
    }
    return $found
}

# Flops of a chain in shift order, with the net that feeds its first flop
proc trace_scan_chain {scan_in scan_out} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $scan_in] getNet]
    set first [lindex [scan_loads $net $scan_out] 0]
    set start [$first getNet]
    set members {}
    while {1} {
        set loads [scan_loads $net $scan_out]
        if {[llength $loads] != 1} {
            error "chain from $scan_in forks or breaks after [llength $members] flops"
        }
        set load [lindex $loads 0]
        if {[string match *BTerm* $load]} {
            break
        }
        lappend members [$load getInst]
        set net [net_of [$load getInst] QN]
        if {[llength $members] > 100000} {
            error "chain from $scan_in loops"
        }
    }
    return [list $members $start $net]
}

# Buffers and inverters that a restitch left without loads
proc remove_unloaded_buffers {} {
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [net_of $inst Y]
            if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr removed
                set again 1
            }
        }
    }
    return $removed
}

# Chain order by clock arrival
# Once the tree is built, each chain is reordered so that shift paths run
# from later to earlier clock arrivals, in steps of one arrival bin, and
# flops of one leaf net follow each other. Such shift paths need no hold
# buffers. Membership, the synchronizer pairs and the rule for chain ends
# stay as stitched at placement.
proc reorder_scan_chain {scan_in scan_out clock arrivals bin band async_ports} {
    lassign [trace_scan_chain $scan_in $scan_out] members start_net last_net

    # Units: a synchronizer pair moves as one
    set follower [dict create]
    set captures {}
    foreach inst $members {
        if {[takes_foreign $inst $clock $async_ports]} {
            set next [single_follower $inst]
            if {$next eq "" || $next ni $members} {
                lappend captures $inst
            } else {
                dict set follower $inst $next
            }
        }
    }
    set seconds [dict values $follower]

    # Leaf nets with their mean arrival and centre
    set leaves [dict create]
    set leaf_arrivals [dict create]
    foreach inst $members {
        lassign [$inst getLocation] x y
        set leaf [[net_of $inst CLK] getName]
        dict lappend leaves $leaf [list $x $y]
        dict lappend leaf_arrivals $leaf [dict get $arrivals [$inst getName]]
    }
    set centre [dict create]
    dict for {leaf points} $leaves {
        set times [dict get $leaf_arrivals $leaf]
        dict set leaf_arrivals $leaf [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        set row [expr {int($y / $band)}]
        dict set centre $leaf [list $row [expr {$row % 2 ? -$x : $x}]]
    }

    set units {}
    set late_before 0
    set previous ""
    foreach inst $members {
        set arrival [dict get $arrivals [$inst getName]]
        if {$previous ne "" && $arrival > $previous + $bin} {
            incr late_before
        }
        set previous $arrival
        if {$inst in $seconds} {
            continue
        }
        set leaf [[net_of $inst CLK] getName]
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        lassign [dict get $centre $leaf] leaf_row leaf_key
        set unit [list $inst]
        if {[dict exists $follower $inst]} {
            lappend unit [dict get $follower $inst]
        }
        lappend units [list [expr {-int(floor([dict get $leaf_arrivals $leaf] / $bin))}] $leaf_row $leaf_key $leaf \
            [expr {$row % 2 ? -$x : $x}] $unit]
    }
    set units [lsort -integer -index 4 $units]
    set units [lsort -index 3 $units]
    set units [lsort -integer -index 2 $units]
    set units [lsort -integer -index 1 $units]
    set units [lsort -integer -index 0 $units]

    # The chain starts at the register mean, runs down to the earliest bin,
    # and then takes the bins above the mean from the latest down. Started
    # at the latest bin, the scan input's hold path met a register 52 ps
    # after the mean that its port budget counts from, and missed at sign-off.
    set times [lmap inst $members {dict get $arrivals [$inst getName]}]
    set mean [expr {-int(floor([tcl::mathop::+ {*}$times] / [llength $times] / $bin))}]
    set first [lsearch -integer -sorted -bisect -index 0 $units [expr {$mean - 1}]]
    incr first
    set units [concat [lrange $units $first end] [lrange $units 0 $first-1]]
    set sequence [concat {*}[lmap unit $units {lindex $unit 5}]]
    for {set index [expr {[llength $sequence] - 1}]} {$index > 0} {incr index -1} {
        set last [lindex $sequence $index]
        if {$last ni $captures && ![dict exists $follower $last]} {
            break
        }
    }
    if {$index < [llength $sequence] - 1} {
        set sequence [concat [lrange $sequence 0 $index-1] [lrange $sequence $index+1 end] [list [lindex $sequence $index]]]
    }

    # Stitch again
    set net $start_net
    set late_after 0
    set previous ""
    foreach inst $sequence {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [net_of $inst QN]
        set arrival [dict get $arrivals [$inst getName]]
        if {$previous ne "" && $arrival > $previous + $bin} {
            incr late_after
        }
        set previous $arrival
    }

    # Chain end. The path to the scan output is followed back from the port
    # while each net on it has no other load, and only that private part is
    # moved. Placement's repair can buffer the old last flop's output for
    # functional loads and the port together, and moving that shared buffer's
    # input once moved its functional loads to the new last flop.
    set end [[ord::get_db_block] findBTerm $scan_out]
    set path_net [$end getNet]
    while {$path_net ne $last_net} {
        set sinks [llength [$path_net getBTerms]]
        set driver ""
        foreach iterm [$path_net getITerms] {
            if {[$iterm isInputSignal]} {
                incr sinks
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$sinks != 1 || $driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
            break
        }
        set end [$driver findITerm A]
        set path_net [$end getNet]
    }
    $end disconnect
    $end connect $net
    return [list $scan_in [llength $sequence] $late_before $late_after]
}
