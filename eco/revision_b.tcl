# Revision B edit on the routed base

set block [ord::get_db_block]
set eco_cells {}
set eco_nets {}

# Lookups
proc find_register {name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string first "$name\$" [$inst getName]] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "revision B: [llength $found] registers named $name"
    }
    return [lindex $found 0]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "revision B: no instance $name"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "revision B: [$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# A port's net as the logic sees it: behind its input buffer, if it has one
proc port_net {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads [$net getITerms]
    if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        return [pin_net [[lindex $loads 0] getInst] Y]
    }
    return $net
}

# The copy of a buffered net whose driver is nearest to a point
proc nearest_copy {net x y} {
    set best $net
    set best_distance inf
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        set driver [driver_of $current]
        if {$driver ne "NULL"} {
            lassign [[$driver getInst] getLocation] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance < $best_distance} {
                set best $current
                set best_distance $distance
            }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [is_buffer $inst]} {
                lappend queue [pin_net $inst Y]
            }
        }
    }
    return $best
}

# Clock of a leaf net: its port, and whether a clock gate lies on the way
proc clock_source {net} {
    set gated 0
    while {1} {
        if {[llength [$net getBTerms]] > 0} {
            return [list [[lindex [$net getBTerms] 0] getName] $gated]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list none $gated]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set gated 1
            set net [pin_net $inst CLK]
        } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
            set net [pin_net $inst A]
        } else {
            return [list none $gated]
        }
    }
}

# Nearest flop on an ungated leaf of the clock, outside the cells that go
proc anchor_flop {clock x y exclude} {
    set best NULL
    set best_distance inf
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_flop $inst] || [lsearch -exact $exclude [$inst getName]] >= 0} {
            continue
        }
        lassign [$inst getLocation] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance >= $best_distance} {
            continue
        }
        if {[clock_source [pin_net $inst CLK]] ne [list $clock 0]} {
            continue
        }
        set best $inst
        set best_distance $distance
    }
    if {$best eq "NULL"} {
        error "revision B: no flop on an ungated $clock leaf"
    }
    return $best
}

# New nets and cells
proc new_net {name} {
    global eco_nets
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "revision B: net $name exists"
    }
    lappend eco_nets $net
    return $net
}

proc new_cell {master name location connections} {
    global eco_cells
    set block [ord::get_db_block]
    set library_master [[ord::get_db] findMaster $master]
    if {$library_master eq "NULL"} {
        error "revision B: no master $master"
    }
    set inst [odb::dbInst_create $block $library_master $name]
    if {$inst eq "NULL"} {
        error "revision B: instance $name exists"
    }
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend eco_cells $inst
    return $inst
}

proc gate {master name location inputs} {
    set output [new_net ${name}_out]
    new_cell $master $name $location [concat $inputs [list Y $output]]
    return $output
}

# A scan flop on the anchor's leaf and scan enable, stitched into the chain
# just ahead of the anchor. The scan flops have only QN, so a register that
# needs its true output gets an inverter, as synthesis does it.
set chain_changes {}
proc new_flop {name anchor d qn} {
    global chain_changes
    set master [[$anchor getMaster] getName]
    set si [pin_net $anchor SI]
    new_cell $master $name [$anchor getLocation] \
        [list CLK [pin_net $anchor CLK] SE [pin_net $anchor SE] SI $si D $d QN $qn]
    [$anchor findITerm SI] disconnect
    [$anchor findITerm SI] connect $qn
    lappend chain_changes [list add $name [$anchor getName]]
}

# Remove a flop: the chain closes over it, and every other load of its
# output must already have moved
proc remove_flop {name} {
    global chain_changes
    set inst [find_inst $name]
    set si [pin_net $inst SI]
    set qn [pin_net $inst QN]
    foreach iterm [$qn getITerms] {
        if {$iterm eq [$inst findITerm QN]} {
            continue
        }
        if {[[$iterm getMTerm] getName] ne "SI"} {
            error "revision B: $name still drives [[$iterm getInst] getName]"
        }
        $iterm disconnect
        $iterm connect $si
    }
    set d [pin_net $inst D]
    lappend chain_changes [list remove $name $name]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $qn
    return $d
}

# Remove the logic that drove a net, as far as nothing else reads it
proc sweep {net} {
    set removed 0
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        if {[llength [$current getBTerms]] > 0} {
            continue
        }
        set loads 0
        foreach iterm [$current getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} {
            continue
        }
        set driver [driver_of $current]
        if {$driver eq "NULL"} {
            odb::dbNet_destroy $current
            continue
        }
        set inst [$driver getInst]
        if {[is_flop $inst]} {
            continue
        }
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $current
        incr removed
        lappend queue {*}[lsort -unique $inputs]
    }
    return $removed
}

# Flops that a net reaches through logic, and the scan inputs it drives
proc reached_flops {net} {
    set flops {}
    set seen {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_flop $inst]} {
                lappend flops "[$inst getName]/$pin"
            } elseif {[dict exists $seen [$inst getName]] == 0} {
                dict set seen [$inst getName] 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return [lsort -unique $flops]
}

# Cells of the change
set window_flags {
    {g_reference\[0\].u_window.overrun$_SDFFE_PN0P_}
    {g_reference\[1\].u_window.overrun$_SDFFE_PN0P_}
    {u_vectors.framing_error$_SDFFE_PN0P_}
}
set old_sync {}
foreach bit {2 3 4} {
    lappend old_sync "u_config.u_status_sync.sample\\\[$bit\\\]\$_SDFF_PN0_" \
        "u_config.u_status_sync.q\\\[$bit\\\]\$_SDFF_PN0_"
}
set level_sync [find_inst {u_config.u_status_sync.q\[0\]$_SDFF_PN1_}]
set sync_anchor_place [[find_inst [lindex $old_sync 1]] getLocation]

# The core side of the transfer sits amid the three pending bits (the two
# windows and the vector buffer, up to 115 um apart), because the launch goes
# out to each of them and back within one core cycle
set xs {}
set ys {}
foreach name $window_flags {
    lassign [[find_inst $name] getLocation] x y
    lappend xs $x
    lappend ys $y
}
set core_place [list [expr {([tcl::mathop::+ {*}$xs]) / 3}] [expr {([tcl::mathop::+ {*}$ys]) / 3}]]

# Ports and shared nets
set hresetn [nearest_copy [port_net hresetn] {*}$sync_anchor_place]
set hresetn_n [gate INVx1_ASAP7_75t_R eco_hresetn_n $sync_anchor_place [list A $hresetn]]
# The core logic takes the reset register inverted, as synthesis left it
set core_in_reset_core [nearest_copy [pin_net [find_register rst_n] QN] {*}$core_place]
set ahb_ready [port_net ahb_hready]
set core_in_reset [pin_net $level_sync QN]

# Anchors: nearest flops on ungated leaves
set core_anchor [anchor_flop core_clk {*}$core_place $old_sync]
set hclk_anchor [anchor_flop hclk {*}$sync_anchor_place $old_sync]
puts "revision B: core flops join leaf [[pin_net $core_anchor CLK] getName] at [$core_anchor getName]"
puts "revision B: hclk flops join leaf [[pin_net $hclk_anchor CLK] getName] at [$hclk_anchor getName]"

# Pending bits
# Each flag register keeps its set logic and becomes a pending bit: the net
# that its old output fed back on now carries pending and not launch, so
# the launch edge clears it unless an event sets it again.
set pending_n {}
set feedback {}
foreach name $window_flags {
    set flop [find_inst $name]
    set old [pin_net $flop QN]
    set reached [reached_flops $old]
    foreach endpoint $reached {
        if {$endpoint ne "[$flop getName]/D" && ![string match *u_status_sync.sample* $endpoint]
                && ![string match */SI $endpoint]} {
            error "revision B: $name reaches $endpoint"
        }
    }
    regsub -all {[^A-Za-z0-9_.]+} [string map {{$_SDFFE_PN0P_} {}} $name] _ base
    set pending [new_net ${base}_pending_n]
    [$flop findITerm QN] disconnect
    [$flop findITerm QN] connect $pending
    foreach iterm [$old getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            $iterm disconnect
            $iterm connect $pending
        }
    }
    lappend pending_n $pending
    lappend feedback $old
}

# Core side of the transfer
set core_location [$core_anchor getLocation]
set request_n [new_net u_config.event_request_n]
set acknowledge_seen_n [new_net u_config.event_acknowledge_seen_n]
set any [gate NAND3x1_ASAP7_75t_R eco_event_any $core_location \
    [list A [lindex $pending_n 0] B [lindex $pending_n 1] C [lindex $pending_n 2]]]
set launch_n [gate NAND3x1_ASAP7_75t_R eco_event_launch_n $core_location \
    [list A $request_n B $acknowledge_seen_n C $any]]
set launch [gate INVx3_ASAP7_75t_R eco_event_launch $core_location [list A $launch_n]]
foreach pending $pending_n old $feedback index {0 1 2} {
    new_cell OR2x2_ASAP7_75t_R eco_event_keep_$index [[[driver_of $pending] getInst] getLocation] \
        [list A $pending B $launch Y $old]
}

# In-flight mask, loaded at a launch and held otherwise
set flight {}
foreach pending $pending_n index {0 1 2} {
    set flight_n [new_net u_config.event_flight_${index}_n]
    set d [gate AOI22x1_ASAP7_75t_R eco_event_flight_d_$index $core_location \
        [list A1 $launch A2 $pending B1 $launch_n B2 $flight_n]]
    new_flop "u_config.event_flight\\\[$index\\\]\$_DFFE_PP_" $core_anchor $d $flight_n
    lappend flight [gate INVx1_ASAP7_75t_R eco_event_flight_$index $core_location [list A $flight_n]]
}

# Request: set at a launch, cleared once the acknowledge is seen
set request [gate INVx1_ASAP7_75t_R eco_event_request $core_location [list A $request_n]]
set request_hold_n [gate AOI21x1_ASAP7_75t_R eco_event_request_hold_n $core_location \
    [list A1 $request A2 $acknowledge_seen_n B $launch]]
set request_d [gate NOR2x1_ASAP7_75t_R eco_event_request_d $core_location \
    [list A $request_hold_n B $core_in_reset_core]]
new_flop {u_config.event_request$_SDFFE_PN0P_} $core_anchor $request_d $request_n

# Acknowledge into the core, through a synchronizer without reset
set hclk_location [$hclk_anchor getLocation]
set acknowledge_n [new_net u_config.event_acknowledge_n]
set acknowledge [gate INVx1_ASAP7_75t_R eco_event_acknowledge $hclk_location [list A $acknowledge_n]]
set acknowledge_sample_n [new_net u_config.u_event_acknowledge_sync.sample_n]
new_flop {u_config.u_event_acknowledge_sync.sample$_DFF_P_} $core_anchor $acknowledge $acknowledge_sample_n
set acknowledge_sample [gate INVx1_ASAP7_75t_R eco_event_acknowledge_sample $core_location \
    [list A $acknowledge_sample_n]]
new_flop {u_config.u_event_acknowledge_sync.q$_DFF_P_} $core_anchor $acknowledge_sample $acknowledge_seen_n

# Request into hclk, and the acknowledge
set request_sample_d [gate AND2x2_ASAP7_75t_R eco_event_request_sample_d $hclk_location \
    [list A $request B $hresetn]]
set request_sample_n [new_net u_config.u_event_request_sync.sample_n]
new_flop {u_config.u_event_request_sync.sample$_SDFF_PN0_} $hclk_anchor $request_sample_d $request_sample_n
set request_sample [gate INVx1_ASAP7_75t_R eco_event_request_sample $hclk_location \
    [list A $request_sample_n]]
set request_seen_d [gate AND2x2_ASAP7_75t_R eco_event_request_seen_d $hclk_location \
    [list A $request_sample B $hresetn]]
set request_seen_n [new_net u_config.u_event_request_sync.q_n]
new_flop {u_config.u_event_request_sync.q$_SDFF_PN0_} $hclk_anchor $request_seen_d $request_seen_n
set request_seen [gate INVx1_ASAP7_75t_R eco_event_request_seen $hclk_location [list A $request_seen_n]]
set acknowledge_d [gate AND2x2_ASAP7_75t_R eco_event_acknowledge_d $hclk_location \
    [list A $request_seen B $hresetn]]
new_flop {u_config.event_acknowledge$_SDFF_PN0_} $hclk_anchor $acknowledge_d $acknowledge_n

# STATUS write strobe: a write in its data phase to index 5
set index_n {}
foreach bit {0 1 2} {
    lappend index_n [pin_net [find_register "u_registers.data_index\\\[$bit\\\]"] QN]
}
set other [gate OR4x1_ASAP7_75t_R eco_status_write_other $hclk_location \
    [list A [pin_net [find_register u_registers.data_valid] QN] \
         B [pin_net [find_register u_registers.data_write] QN] \
         C [lindex $index_n 2] D [lindex $index_n 0]]]
set other_n [gate INVx1_ASAP7_75t_R eco_status_write_other_n $hclk_location [list A $other]]
set status_write [gate AND4x1_ASAP7_75t_R eco_status_write $hclk_location \
    [list A [pin_net [find_register u_registers.data_error] QN] B [lindex $index_n 1] \
         C $ahb_ready D $other_n]]

# Sticky bits
# Next value: kept unless written with a one, set by an arriving event, and
# cleared while the core is seen in reset. Reads take the next value, as for
# every other register.
set next_n {}
foreach index {0 1 2} {
    set flag_n [new_net u_registers.core_flags_${index}_n]
    set keep_n [gate AO21x1_ASAP7_75t_R eco_flag_keep_n_$index $hclk_location \
        [list A1 $status_write A2 [port_net "ahb_hwdata\[[expr {8 + $index}]\]"] B $flag_n]]
    set arrival_n [gate NAND3x1_ASAP7_75t_R eco_flag_arrival_n_$index $hclk_location \
        [list A $request_seen B $acknowledge_n C [lindex $flight $index]]]
    set flag_next_n [gate AO21x1_ASAP7_75t_R eco_flag_next_n_$index $hclk_location \
        [list A1 $keep_n A2 $arrival_n B $core_in_reset]]
    set flag_d [gate NOR2x1_ASAP7_75t_R eco_flag_d_$index $hclk_location \
        [list A $flag_next_n B $hresetn_n]]
    new_flop "u_registers.core_flags\\\[$index\\\]\$_SDFF_PN0_" $hclk_anchor $flag_d $flag_n
    lappend next_n $flag_next_n
}

# Read data takes the sticky bits where it took the synchronized levels
foreach bit {2 3 4} flag_next_n $next_n {
    set old [pin_net [find_inst "u_config.u_status_sync.q\\\[$bit\\\]\$_SDFF_PN0_"] QN]
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        $iterm disconnect
        $iterm connect $flag_next_n
    }
}

# ID version 2: bit 8 reads 0 and bit 9 reads 1 on an ID read
set address_low {}
foreach bit {2 3 4 5 6} {
    lappend address_low [port_net "ahb_haddr\[$bit\]"]
}
set address_high {}
foreach bit {7 8 9 10 11} {
    lappend address_high [port_net "ahb_haddr\[$bit\]"]
}
set low [gate OR5x1_ASAP7_75t_R eco_id_address_low $hclk_location \
    [list A [lindex $address_low 0] B [lindex $address_low 1] C [lindex $address_low 2] \
         D [lindex $address_low 3] E [lindex $address_low 4]]]
set high [gate OR5x1_ASAP7_75t_R eco_id_address_high $hclk_location \
    [list A [lindex $address_high 0] B [lindex $address_high 1] C [lindex $address_high 2] \
         D [lindex $address_high 3] E [lindex $address_high 4]]]
set address_zero [gate NOR2x1_ASAP7_75t_R eco_id_address_zero $hclk_location [list A $low B $high]]
set read [gate INVx1_ASAP7_75t_R eco_id_read_write_n $hclk_location [list A [port_net ahb_hwrite]]]
set id_read [gate AND5x1_ASAP7_75t_R eco_id_read $hclk_location \
    [list A [port_net ahb_hsel] B [port_net "ahb_htrans\[1\]"] C $ahb_ready D $address_zero E $read]]
set id_read_n [gate INVx1_ASAP7_75t_R eco_id_read_n $hclk_location [list A $id_read]]
set id_read_live [gate AND2x2_ASAP7_75t_R eco_id_read_live $hclk_location [list A $id_read B $hresetn]]
foreach bit {8 9} master {AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R} term [list $id_read_n $id_read_live] {
    set register [find_register "u_registers.ahb_hrdata\\\[$bit\\\]"]
    set d [pin_net $register D]
    set version [gate $master eco_id_version_$bit [$register getLocation] [list A $d B $term]]
    [$register findITerm D] disconnect
    [$register findITerm D] connect $version
}

# Old synchronizer bits of the flags, and the logic that fed them
set swept 0
foreach name $old_sync {
    if {[string match *.q* $name]} {
        incr swept [sweep [remove_flop $name]]
    }
}
foreach name $old_sync {
    if {[string match *.sample* $name]} {
        incr swept [sweep [remove_flop $name]]
    }
}

# New cells go where their nets lead: each gate at the mean place of the
# cells on its nets, twice over so that chains of new gates settle
for {set round 0} {$round < 2} {incr round} {
    foreach inst $eco_cells {
        if {[is_flop $inst]} {
            continue
        }
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
                continue
            }
            foreach other [$net getITerms] {
                if {[$other getInst] ne $inst} {
                    lassign [[$other getInst] getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {[llength $xs] > 0} {
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            $inst setLocation $x $y
        }
    }
}

# Chain lengths after the change
proc chain_of {inst} {
    while {1} {
        set net [pin_net $inst SI]
        if {[llength [$net getBTerms]] > 0} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set inst [[driver_of $net] getInst]
        while {[is_buffer $inst]} {
            set net [pin_net $inst A]
            if {[llength [$net getBTerms]] > 0} {
                return [[lindex [$net getBTerms] 0] getName]
            }
            set inst [[driver_of $net] getInst]
        }
    }
}

set chain_input [file join [file dirname $input] scan_chains.txt]
set chain_output [file join $out scan_chains.txt]
set delta {}
foreach change $chain_changes {
    lassign $change kind name anchor
    if {$kind eq "add"} {
        dict incr delta [chain_of [find_inst $name]] 1
    }
}
dict incr delta [chain_of $hclk_anchor] -[llength $old_sync]
set source [open $chain_input]
set target [open $chain_output w]
while {[gets $source line] >= 0} {
    lassign $line chain_in chain_out clock length
    if {[dict exists $delta $chain_in]} {
        incr length [dict get $delta $chain_in]
    }
    puts $target [format "%-12s %-12s %-12s %d" $chain_in $chain_out $clock $length]
}
close $source
close $target

set added_flops 0
foreach inst $eco_cells {
    incr added_flops [is_flop $inst]
}
puts "revision B: [llength $eco_cells] cells added ($added_flops flops), [llength $old_sync] flops removed, $swept gates swept"
puts "revision B: chain changes [dict get $delta]"
