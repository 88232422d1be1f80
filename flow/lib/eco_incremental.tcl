# Incremental ECO on a routed database, sourced by the ECO stage for a level that sets eco_incremental. The session
# has read the extracted parasitics into every corner. Only new, resized and moved cells change, and only the nets
# on their pins lose their wires, with the few nets that the detailed router would stop at (see below); every other
# wire stays as the detailed router left it.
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
# insert_buffer places each cell through the detailed placer's grid, which no command of this session has set up
# when the setup repair did not run, and it then stopped the program (SIGFPE in Opendp::pointOffMacro);
# check_placement sets the grid up.
check_placement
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

# the wires of every signal net on the named cells go; returns their count
proc destroy_wires {names} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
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

# The detailed router writes a wire that crosses the edge of one of its workers as two wires, cut where they meet.
# The first pass of an incremental route sets up every worker, and a worker takes a cut end inside a pin of the
# same net for a connection to that pin. Where the pin's access points all lie beyond the cut, the worker finds
# none of them in its box and the router stops with DRT-1231 (scan-enable pins of SDFHx1, whose M2 bar is 1 um
# long, in the trials on runs r34 to r36). Worker edges lie on the gcell grid, so every net with a wire end cut on
# a gcell line across the wire and inside one of its own pins is returned, with that pin and point.
proc nets_cut_at_pins {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set lines_x {}
  foreach x [$grid getGridX] {
    dict set lines_x $x 1
  }
  set lines_y {}
  foreach y [$grid getGridY] {
    dict set lines_y $y 1
  }
  set decoder [odb::dbWireDecoder]
  set found {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }

    # truncated ends (extension 0) of straight wires, on a gcell line across the wire
    set cuts {}
    set layer {}
    set path {}
    $decoder begin [$net getWire]
    while {1} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
        if {$op == $::odb::dbWireDecoder_POINT} {
          lassign [$decoder getPoint] x y
          set ext -1
        } else {
          lassign [$decoder getPoint_ext] x y ext
        }
        if {$path ne {}} {
          lassign [lindex $path end] x0 y0 ext0
          foreach {px py pext} [list $x0 $y0 $ext0 $x $y $ext] {
            set across [expr {($y0 == $y && [dict exists $lines_x $px]) || ($x0 == $x && [dict exists $lines_y $py])}]
            if {$pext == 0 && $across} {
              lappend cuts [list $layer $px $py]
            }
          }
        }
        lappend path [list $x $y $ext]
        continue
      }
      set path {}
      if {$op == $::odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                    $::odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
      }
    }
    if {$cuts eq {}} {
      continue
    }

    # the net's own pin shapes on the cut's layer
    set shapes {}
    foreach iterm [$net getITerms] {
      foreach geometry [$iterm getGeometries] {
        lassign $geometry shape_layer rect
        lappend shapes [$iterm getName] $shape_layer [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          lappend shapes PIN/[$bterm getName] [$box getTechLayer] $rect
        }
      }
    }
    foreach cut $cuts {
      lassign $cut layer x y
      foreach {pin shape_layer box} $shapes {
        lassign $box x0 y0 x1 y1
        if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
          lappend found [list [$net getName] $pin [$layer getName] $x $y]
        }
      }
    }
  }
  return $found
}

# The wires of every net on a changed cell go, where the repair has left any, and those of the nets cut inside
# their own pins; the incremental global route gives the changed nets new guides, and the cut nets keep theirs.
set destroyed [destroy_wires [dict keys $changed]]
set cut_nets {}
foreach cut [nets_cut_at_pins] {
  lassign $cut net_name pin layer x y
  set point "([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
  puts "eco: wire of $net_name cut inside $pin on $layer at $point um"
  dict set cut_nets $net_name 1
}
foreach net_name [dict keys $cut_nets] {
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: [dict size $changed] cells new, resized or moved, [dict size $cut_nets] nets cut inside their pins;\
  wires of $destroyed nets removed"
# The stage's global-route reserve can be larger than the level's route stage kept (0.15 on every layer at the
# top, against 0.10 and none on M7), and the incremental router then reports the unchanged routes as congested
# (GRT-0116 on run r36's database). Congestion is let through, and the detailed router has the last word.
global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt -allow_congestion

filler_placement [concat {*}[lmap vt $vts {list DECAP*_ASAP7_75t_$vt FILLER*_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose

# The detailed route runs in a session of its own on the saved database, since the router's peak (about 15 GB at
# the top) would come on top of this session's timing data.
save_design eco_placed
set ::env(ECO_END_ITERATIONS) [expr {[info exists eco_end_iterations] ? $eco_end_iterations : 64}]
exec openroad -no_init -no_splash -threads $::env(THREADS) -exit flow/lib/eco_route.tcl >@ stdout 2>@ stderr
eco_extract_apart $build/eco.odb eco
