# Revision B at 1.2355 GHz
source eco/revision_b.tcl

# The new nets have no extracted parasitics yet, so slew and length go
# first, with the clock tree left alone
repair_design

source eco/round1.tcl
