# The top ECO's flat session: flat timing of one mode at the fast corner (flow/scripts/flat_sta.tcl) on the
# Vt-swapped netlist and the routed extraction, then the partition entries of its hold misses
# (flow/scripts/flat_hold_entries.tcl), which the ECO's repair passes read.
source flow/scripts/flat_sta.tcl
source flow/scripts/flat_hold_entries.tcl
