set build $::env(BUILD_DIR)
read_db $build/$::env(PICTURE_STAGE).odb

# one box a line: group, x0, y0, x1, y1 in um; cells are grouped by their first name part
set out [open $build/picture.boxes w]
set block [ord::get_db_block]
set die [$block getDieArea]
puts $out "die [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set group macro
  } elseif {[string match TAPCELL* [$master getName]] || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  } elseif {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} {
    set group clock
  } else {
    set group [lindex [split [string map {\\ {}} [$inst getName]] .\[] 0]
  }
  set box [$inst getBBox]
  puts $out "$group [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]"
}
close $out
exec $::env(PYTHON_EXE) flow/lib/picture.py $build/picture.boxes $build/$::env(PICTURE_STAGE).png >@ stdout 2>@ stderr
