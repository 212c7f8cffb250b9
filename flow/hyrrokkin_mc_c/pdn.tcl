# Revision C power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails on M1 and M2, straps on M5 and M6, top straps and pins on M8 and M9
# The pitches are 1.0's. At the 1.2355 GHz workload 1.0's logic above the
# macros drops at most 0.63%, and C's 1.5 times denser logic gives about 1%.
# The worst drop stays at the window macros (2.13% in 1.0), whose power and
# place in the grid C keeps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 both run east-west, so M7 straps join them, one pair under each
# M9 pair and one midway. At 21.6 um the M6 run to the next M7 strap gave
# 3.2% of drop at the window macros, over the 3% limit.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.656 -pitch 10.8 -offset 2.528
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 2.0

# The default via arrays break the V6 and V8 spacing rules, so their cuts are spread out
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macros: M5 straps cross their M4 supply stripes and meet the core's M6
define_pdn_grid -name macros -macro -cells {fakeregfile_128x64 fakeram7_256x34} \
    -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
