source flow/lib/open.tcl
read_db $::env(DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set output $::env(HANDOFF_DIR)/$design.lef

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc rect {box} {
  lassign $box x0 y0 x1 y1
  return "RECT [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

proc empty {box} {
  lassign $box x0 y0 x1 y1
  return [expr {$x0 >= $x1 || $y0 >= $y1}]
}

proc edge_of {box} {
  lassign $box x0 y0 x1 y1
  set die $::die
  if {$y1 == [$die yMax]} { return north }
  if {$y0 == [$die yMin]} { return south }
  if {$x0 == [$die xMin]} { return west }
  if {$x1 == [$die xMax]} { return east }
  return inside
}

# ports and their shapes
set pins {}
set power {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {$shapes eq {}} {
    error "handoff: port $name has no pin shape"
  }
  if {[$bterm getSigType] in {POWER GROUND}} {
    dict set power $name [list [$bterm getSigType] $shapes]
  } else {
    dict set pins $name [list [$bterm getIoType] [$bterm getSigType] $shapes]
  }
}

# Supply pins: the M9 grid pins and every M8 strap of the same net, so that the chip can place its bumps and
# route over the core between them.
foreach name [dict keys $power] {
  lassign [dict get $power $name] use shapes
  foreach swire [[$block findNet $name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M8"} {
        lappend shapes M8 [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  dict set power $name [list $use $shapes]
}

# M1 to M6 are taken whole, apart from a window around each pin, which keeps the pin's own spacing
set obstructions {}
foreach name {M1 M2 M3 M4 M5 M6} {
  set layer [$tech findLayer $name]
  set gap [$layer getSpacing]
  set windows {north {} south {} west {} east {}}
  set depth {north 0 south 0 west 0 east 0}
  foreach {pin value} $pins {
    foreach {pin_layer box} [lindex $value 2] {
      if {$pin_layer ne $name} continue
      lassign $box x0 y0 x1 y1
      set edge [edge_of $box]
      switch $edge {
        north { dict lappend windows north [list [expr {$x0 - $gap}] [expr {$x1 + $gap}]]
                dict set depth north [expr {max([dict get $depth north], [$die yMax] - $y0 + $gap)}] }
        south { dict lappend windows south [list [expr {$x0 - $gap}] [expr {$x1 + $gap}]]
                dict set depth south [expr {max([dict get $depth south], $y1 - [$die yMin] + $gap)}] }
        west  { dict lappend windows west [list [expr {$y0 - $gap}] [expr {$y1 + $gap}]]
                dict set depth west [expr {max([dict get $depth west], $x1 - [$die xMin] + $gap)}] }
        east  { dict lappend windows east [list [expr {$y0 - $gap}] [expr {$y1 + $gap}]]
                dict set depth east [expr {max([dict get $depth east], [$die xMax] - $x0 + $gap)}] }
        default { error "handoff: pin $pin on $name lies inside the die" }
      }
    }
  }
  set x0 [expr {[$die xMin] + [dict get $depth west]}]
  set y0 [expr {[$die yMin] + [dict get $depth south]}]
  set x1 [expr {[$die xMax] - [dict get $depth east]}]
  set y1 [expr {[$die yMax] - [dict get $depth north]}]
  lappend obstructions $name [list $x0 $y0 $x1 $y1]

  # the band along each edge, less the windows
  dict for {edge list} $windows {
    switch $edge {
      north { set low [$die xMin]; set high [$die xMax] }
      south { set low [$die xMin]; set high [$die xMax] }
      west  { set low $y0; set high $y1 }
      east  { set low $y0; set high $y1 }
    }
    set along {}
    set start $low
    foreach window [lsort -integer -index 0 $list] {
      lassign $window from to
      if {$from > $start} {
        lappend along [list $start [expr {min($from, $high)}]]
      }
      set start [expr {max($start, $to)}]
    }
    if {$start < $high} {
      lappend along [list $start $high]
    }
    foreach span $along {
      lassign $span from to
      switch $edge {
        north { set box [list $from $y1 $to [$die yMax]] }
        south { set box [list $from [$die yMin] $to $y0] }
        west  { set box [list [$die xMin] $from $x0 $to] }
        east  { set box [list $x1 $from [$die xMax] $to] }
      }
      if {![empty $box]} {
        lappend obstructions $name $box
      }
    }
  }
}

# M7: the floorplan keeps a third of the tracks free with obstructions of the whole die height, which the
# router avoided. The rest of the layer is taken, up to the last track that the router could use beside each free
# band, and every M7 shape of the layout that reaches into a free band is listed as it is: the supply via stacks.
set m7 [$tech findLayer M7]
set free {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $m7} continue
  if {[$box yMin] != [$die yMin] || [$box yMax] != [$die yMax]} {
    error "handoff: an M7 obstruction does not span the die ([um [$box xMin]] to [um [$box xMax]] um)"
  }
  lappend free [list [$box xMin] [$box xMax]]
}
if {$free eq {}} {
  error "handoff: no M7 obstruction keeps tracks free for the chip"
}
set free [lsort -integer -index 0 $free]
set reach [expr {[$m7 getSpacing] + [$m7 getWidth] / 2}]
set start [$die xMin]
set taken {}
foreach band $free {
  lassign $band from to
  if {$from - $reach > $start} {
    lappend taken [list $start [$die yMin] [expr {$from - $reach}] [$die yMax]]
  }
  set start [expr {$to + $reach}]
}
if {$start < [$die xMax]} {
  lappend taken [list $start [$die yMin] [$die xMax] [$die yMax]]
}

proc in_free_band {box} {
  lassign $box x0 y0 x1 y1
  foreach band $::free {
    lassign $band from to
    if {$x0 < $to + $::reach && $x1 > $from - $::reach} {
      return 1
    }
  }
  return 0
}

proc via_boxes {via x y layer} {
  set boxes {}
  foreach box [$via getBoxes] {
    if {[$box getTechLayer] eq $layer} {
      lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

set in_bands {}
set counted {signal 0 supply 0}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set boxes [via_boxes $via {*}[$sbox getViaXY] $m7]
        } elseif {[$sbox getTechLayer] eq $m7} {
          set boxes [list [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
        } else {
          continue
        }
        foreach box $boxes {
          if {[in_free_band $box]} {
            lappend in_bands $box
            dict incr counted supply
          }
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set item [$shape cget -shape]
      if {[$item isVia]} {
        set via [$item getTechVia]
        if {$via eq "NULL"} {
          set via [$item getVia]
        }
        set boxes [via_boxes $via {*}[$item getViaXY] $m7]
      } elseif {[$item getTechLayer] eq $m7} {
        set box [$item getBox]
        set boxes [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      } else {
        continue
      }
      foreach box $boxes {
        if {[in_free_band $box]} {
          lappend in_bands $box
          dict incr counted signal
        }
      }
    }
  }
}
puts "handoff: [llength $free] free M7 bands, [dict get $counted supply] supply and [dict get $counted signal] signal M7 shapes reach into them"

# write the abstract
set lef [open $output.new w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef "UNITS\n  DATABASE MICRONS [$block getDbUnitsPerMicron] ;\nEND UNITS\n"
puts $lef "MACRO $design"
puts $lef "  CLASS BLOCK ;"
puts $lef "  FOREIGN $design 0 0 ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
foreach name [lsort -dictionary [dict keys $pins]] {
  lassign [dict get $pins $name] direction use shapes
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  foreach {layer box} $shapes {
    puts $lef "      LAYER $layer ;"
    puts $lef "        [rect $box]"
  }
  puts $lef "    END"
  puts $lef "  END $name"
}
foreach name [lsort [dict keys $power]] {
  lassign [dict get $power $name] use shapes
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  foreach layer {M9 M8} {
    puts $lef "      LAYER $layer ;"
    foreach {shape_layer box} $shapes {
      if {$shape_layer eq $layer} {
        puts $lef "        [rect $box]"
      }
    }
  }
  puts $lef "    END"
  puts $lef "  END $name"
}
puts $lef "  OBS"
foreach name {M1 M2 M3 M4 M5 M6} {
  puts $lef "    LAYER $name ;"
  foreach {layer box} $obstructions {
    if {$layer eq $name} {
      puts $lef "      [rect $box]"
    }
  }
}
# The taken part of M7 is one shape per band, which a router would hold to the spacing of a wide wire. It
# stands for minimum-width wires, so it keeps minimum spacing.
puts $lef "    LAYER M7 DESIGNRULEWIDTH [um [$m7 getWidth]] ;"
foreach box $taken {
  puts $lef "      [rect $box]"
}
puts $lef "    LAYER M7 ;"
foreach box [lsort -unique $in_bands] {
  puts $lef "      [rect $box]"
}
puts $lef "  END"
puts $lef "END $design\n"
puts $lef "END LIBRARY"
close $lef
file rename -force $output.new $output
puts "handoff: $output written, [dict size $pins] signal pins, [dict size $power] supply pins"

# pin map: edge, layer and position along the edge, in the order met going clockwise from the south-west corner
set rows {}
foreach name [dict keys $pins] {
  lassign [dict get $pins $name] direction use shapes
  lassign $shapes layer box
  lassign $box x0 y0 x1 y1
  set edge [edge_of $box]
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set key [dict get {west 0 north 1 east 2 south 3} $edge]
  set along [dict get [list west $y north $x east [expr {-$y}] south [expr {-$x}]] $edge]
  lappend rows [list $key $along $name [string tolower $direction] $edge $layer [um $x] [um $y]]
}
set map [open $::env(HANDOFF_DIR)/${design}_pins.csv w]
puts $map "pin,direction,edge,layer,x_um,y_um"
foreach row [lsort -index 0 -integer [lsort -index 1 -real $rows]] {
  puts $map [join [lrange $row 2 end] ,]
}
close $map
