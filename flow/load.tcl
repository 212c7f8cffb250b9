# Session setup shared by the OpenROAD stages
source $::env(BLOCK_CONFIG)
set out $::env(BUILD_DIR)
set_thread_count $threads

# Libraries at the slow corner
suppress_message STA 1212
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty $lib
}

proc read_physical {} {
    global tech_lef cell_lefs macro_lefs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
}

# Functional constraints. A name that matches nothing stops the flow.
proc read_constraints {} {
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
}

# Every endpoint must be timed
proc require_constrained {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock
    set findings [sta::redirect_string_end]
    puts -nonewline $findings
    if {[string trim $findings] ne ""} {
        error "the constraints leave endpoints or ports untimed"
    }
}
