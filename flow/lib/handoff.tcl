source flow/lib/open.tcl
set corner $::env(VIEW_CORNER)
set output_dir $::env(HANDOFF_DIR)
read_db $::env(DATABASE)
set ::clock_tree_built 1

if {$::env(HANDOFF_STEP) eq "liberty"} {
  source flow/lib/handoff_timing.tcl

  # The timing model is written as the partition's views are: without input drivers, since the model would
  # count the clock port's driver into every arc, and with scan_mode, scan_en and the scan inputs free, so that
  # the model carries the checks of both modes. A level whose constraints have no views mode of their own gets
  # the same by dropping its set_driving_cell and its case analysis on the test controls here. Port delays,
  # loads and derates are dropped too: the model sets them aside, and the figures below need its reference.
  read_constraints_without $::env(SDC_FILE) {set_driving_cell set_input_delay set_output_delay set_load set_timing_derate}
  set test_ports [get_ports -quiet {scan_mode scan_en scan_in*}]
  unset_case_analysis $test_ports
  puts "handoff: case analysis lifted from [llength $test_ports] test ports"

  # Parasitics after the constraints: read before them, the ports' 4 fF load stayed in the model's output arcs
  # (40 ps at an output that a hold buffer drives), although the model sets port loads aside.
  read_spef $::env(SPEF)
  report_parasitic_annotation

  # a partition's early view serves min analysis, so that an output behind it gets its earliest arrival too
  foreach block $blocks {
    read_early_view $::env(BLOCK_VIEWS)/${block}_$corner.lib $::env(BLOCK_EARLY_VIEWS)/$block/${block}_${corner}_early.lib $corner
  }

  file mkdir $build
  set model $build/${design}_$corner.model.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $model
  set liberty $output_dir/${design}_$corner.lib
  write_clock_tree_paths $model $liberty [clock_insertion $blocks $corner]
  write_early_view $liberty $output_dir/${design}_${corner}_early.lib ${design}_${corner}_early

} elseif {$::env(HANDOFF_STEP) eq "early"} {
  source flow/lib/handoff_timing.tcl

  # The partition's Liberty is a copy of its views, so its early view is written here from the model that its
  # views are written from (flow/lib/views.tcl), with only the commands that the model sets aside dropped.
  read_constraints_without $::env(SDC_FILE) {set_input_delay set_output_delay set_load set_timing_derate}
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  read_spef $::env(SPEF)
  report_parasitic_annotation

  file mkdir $build
  set model $build/${design}_$corner.model.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $model
  # the model lists its arcs in no fixed order, so it is compared with the views table by table
  set liberty $output_dir/${design}_$corner.lib
  set tables [model_tables $model]
  set view_tables [model_tables $liberty]
  set differ [llength [lmap key [lsort -unique [concat [dict keys $tables] [dict keys $view_tables]]] {
    if {[dict exists $tables $key] && [dict exists $view_tables $key] && [dict get $tables $key] eq [dict get $view_tables $key]} continue
    set key
  }]]
  if {$differ} {
    error "handoff: the model of $::env(DATABASE) differs from $liberty in $differ tables, so that view comes from another database"
  }
  puts "handoff: the model of $::env(DATABASE) repeats the [dict size $tables] tables of $liberty"
  write_early_view $liberty $output_dir/${design}_${corner}_early.lib ${design}_${corner}_early

} else {

  # the mode's constraints as signed off, written back as OpenSTA reads them. The parasitics come first here,
  # since the port budgets count from the mean register arrival that they give.
  read_spef $::env(SPEF)
  report_parasitic_annotation
  set mode $::env(SIGNOFF_MODE)
  read_constraints $::env(SDC_FILE)
  set text_file $output_dir/${design}_$mode.sdc
  write_sdc -no_timestamp -digits 4 $text_file.raw
  set raw [open $text_file.raw]
  set text [read $raw]
  close $raw
  file delete $text_file.raw

  # the flow reads the kit's SRAM views under a name per corner (flow/lib/open.tcl); the chip reads its own
  set brace [format %c 123]
  foreach macro $macros {
    set text [string map [list "$brace${macro}_$corner/" "$brace*/"] $text]
  }

  set mean {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set latency [mean_clock_arrival $name]
    if {$latency != 0} {
      lappend mean [format "#   %-12s %6.1f ps" $name $latency]
    }
  }
  set sdc [open $text_file.new w]
  puts $sdc "# $design, $mode mode: the constraints with which the core was signed off, read with its netlist and"
  puts $sdc "# parasitics. Clocks are propagated from the core's clock ports. Each port budget counts from the mean"
  puts $sdc "# clock arrival at the core's registers, given as -reference_pin on the register nearest that mean at"
  puts $sdc "# the slow corner. A chip that times the core by its Liberty view instead adds the mean arrival to an"
  puts $sdc "# input delay and subtracts it from an output delay; at the slow corner it is"
  puts $sdc [join $mean "\n"]
  puts $sdc "# A clock that reaches no register of this level (a clock passed on to a partition) has its budgets"
  puts $sdc "# counted from the clock port. The driving cell and load on the ports are the core's own budget; the chip"
  puts $sdc "# replaces them by its own. Every exception's reason is written beside it in the level's own constraints."
  puts $sdc ""
  puts -nonewline $sdc $text
  close $sdc
  file rename -force $text_file.new $text_file
}
