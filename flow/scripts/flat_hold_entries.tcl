# Partition entries of the flat hold misses, for the top's ECO. Sourced after flow/scripts/flat_sta.tcl in the same
# session (both netlists with their parasitics, one mode and corner).
#
# Sign-off and the flow time each partition by its Liberty view, and a check arc of the view takes no timing derate:
# the 5% late derate on the partition's clock path and the 5% early derate on its data path, which flat timing
# applies, are missing from the view's hold checks at the partition's inputs. On run r41's final database a path
# into u_port1/cfg_vlan_id[2] held by +7.1 ps in the view and by -5.9 ps flat in shift mode at the fast corner.
#
# For each endpoint inside a partition whose flat hold slack lies under FLAT_HOLD_MARGIN (ps), the worst path is
# walked back to the point where it enters the partition. Each line of FLAT_HOLD_ENTRIES names the top-level pin or
# port that drives the entry, the partition instance, and the delay in ps that the entry lacks (the margin less the
# flat slack), the largest over the endpoints behind the same entry.
set margin [setting FLAT_HOLD_MARGIN 5]
set entries_file [setting FLAT_HOLD_ENTRIES $output_dir/$name.hold_entries]
set entries {}
set endpoints 0
set inside_top 0
foreach path [find_timing_paths -path_delay min -slack_max $margin -group_path_count 1000000 -endpoint_path_count 1 \
                -unique_paths_to_endpoint] {
  set slack [get_property $path slack]
  set points [get_property $path points]
  set end_name [get_full_name [get_property [lindex $points end] pin]]
  if {![regexp {^(u_port\d)/} $end_name -> partition]} {
    incr inside_top
    continue
  }
  incr endpoints
  set driver {}
  for {set i [expr {[llength $points] - 1}]} {$i > 0} {incr i -1} {
    set here [get_full_name [get_property [lindex $points $i] pin]]
    set before [get_full_name [get_property [lindex $points [expr {$i - 1}]] pin]]
    if {[string match $partition/* $here] && ![string match $partition/* $before]} {
      set driver $before
      break
    }
  }
  if {$driver eq {}} {
    # the path starts inside the partition and stays there; the partition's own repair owns it
    continue
  }
  set key [list $driver $partition]
  set lack [expr {$margin - $slack}]
  if {![dict exists $entries $key] || [dict get $entries $key] < $lack} {
    dict set entries $key $lack
  }
}
set out [open $entries_file.new w]
dict for {key lack} $entries {
  puts $out [format "%s %s %.1f" {*}$key $lack]
}
close $out
file rename -force $entries_file.new $entries_file
puts "flat: $endpoints partition endpoints under $margin ps of hold, [dict size $entries] entries into the partitions\
  ($inside_top top endpoints left to the view-based repair); $entries_file written"
