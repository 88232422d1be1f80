source flow/lib/open.tcl
source flow/lib/report.tcl
load_design $build/cts.odb
source flow/$level/clock.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
estimate_parasitics -placement

# Shift mode clocks every register from scan_clk through the mux at its domain's root, so a path between two
# domains, which functional mode bounds as a crossing without a hold check, is held against the skew between
# their trees. The flow's other stages time functional mode only, and one session cannot read the shift
# constraints over the functional ones (an input delay with a reference pin can be neither replaced nor unset),
# so this stage runs twice. The functional pass lists the endpoints whose setup slack has no room for a delay
# cell, and the shift pass repairs hold everywhere else.
set tight_file $build/shift_tight_endpoints.txt
set pass $::env(SHIFT_PASS)

if {$pass eq "func"} {
  set tight {}
  foreach path [find_timing_paths -path_delay max -corner slow -slack_max $shift_setup_room \
                  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend tight [get_full_name [get_property $path endpoint]]
  }
  set out [open $tight_file.new w]
  puts $out [join [lsort -unique $tight] \n]
  close $out
  file rename -force $tight_file.new $tight_file
  puts "shift: [llength [lsort -unique $tight]] endpoints with less than $shift_setup_room ps of functional setup slack"
  exit 0
}
if {$pass ne "shift"} {
  error "shift: unknown pass $pass"
}
if {![file exists $tight_file]} {
  error "shift: no list of functional endpoints in $tight_file"
}

# the nets into the listed endpoints are left alone; the flag is cleared before the database is saved
set held {}
set source [open $tight_file]
foreach name [split [string trim [read $source]] \n] {
  if {$name eq {}} {
    continue
  }
  set pin [get_pins -quiet $name]
  set port [get_ports -quiet $name]
  if {$pin ne {}} {
    set net [[sta::sta_to_db_pin $pin] getNet]
  } elseif {$port ne {}} {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  } else {
    error "shift: endpoint $name not found"
  }
  if {$net ne "NULL" && $net ni $held} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
close $source
# OpenSTA passes no edge through a clock gate whose SE or enable is held constant, so with scan_en held the
# registers behind the gates would go untimed here while sign-off times them. As in the project's flat timing,
# the case analysis on scan_mode moves to the select pins of the level's own clock muxes (A2 from the inverted
# scan_mode, B2 from scan_mode), which still pass scan_clk, and scan_en is left free, so that the functional
# and the scan inputs of every register are both held against the skew of shift mode.
unset_case_analysis [get_ports {scan_en scan_mode}]
set clock_muxes [get_cells -quiet *clock_mux.u_mux]
if {[llength $clock_muxes] == 0} {
  error "shift: no clock mux found"
}
foreach cell $clock_muxes {
  set_case_analysis 0 [get_pins [get_full_name $cell]/A2]
  set_case_analysis 1 [get_pins [get_full_name $cell]/B2]
}
puts "shift: case analysis on the selects of [llength $clock_muxes] clock muxes, scan_en free"
report_stage shift_before
puts "shift: [llength $held] nets into functionally tight endpoints held"

unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_*]
set margin [expr {[info exists shift_hold_margin] ? $shift_hold_margin : $hold_margin}]
repair_timing -hold -hold_margin $margin -max_buffer_percent 40
set_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_*]
foreach net $held {
  $net setDoNotTouch 0
}

# A scan input still under the margin on a held net gets delay cells in front of it alone, which leaves the net's
# functional loads as they are: in run r37 the repair stopped at -26.0 ps on such an input.
set cell [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
unset_dont_use $cell
set inserted 0
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1 \
                -unique_paths_to_endpoint] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
# the paths are read before any cell goes in, since an insertion leaves them stale
foreach name $endpoints {
  if {![string match */SI $name]} {
    continue
  }
  set pin [get_pins $name]
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  set count 0
  while {[get_property $pin slack_min] < $margin && $count < 4} {
    set label shift_hold_[regsub -all {\W} $name _]_[incr count]
    insert_buffer -buffer_cell $cell -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $label -net_name ${label}_net
    incr inserted
  }
}
set_dont_use $cell
puts "shift: $inserted delay cells in front of scan inputs left under the margin"
global_connect
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage shift
save_design shift
