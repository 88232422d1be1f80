# detailed route of the incremental ECO, in a session of its own on the database that the ECO stage saved
source flow/lib/open.tcl
read_db $build/eco_placed.odb
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer

# Should the router still stop at a pin without an access point (DRT-1231), the nets on the pins that it names
# lose their wires and the route runs again, at most twice; the stage then fails.
set route_command [list detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter $::env(ECO_END_ITERATIONS) \
                     -verbose 1]
set attempt 0
while {[catch {tee -variable route_output $route_command} message]} {
  incr attempt
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $route_output]
  puts "eco: detailed route stopped ($message), attempt $attempt"
  if {$attempt > 2 || $pins eq {}} {
    error "eco: detailed route stopped $attempt times: $message"
  }
  foreach {match pin} $pins {
    regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: no cell $inst_name for the router's pin $pin"
    }
    set net [[$inst findITerm $term_name] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      puts "eco: wires of [$net getName] removed"
      odb::dbWire_destroy [$net getWire]
    }
  }
}
set violations [detailed_route_num_drvs]
puts "eco: $violations violations"
set out [open $build/eco.violations w]
puts $out $violations
close $out
global_connect

save_design eco
