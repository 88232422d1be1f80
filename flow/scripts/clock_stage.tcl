source flow/lib/open.tcl
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set ::clock_tree_built 1
load_design $::env(DATABASE)
estimate_parasitics -placement

# as in the shift stage, the case analysis moves to the clock muxes' selects, so that no gate holds its edge
if {$mode eq "shift"} {
  unset_case_analysis [get_ports {scan_en scan_mode}]
  foreach cell [get_cells -quiet *clock_mux.u_mux] {
    set_case_analysis 0 [get_pins [get_full_name $cell]/A2]
    set_case_analysis 1 [get_pins [get_full_name $cell]/B2]
  }
}

# clock arrival at SS with the late derate, by clock and kind of sink
set arrivals {}
set slew_max 0.0
set slew_pin {}
proc add_sink {clock kind pin} {
  dict lappend ::arrivals [list $clock $kind] [list [get_property $pin arrival_max_rise] [get_full_name $pin]]
}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew > $slew_max} {
    set slew_max $slew
    set slew_pin [get_full_name $pin]
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master]} {
    continue
  }
  set kind [expr {[string match fakeram* $master] ? "srams" : ($master eq "ru_port" ? "partition_pins" : "registers")}]
  foreach clock [get_property $pin clocks] {
    add_sink [get_name $clock] $kind $pin
  }
}

puts [format "clock_stage: %s mode, clock pins up to %.1f ps of slew at SS (%s)" $mode $slew_max $slew_pin]
dict for {key items} $arrivals {
  set items [lsort -real -index 0 $items]
  set count [llength $items]
  lassign [lindex $items 0] low low_pin
  lassign [lindex $items end] high high_pin
  set median [lindex $items [expr {$count / 2}] 0]
  puts [format "clock_stage: %-10s %-15s %5d  %6.1f %6.1f %6.1f ps  (%s, %s)" {*}$key $count $low $median $high \
    $low_pin $high_pin]
}
