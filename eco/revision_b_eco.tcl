# Revision B at 1.2355 GHz (809.39 ps): the functional change, then the
# timing round of the ECO revision, on the base's routed database. Sourced by
# flow/post_route.tcl as ECO_EDITS.
source eco/revision_b.tcl

# The new nets have no extracted parasitics yet, so slew and length go
# first, with the clock tree left alone
repair_design

source eco/round1.tcl
