source flow/lib/open.tcl
source flow/lib/report.tcl
load_design $build/routed.odb
source flow/$level/eco.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# extracted parasitics of the routed database
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage routed

# edits, then repair on the global routes, and only the touched nets routed again
global_route -start_incremental
foreach {instance master} $eco_resize {
  replace_cell [get_cells $instance] [get_lib_cells */$master]
}
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin
global_connect
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route \
  -output_drc $build/eco_drc.rpt -droute_end_iter 64 -verbose 1
puts "eco: [detailed_route_num_drvs] violations"

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_stage eco
save_design eco
