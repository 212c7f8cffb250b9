# Port slack of the hand-off timing model against the flat block
set side $::env(COMPARE_SIDE)
set compare_dir $::env(COMPARE_DIR)
set design hyrrokkin_mc
set corners {SS TT FF}
set checks {input_setup input_hold output_setup output_hold}

# Port groups, by the SDC's interfaces. Every signal port must fall in one.
set port_groups {
    prev_fill {prev_fill_*}
    next_fill {next_fill_*}
    vec {vec_*}
    credit {credit_*}
    pix {pix_*}
    ahb {ahb_*}
    scan {scan_*}
    reset {core_rst_n hresetn}
}
set clock_ports {core_clk hclk}

proc read_figures {file} {
    set figures {}
    set stream [open $file]
    foreach line [split [read $stream] \n] {
        if {[llength $line] >= 3 && [lindex $line 0] ne "#"} {
            dict set figures [lindex $line 0] [lindex $line 1] [lrange $line 2 end]
        }
    }
    close $stream
    return $figures
}

# Table of both sides
if {$side eq "table"} {
    set periods $::env(COMPARE_PERIOD)
    set report_file $compare_dir/model_compare.txt
    set report [open $report_file w]
    if {[catch {exec git rev-parse --short HEAD} commit]} {
        set commit "unknown"
    }
    puts $report "Worst port slack (ps) of the flat block and of its Liberty model in a wrapper, under the"
    puts $report "functional SDC at a core period of $periods ps, with every budget counted from the clock"
    puts $report "port edge. Checkout $commit. The last column is model minus flat.\n"
    foreach corner $corners {
        foreach side {flat model} {
            set stream [open $compare_dir/${side}_$corner.txt]
            puts $report [gets $stream]
            close $stream
        }
    }
    puts $report ""
    puts $report [format "%-6s %-10s %-13s %9s %9s %8s  %s" corner group check flat model diff "worst flat path"]
    set missing {}
    foreach corner $corners {
        set flat [read_figures $compare_dir/flat_$corner.txt]
        set model [read_figures $compare_dir/model_$corner.txt]
        dict for {group patterns} $port_groups {
            foreach check $checks {
                if {![dict exists $flat $group $check]} {
                    lappend missing "$corner $group $check: not in the flat results"
                    continue
                }
                lassign [dict get $flat $group $check] flat_slack flat_path
                if {$flat_slack eq "none"} {
                    lappend missing "$corner $group $check: no flat figure"
                    continue
                }
                if {$flat_slack eq "-"} {
                    continue
                }
                if {![dict exists $model $group $check] || [lindex [dict get $model $group $check] 0] in {none -}} {
                    lappend missing "$corner $group $check: no model figure"
                    continue
                }
                set model_slack [lindex [dict get $model $group $check] 0]
                set difference [expr {$model_slack - $flat_slack}]
                if {![info exists largest($corner)] || $difference > [lindex $largest($corner) 0]} {
                    set largest($corner) [list $difference "$group $check"]
                }
                puts $report [format "%-6s %-10s %-13s %9.1f %9.1f %+8.1f  %s" $corner $group $check \
                    $flat_slack $model_slack $difference $flat_path]
            }
        }
    }
    puts $report ""
    foreach corner $corners {
        if {[info exists largest($corner)]} {
            puts $report [format "%s: the model is at most %.1f ps optimistic (%s)" $corner {*}$largest($corner)]
        }
    }
    foreach line $missing {
        puts $report "FAIL $line"
    }
    close $report
    puts [exec cat $report_file]
    if {[llength $missing]} {
        exit 1
    }
    exit
}

# One side at one corner
source $::env(BLOCK_CONFIG)
set_thread_count $threads
set corner $::env(COMPARE_CORNER)
set views_dir $::env(VIEWS_DIR)
if {$corner ni $corners || $side ni {flat model}} {
    error "COMPARE_CORNER must be SS, TT or FF and COMPARE_SIDE flat, model or table"
}
file mkdir $compare_dir
set results_file $compare_dir/${side}_$corner.txt
file delete $results_file

# Libraries of the one corner, as the model was written
suppress_message STA 1212
foreach lib [concat [vt_libs $corner] $macro_libs] {
    read_liberty $lib
}

if {$side eq "flat"} {
    read_db $::env(VIEWS_ODB)
    read_spef $::env(VIEWS_SPEF)
} else {
    foreach lef [concat $tech_lef $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_lef $views_dir/$design.lef
    read_liberty $views_dir/${design}_$corner.lib

    # Wrapper with the block's own port names
    set master [[ord::get_db] findMaster $design]
    set directions {}
    set indices {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$mterm getName]
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> name index]} {
            dict lappend indices $name $index
        }
        dict set directions $name [string tolower [$mterm getIoType]]
    }
    set wrapper_file $compare_dir/${design}_wrapper_$corner.v
    set stream [open $wrapper_file w]
    puts $stream "// Generated by scripts/compare_model.tcl from $design.lef"
    puts $stream "module ${design}_wrapper ([join [dict keys $directions] {, }]);"
    set connections {}
    dict for {name direction} $directions {
        set range ""
        if {[dict exists $indices $name]} {
            set bits [dict get $indices $name]
            set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
        }
        puts $stream "  $direction $range$name;"
        lappend connections ".$name\($name\)"
    }
    puts $stream "  $design block ([join $connections {, }]);"
    puts $stream "endmodule"
    close $stream
    read_verilog $wrapper_file
    link_design ${design}_wrapper
}

# Constraints
# Both sides read the signed-off SDC with its input drivers. Its budgets
# are read before the clocks are propagated, so they count from the clock
# port edge on both sides. The flat block's registers near the mean arrival
# would move every figure of a clock by the same latency.
sta::redirect_string_begin
set failed [catch {read_sdc constraints/${design}_func.sdc} message]
set warnings [sta::redirect_string_end]
puts -nonewline $warnings
if {$failed} {
    error $message
}
if {[regexp {not found} $warnings]} {
    error "the functional constraints name objects that the $side design does not have"
}
set_propagated_clock [all_clocks]

# Worst slack of each group
proc worst {delay args} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args]
    if {[llength $ends] == 0} {
        return none
    }
    set end [lindex $ends 0]
    set path "[get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
    return [list [format %.2f [get_property $end slack]] $path]
}

# Groups
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
    }
}
set grouped {}
dict for {group patterns} $port_groups {
    foreach port [get_ports $patterns] {
        lappend grouped [get_full_name $port]
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $grouped && $name ni $clock_ports && $name ni $supplies} {
        error "port $name is in no group"
    }
}

set results [open $results_file w]
if {$side eq "flat"} {
    puts $results "# flat $corner: $::env(VIEWS_ODB) with $::env(VIEWS_SPEF)"
} else {
    puts $results "# model $corner: $wrapper_file with $views_dir/${design}_$corner.lib"
}
dict for {group patterns} $port_groups {
    set inputs {}
    set outputs {}
    foreach port [get_ports $patterns] {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    foreach direction {input output} ports [list $inputs $outputs] option {-from -to} {
        foreach check {setup hold} delay {max min} {
            if {[llength $ports] == 0} {
                set figure -
            } else {
                set figure [worst $delay $option $ports]
            }
            puts $results [list $group ${direction}_$check {*}$figure]
        }
    }
}
close $results
puts [exec cat $results_file]
