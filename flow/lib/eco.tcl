source flow/lib/open.tcl
source flow/lib/report.tcl
load_design $build/routed.odb
source flow/$level/eco.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# extracted parasitics of the routed database
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment M2-$max_routing_layer 0.15
if {[info exists routing_adjustments]} {
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
# extract_parasitics leaves the session's timing corners without the extracted wires. A level that sets
# eco_annotate_corners writes the extraction and reads it back into each corner, as the final stage does, so that
# its repairs see sign-off's figures; the partition's ECO of run r17 decided without, and keeps doing so until
# it is rebuilt with the setting.
proc eco_extract {name} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  if {[info exists ::eco_annotate_corners] && $::eco_annotate_corners} {
    write_spef $::build/$name.spef
    foreach corner [dict keys $::corners] {
      read_spef -corner $corner $::build/$name.spef
    }
  }
}
# A level that repairs incrementally (eco_incremental) or by Vt swap alone (eco_vt_swap) keeps the routed wiring in
# this session, and extraction drops the router's patches from a session's database, so its extraction runs in a
# session of its own.
proc eco_extract_apart {db name} {
  set ::env(EXTRACT_DB) $db
  set ::env(EXTRACT_SPEF) $::build/$name.spef
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/lib/extract.tcl >@ stdout 2>@ stderr
  foreach corner [dict keys $::corners] {
    read_spef -corner $corner $::build/$name.spef
  }
}
set incremental [expr {[info exists eco_incremental] && $eco_incremental}]
set vt_only [expr {[info exists eco_vt_swap] && $eco_vt_swap}]
if {$incremental || $vt_only} {
  eco_extract_apart $build/routed.odb routed
} else {
  eco_extract routed
}
report_stage routed

# the stage repairs only a database with a miss, and then with margins
set route_violations [string trim [read [open $build/routed.violations]]]
if {![info exists eco_fixed_cells]} {
  set eco_fixed_cells {}
}
if {$eco_resize eq {} && $eco_fixed_cells eq {} && [sta::worst_slack -max] >= 0 && [sta::worst_slack -min] >= 0 &&
    $route_violations == 0} {
  # extraction has dropped the router's patches from the session, so the routed file itself is kept
  puts "eco: nothing to repair"
  file copy -force $build/routed.odb $build/eco.odb
} elseif {$incremental} {
  source flow/lib/eco_incremental.tcl
} elseif {$vt_only} {
  source flow/lib/eco_vt.tcl
} elseif {[info exists eco_hold_back] && $eco_hold_back} {
  # a level may keep its routed database as it is, with its misses reported above
  puts "eco: repair held back by the level, [sta::worst_slack -max] ps setup, [sta::worst_slack -min] ps hold, $route_violations router violations"
  file copy -force $build/routed.odb $build/eco.odb
} else {
  remove_fillers
  foreach {instance master} $eco_resize {
    replace_cell [get_cells $instance] [lindex [get_lib_cells */$master] 0]
  }

  # tree cells with too much slew at their routed loads, one size up
  if {[info exists eco_clock_slew_max]} {
    set ladders {
      {BUFx2 BUFx3 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
      {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
    }
    set enlarged 0
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {![string match clkbuf_* [$inst getName]] && ![string match ICG* $master]} {
        continue
      }
      set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
      set slew 0.0
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
          set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
        }
      }
      if {$slew <= $eco_clock_slew_max || ![regexp {^(.+)_ASAP7_75t_(\w+)$} $master -> size vt]} {
        continue
      }
      foreach ladder $ladders {
        set step [lsearch $ladder $size]
        if {$step >= 0 && $step + 1 < [llength $ladder]} {
          set larger [lindex [get_lib_cells -quiet */[lindex $ladder $step+1]_ASAP7_75t_$vt] 0]
          if {$larger ne {}} {
            replace_cell [get_cells [$inst getName]] $larger
            incr enlarged
          }
        }
      }
    }
    puts "eco: $enlarged tree cells over $eco_clock_slew_max ps of slew at their loads enlarged one size"
  }

  # Leaves whose routed loads still see more slew than eco_clock_split_slew at SS are split: a second buffer of the
  # same size, driven from the same net, takes the half of the registers on the far side of the median along the
  # leaf's longer side. In run r38 the FIFO rows' leaves behind their clock gates, 22 to 28 registers over up to
  # 28.6 x 24.6 um, kept 75.1 ps at SS (70.5 ps at TT) with the BUFx10 that the ECO had made of them, and a
  # larger driver alone took them only to 68.1 ps at TT: the slew there is mostly the leaf's wire.
  proc load_centre {group} {
    set sx 0
    set sy 0
    foreach load $group {
      incr sx [lindex $load 1]
      incr sy [lindex $load 2]
    }
    return [list [expr {$sx / [llength $group]}] [expr {$sy / [llength $group]}]]
  }
  if {[info exists eco_clock_split_slew]} {
    set block [ord::get_db_block]
    set split 0
    set leaves {}
    foreach inst [$block getInsts] {
      if {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend leaves $inst
      }
    }
    foreach inst $leaves {
      set output [$inst findITerm Y]
      set loads {}
      set slew 0.0
      set leaf 1
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[string match clkbuf_* [$load getName]] || [string match ICG* [[$load getMaster] getName]]} {
          set leaf 0
          break
        }
        set pin [get_pins [$load getName]/[[$iterm getMTerm] getName]]
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
        lassign [$load getLocation] x y
        lappend loads [list $iterm $x $y]
      }
      if {!$leaf || $slew <= $eco_clock_split_slew || [llength $loads] < 4} {
        continue
      }
      set xs [lmap load $loads {lindex $load 1}]
      set ys [lmap load $loads {lindex $load 2}]
      set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
      set sorted [lsort -integer -index $axis $loads]
      set far [lrange $sorted [expr {[llength $sorted] / 2}] end]
      # the far half is the one whose centre lies further from the buffer
      lassign [$inst getLocation] bx by
      set near [lrange $sorted 0 [expr {[llength $sorted] / 2 - 1}]]
      lassign [load_centre $near] nx ny
      lassign [load_centre $far] fx fy
      if {abs($nx - $bx) + abs($ny - $by) > abs($fx - $bx) + abs($fy - $by)} {
        set far $near
        lassign [list $nx $ny] fx fy
      }
      set name [$inst getName]_split
      set clone [odb::dbInst_create $block [$inst getMaster] $name]
      $clone setLocation $fx $fy
      $clone setPlacementStatus PLACED
      [$clone findITerm A] connect [[$inst findITerm A] getNet]
      set net [odb::dbNet_create $block ${name}_net]
      $net setSigType CLOCK
      [$clone findITerm Y] connect $net
      foreach load $far {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr split
    }
    puts "eco: $split clock leaves over $eco_clock_split_slew ps of slew at their loads split in two"
  }

  # setup on global-route parasitics, where extraction finds a miss
  if {[sta::worst_slack -max] < $eco_setup_margin} {
    global_route -congestion_iterations 50
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
    eco_extract eco_setup
  }

  # cells that the level names for pins and ports, a port's in front of all its loads and beside its pin
  set cell [lindex [get_lib_cells */$eco_hold_cell] 0]
  set fixed 0
  foreach {pattern count cell_name} $eco_fixed_cells {
    set groups {}
    foreach port [get_ports -quiet $pattern] {
      set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
      set loads {}
      foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      # A buffer stands beside its port. A delay cell stands at its loads, since one beside a port on the north
      # edge drove its scan input on the south edge with 355.7 ps of slew (run r37).
      if {[string match HB* $cell_name] && [llength $loads] > 0} {
        set sum_x 0
        set sum_y 0
        foreach load $loads {
          lassign [[sta::sta_to_db_inst [get_cells -of_objects $load]] getLocation] x y
          incr sum_x $x
          incr sum_y $y
        }
        set place [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
      } else {
        set box [$bterm getBBox]
        set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      lappend groups [get_full_name $port] $loads $place
    }
    foreach pin [get_pins -quiet $pattern] {
      lappend groups [get_full_name $pin] [list $pin] [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
    }
    foreach {name loads place} $groups {
      lassign $place x y
      for {set step 1} {$step <= $count} {incr step} {
        set label eco_fixed_[regsub -all {\W} $name _]_$step
        insert_buffer -buffer_cell [lindex [get_lib_cells */$cell_name] 0] -load_pins $loads \
          -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $label -net_name ${label}_net
        incr fixed
      }
    }
  }
  puts "eco: $fixed cells put in front of named pins and ports"

  # Hold on the extracted parasitics: each endpoint under the margin gets delay cells right in front of it. The
  # resizer's own hold repair reads global-route parasitics, which put hold about 15 ps better than extraction
  # here, and with a margin wide enough to cover that it took every shift path and ran out of buffers.
  set inserted 0
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 10000 \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  foreach name $endpoints {
    set pin [get_pins $name]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set count 0
    while {[get_property $pin slack_min] < $eco_hold_margin && [get_property $pin slack_max] > $eco_setup_margin + 50 &&
           $count < 4} {
      set label eco_hold_[regsub -all {\W} $name _]_[incr count]
      insert_buffer -buffer_cell $cell -load_pins $pin -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name $label -net_name ${label}_net
      incr inserted
    }
  }
  puts "eco: [llength $endpoints] hold endpoints under $eco_hold_margin ps, $inserted delay cells"
  detailed_placement
  check_placement -verbose

  # Every signal net is routed again on new guides. An incremental detailed route on the saved database, with
  # only the changed nets' wires removed, broke the connectivity of 2,849 nets and crashed.
  filler_placement [concat {*}[lmap vt $vts {list DECAP*_ASAP7_75t_$vt FILLER*_ASAP7_75t_$vt}]]
  global_connect
  global_route -congestion_iterations 50
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route \
    -output_drc $build/eco_drc.rpt -droute_end_iter 64 -verbose 1
  puts "eco: [detailed_route_num_drvs] violations"

  # saved before extraction, which drops the router's patches
  save_design eco
  eco_extract eco
}

report_stage eco
