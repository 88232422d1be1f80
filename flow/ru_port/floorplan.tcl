proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

proc edge_range {edge from to} {
  set width [expr {$::die_width}]
  return [format "%s:%.3f-%.3f" $edge [expr {$from * $width}] [expr {$to * $width}]]
}

# south edge: lanes and their clocks, receive west of transmit
set_io_pin_constraint -region [edge_range bottom 0.04 0.46] -pin_names [port_names {ru_rx_block*}]
set_io_pin_constraint -region [edge_range bottom 0.46 0.54] -pin_names [port_names {ru_rx_clk ru_tx_clk}]
set_io_pin_constraint -region [edge_range bottom 0.54 0.96] -pin_names [port_names {ru_tx_block*}]

# north edge: uplink under its alignment banks, downlink from the crossbar, then settings and status
set_io_pin_constraint -region [edge_range top 0.02 0.22] -pin_names [port_names {ul_*}]
set_io_pin_constraint -region [edge_range top 0.22 0.54] -pin_names [port_names {dl_*}]
set_io_pin_constraint -region [edge_range top 0.54 0.58] -pin_names [port_names {core_clk scan_clk}]
set_io_pin_constraint -region [edge_range top 0.58 0.86] -pin_names [port_names {cfg_*}]
set_io_pin_constraint -region [edge_range top 0.86 0.98] \
  -pin_names [port_names {port_rst link_up rx_alive stat_* scan_mode scan_en scan_in* scan_out*}]

# The lane domains' reset synchronizers are fenced under the port_rst pin: their asynchronous set
# path is bounded to 800 ps from a core_clk input that arrives 450 ps into the cycle, which the run
# south to the lane logic does not fit. Their outputs are synchronous to the slow lane clocks.
set block [ord::get_db_block]
set region [odb::dbRegion_create $block reset_syncs]
odb::dbBox_create $region [ord::microns_to_dbu [expr {0.80 * $die_width}]] [ord::microns_to_dbu [expr {$die_height - 8.0}]] \
  [ord::microns_to_dbu [expr {0.96 * $die_width}]] [ord::microns_to_dbu [expr {$die_height - 1.08}]]
set group [odb::dbGroup_create $region reset_syncs]
foreach inst [$block getInsts] {
  if {[string match {u_*_reset_sync.reset_stage*_reg} [$inst getName]] && [string match DFF* [[$inst getMaster] getName]]} {
    $group addInst $inst
    puts "floorplan: [$inst getName] fenced under port_rst"
  }
}
