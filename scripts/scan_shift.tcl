# Scan chain trace and netlist export for the shift simulation
set odb_file build/hyrrokkin_mc/place.odb
if {[info exists ::env(ODB)]} {
    set odb_file $::env(ODB)
}
set out build/sims
if {[info exists ::env(SIMS_DIR)]} {
    set out $::env(SIMS_DIR)
}
read_db $odb_file
set block [ord::get_db_block]

# The next scan flop from a net, through buffers and inverters, with the
# inversions on the way. The scan output port ends the walk.
proc next_link {net} {
    set flops {}
    set ports {}
    set nets [list [list $net 0]]
    while {[llength $nets]} {
        set nets [lassign $nets item]
        lassign $item net inversions
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [list [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend flops [list $load $inversions]
            } elseif {[string match BUF* $master] || [string match HB* $master]} {
                lappend nets [list [[$load findITerm Y] getNet] $inversions]
            } elseif {[string match INV* $master]} {
                lappend nets [list [[$load findITerm Y] getNet] [expr {$inversions + 1}]]
            }
        }
    }
    return [list $flops $ports]
}

# Chains from scan_in to scan_out. Every flop inverts, as SDFH has only QN.
set table [open $out/chains.txt w]
set traced 0
foreach bit {0 1 2 3 4 5 6 7 8} {
    set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
    set length 0
    set inversions 0
    set end ""
    while {1} {
        lassign [next_link $net] flops ports
        if {[llength $flops] > 1} {
            error "chain $bit forks after $length flops"
        }
        if {[llength $flops] == 0} {
            foreach port $ports {
                if {[lindex $port 0] eq "scan_out\[$bit\]"} {
                    set end $port
                }
            }
            break
        }
        lassign [lindex $flops 0] flop extra
        set inversions [expr {$inversions + $extra + 1}]
        incr length
        set net [[$flop findITerm QN] getNet]
        if {$length > 100000} {
            error "chain $bit loops"
        }
    }
    if {$end eq ""} {
        error "chain $bit does not reach scan_out\[$bit\]"
    }
    set inversions [expr {$inversions + [lindex $end 1]}]
    puts $table "$bit $length [expr {$inversions % 2}]"
    puts "chain $bit: $length flops, [expr {$inversions % 2 ? "inverting" : "not inverting"}]"
    incr traced $length
}
close $table
puts "traced $traced scan flops"

# Gate-level netlist without tap, fill and decap cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/hyrrokkin_mc.v
