# read a level's constraints with some commands left out, counting each
proc read_constraints_without {file commands} {
  set ::dropped {}
  foreach command $commands {
    dict set ::dropped $command 0
    rename ::$command ::handoff_$command
    proc ::$command {args} "dict incr ::dropped $command"
  }
  set code [catch {read_constraints $file} result]
  foreach command $commands {
    rename ::$command {}
    rename ::handoff_$command ::$command
  }
  if {$code} {
    error $result
  }
  dict for {command count} $::dropped {
    puts "handoff: $count $command commands dropped"
  }
}

proc read_lines {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [split $text \n]
}

proc write_lines {file lines} {
  set channel [open $file.new w]
  puts -nonewline $channel [join $lines \n]
  close $channel
  file rename -force $file.new $file
}

# Every table of a Liberty model as {line pin related_pin timing_type table values}. The model is written by
# OpenSTA, one attribute a line and every table in one dimension, so a line scan serves.
proc liberty_tables {lines} {
  set tables {}
  set pin {}
  set related {}
  set type {}
  set table {}
  set index 0
  foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
      set related {}
      set type {}
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
      set related {}
      set type {}
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table]} {
    } elseif {[regexp {^\s*values\(} $line]} {
      if {![regexp {^\s*values\("([^"]*)"\);\s*$} $line -> values]} {
        error "handoff: table of more than one row at line [expr {$index + 1}]: $line"
      }
      lappend tables [list $index $pin $related $type $table $values]
    }
    incr index
  }
  return $tables
}

# {pin related_pin timing_type table} -> its values, sorted where one key has several
proc model_tables {file} {
  set found {}
  foreach table [liberty_tables [read_lines $file]] {
    lassign $table index pin related type kind values
    dict lappend found [list $pin $related $type $kind] $values
  }
  return [dict map {key values} $found {lsort $values}]
}

# An early view read for min analysis must belong to the view that the level was built with: every table but
# the register-to-output delays is the same in both.
proc read_early_view {view early corner} {
  set tables [model_tables $view]
  set early_tables [model_tables $early]
  set differ 0
  foreach key [lsort -unique [concat [dict keys $tables] [dict keys $early_tables]]] {
    lassign $key pin related type kind
    if {$type in {rising_edge falling_edge} && $kind in {cell_rise cell_fall}} continue
    if {![dict exists $tables $key] || ![dict exists $early_tables $key] || [dict get $tables $key] ne [dict get $early_tables $key]} {
      incr differ
    }
  }
  if {$differ} {
    error "handoff: $early differs from $view in $differ tables besides its register-to-output delays"
  }
  read_liberty -corner $corner -min $early
  puts "handoff: $early read for min analysis"
}

proc values_line {line values} {
  regsub {values\("[^"]*"\)} $line "values(\"[join $values ,]\")" line
  return $line
}

# clock, clock edge and time from the edge of a path; empty for an unclocked path
proc path_clock {path} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])( \(clock (prop|ideal)\))?} [$path tag] -> clock mark is_clock]} {
    return {}
  }
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  return [list $clock $edge [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}] [expr {$is_clock ne ""}]]
}

proc merge {name key side value} {
  upvar $name found
  if {![dict exists $found $key] || ($side eq "max" ? $value > [dict get $found $key] : $value < [dict get $found $key])} {
    dict set found $key $value
  }
}

proc clock_sources {} {
  set sources {}
  foreach clock [all_clocks] {
    set pins [get_property $clock sources]
    if {[llength $pins] != 1} {
      error "handoff: clock [get_name $clock] has [llength $pins] source pins, which a view cannot state"
    }
    dict set sources [get_name $clock] [get_full_name [lindex $pins 0]]
  }
  return $sources
}

# The earliest and latest clocked arrival at each output, {port rf clock edge min|max} in ps, from every path with
# a clock edge as the model takes them, at the model's own reference: no port load, port delay or derate.
proc clocked_outputs {} {
  sta::worst_slack_cmd max
  set found {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach rf {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          lassign [path_clock [$paths next]] clock edge value
          if {$clock ne {}} {
            merge found [list $name $rf $clock $edge $side] $side [expr {$value * 1e12}]
          }
        }
        $paths finish
      }
    }
  }
  return $found
}

# Early view: the model with each register-to-output delay table moved by the earliest less the latest arrival
# of its output edge and clock edge. write_timing_model builds those arcs from the latest arrival alone, so a
# chip that times hold with the model itself takes every such output too late.
proc write_early_view {model file library} {
  set sources [clock_sources]
  set figures [clocked_outputs]
  set shifts {}
  dict for {key latest} $figures {
    lassign $key port rf clock edge side
    if {$side ne "max"} continue
    set early_key [list $port $rf $clock $edge min]
    if {![dict exists $figures $early_key]} continue
    set table_key [list $port [dict get $sources $clock] $edge $rf]
    if {[dict exists $shifts $table_key]} {
      error "handoff: two clocks on one clock pin reach $port, and one arc cannot carry both"
    }
    dict set shifts $table_key [expr {[dict get $figures $early_key] - $latest}]
  }

  set lines [read_lines $model]
  set moved 0
  set largest 0.0
  set unmatched {}
  foreach table [liberty_tables $lines] {
    lassign $table index pin related type kind values
    if {$type ni {rising_edge falling_edge} || $kind ni {cell_rise cell_fall}} continue
    set key [list $pin $related [expr {$type eq "rising_edge" ? "rise" : "fall"}] [string range $kind 5 end]]
    if {![dict exists $shifts $key]} {
      lappend unmatched $key
      continue
    }
    set shift [dict get $shifts $key]
    set moved_values [lmap value [split $values ,] {format %.5f [expr {[string trim $value] + $shift}]}]
    lset lines $index [values_line [lindex $lines $index] $moved_values]
    incr moved
    set largest [expr {min($largest, $shift)}]
  }
  if {$unmatched ne {}} {
    error "handoff: [llength $unmatched] register-to-output tables have no earliest arrival, first [lindex $unmatched 0]"
  }
  if {$moved != [dict size $shifts]} {
    error "handoff: $moved tables moved for [dict size $shifts] measured output and clock edges"
  }
  set lines [lmap line $lines {
    if {[regexp {^\s*library\s*\(} $line]} {
      set line "library ($library) \{"
    } elseif {[regexp {^(\s*comment\s*:\s*)"[^"]*"} $line -> head]} {
      set line "$head\"early view, written by flow/lib/handoff.tcl: register-to-output arcs at the earliest arrival\";"
    }
    set line
  }]
  write_lines $file $lines
  puts [format "handoff: %s written, %d register-to-output tables moved, by up to %.2f ps" $file $moved $largest]
}

# Insertion delay of each clock port, {port min|max rise|fall} in ps, to every sink of the level: registers,
# memories and the partitions' clock pins, each partition pin with the partition's own clock tree path added.
proc clock_insertion {blocks corner} {
  set inner {}
  foreach block $blocks {
    foreach table [liberty_tables [read_lines $::env(BLOCK_VIEWS)/${block}_$corner.lib]] {
      lassign $table index pin related type kind values
      if {[regexp {^(min|max)_clock_tree_path$} $type -> side] && $kind in {cell_rise cell_fall}} {
        dict set inner [list $block $pin $side [string range $kind 5 end]] $values
      }
    }
  }
  set sources [clock_sources]
  sta::worst_slack_cmd max
  set found {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $master]} continue
    set pin_name [regsub {.*/} [get_full_name $pin] {}]
    set vertex [lindex [$pin vertices] 0]
    foreach rf {rise fall} {
      foreach side {min max} {
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          lassign [path_clock [$paths next]] clock edge value is_clock
          if {$clock eq {} || !$is_clock} continue
          set value [expr {$value * 1e12}]
          if {$master in $blocks} {
            set key [list $master $pin_name $side $rf]
            if {![dict exists $inner $key]} {
              error "handoff: $master has no $side clock tree path at $pin_name"
            }
            set value [expr {$value + [dict get $inner $key]}]
          }
          merge found [list [dict get $sources $clock] $side $rf] $side $value
        }
        $paths finish
      }
    }
  }
  return $found
}

# The model takes a partition's clock pin as the sink and leaves out the partition's own tree, so each clock
# port's clock tree paths are written again with the insertion to the level's real sinks.
proc write_clock_tree_paths {model file insertion} {
  set lines [read_lines $model]
  set written 0
  foreach table [liberty_tables $lines] {
    lassign $table index pin related type kind values
    if {![regexp {^(min|max)_clock_tree_path$} $type -> side] || $kind ni {cell_rise cell_fall}} continue
    set key [list $pin $side [string range $kind 5 end]]
    if {![dict exists $insertion $key]} {
      error "handoff: no sink of the level measured for the $side clock tree path of $pin"
    }
    set value [dict get $insertion $key]
    puts [format "handoff: %s %s %s clock tree path %.2f ps, the model's %.2f ps" $pin $side [lindex $key 2] $value $values]
    lset lines $index [values_line [lindex $lines $index] [list [format %.5f $value]]]
    incr written
  }
  if {$written != [dict size $insertion]} {
    error "handoff: $written clock tree paths written for [dict size $insertion] measured"
  }
  set lines [lmap line $lines {
    if {[regexp {^(\s*comment\s*:\s*)""} $line -> head]} {
      set line "$head\"clock tree paths to every sink, partitions' own trees included, written by flow/lib/handoff.tcl\";"
    }
    set line
  }]
  write_lines $file $lines
}
