# The abstract read back as the chip reads it, beside the level's own database for its die and tracks
set design $::env(VIEW_DESIGN)
read_db $::env(VIEW_DATABASE)
read_lef $::env(VIEW_LEF)
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set master {}
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster $design]
  if {$found ne "NULL" && [file tail [$library getName]] eq [file rootname [file tail $::env(VIEW_LEF)]]} {
    set master $found
  }
}
if {$master eq {}} {
  foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster $design]
    if {$found ne "NULL"} {
      set master $found
    }
  }
}
if {$master eq {}} {
  error "view_abstract: $::env(VIEW_LEF) holds no macro $design"
}

set figures [open $::env(VIEW_FIGURES).new w]
set die [$block getDieArea]
puts $figures "size [$master getWidth] [$master getHeight] die [$die dx] [$die dy]"

# shapes by layer: pins, supply pins and obstructions
set shapes {}
foreach mterm [$master getMTerms] {
  set kind [expr {[$mterm getSigType] in {POWER GROUND} ? "supply" : "pin"}]
  puts $figures "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType]"
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      lappend shapes [list $kind [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0 [$mterm getName]]
    }
  }
}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  lappend shapes [list obstruction [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getDesignRuleWidth] {}]
}
set counts {}
foreach shape $shapes {
  dict incr counts "[lindex $shape 0] [lindex $shape 1]"
}
dict for {key count} $counts {
  puts $figures "shapes $key $count"
}

# M7 tracks of the level's own grid that the chip can use: a wire of minimum width on the track keeps the
# layer's spacing from every shape, wide or not (the spacing table), over the whole height or over part of it
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
if {$grid ne "NULL"} {
  set width [$m7 getWidth]
  set half [expr {$width / 2}]
  set blockers {}
  foreach shape $shapes {
    lassign $shape kind layer x0 y0 x1 y1 rule_width
    if {$layer ne "M7"} continue
    set shape_width [expr {$rule_width > 0 ? $rule_width : min($x1 - $x0, $y1 - $y0)}]
    set spacing [$m7 getSpacing $shape_width 0]
    lappend blockers [list [expr {$x0 - $spacing}] [expr {$x1 + $spacing}] $y0 $y1]
  }
  set blockers [lsort -integer -index 0 $blockers]
  set height [$die dy]
  set tracks 0
  set whole 0
  set free_length 0
  set free_tracks {}
  foreach x [$grid getGridX] {
    incr tracks
    set spans {}
    foreach blocker $blockers {
      lassign $blocker low high y0 y1
      if {$low >= $x + $half} break
      if {$high > $x - $half} {
        lappend spans [list $y0 $y1]
      }
    }
    set blocked 0
    set reach [$die yMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      set y0 [expr {max($y0, $reach)}]
      if {$y1 > $y0} {
        incr blocked [expr {$y1 - $y0}]
        set reach $y1
      }
    }
    if {$spans eq {}} {
      incr whole
      lappend free_tracks $x
    }
    incr free_length [expr {$height - $blocked}]
  }
  puts $figures [format "m7 tracks %d free_whole_height %d free_length_share %.4f" $tracks $whole \
    [expr {double($free_length) / ($tracks * double($height))}]]

  # the free tracks in runs of neighbours
  set pitch [$m7 getPitch]
  set first {}
  foreach x $free_tracks {
    if {$first eq {}} {
      set first $x
    } elseif {$x != $last + $pitch} {
      puts $figures "m7_free [ord::dbu_to_microns $first] [ord::dbu_to_microns $last] [expr {($last - $first) / $pitch + 1}]"
      set first $x
    }
    set last $x
  }
  if {$first ne {}} {
    puts $figures "m7_free [ord::dbu_to_microns $first] [ord::dbu_to_microns $last] [expr {($last - $first) / $pitch + 1}]"
  }
}
puts $figures end
close $figures
file rename -force $::env(VIEW_FIGURES).new $::env(VIEW_FIGURES)
