set kind $::env(VIEW_KIND)
set design $::env(VIEW_DESIGN)
set corner $::env(VIEW_CORNER)
set output $::env(VIEW_FIGURES)
set platform $::env(FLOW_HOME)/platforms/asap7

# kit cells of the corner, then the views that the netlist instantiates
suppress_msg 1212 1111
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
foreach vt {L R SL} {
  foreach library [list AO_${vt}VT_${kit_corner}_nldm_211120 INVBUF_${vt}VT_${kit_corner}_nldm_220122 \
                     OA_${vt}VT_${kit_corner}_nldm_211120 SIMPLE_${vt}VT_${kit_corner}_nldm_211120] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library.lib.gz
  }
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${kit_corner}_nldm_220123.lib
}
foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}

# Early views, where given, take over min analysis from the views of the same cells, as a chip reads them. A
# port that the two do not share would be timed from the late view alone, with a warning only.
if {[info exists ::env(VIEW_LIBERTY_EARLY)]} {
  sta::redirect_string_begin
  foreach library $::env(VIEW_LIBERTY_EARLY) {
    read_liberty -min $library
  }
  set messages [sta::redirect_string_end]
  puts -nonewline $messages
  if {[regexp -line {^(Warning|Error)} $messages]} {
    error "view_timing: the early views do not match the views: $::env(VIEW_LIBERTY_EARLY)"
  }
}

# a link that leaves a cell or a pin unresolved is a failure, not a warning
read_verilog $::env(VIEW_NETLIST)
sta::redirect_string_begin
set code [catch {link_design $::env(VIEW_TOP)} result]
set messages [sta::redirect_string_end]
puts -nonewline $messages
if {$code || ![sta::network_is_linked] || [regexp -line {^(Warning|Error)} $messages]} {
  error "view_timing: $::env(VIEW_NETLIST) does not link against its libraries: $result"
}

set figures [open $output.new w]
puts $figures "session $kind $design $corner"

if {$kind eq "netlist"} {
  # The level's constraints as its views are written (flow/lib/handoff.tcl): clocks, case analysis and
  # exceptions stay, while port budgets, loads and derates are left out, as write_timing_model sets them aside.
  set ::clock_tree_built 1
  set dropped {set_driving_cell set_input_delay set_output_delay set_load set_timing_derate}
  foreach command $dropped {
    rename ::$command ::view_$command
    proc ::$command {args} {}
  }
  set code [catch {read_sdc $::env(VIEW_SDC)} result]
  foreach command $dropped {
    rename ::$command {}
    rename ::view_$command ::$command
  }
  if {$code} {
    error $result
  }
  unset_case_analysis [get_ports -quiet {scan_mode scan_en scan_in*}]

  # inputs that an exception names
  set exception_file $output.sdc
  write_sdc -no_timestamp $exception_file
  set text [read [set channel [open $exception_file]]]
  close $channel
  file delete $exception_file
  set exception_ports {}
  foreach command [regexp -all -inline -line {^set_(?:false_path|max_delay|min_delay|multicycle_path)(?:[^\n]*\\\n)*[^\n]*$} $text] {
    foreach {match name} [regexp -all -inline {get_ports \{([^\}]+)\}} $command] {
      if {[get_property [get_ports $name] direction] eq "input"} {
        lappend exception_ports $name
      }
    }
  }
  set exception_ports [lsort -unique $exception_ports]

  foreach clock [all_clocks] {
    set sources [get_property $clock sources]
    puts $figures [format "clock %s %.4f %.4f,%.4f %s" [get_name $clock] [sta::time_sta_ui [$clock period]] \
      [sta::time_sta_ui [$clock time rise]] [sta::time_sta_ui [$clock time fall]] [join [lmap pin $sources {get_full_name $pin}] ,]]
  }
} else {
  source $::env(VIEW_CLOCKS)
  set exception_ports {}
}
set_propagated_clock [all_clocks]
set_load 4 [all_outputs]

# a load set after the parasitics is timed wrongly until they are read again, so they come last
if {$kind eq "netlist"} {
  read_spef $::env(VIEW_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp {Found 0 unannotated drivers} $annotation] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    error "view_timing: $::env(VIEW_SPEF) leaves drivers unannotated:\n$annotation"
  }
}

# each clock on its own, without uncertainty, so that a figure holds one clock's paths and no margin. The
# level's own clock groups and crossing bounds stay, so the paths between clocks are cut by false paths,
# which take precedence over both.
foreach clock [all_clocks] {
  set_clock_uncertainty 0 $clock
  foreach other [all_clocks] {
    if {$other ne $clock} {
      set_false_path -from $clock -to $other
    }
  }
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
proc ps {seconds} {
  return [format %.2f [expr {$seconds * 1e12}]]
}

# clock, clock edge and time from the edge of a path at a vertex; empty for an unclocked path
proc path_clock {path} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])( \(clock (prop|ideal)\))?} [$path tag] -> clock mark is_clock]} {
    return {}
  }
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  return [list $clock $edge [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}] [expr {$is_clock ne ""}]]
}

# Input to register, as the timing model defines it: setup is the data arrival less the capture clock's
# arrival plus the setup time, hold the clock's arrival less the data arrival plus the hold time, each the
# largest over the registers that the input reaches, for each edge of the input and of the capture clock.
proc path_figures {port name} {
  set worst {}
  foreach rf {rise fall} {
    foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1] {
      if {[$end is_unconstrained] || [$end target_clk] eq "NULL" || [get_name [$end target_clk]] ne $name} continue
      set edge [expr {[[$end target_clk_edge] transition] eq "^" ? "rise" : "fall"}]
      set arrival [$end data_arrival_time]
      set latency [$end target_clk_delay]
      if {[$end min_max] eq "max"} {
        set key "$rf $name setup $edge"
        set value [expr {$arrival - $latency + [$end margin]}]
      } else {
        set key "$rf $name hold $edge"
        set value [expr {$latency - $arrival + [$end margin]}]
      }
      if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
        dict set worst $key $value
      }
    }
  }
  return $worst
}

# With the input launched at the clock's rising edge and every register capturing on a rising edge (a view
# with another edge fails the comparison), setup is the period less the input's setup slack and hold the
# negated hold slack. That takes one timing update a clock, where a path search from every input would take
# hours at the top. Inputs that an exception names end in path-delay checks and are searched path by path.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [sta::time_sta_ui [$clock period]]
  set_input_delay 0 -clock $clock $data_inputs
  foreach port $data_inputs {
    set port_name [get_full_name $port]
    if {$port_name in $exception_ports} {
      dict for {key value} [path_figures $port $name] {
        puts $figures "input $port_name $key [ps $value]"
      }
      continue
    }
    # slacks in ps, INF where no path is timed
    foreach rf {rise fall} {
      set setup [get_property $port slack_max_$rf]
      set hold [get_property $port slack_min_$rf]
      if {[string is double -strict $setup] && abs($setup) < 1e9} {
        puts $figures [format "input %s %s %s setup rise %.2f" $port_name $rf $name [expr {$period - $setup}]]
      }
      if {[string is double -strict $hold] && abs($hold) < 1e9} {
        puts $figures [format "input %s %s %s hold rise %.2f" $port_name $rf $name [expr {-$hold}]]
      }
    }
  }
  unset_input_delay -clock $clock $data_inputs
}

# register to output: the latest and the earliest arrival at the output for each launching clock edge
sta::worst_slack_cmd max
foreach port [all_outputs] {
  set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
  foreach rf {rise fall} {
    foreach side {max min} {
      set worst {}
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        lassign [path_clock [$paths next]] clock edge value is_clock
        if {$clock eq {} || $is_clock} continue
        set key "$clock $edge"
        if {![dict exists $worst $key] || ($side eq "max" ? $value > [dict get $worst $key] : $value < [dict get $worst $key])} {
          dict set worst $key $value
        }
      }
      $paths finish
      dict for {key value} $worst {
        puts $figures "output [get_full_name $port] $rf $key $side [ps $value]"
      }
    }
  }
}

# clock arrival at each sink, for the insertion delay that the view states
if {$kind eq "netlist"} {
  proc sink_arrivals {pin kind} {
    set vertex [lindex [$pin vertices] 0]
    foreach rf {rise fall} {
      foreach side {min max} {
        set found {}
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          lassign [path_clock [$paths next]] key edge value is_clock
          if {$key eq {} || !$is_clock} continue
          if {![dict exists $found $key] || ($side eq "max" ? $value > [dict get $found $key] : $value < [dict get $found $key])} {
            dict set found $key $value
          }
        }
        $paths finish
        dict for {clock value} $found {
          puts $::figures "sink $kind [get_full_name $pin] $clock $rf $side [ps $value]"
        }
      }
    }
  }
  # clock gates are no sinks; a block's clock pins are, and its own view adds its insertion to them
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} continue
    if {$master in $::env(VIEW_BLOCKS)} {
      sink_arrivals $pin block
    } elseif {[string match fakeram* $master]} {
      sink_arrivals $pin memory
    } else {
      sink_arrivals $pin register
    }
  }
}

puts $figures end
close $figures
file rename -force $output.new $output
