# Revision C block settings: the base's, in a compact outline
source [file join [file dirname [file normalize [info script]]] .. hyrrokkin_mc config.tcl]
set block_dir [file dirname [file normalize [info script]]]

# Floorplan
# The outline is fixed, not derived from the utilization. Core 183.708 x
# 114.48 um in whole sites and row pairs, die 188.028 x 118.8 um.
set core_size {183.708 114.48}
set core_utilization 0.62
set utilization_range {58 64 72}

# Placement
set place_density 0.72
