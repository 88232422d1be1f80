source flow/lib/open.tcl
set corner $::env(VIEW_CORNER)
read_db $::env(DATABASE)
set ::clock_tree_built [expr {[file tail $::env(DATABASE)] ni {floorplan.odb gplace.odb placed.odb}}]
read_constraints $::env(SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# parasitics of the stage the views come from
set spef [file rootname $::env(DATABASE)].spef
if {[file exists $spef] && [file mtime $spef] >= [file mtime $::env(DATABASE)]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

file mkdir $build/views
write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib
if {$corner eq "slow"} {
  # the shapes as they are, since a block covered whole on every layer leaves the top no track to its pins
  write_abstract_lef $build/views/$design.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/views/$design.v
}
