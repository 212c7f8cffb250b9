# Hyrrokkin-MC block settings

set design hyrrokkin_mc
set platform $::env(FLOW_HOME)/platforms/asap7
set block_dir [file dirname [file normalize [info script]]]

# Clocks
if {![info exists ::env(CORE_PERIOD)]} {
    set ::env(CORE_PERIOD) 841.75
}
set core_period $::env(CORE_PERIOD)

# Libraries
# LVT comes first, so flops, tie cells and clock buffers are LVT. SLVT stays
# available to the mapper, and its share is reported after synthesis.
set vt_tags {L R SL}
set vt_names {L LVT R RVT SL SLVT}
set macro_masters {fakeregfile_128x64 fakeram7_256x34}
set corner SS

proc vt_libs {corner} {
    global platform vt_tags vt_names
    set libs {}
    foreach tag $vt_tags {
        set vt [dict get $vt_names $tag]
        lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
        foreach group {AO OA SIMPLE} {
            lappend libs $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
        }
        lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    }
    return $libs
}

set cell_libs [vt_libs $corner]
set seq_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_libs $platform/lib/NLDM/$master.lib
    lappend macro_lefs $platform/lef/$master.lef
}
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach tag $vt_tags {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}

# Synthesis
# Flops must have a scan twin (SDFH), so DFFHQx4 and the flops with set or
# reset are kept out. Clock gates and scan flops are placed by hand or by the
# scan swap, never by the mapper.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer {BUFx2_ASAP7_75t_L A Y}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.898

# The blend units get an ABC run of their own, in LVT and RVT. In one run
# with the flat design, ABC relaxes each cone to the deepest cone's delay,
# which turned the blend's final sum into a ripple of majority gates and,
# after the window write register, left the filters 31 ps short at the ECO
# period with no wires.
set synth_kept_modules {mc_blend*}

# Floorplan
# The core keeps the size that 48% utilization gave release 1.0's netlist,
# so that later netlists keep the outline and its die goal.
set core_utilization 0.48
set core_aspect 1.6
set core_size {205.74 129.06}
set core_margin 2.16
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set macro_halo 2.0

# Routing
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.62
set threads 4
