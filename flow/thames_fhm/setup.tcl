set design thames_fhm
set vts {L R SL}
set macros {fakeram_256x128 fakeram_256x64}
set blocks {ru_port}

# floorplan, sized from the first synthesis (14,995 um2 of top cells)
set utilization {}
set aspect {}
set core_margin {1.08 1.08}
set die_width 289.98
set die_height 255.96

# placement
set place_density 0.62
set max_routing_layer M7
set pin_layers {M4 M5}

# Global placement spreads the padded cells to one density everywhere, and a register is padded less for its
# size than a small gate, so a band of registers ends the fullest. The clock tree stage then adds its gate copies
# and hold buffers beside the registers. In run r44 the band between the SRAM columns and the north edge, where
# the framer's message buffers lie, held 82.7% of its rows after placement and 95.0% on the global routes, and the
# detailed route had not converged after 19 passes. That band, over the DU pins' span, is held to a share of the
# placement density, as a partial blockage that exists only during global placement.
set place_reserve_share 0.85

# The band's blockage is made and removed around the one global placement, since the legalizer and the router
# are not to see it.
proc north_band_blockage {} {
  set block [ord::get_db_block]
  set top 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::macros} {
      set top [expr {max($top, [[$inst getBBox] yMax])}]
    }
  }
  set xs {}
  foreach bterm [$block getBTerms] {
    if {[string match du_* [$bterm getName]]} {
      lappend xs [[$bterm getBBox] xMin] [[$bterm getBBox] xMax]
    }
  }
  if {$top == 0 || $xs eq {}} {
    error "gplace: no SRAM or no DU pin found for the north band"
  }
  set box [list [tcl::mathfunc::min {*}$xs] $top [tcl::mathfunc::max {*}$xs] [[$block getCoreArea] yMax]]
  set blockage [odb::dbBlockage_create $block {*}$box]
  $blockage setMaxDensity [expr {100.0 * $::place_reserve_share}]
  puts [format "gplace: band %.1f %.1f %.1f %.1f um held to %.0f%% of the placement density" \
    {*}[lmap value $box {ord::dbu_to_microns $value}] [expr {100.0 * $::place_reserve_share}]]
  return $blockage
}

# The downlink crossbar's 4:1 selects lie in the band between the partition row and the downlink banks, between
# the pin edges of the outer two banks. In run r45 three quarters of the detailed router's markers from its
# fourth pass on lay there, on M2 to M4, while the global routes had no overflow. Global placement holds the
# window to the same share as the north band, and the floorplan keeps cells out from between M5 strap pairs
# that stand close together there.
proc crossbar_window {} {
  set block [ord::get_db_block]
  set banks {}
  set row_top 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} {
      set box [$inst getBBox]
      lappend banks [list [$box xMin] [$box xMax] [$box yMin]]
    } elseif {$master in $::blocks} {
      set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
    }
  }
  if {[llength $banks] != 4 || $row_top == 0} {
    error "crossbar window: [llength $banks] downlink banks and a partition row top at $row_top"
  }
  set banks [lsort -integer -index 0 $banks]
  set bottom [tcl::mathfunc::min {*}[lmap bank $banks {lindex $bank 2}]]
  return [list [lindex $banks 0 1] $row_top [lindex $banks end 0] $bottom]
}

proc crossbar_blockage {} {
  set box [crossbar_window]
  set blockage [odb::dbBlockage_create [ord::get_db_block] {*}$box]
  $blockage setMaxDensity [expr {100.0 * $::place_reserve_share}]
  puts [format "gplace: crossbar %.1f %.1f %.1f %.1f um held to %.0f%% of the placement density" \
    {*}[lmap value $box {ord::dbu_to_microns $value}] [expr {100.0 * $::place_reserve_share}]]
  return $blockage
}

if {[info commands global_placement] ne {}} {
  rename global_placement global_placement_everywhere
  proc global_placement {args} {
    set blockages [list [north_band_blockage] [crossbar_blockage]]
    global_placement_everywhere {*}$args
    foreach blockage $blockages {
      odb::dbBlockage_destroy $blockage
    }
  }
}

# power grid: layer, width, spacing, pitch, offset. M8 covers the partition's M6 straps, and over a
# partition placed 5.4 um above the core's edge the two meet through M7 straps of the partition's own grid (the
# top's floorplan). The top's own M5 straps join M8 directly, which keeps M6 and M7 free for signals outside the
# partitions.
# Fed at the bumps, run r35's layout dropped 21.7 mV on VSS, a quarter of the grid's loss in M8 (0.288 um) and a
# fifth in M9 (1.6 um every 10.8 um). M8 grows to 0.49 um, the widest that keeps the 0.096 um gap over the
# partition's straps within the layer's spacing table, each net's strap reaching out on its own side. M9 straps
# come every 5.4 um, 1.0 um apart, the spacing that the table asks between straps this wide.
# Run r39 dropped 2.028% on VSS (sign-off) at a clock buffer in the channel between two uplink SRAM columns, whose
# rail reached its nearest VSS M5 strap 5.3 um away, the strap on the other side lying inside the SRAM's halo. A
# second M5 pair in every other gap between the M7 bands (every 12.288 um) took that point to 1.379% in OpenROAD's
# analyzer, fed at the bump points with sign-off's instance power, where r39's own grid read 2.055%; its straps
# keep at least 0.504 um from every SRAM pin edge and partition edge, and its M5-M8 via stacks stay out of the M7
# bands. M5 straps then take 9.3% of the layer's tracks over the core (6.3% before). A second pair in every gap
# finds no offset clear of the pin and partition edges, which fall densely between 2.4 and 4.9 um of each period.
set straps {
  M5 0.12  0.072 6.144  4.224
  M5 0.12  0.072 12.288 8.328
  M8 0.49  0.096 5.4    0.311
  M9 1.6   1.0   5.4    2.0
}
set strap_connects {
  M2 M5 {}
  M5 M8 0.078
  M8 M9 0.114
}
set grid_pin_layer M9
set macro_grids {
  {fakeram_256x128 fakeram_256x64} {2 2 2 2} {M4 M5 {}}
}

# scan chains: three on core_clk and one on apb_clk; the partitions' chains pass through
set scan_chains {
  core_clk scan_in[0] scan_out[0]
  core_clk scan_in[1] scan_out[1]
  core_clk scan_in[2] scan_out[2]
  apb_clk  scan_in[3] scan_out[3]
}
set scan_enable scan_en
set sync_first_stage {*sync_stage0_reg*}
