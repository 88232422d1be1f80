# extraction of a saved database into a parasitics file, in a session of its own (see the ECO stage)
source flow/lib/open.tcl
read_db $::env(EXTRACT_DB)
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF).new
file rename -force $::env(EXTRACT_SPEF).new $::env(EXTRACT_SPEF)
