# Revision C clock tree: the base's structure
source [file join [file dirname [file normalize [info script]]] .. hyrrokkin_mc cts.tcl]

# In the compact placement the register trunk is 37 ps slower than in 1.0,
# and the gated registers arrived 24 ps before the free ones on average (100
# ps at the output FIFO's entries), so the two trees are balanced after the
# build once they differ by more than this.
set gate_balance_ps 12
