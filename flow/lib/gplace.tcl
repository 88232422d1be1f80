source flow/lib/open.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
load_design $build/floorplan.odb

# global placement, the scan enable left to its own tree
set_dont_touch [get_nets [[port_net $scan_enable] getName]]
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1

# chains by location
scan_stitch $scan_chains $scan_enable $sync_first_stage
unset_dont_touch [get_nets [[port_net $scan_enable] getName]]
buffer_tree $scan_enable BUFx4f_ASAP7_75t_[lindex $vts 0] 6.0 3

# electrical repair
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_[lindex $vts 0]/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_[lindex $vts 0]/H
global_connect

estimate_parasitics -placement
report_stage gplace
check_constraints
check_macros
check_supplies 0
save_design gplace
