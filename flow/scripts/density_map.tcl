# Map of standard-cell density over the rows of a placed database, in square bins. Each figure is the area of
# the cells whose centres fall in the bin (fill and decap left out, taps kept) over the area of the rows there.
# Usage: DENSITY_DB=build/thames_fhm/grouted.odb openroad -no_init -no_splash -exit flow/scripts/density_map.tcl

read_db $::env(DENSITY_DB)
set block [ord::get_db_block]
set bin_um [expr {[info exists ::env(DENSITY_BIN)] ? $::env(DENSITY_BIN) : 10}]
set bin [ord::microns_to_dbu $bin_um]

# row area per bin
array set row_area {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    set low [expr {max([$box xMin], $x * $bin)}]
    set high [expr {min([$box xMax], ($x + 1) * $bin)}]
    if {$high > $low} {
      set key $x,$y
      if {![info exists row_area($key)]} {
        set row_area($key) 0.0
      }
      set row_area($key) [expr {$row_area($key) + ($high - $low) * double([$box dy])}]
    }
  }
}

# cell area per bin
array set cell_area {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
  if {![info exists cell_area($key)]} {
    set cell_area($key) 0.0
  }
  set cell_area($key) [expr {$cell_area($key) + double([$box getDX]) * [$box getDY]}]
}

# bins with at least a tenth of their area in rows
set die [$block getDieArea]
set columns [expr {([$die xMax] + $bin - 1) / $bin}]
set lines [expr {([$die yMax] + $bin - 1) / $bin}]
set counted 0
set total_cells 0.0
set total_rows 0.0
set over 0
puts "cell density in percent of row area, [format %g $bin_um] um bins, top row first"
for {set y [expr {$lines - 1}]} {$y >= 0} {incr y -1} {
  set line [format "%6.0f " [expr {$y * $bin_um}]]
  for {set x 0} {$x < $columns} {incr x} {
    set key $x,$y
    if {![info exists row_area($key)] || $row_area($key) < 0.1 * $bin * $bin} {
      append line "   ."
      continue
    }
    set cells [expr {[info exists cell_area($key)] ? $cell_area($key) : 0.0}]
    set density [expr {$cells / $row_area($key)}]
    append line [format "%4d" [expr {round(100 * $density)}]]
    if {$density > 0.2} {
      incr counted
      set total_cells [expr {$total_cells + $cells}]
      set total_rows [expr {$total_rows + $row_area($key)}]
      if {$density > 0.9} {
        incr over
      }
    }
  }
  puts $line
}
if {$counted == 0} {
  error "density_map: no bin holds cells"
}
puts [format "bins over 20%%: %d, their mean density %.1f%%, %d of them over 90%%" \
  $counted [expr {100 * $total_cells / $total_rows}] $over]
