# Yosys synthesis, flat, at the slow corner
yosys -import

source $::env(BLOCK_CONFIG)
set out $::env(BUILD_DIR)
set rtl_files $::env(RTL_FILES)

# Cells and macros as black boxes
foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaborate
# A block may name modules (glob patterns) that ABC maps on their own, with
# LVT and RVT only. Mapped with the whole flat design, a module's cones are
# relaxed to the depth of the design's deepest cone; mapped alone, only to
# its own. They are flattened once mapped.
if {![info exists synth_kept_modules]} {
    set synth_kept_modules {}
}
if {[llength $synth_kept_modules]} {
    read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $design {*}$rtl_files
} else {
    read_slang -D SYNTHESIS --ignore-assertions --top $design {*}$rtl_files
}
hierarchy -check -top $design
foreach pattern $synth_kept_modules {
    select -assert-any $pattern
    setattr -mod -set keep_hierarchy 1 $pattern
}

# Generic synthesis
set extra_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $design -run :fine {*}$extra_map
synth -top $design -run fine: -noabc {*}$extra_map
chformal -remove
delete t:\$print

# Register names follow the RTL, bit by bit, for equivalence and scan
splitnets
yosys rename -wire t:*DFF*
opt -purge

# Flops: LVT only, none without a scan twin
set dont_use_args {}
foreach cell $dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# Logic mapping for delay against the core period
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell $abc_driver"
puts $constr "set_load $abc_load_ff"
close $constr
set lib_args {}
foreach lib $cell_libs {
    lappend lib_args -liberty $lib
}
if {[llength $synth_kept_modules]} {
    set kept_args {}
    foreach lib $cell_libs {
        if {![string match *_SLVT_* $lib]} {
            lappend kept_args -liberty $lib
        }
    }
    abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$kept_args {*}$dont_use_args \
        -constr $out/abc.constr -D $core_period A:keep_hierarchy
    abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
        -constr $out/abc.constr -D $core_period A:keep_hierarchy %n
    setattr -mod -unset keep_hierarchy
    flatten
} else {
    abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args \
        -constr $out/abc.constr -D $core_period
}

# Clean-up and ties
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$port_buffer

# Reports and netlist
tee -o $out/synth_check.txt check -assert -mapped
foreach lib $macro_libs {
    lappend lib_args -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# Cell count by kind and threshold voltage
proc count_cells {args} {
    set answer [tee -q -s result.string select -count {*}$args]
    return [lindex $answer 0]
}
set total [count_cells t:*]
set report [open $out/synth_cells.txt w]
puts $report [format "%-14s %7d" cells $total]
puts $report [format "%-14s %7d" flops [count_cells t:DFF*]]
puts $report [format "%-14s %7d" clock_gates [count_cells t:ICG*]]
set macros [count_cells {*}[lmap master $macro_masters {string cat t: $master}]]
puts $report [format "%-14s %7d" macros $macros]
set standard [expr {$total - $macros}]
foreach tag $vt_tags {
    set count [count_cells t:*_ASAP7_75t_$tag]
    puts $report [format "%-14s %7d %5.1f%%" [dict get $vt_names $tag] $count [expr {100.0 * $count / $standard}]]
}
close $report
puts [exec cat $out/synth_cells.txt]
