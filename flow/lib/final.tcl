source flow/lib/open.tcl
source flow/lib/report.tcl
load_design $build/eco.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# fill and supplies
# Hard placement blockages only steer the placers. Fill left out under them broke the rows' wells (62 n-wells
# without a tap between the top's crossbar columns in run r46), so they go before the fill.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}
filler_placement [concat {*}[lmap vt $vts {list DECAP*_ASAP7_75t_$vt FILLER*_ASAP7_75t_$vt}]]
global_connect
check_placement -verbose
check_supplies

# hand-off views: database and DEF before extraction, which drops the router's patches
save_design final
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER* DECAP*} $build/final_pg.v
set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
write_sdc -no_timestamp $build/final.sdc
# extract_parasitics leaves the session's timing corners without the extracted wires (on the top of run r32 the
# stage then read -24.7 ps of setup where sign-off read -206.0 ps), so each corner reads the written file
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build/final.spef
}
report_parasitic_annotation
report_stage final

# stream out with the kit's cell layouts
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt $vts {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  lappend gds_files $platform/gds/asap7sc7p5t_28_${vt}_220121a.gds
}
foreach macro $macros {
  lappend lefs $platform/lef/$macro.lef
}
foreach block $blocks {
  lappend lefs $::env(BLOCK_VIEWS)/$block.lef
  lappend gds_files $::env(BLOCK_VIEWS)/$block.gds
}
set stream_args [list --tech $platform/KLayout/asap7.lyt]
foreach lef $lefs {
  lappend stream_args --lef [file normalize $lef]
}
foreach gds $gds_files {
  lappend stream_args --gds [file normalize $gds]
}
exec $::env(PYTHON_EXE) flow/lib/stream.py $build/final.def $build/final.gds $design {*}$stream_args >@ stdout 2>@ stderr
