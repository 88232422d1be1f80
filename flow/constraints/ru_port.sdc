source /opt/signoff/sdc.tcl

# sign-off names the mode and the flow runs func. The partition's views take both modes at once, so that the top
# finds arcs to scan_clk as well as to the functional clocks.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(VIEW_CORNER)]} {
  set mode views
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan_clk
if {$mode in {shift views}} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
}

if {$mode in {func views}} {

  # core_clk
  create_clock -name core_clk -period 969.7 [get_ports core_clk]
  set_clock_uncertainty -setup 30 [get_clocks core_clk]

  # ru_rx_clk
  create_clock -name ru_rx_clk -period 2559.7 [get_ports ru_rx_clk]
  set_clock_uncertainty -setup 75 [get_clocks ru_rx_clk]

  # ru_tx_clk
  create_clock -name ru_tx_clk -period 2560 [get_ports ru_tx_clk]
  set_clock_uncertainty -setup 75 [get_clocks ru_tx_clk]
}

set_clock_uncertainty -hold 8 [all_clocks]
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
if {$mode eq "shift"} {
  # every clock mux passes scan_clk in shift mode, and every scan flop takes its scan input
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode eq "func"} {
  # every clock mux passes its functional clock in functional mode
  set_case_analysis 0 [get_ports scan_mode]
  # scan_en is off and the tester holds the scan inputs still in functional mode. The scan flops' SI checks
  # do not depend on SE, so shift paths inside a domain keep their setup and hold checks here too.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_in*]
}

# drivers and loads
# the views are written without input drivers, since the timing model would count the clock port's driver into every arc
if {$mode ne "views"} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# tester
if {$mode eq "shift"} {
  set scan_arrival [at_mean_arrival scan_clk]
  set tester_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni {core_clk ru_rx_clk ru_tx_clk scan_clk scan_mode scan_en}} {
      lappend tester_inputs $port
    }
  }
  set_input_delay {*}$scan_arrival -max 4000 $tester_inputs
  set_input_delay {*}$scan_arrival -min 0 $tester_inputs
  set_output_delay {*}$scan_arrival -max 4000 [all_outputs]
  set_output_delay {*}$scan_arrival -min 0 [all_outputs]
} elseif {$mode eq "views"} {
  set scan_arrival [at_mean_arrival scan_clk]
  set_input_delay {*}$scan_arrival -max 4000 [get_ports {scan_in* scan_en}]
  set_input_delay {*}$scan_arrival -min 0 [get_ports {scan_in* scan_en}]
  set_output_delay {*}$scan_arrival -max 4000 [get_ports scan_out*]
  set_output_delay {*}$scan_arrival -min 0 [get_ports scan_out*]
}

if {$mode in {func views}} {

  # crossbar, settings and port reset from the top
  set core_arrival [at_mean_arrival core_clk]
  set crossbar_inputs [get_ports {dl_data* dl_keep* dl_first dl_last dl_error dl_valid}]
  set_input_delay {*}$core_arrival -max 600 $crossbar_inputs
  set_input_delay {*}$core_arrival -min 0 $crossbar_inputs
  set_input_delay {*}$core_arrival -max 600 [get_ports cfg_*]
  set_input_delay {*}$core_arrival -min 0 [get_ports cfg_*]
  set_input_delay {*}$core_arrival -max 450 [get_ports port_rst]
  set_input_delay {*}$core_arrival -min 0 [get_ports port_rst]

  # credit, uplink and status to the band above
  set band_outputs [get_ports {dl_credit ul_* link_up rx_alive stat_*}]
  set_output_delay {*}$core_arrival -max 450 $band_outputs
  set_output_delay {*}$core_arrival -min 0 $band_outputs

  # lanes, timed from the clock pins on the south edge
  set_input_delay -clock ru_rx_clk -max 1300 [get_ports ru_rx_block*]
  set_input_delay -clock ru_rx_clk -min -50 [get_ports ru_rx_block*]
  set_output_delay -clock ru_tx_clk -max 1500 [get_ports ru_tx_block*]
  set_output_delay -clock ru_tx_clk -min 0 [get_ports ru_tx_block*]

  # crossings from ru_rx_clk: rx_fifo write pointer, FIFO words, block lock and the alive divider
  set_max_delay 800 -ignore_clock_latency -from [get_clocks ru_rx_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks ru_rx_clk] -to [get_clocks core_clk]

  # crossings into ru_rx_clk: rx_fifo read pointer, and port_rst into the receive reset synchronizer
  set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ru_rx_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ru_rx_clk]

  # crossings into ru_tx_clk: tx_fifo write pointer, FIFO words, and port_rst into the transmit reset synchronizer
  set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ru_tx_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ru_tx_clk]

  # crossings from ru_tx_clk: tx_fifo read pointer
  set_max_delay 800 -ignore_clock_latency -from [get_clocks ru_tx_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks ru_tx_clk] -to [get_clocks core_clk]
}

if {$mode eq "func"} {
  # scan outputs, each against its own chain's clock
  foreach {clock chain} {core_clk 0 ru_rx_clk 1 ru_tx_clk 2} {
    set_output_delay -clock $clock 0 [get_ports "scan_out\[$chain\]"]
  }
  # a scan output only shows the last register of its chain in functional mode, and shift mode times it
  set_false_path -to [get_ports scan_out*]
}
