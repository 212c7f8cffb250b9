# Read-back of one hand-off timing model in a session of its own
set liberty_file $::env(LIBERTY)
set lef_file $::env(LEF)
set design hyrrokkin_mc
set problems {}

# Statements
# OpenSTA takes an attribute without its semicolon in silence, while
# stricter Liberty readers stop at it, so every line is held to the syntax
# here before the library is read.
set stream [open $liberty_file]
set text [read $stream]
close $stream
regsub -all {/\*.*?\*/} $text {} text
set depth 0
set number 0
foreach line [split $text \n] {
    incr number
    set line [string trim $line]
    if {$line eq ""} {
        continue
    }
    if {[regexp {\{$} $line]} {
        incr depth
    } elseif {$line eq "\}"} {
        incr depth -1
        if {$depth < 0} {
            lappend problems "line $number: closing brace without a group"
            set depth 0
        }
    } elseif {![regexp {;$|\\$} $line]} {
        lappend problems "line $number: statement without its semicolon: $line"
    }
}
if {$depth != 0} {
    lappend problems "$depth groups are not closed"
}

# Reader
sta::redirect_string_begin
set failed [catch {read_liberty $liberty_file} message]
set log [sta::redirect_string_end]
puts -nonewline $log
if {$failed} {
    lappend problems "read_liberty failed: $message"
}
foreach line [split $log \n] {
    if {[regexp {WARNING|ERROR|Error|Warning} $line]} {
        lappend problems "reader: $line"
    }
}

# Cell and its area against the abstract
set cells [get_lib_cells -quiet */$design]
if {[llength $cells] != 1} {
    lappend problems "[llength $cells] cells named $design"
} else {
    set stream [open $lef_file]
    set lef [read $stream]
    close $stream
    if {![regexp {\n\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $lef -> width height]} {
        lappend problems "no SIZE in $lef_file"
    } else {
        set die_area [expr {$width * $height}]
        set area [get_property [lindex $cells 0] area]
        puts [format "%s: cell %s area %.3f um2, die %.3f x %.3f um (%.3f um2)" \
            [file tail $liberty_file] $design $area $width $height $die_area]
        if {abs($area - $die_area) > 0.01} {
            lappend problems [format "area %.3f um2 is not the die area %.3f um2" $area $die_area]
        }
    }
}

# Verdict
foreach problem $problems {
    puts "FAIL [file tail $liberty_file]: $problem"
}
if {[llength $problems]} {
    exit 1
}
puts "PASS [file tail $liberty_file]: $number lines, read without warnings"
