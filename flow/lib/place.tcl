source flow/lib/open.tcl
source flow/lib/report.tcl
load_design $build/gplace.odb

# setup repair before legalization
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
global_connect

# legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage place
check_supplies
save_design placed
