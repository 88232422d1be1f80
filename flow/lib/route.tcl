source flow/lib/open.tcl
source flow/lib/report.tcl
load_design $build/cts.odb

# layers and capacity
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
# The stock 25% capacity reserve left 38 overflows at the partition's south pin edge with 34% of the
# tracks in use (run r10), so 15% is reserved; a level may set its own per layer.
set_global_routing_layer_adjustment M2-$max_routing_layer 0.15
if {[info exists routing_adjustments]} {
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# global route
global_route -congestion_report_file $build/congestion.rpt -congestion_iterations 50 -verbose
estimate_parasitics -global_routing
report_stage groute

# detailed route
detailed_route \
  -output_drc $build/route_drc.rpt -droute_end_iter 64 -verbose 1
set violations [detailed_route_num_drvs]
puts "route: $violations violations"

global_connect
save_design routed
