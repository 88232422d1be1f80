source /opt/signoff/sdc.tcl

# sign-off names the mode, and the flow runs func
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
set functional_clocks {core_clk ru_rx_clk0 ru_rx_clk1 ru_rx_clk2 ru_rx_clk3 ru_tx_clk apb_clk}

# variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the kit's SRAM views are at the typical corner only, so their delays carry twice the margin
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x*]

# Sign-off defines in each mode only the clocks that run in it. The flow's stages, which time func, define
# scan_clk as well, so that the trunk built for it by hand stays a clock net that repair leaves alone. The
# partition pins that scan_clk reaches time nothing in func (see the partition clock pins below).
set mode_clocks [expr {$mode eq "shift" ? {scan_clk} : $functional_clocks}]
if {![info exists ::env(SIGNOFF_MODE)]} {
  lappend mode_clocks scan_clk
}

if {"core_clk" in $mode_clocks} {

  # core_clk
  create_clock -name core_clk -period 969.7 [get_ports core_clk]
  set_clock_uncertainty -setup 30 [get_clocks core_clk]

  # ru_rx_clk0 to ru_rx_clk3
  foreach lane {0 1 2 3} {
    create_clock -name ru_rx_clk$lane -period 2559.7 [get_ports ru_rx_clk$lane]
    set_clock_uncertainty -setup 75 [get_clocks ru_rx_clk$lane]
  }

  # ru_tx_clk
  create_clock -name ru_tx_clk -period 2560 [get_ports ru_tx_clk]
  set_clock_uncertainty -setup 75 [get_clocks ru_tx_clk]

  # apb_clk
  create_clock -name apb_clk -period 10000 [get_ports apb_clk]
  set_clock_uncertainty -setup 300 [get_clocks apb_clk]
}

# scan_clk, defined after the functional clocks, so that the clock tree builder takes each tree from its
# functional root and not through the clock muxes from scan_clk
if {"scan_clk" in $mode_clocks} {
  create_clock -name scan_clk -period 10000 [get_ports scan_clk]
  set_clock_uncertainty -setup 300 [get_clocks scan_clk]
}

# The clocks that a mode does not run are held still: scan_clk in func, where the tester stops it, and the
# functional clocks in shift, which the clock muxes do not pass.
foreach port [concat $functional_clocks scan_clk] {
  if {$port ni $mode_clocks} {
    set_case_analysis 0 [get_ports $port]
  }
}

# test controls
if {$mode eq "shift"} {
  # every clock mux passes scan_clk in shift mode, and every scan flop takes its scan input
  set_case_analysis 1 [get_ports scan_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  # every clock mux passes its functional clock in this mode
  set_case_analysis 0 [get_ports scan_mode]
  # scan_en is off and the tester holds the scan inputs still in functional mode. The scan flops' SI checks
  # do not depend on SE, so shift paths inside a domain keep their setup and hold checks here too.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_in*]
}

set_clock_uncertainty -hold 8 [all_clocks]

# partition clock pins by mode
# Each partition's view carries checks against scan_clk and against its functional clock pins, and shows none of
# the partition's own clock muxes, which pass one set by scan_mode. The arcs from the pins that the muxes block
# in this mode are disabled, so that every partition pin is timed against the clock that really reaches it.
# Flat timing reads the partitions' netlists, muxes and all, and has nothing to disable.
if {[get_lib_cells -quiet */ru_port] ne {}} {
  set partitions [get_cells {u_port0 u_port1 u_port2 u_port3}]
  if {$mode eq "shift"} {
    foreach pin {core_clk ru_rx_clk ru_tx_clk} {
      set_disable_timing -from $pin $partitions
    }
  } else {
    set_disable_timing -from scan_clk $partitions
  }
}

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

if {$mode eq "shift"} {

  # every port against the tester
  set scan_arrival [at_mean_arrival scan_clk]
  set tester_inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni [concat $functional_clocks scan_clk scan_mode scan_en]} {
      lappend tester_inputs $port
    }
  }
  set_input_delay {*}$scan_arrival -max 4000 $tester_inputs
  set_input_delay {*}$scan_arrival -min 0 $tester_inputs
  set_output_delay {*}$scan_arrival -max 4000 [all_outputs]
  set_output_delay {*}$scan_arrival -min 0 [all_outputs]

} else {

  # DU stream
  set core_arrival [at_mean_arrival core_clk]
  set du_inputs [get_ports {du_dl_tdata* du_dl_tkeep* du_dl_tlast du_dl_tuser du_dl_tvalid du_ul_tready}]
  set du_outputs [get_ports {du_dl_tready du_ul_tdata* du_ul_tkeep* du_ul_tlast du_ul_tuser du_ul_tvalid}]
  set_input_delay {*}$core_arrival -max 390 $du_inputs
  set_input_delay {*}$core_arrival -min 0 $du_inputs
  set_output_delay {*}$core_arrival -max 390 $du_outputs
  set_output_delay {*}$core_arrival -min 0 $du_outputs

  # lanes
  foreach lane {0 1 2 3} {
    set rx_arrival [at_mean_arrival ru_rx_clk$lane]
    set_input_delay {*}$rx_arrival -max 1280 [get_ports ru_rx_block$lane*]
    set_input_delay {*}$rx_arrival -min 0 [get_ports ru_rx_block$lane*]
  }
  set tx_arrival [at_mean_arrival ru_tx_clk]
  set_output_delay {*}$tx_arrival -max 1280 [get_ports ru_tx_block*]
  set_output_delay {*}$tx_arrival -min 0 [get_ports ru_tx_block*]

  # APB
  set apb_arrival [at_mean_arrival apb_clk]
  set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
  set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
  set_input_delay {*}$apb_arrival -max 4000 $apb_inputs
  set_input_delay {*}$apb_arrival -min 0 $apb_inputs
  set_output_delay {*}$apb_arrival -max 4000 $apb_outputs
  set_output_delay {*}$apb_arrival -min 0 $apb_outputs

  # resets
  # both resets assert asynchronously and release through reset synchronizers, so only their spread is bounded
  set_max_delay 800 -ignore_clock_latency -from [get_ports {core_rst_n apb_presetn}]
  set_false_path -hold -from [get_ports {core_rst_n apb_presetn}]

  # scan outputs, each against its own chain's clock
  set chain_clocks {
    0 core_clk 1 core_clk 2 core_clk 3 apb_clk
    4 core_clk 5 ru_rx_clk0 6 ru_tx_clk
    7 core_clk 8 ru_rx_clk1 9 ru_tx_clk
    10 core_clk 11 ru_rx_clk2 12 ru_tx_clk
    13 core_clk 14 ru_rx_clk3 15 ru_tx_clk
  }
  foreach {chain clock} $chain_clocks {
    set_output_delay -clock $clock 0 [get_ports "scan_out\[$chain\]"]
  }
  # a scan output only shows the last register of its chain in functional mode, and shift mode times it
  set_false_path -to [get_ports scan_out*]

  # crossings from apb_clk: request toggle, held address, data and direction
  set_max_delay 800 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]

  # crossings into apb_clk: acknowledge toggle, read data, core-ready and interrupt
  set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

  # crossings into the lane clocks: each partition's port_rst into its receive and transmit reset synchronizers
  foreach lane {0 1 2 3} {
    set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ru_rx_clk$lane]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ru_rx_clk$lane]
  }
  set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ru_tx_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ru_tx_clk]
}
