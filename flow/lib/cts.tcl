source flow/lib/open.tcl
source flow/lib/scan.tcl
source flow/lib/report.tcl
load_design $build/placed.odb
source flow/$level/clock.tcl

# tree, clock wires estimated on M5; a level with a tree of its own builds it in build_clock_tree
before_clock_tree
if {[llength [info procs build_clock_tree]] > 0} {
  build_clock_tree
} else {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_enable -sink_clustering_size $clock_sink_cluster \
    -sink_clustering_max_diameter $clock_sink_diameter -balance_levels -repair_clock_nets
}
after_clock_tree
global_connect

# chains by clock leaf, so that shift paths stay on one leaf
if {[info exists restitch_chains] && $restitch_chains} {
  scan_restitch $scan_chains $sync_first_stage
}

# restitched scan inputs and test nets, then the port budgets, which follow the built tree
repair_test_nets -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
detailed_placement
estimate_parasitics -placement
if {[llength [info procs balance_clock_tree]] > 0} {
  balance_clock_tree
  detailed_placement
  estimate_parasitics -placement
}
report_clock_latency_figures $clock_insertion_max

# setup first, then hold with room for the rest of the flow
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap"
if {[llength [info procs before_hold_repair]] > 0} {
  before_hold_repair
}
# the smallest delay cell is barred by the xp pattern, and serves hold repair only; the larger ones
# took 134 ps a step and broke setup on the inputs
unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
set_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_*]
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_clock_latency_figures $clock_insertion_max
report_stage cts
check_constraints
check_supplies
save_design cts
