# Incremental ECO on a routed database, sourced by the ECO stage for a level that sets eco_incremental. No level
# sets it since run r35, whose trial at the top stopped at DRT-1231 in four rounds (see the top's ECO file). The
# failing pins were all scan-enable or scan-input pins of registers that the ECO had not changed. Run again on
# that database with the detailed route in a session of its own, it stopped at the first of them once more, a
# pin whose scan-enable net had kept its wires, so the stop does not come from the nets that the ECO frees. The
# session has read the extracted parasitics into every corner. Only new, resized and moved cells change, and only
# the nets on their pins and the small nets beside them lose their wires; every other wire stays as the detailed
# router left it.
#
# Moves that rewire an unchanged cell are left out: buffer removal (which merges nets), pin swapping and gate
# cloning (which move loads between nets of unchanged drivers). Sizing, Vt swap and buffering change only cells
# whose nets are rerouted below.
set block [ord::get_db_block]

# changed nets take parasitics from their global routes; the extraction stays on every other net
remove_fillers
global_route -start_incremental
estimate_parasitics -global_routing
foreach corner [dict keys $::corners] {
  read_spef -corner $corner $::build/routed.spef
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
}

# Registers keep their masters, so that their scan-enable and clock nets, each of which reaches dozens of
# registers across an area, are not routed again for them. In the trial on run r35's routed top this did not keep
# the detailed router from stopping at scan-enable pins (DRT-1231).
set registers [all_registers -cells]
set_dont_touch $registers

set setup_before [sta::worst_slack -max]
if {$setup_before < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -sequence "sizeup,swap,buffer,vt_swap" \
    -skip_buffer_removal -skip_pin_swap -skip_gate_cloning
}
unset_dont_touch $registers
puts "eco: setup [format %.1f $setup_before] ps before, [format %.1f [sta::worst_slack -max]] ps after the repair"

# hold: delay cells right in front of each endpoint under the margin that has setup room
set cell [lindex [get_lib_cells */$eco_hold_cell] 0]
set inserted 0
set endpoints {}
foreach path [find_timing_paths -path_delay min -slack_max $eco_hold_margin -group_path_count 10000 \
                -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend endpoints [get_full_name [get_property $path endpoint]]
}
foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if {$pin eq {}} {
    continue
  }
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

# Legalise with every unchanged cell locked, so that only new and resized cells move, and with a site kept free on
# each side of them, so that their pins do not crowd those of the cells beside them.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
  }
}
set padded [lmap name [dict keys $changed] {get_cells $name}]
if {$padded ne {}} {
  set_placement_padding -instances $padded -left 1 -right 1
}
detailed_placement
if {$padded ne {}} {
  set_placement_padding -instances $padded -left 0 -right 0
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master x y status
    if {[$inst getPlacementStatus] ne $status} {
      $inst setPlacementStatus $status
    }
    lassign [$inst getLocation] new_x new_y
    if {$new_x != $x || $new_y != $y} {
      dict set changed $name 1
    }
  }
}
check_placement -verbose
if {[dict size $before] + $inserted < [llength [$block getInsts]]} {
  puts "eco: [expr {[llength [$block getInsts]] - [dict size $before] - $inserted}] cells added by the setup repair"
}

# cells within reach um of a changed cell, in its row and the rows above and below, the changed cells included
proc cells_near {names reach} {
  set block [ord::get_db_block]
  set bin [ord::microns_to_dbu 10]
  set margin [ord::microns_to_dbu $reach]
  set row [ord::microns_to_dbu 0.27]
  set grid {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set b [expr {[$box xMin] / $bin}]} {$b <= [$box xMax] / $bin} {incr b} {
      dict lappend grid [list [expr {[$box yMin] / $row}] $b] $inst
    }
  }
  set near {}
  foreach name $names {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y0 [expr {[$box yMin] - $row}]
    set y1 [expr {[$box yMax] + $row}]
    for {set r [expr {$y0 / $row}]} {$r <= $y1 / $row} {incr r} {
      for {set b [expr {$x0 / $bin}]} {$b <= $x1 / $bin} {incr b} {
        if {![dict exists $grid [list $r $b]]} {
          continue
        }
        foreach inst [dict get $grid [list $r $b]] {
          set other [$inst getBBox]
          if {[$other xMax] >= $x0 && [$other xMin] <= $x1 && [$other yMax] >= $y0 && [$other yMin] <= $y1} {
            dict set near [$inst getName] 1
          }
        }
      }
    }
  }
  return [dict keys $near]
}

# the wires of every net on the named cells go, or of those with at most max_pins pins; returns their count
proc destroy_wires {names {max_pins 1000000}} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $max_pins} {
        continue
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
  }
  return $destroyed
}

# The wires of every net on a changed cell go, where the repair has left any, and those of the small nets (at most
# eight pins) on the cells beside them, so that the router finds their pins free; the incremental global route
# gives them new guides.
set destroyed [destroy_wires [dict keys $changed]]
set freed [cells_near [dict keys $changed] 1.0]
incr destroyed [destroy_wires $freed 8]
puts "eco: [dict size $changed] cells new, resized or moved, [llength $freed] with their neighbours; wires of $destroyed nets removed"
global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt

filler_placement [concat {*}[lmap vt $vts {list DECAP*_ASAP7_75t_$vt FILLER*_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

# The router can still stop at a pin without an access point (DRT-1231). In trials on run r34's routed top it
# stopped at scan pins of untouched registers; once the nets around the stopped pin had lost their wires too, the
# router went past that pin in the same session. So the nets on the cells within 2 um of each pin that it names go
# as well, and the route runs again, at most five times; the stage then fails.
proc cells_around_pins {output reach} {
  set names {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $output] {
    regsub {/[^/]+$} $pin {} inst_name
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
      error "eco: no cell $inst_name for the router's pin $pin"
    }
    lappend names $inst_name
  }
  if {$names eq {}} {
    return {}
  }
  return [cells_near $names $reach]
}
set eco_end_iterations [expr {[info exists eco_end_iterations] ? $eco_end_iterations : 64}]
set route_command [list detailed_route -output_drc $build/eco_drc.rpt -droute_end_iter $eco_end_iterations -verbose 1]
set attempt 0
while {[catch {tee -variable route_output $route_command} message]} {
  incr attempt
  set around [cells_around_pins $route_output 2.0]
  puts "eco: detailed route stopped ($message), attempt $attempt, [llength $around] cells around the named pins"
  if {$attempt >= 5 || $around eq {}} {
    error "eco: detailed route stopped $attempt times: $message"
  }
  puts "eco: wires of [destroy_wires $around] more nets removed"
}
set violations [detailed_route_num_drvs]
puts "eco: $violations violations"
set out [open $build/eco.violations w]
puts $out $violations
close $out
global_connect

save_design eco
eco_extract_apart $build/eco.odb eco
