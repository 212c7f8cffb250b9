# Worst setup or hold paths of a routed revision at one corner
proc from_env {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        error "worst_paths: $name is not set"
    }
    return $default
}

# The base SDC takes its period from CORE_PERIOD, so the period is set
# before the block settings and the SDC are read.
set period [from_env PATHS_PERIOD]
set ::env(CORE_PERIOD) $period
source [from_env BLOCK_CONFIG flow/hyrrokkin_mc/config.tcl]
set_thread_count $threads

set database [from_env PATHS_ODB]
set spef [from_env PATHS_SPEF]
set sdc [from_env PATHS_SDC constraints/${design}_func.sdc]
set corner [from_env PATHS_CORNER]
if {$corner ni {SS TT FF}} {
    error "worst_paths: PATHS_CORNER must be SS, TT or FF, not '$corner'"
}
set check [from_env PATHS_CHECK [expr {$corner eq "FF" ? "hold" : "setup"}]]
if {$check ni {setup hold}} {
    error "worst_paths: PATHS_CHECK must be setup or hold, not '$check'"
}
set count [from_env PATHS_COUNT 5]
set report_file [from_env PATHS_REPORT]

# Libraries of the one corner
suppress_message STA 1212
foreach lib [concat [vt_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_db $database
sta::redirect_string_begin
set failed [catch {read_spef $spef} message]
set warnings [sta::redirect_string_end]
puts -nonewline $warnings
if {$failed} {
    error $message
}
if {[regexp {not found|Warning|WARNING} $warnings]} {
    error "worst_paths: $spef does not match $database"
}

# Constraints
# The port budgets are set against the register nearest the mean clock
# arrival, which the SDC finds only with propagated clocks.
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set warnings [sta::redirect_string_end]
puts -nonewline $warnings
if {$failed} {
    error $message
}
if {[regexp {not found} $warnings]} {
    error "worst_paths: $sdc names objects that the design does not have"
}
set_propagated_clock [all_clocks]
set core_clock_period [sta::time_sta_ui [[sta::find_clock core] period]]
if {abs($core_clock_period - $period) > 0.005} {
    error "worst_paths: $sdc sets core to [format %.2f $core_clock_period] ps, not PATHS_PERIOD $period ps"
}

# Paths
# report_checks keeps the paths of each group apart, so every group gives
# its worst and the list is cut after sorting by slack.
set path_delay [expr {$check eq "setup" ? "max" : "min"}]
sta::redirect_string_begin
report_checks -path_delay $path_delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -fields {input_pin} -digits 3
set text [sta::redirect_string_end]

set number {-?[0-9]+\.[0-9]+}
set notes {clock source latency|clock network delay \((?:propagated|ideal)\)|input external delay|output external delay|clock uncertainty|clock reconvergence pessimism|library (?:setup|hold) time|clock gating (?:setup|hold) time|max_delay|min_delay}

proc parse_failure {index line reason} {
    error "worst_paths: path $index not parsed ($reason): '$line'"
}

# Pin of a report line: port, cell or macro, whether it drives, and its instance
proc pin_kind {name cell} {
    global macro_masters
    if {$cell in {in out}} {
        return [list port [expr {$cell eq "in"}] ""]
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        return {}
    }
    set inst [$pin instance]
    if {[[$inst liberty_cell] name] ne $cell} {
        return {}
    }
    return [list [expr {$cell in $macro_masters ? "macro" : "cell"}] [$pin is_driver] [get_full_name $inst]]
}

set blocks [split [regsub -all {\nStartpoint: } \n$text "\x01Startpoint: "] \x01]
set paths {}
set index 0
foreach block_text [lrange $blocks 1 end] {
    incr index
    set header [regsub -all {\n\s+\(} $block_text { (}]
    if {![regexp {Startpoint: (\S+) \(([^)]*)\)} $header -> start start_kind]
        || ![regexp {\nEndpoint: (\S+) \(([^)]*)\)} $header -> end end_kind]
        || ![regexp {\nPath Group: (.+?)\n} $header -> group]
        || ![regexp "\nPath Type: $path_delay\n" $header]} {
        parse_failure $index [lindex [split $block_text \n] 0] "header"
    }

    # Launch side, up to the data arrival time
    set section launch
    set launch_edge ""
    set launch_latency 0.0
    set external 0.0
    set split [dict create macro 0.0 cell 0.0 wire 0.0]
    set depth 0
    set started 0
    set end_pin ""
    set bound ""
    set arrival ""
    set capture_edge ""
    set capture_time ""
    set capture_clock_done 0
    set crpr 0.0
    set slack ""
    foreach line [split $block_text \n] {
        set line [string trimright $line]
        if {[regexp {^(Startpoint|Endpoint|Path Group|Path Type|Corner|Scene): } $line]
            || [regexp {^\s+\(.*\)$} $line] || [regexp {^-+$} $line] || [regexp {^\s*Delay\s+Time\s+Description$} $line]
            || $line eq ""} {
            continue
        }
        if {[regexp "^\\s*($number)\\s+slack \\((MET|VIOLATED)\\)$" $line -> slack]} {
            set section done
            continue
        }
        if {$section eq "done"} {
            parse_failure $index $line "after the slack"
        }
        if {[regexp "^\\s*($number)\\s+data arrival time$" $line -> time]} {
            if {$section eq "launch"} {
                set arrival $time
                set section capture
            }
            continue
        }
        if {[regexp "^\\s*($number)\\s+data required time$" $line]} {
            set section summary
            continue
        }
        if {$section eq "summary"} {
            parse_failure $index $line "in the summary"
        }

        # Clock edges and notes
        if {[regexp "^\\s*($number)\\s+($number)\\s+clock (\\S+) \\((rise|fall) edge\\)$" $line -> delay time]} {
            if {$section eq "launch"} {
                set launch_edge $time
            } else {
                set capture_edge $time
                set capture_time $time
            }
            continue
        }
        if {[regexp "^\\s*($number)\\s+($number)\\s+(?:\[v^\] )?($notes)$" $line -> delay time note]} {
            if {$section eq "launch"} {
                if {$note eq "input external delay"} {
                    set external [expr {$external + $delay}]
                } elseif {[string match "clock*" $note] && !$started} {
                    set launch_latency [expr {$launch_latency + $delay}]
                } else {
                    parse_failure $index $line "unexpected on the launch side"
                }
            } else {
                if {[string match "clock network delay*" $note] || $note eq "clock source latency"} {
                    if {!$capture_clock_done} {
                        set capture_time $time
                    }
                } else {
                    set capture_clock_done 1
                }
                if {$note in {max_delay min_delay}} {
                    set bound $time
                } elseif {$note eq "clock reconvergence pessimism"} {
                    set crpr [expr {$crpr + $delay}]
                }
            }
            continue
        }

        # Pins
        if {[regexp "^\\s*($number)\\s+($number)\\s+(\[v^\])\\s+(\\S+) \\((\\S+)\\)$" $line -> delay time edge pin cell]} {
        } elseif {[regexp "^\\s*($number)\\s+(\[v^\])\\s+(\\S+) \\((\\S+)\\)$" $line -> time edge pin cell]} {
            set delay ""
        } else {
            parse_failure $index $line "unknown line"
        }
        set kind [pin_kind $pin $cell]
        if {$kind eq ""} {
            parse_failure $index $line "pin not in the database"
        }
        lassign $kind type drives inst
        if {$section eq "capture"} {
            if {!$capture_clock_done} {
                set capture_time $time
            }
            continue
        }
        if {$delay eq ""} {
            parse_failure $index $line "pin without a delay on the launch side"
        }
        if {!$started} {
            set launch_latency [expr {$launch_latency + $delay}]
            if {$type eq "port" && $pin eq $start} {
                set started 1
                set launch_latency [expr {$launch_latency - $delay}]
                set external [expr {$external + $delay}]
            } elseif {$pin eq $start || $inst eq $start} {
                set started 1
            }
            continue
        }
        if {!$drives} {
            set end_pin $pin
            dict set split wire [expr {[dict get $split wire] + $delay}]
        } else {
            dict set split $type [expr {[dict get $split $type] + $delay}]
            if {$inst ne $start} {
                incr depth
            }
        }
    }
    if {$slack eq "" || $arrival eq "" || !$started || ($capture_edge eq "" && $bound eq "")} {
        parse_failure $index [lindex [split $block_text \n] 0] "no start point, arrival, capture edge or slack"
    }
    if {$end_pin ne $end && [string first $end/ $end_pin] != 0} {
        parse_failure $index $end_pin "the last pin is not on the end point $end"
    }

    # Every delay of the launch side must be in exactly one part
    set parts [expr {($launch_edge eq "" ? 0.0 : $launch_edge) + $launch_latency + $external + [dict get $split macro] + [dict get $split cell] + [dict get $split wire]}]
    if {abs($parts - $arrival) > 0.01} {
        parse_failure $index $start "parts add up to $parts ps, arrival is $arrival ps"
    }

    # Clock latency at both ends. A port's latency is that of its reference
    # register. A path bounded by set_max_delay -ignore_clock_latency has
    # neither, and no skew.
    if {$launch_edge eq "" || $capture_edge eq ""} {
        set launch_clock ""
        set capture_clock ""
        set skew ""
    } else {
        set launch_clock $launch_latency
        set capture_clock [expr {$capture_time - $capture_edge}]
        set skew [expr {$capture_clock - $launch_clock + $crpr}]
    }
    lappend paths [list $slack $depth [dict get $split macro] [dict get $split cell] [dict get $split wire] \
        $external $launch_clock $capture_clock $skew $group $start $end_pin]
}
if {[llength $paths] == 0} {
    error "worst_paths: no $check paths found"
}
set paths [lrange [lsort -real -index 0 $paths] 0 $count-1]

# Table
set stream [open $report_file w]
puts $stream "Worst $check paths at $corner, core period $period ps"
puts $stream "database $database"
puts $stream "parasitics $spef"
puts $stream "constraints $sdc"
puts $stream "times in ps; data delay = macro + cell + wire after the launch, port = input delay and driver;"
puts $stream "skew = capture clock latency - launch clock latency, with the reconvergence credit"
puts $stream ""
set format "%2s %8s %5s %7s %7s %7s %7s %7s %8s %7s %-10s %s"
puts $stream [format $format # slack depth macro cell wire port launch capture skew group "startpoint -> endpoint pin"]
proc ps {value} {
    return [expr {$value eq "" ? "--" : [format %.1f $value]}]
}
set rank 0
foreach path $paths {
    lassign $path slack depth macro cell wire external launch capture skew group start end
    incr rank
    puts $stream [format $format $rank [ps $slack] $depth [ps $macro] [ps $cell] [ps $wire] [ps $external] \
        [ps $launch] [ps $capture] [ps $skew] [string map {" " _} $group] "$start -> $end"]
}
close $stream
puts [exec cat $report_file]
