# the netlist of the Vt-swapped database, for the top ECO's flat session (flow/scripts/eco_flat.tcl)
source flow/lib/open.tcl
read_db $build/vt.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/vt.v
