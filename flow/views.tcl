# Hand-off views of the routed block at one corner
source $::env(BLOCK_CONFIG)
set out $::env(BUILD_DIR)
set_thread_count $threads

proc env_or {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Options
set database [env_or VIEWS_ODB $out/final.odb]
set views_dir [env_or VIEWS_DIR $out/views]
set corner [env_or VIEWS_CORNER ""]
if {$corner ni {SS TT FF}} {
    error "VIEWS_CORNER must be SS, TT or FF, not '$corner'"
}
set views [env_or VIEWS {lef verilog liberty}]

# OpenSTA can neither drop an SDC nor take a driving cell off a port, and a
# second read adds to the first (its clock groups twice over). Each session
# therefore reads one set of constraints: the model's, or one mode's.
set constraint_sets {}
foreach view $views {
    if {$view ni {lef verilog liberty func shift}} {
        error "unknown view '$view': choose from lef, verilog, liberty, func and shift"
    }
    if {$view in {liberty func shift}} {
        lappend constraint_sets $view
    }
}
if {[llength $constraint_sets] > 1} {
    error "VIEWS holds [join $constraint_sets { and }]: write each in a session of its own"
}
file mkdir $views_dir

# Libraries of the one corner. With several corners loaded, write_timing_model
# gives every corner the slow clock-to-output. The macros have only their
# typical view, which the SDC derates by 10%.
suppress_message STA 1212
foreach lib [concat [vt_libs $corner] $macro_libs] {
    read_liberty $lib
}
read_db $database

# Abstract and netlist, ahead of extraction, which rewrites the wires
if {"lef" in $views} {
    set lef_file $views_dir/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef_file

    # M9 holds nothing but the supply pins. Its whole-layer obstruction would
    # cover them, and the top could land no M9 strap on them, since the kit
    # has no layer above. The obstruction is therefore taken off M9.
    set block [ord::get_db_block]
    set pin_shapes 0
    foreach net {VDD VSS} {
        foreach bpin [[$block findBTerm $net] getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M9"} {
                    incr pin_shapes
                }
            }
        }
    }
    set strap_shapes 0
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                    incr strap_shapes
                }
            }
        }
    }
    if {$strap_shapes != $pin_shapes} {
        error "M9 has $strap_shapes supply shapes but $pin_shapes pin shapes, so its obstruction must stay"
    }
    set stream [open $lef_file]
    set text [read $stream]
    close $stream
    set obstructions [string first "\n  OBS\n" $text]
    set pins [string range $text 0 $obstructions]
    set rest [string range $text $obstructions+1 end]
    if {[regsub {    LAYER M9 ;\n(\s+RECT [^\n]*\n)+} $rest {} rest] != 1} {
        error "no M9 obstruction found in $lef_file"
    }
    set stream [open $lef_file w]
    puts -nonewline $stream $pins$rest
    close $stream
}
if {"verilog" in $views} {
    write_verilog -remove_cells {FILLER* TAPCELL*} $views_dir/$design.v
}

# Parasitics. The kit has one set of extraction rules for every corner.
if {[llength $constraint_sets] == 0} {
    exit
}
set spef [env_or VIEWS_SPEF ""]
if {$spef eq ""} {
    set spef $views_dir/${design}_$corner.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# Constraints of a mode
# write_timing_model counts an input's driving cell into each of its arcs
# (38 ps on a clock-to-output at TT), and the top adds its own driver again,
# so the functional SDC leaves the drivers out for the model.
proc read_mode {mode drivers} {
    global design
    set ::views_without_drivers [expr {!$drivers}]
    sta::redirect_string_begin
    set failed [catch {read_sdc constraints/${design}_$mode.sdc} message]
    set warnings [sta::redirect_string_end]
    puts -nonewline $warnings
    if {$failed} {
        error $message
    }
    if {[regexp {not found} $warnings]} {
        error "the $mode constraints name objects that the design does not have"
    }
}
set ::clock_tree_built 1

# Timing model
if {"liberty" in $views} {
    read_mode func 0
    set lib_file $views_dir/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $lib_file

    # write_timing_model gives the area of the cells inside, and ends that
    # line without its semicolon, which stricter Liberty readers reject. The
    # top places the whole die, so the attribute is rewritten with its area.
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set microns [$block getDbUnitsPerMicron]
    set die_area [format %.3f [expr {double([$die dx]) * [$die dy] / ($microns * $microns)}]]
    set stream [open $lib_file]
    set text [read $stream]
    close $stream
    if {[regsub -line {^(\s*)area : [-+0-9.eE]+\s*;?$} $text "\\1area : $die_area ;" text] != 1} {
        error "$lib_file has no single area attribute to rewrite"
    }
    set stream [open $lib_file w]
    puts -nonewline $stream $text
    close $stream
    puts "$lib_file: area $die_area um2"

    # Clock insertion at the registers, for the integration notes
    set report [open $views_dir/${design}_${corner}_clocks.txt w]
    foreach clock {core hclk} {
        lassign [::clock_arrival::measure $clock] name pins means
        set arrivals {}
        dict for {pin corners} $pins {
            lappend arrivals [expr {[lindex [dict values $corners] 0] * 1e12}]
        }
        puts $report [format "%s %s registers %d min %.1f mean %.1f max %.1f ps" $corner $clock [llength $arrivals] \
            [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
            [tcl::mathfunc::max {*}$arrivals]]
    }
    close $report
    puts [exec cat $views_dir/${design}_${corner}_clocks.txt]
}

# Constraints by mode, with their drivers
foreach mode {func shift} {
    if {$mode in $views} {
        read_mode $mode 1
        write_sdc -no_timestamp $views_dir/${design}_$mode.sdc
    }
}
