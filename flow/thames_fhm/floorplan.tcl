proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Every macro and partition keeps a halo free of cells, 2 um round a bank as the taps keep, and 1 um round a
# partition, whose strip and channels carry repeaters.
proc place_fixed {pattern x y orient {halo 2.0}} {
  set matches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "floorplan: $pattern matches [llength $matches] instances"
  }
  set inst [lindex $matches 0]
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  set width [ord::microns_to_dbu $halo]
  odb::dbBox_create $inst $width $width $width $width
}

# partitions in a row 5.4 um above the south edge (one strap pitch, so their M6 straps meet the top's M8),
# 11.988 um apart and centred. The partition's pins lie on its own M5 tracks (48 nm pitch), so each partition
# starts on a multiple of 48 nm, or the detailed router finds no access point to its pins (DRT-0073 in run
# r29): the pitch of 68.688 um is 1,431 tracks.
set track 0.048
set partition_width 56.70
set partition_height 113.40
set partition_y 5.4
set channel 11.988
set row_width [expr {4 * $partition_width + 3 * $channel}]
set partition_x0 [expr {floor(($die_width - $row_width) / 2 / $track + 1e-6) * $track}]
for {set port 0} {$port < 4} {incr port} {
  set x($port) [expr {$partition_x0 + $port * ($partition_width + $channel)}]
  place_fixed u_port$port $x($port) $partition_y R0 1.0
}

# A third of the M7 tracks stays free for the chip's own routes: bands of 2.048 um (32 tracks) every 6.144 um over
# the whole die, which after_power_grid below keeps the top's router out of. The partition's M6 straps meet the
# top's M8 straps over their whole length, and stacked vias there put an M7 plate of the partition's width under
# each pair, which crossed every free band and broke the deck's largest M7 width (M7.W.2, 640 nm). Each
# partition therefore joins M8 through M7 straps of its own, a VDD and a VSS strap of 0.544 um centred between
# two free bands, so that the vias stand only where M7 is the top's anyway.
set m7_band_start 0.016
set m7_band_width 2.048
set m7_band_pitch 6.144
set m7_strap_width 0.544
set m7_strap_spacing 0.544
set m7_pair_start [expr {$m7_band_start + $m7_band_width + ($m7_band_pitch - $m7_band_width) / 2 \
                           - $m7_strap_width - $m7_strap_spacing / 2}]
# The offset counts from the partition's west edge and must lie in [0, pitch): pdngen draws a strap pair at a
# negative offset too, outside the partition. Up to run r41 the offset was fmod(..., pitch) of a negative number
# for u_port1 to u_port3 (-5.248, -0.208 and -1.312 um), which put a pair into the channel west of each; in run
# r41 a VDD M5-M8 via stack of the top's second M5 pair landed inside u_port3's VSS strap there (the one VDD-VSS
# short of sign-off's routing and lvs checks, on M7 at 218.496, 7.377 um).
set instance_grids {}
for {set port 0} {$port < 4} {incr port} {
  set offset [expr {fmod(fmod($m7_pair_start - $x($port), $m7_band_pitch) + $m7_band_pitch, $m7_band_pitch)}]
  lappend instance_grids u_port$port [format %.3f $offset]
}
proc partition_grids {} {
  foreach {instance offset} $::instance_grids {
    set grid partition_$instance
    define_pdn_grid -name $grid -voltage_domains CORE -macro -instances $instance -halo {0 0 0 0}
    add_pdn_stripe -grid $grid -layer M7 -width $::m7_strap_width -spacing $::m7_strap_spacing \
      -pitch $::m7_band_pitch -offset $offset
    add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch 0.078
    add_pdn_connect -grid $grid -layers {M7 M8} -cut_pitch 0.078
  }
}
# The shared power grid script sets the voltage domain, which drops any grid defined before it, and then runs
# pdngen once; a second pdngen over the built grid did not end in 15 minutes. So the partitions' grids are
# defined in the one call, through a wrapper that restores the command before it runs.
rename pdngen pdngen_with_partitions
proc pdngen {args} {
  partition_grids
  rename pdngen {}
  rename pdngen_with_partitions pdngen
  pdngen {*}$args
}

# no logic between the partitions. Nets from one channel to the next could only cross a partition on the
# vertical M7, and a global route put 4,979 overflows over the partitions. The blockages are soft, since
# repeaters on the nets along a channel have nowhere else to go.
for {set port 0} {$port < 3} {incr port} {
  set left [expr {$x($port) + $partition_width}]
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $left] [ord::microns_to_dbu $partition_y] \
    [ord::microns_to_dbu [expr {$left + $channel}]] [ord::microns_to_dbu [expr {$partition_y + $partition_height}]]]
  $blockage setSoft
}

# no logic in the margins west and east of the row either. A cell there reaches the rest of the top only
# through the band or on M7, and in run r32 the combiner, port control and alignment cells packed into the east
# margin beside the north-east corner of partition 3 left 2,772 violations in 22 x 25 um. The margins' cells go
# to the band, which the taller band has room for; repeaters may still stand in the margins.
set margin_right [expr {$x(3) + $partition_width}]
foreach {left right} [list [ord::dbu_to_microns [[$block getCoreArea] xMin]] $x(0) $margin_right \
                        [ord::dbu_to_microns [[$block getCoreArea] xMax]]] {
  set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $left] [ord::microns_to_dbu $partition_y] \
    [ord::microns_to_dbu $right] [ord::microns_to_dbu [expr {$partition_y + $partition_height}]]]
  $blockage setSoft
}

# no logic in the strip south of the row, which the plan keeps for routing: the ru_tx_clk trunk and the lane nets.
# Run r35's placement put 325 registers and 1,180 other cells there, among them alignment write registers, port
# settings and their logic, which reach the rest of the top only through a margin or a channel: its worst setup
# path ran from the band down the east margin to the strip and back, and lost 124 ps from the global routes to
# the extraction. Soft, like the others, so that the trunk's buffers and the lane ports' buffers still stand here.
set blockage [odb::dbBlockage_create $block [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] \
  [[$block getCoreArea] xMax] [ord::microns_to_dbu $partition_y]]
$blockage setSoft

# macro band above the band of alignment write registers. Banks face their pins (west edge in R0) to a
# logic channel in mirrored pairs: port 0 and 1, the downlink pairs either side of the centre, port 2 and 3.
# The banks' M4 pins are centred 12 nm above a multiple of 48 nm from the macro's origin, as the M4 tracks are
# from the die's, so each bank starts on a multiple of 48 nm in y; at 128.0 um no pin held a track and the
# detailed router could not reach them (DRT-0255 in run r29). The band between the partition row and the banks
# carries every horizontal wire to the partitions' north pins, since the partitions block M2 to M6 and M7 runs
# vertical. At 9.2 um it held 4,952 of the 7,720 violations that detailed routing left in run r32, so the banks
# stand 10.8 um higher (40 rows, 225 M4 tracks and two strap pitches), 20.0 um above the row. In x, a bank on a multiple of 48 nm has an M5
# track over its pins in either orientation.
proc on_grid {x} {
  return [format %.3f [expr {floor($x / $::track + 1e-6) * $::track}]]
}
set bank_y 138.768
set bank_pitch 43.008
set bank_width 16.72
set pair_channel 12.0
set back_gap 4.0
set centre [expr {$die_width / 2}]
set downlink_x(1) [expr {$centre - $back_gap / 2 - $bank_width}]
set downlink_x(0) [expr {$downlink_x(1) - $pair_channel - $bank_width}]
set downlink_x(2) [expr {$centre + $back_gap / 2}]
set downlink_x(3) [expr {$downlink_x(2) + $bank_width + $pair_channel}]
set align_x(1) [expr {$downlink_x(0) - $back_gap - $bank_width}]
set align_x(0) [expr {$align_x(1) - $pair_channel - $bank_width}]
set align_x(2) [expr {$downlink_x(3) + $bank_width + $back_gap}]
set align_x(3) [expr {$align_x(2) + $bank_width + $pair_channel}]
foreach bank {0 1 2 3} orient {MY R0 MY R0} {
  place_fixed "u_dl_buffer.g_bank?$bank?.*u_macro" [on_grid $downlink_x($bank)] $bank_y $orient
}
foreach port {0 1 2 3} orient {MY R0 MY R0} {
  place_fixed "u_ul_align.g_port?$port?.*u_bank_even.u_macro" [on_grid $align_x($port)] $bank_y $orient
  place_fixed "u_ul_align.g_port?$port?.*u_bank_odd.u_macro" [on_grid $align_x($port)] [expr {$bank_y + $bank_pitch}] $orient
}

# pins: DU stream, core_clk and scan_clk north, APB, resets and test west, lanes south under their partition
#
# The pins are placed before any cell, and the pin placer then puts each pin as near the middle of its region
# as the track slots allow. In run r33 the 296 DU pins and their port buffers packed into about 18 um of the north
# edge, which held 4,201 of the 4,648 violations that detailed routing left. Each DU pin therefore gets a slot of
# its own, evenly spread over the north edge, the two directions interleaved bit by bit with each byte's keep bits
# after its data and the controls in the middle.
#
# core_clk and scan_clk enter side by side straight above the core clock mux, which stands in the logic channel of
# the east downlink pair (the clock file), and the DU slots leave a gap of 10 um for them there. From the north-east
# corner the core_clk trunk ran about 130 um to the mux, and scan_clk, from the west edge, reached the top's
# registers through the mux at up to 510.4 ps in run r36.
set du_pins {}
for {set byte 0} {$byte < 16} {incr byte} {
  for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
    lappend du_pins "du_dl_tdata\[$bit\]" "du_ul_tdata\[$bit\]"
  }
  lappend du_pins "du_dl_tkeep\[$byte\]" "du_ul_tkeep\[$byte\]"
  if {$byte == 7} {
    lappend du_pins du_dl_tvalid du_dl_tready du_dl_tlast du_dl_tuser du_ul_tvalid du_ul_tready du_ul_tlast du_ul_tuser
  }
}
if {[llength [port_names $du_pins]] != [llength [port_names du_*]]} {
  error "floorplan: [llength [port_names $du_pins]] of [llength [port_names du_*]] DU ports have a slot"
}
set clock_pin_x [expr {$downlink_x(2) + $bank_width + $pair_channel / 2}]
set clock_gap 10.0
set du_west 40.0
set du_east [expr {236.0 + $clock_gap}]
set du_slot [expr {($du_east - $du_west - $clock_gap) / [llength $du_pins]}]
set slot 0
foreach name $du_pins {
  set left [expr {$du_west + $slot * $du_slot}]
  if {$left + $du_slot > $clock_pin_x - $clock_gap / 2} {
    set left [expr {$left + $clock_gap}]
  }
  set_io_pin_constraint -region [format "top:%.3f-%.3f" $left [expr {$left + $du_slot}]] -pin_names [port_names $name]
  incr slot
}
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$clock_pin_x - 1.5}] [expr {$clock_pin_x - 0.5}]] \
  -pin_names [port_names core_clk]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$clock_pin_x + 0.5}] [expr {$clock_pin_x + 1.5}]] \
  -pin_names [port_names scan_clk]
set_io_pin_constraint -region left:120-240 -pin_names [port_names {apb_* core_rst_n}]
set_io_pin_constraint -region left:20-120 -pin_names [port_names {scan_mode scan_en scan_in* scan_out*}]
for {set port 0} {$port < 4} {incr port} {
  set left [expr {$x($port) + 2}]
  set right [expr {$x($port) + $partition_width - 2}]
  set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $left $right] \
    -pin_names [port_names "ru_rx_block$port ru_rx_clk$port ru_tx_block$port"]
}
set middle [expr {$x(1) + $partition_width}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$middle + 4}] [expr {$middle + $channel - 4}]] \
  -pin_names [port_names ru_tx_clk]

# The free M7 bands are obstructions of the whole die height, made after the power grid so that its via stacks to
# M8 are unaffected.
proc after_power_grid {} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M7]
  set die [$block getDieArea]
  set width [ord::microns_to_dbu $::m7_band_width]
  set pitch [ord::microns_to_dbu $::m7_band_pitch]
  set count 0
  for {set x [expr {[$die xMin] + [ord::microns_to_dbu $::m7_band_start]}]} {$x + $width <= [$die xMax]} {incr x $pitch} {
    odb::dbObstruction_create $block $layer $x [$die yMin] [expr {$x + $width}] [$die yMax]
    incr count
  }
  puts "floorplan: $count M7 obstructions keep a third of the tracks free"

  # The M5 pair of the 12.288 um pitch stands 2 um from a pair of the 6.144 um pitch, both with via stacks to
  # every row. In run r45 up to half of the crossbar's late markers lay in one such column, and a trial with no
  # cells there left 514 markers in it after the first pass against 894. Over the crossbar window no cell
  # stands between or under two pairs less than 3 um apart.
  lassign [crossbar_window] left bottom right top
  set straps {}
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} {
          continue
        }
        if {[$box getDY] > [$box getDX] && [$box xMax] > $left && [$box xMin] < $right \
              && [$box yMax] > $bottom && [$box yMin] < $top} {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  set pairs {}
  foreach strap [lsort -integer -index 0 -unique $straps] {
    lassign $strap x0 x1
    if {[llength $pairs] && $x0 - [lindex $pairs end 1] < [ord::microns_to_dbu 0.1]} {
      lset pairs end 1 [expr {max($x1, [lindex $pairs end 1])}]
    } else {
      lappend pairs [list $x0 $x1]
    }
  }
  set count 0
  foreach pair [lrange $pairs 0 end-1] next [lrange $pairs 1 end] {
    if {[lindex $next 0] - [lindex $pair 1] < [ord::microns_to_dbu 3.0]} {
      odb::dbBlockage_create $block [lindex $pair 0] $bottom [lindex $next 1] $top
      puts [format "floorplan: no cells between the M5 pairs at %.3f and %.3f um over the crossbar" \
        [ord::dbu_to_microns [lindex $pair 0]] [ord::dbu_to_microns [lindex $next 0]]]
      incr count
    }
  }
  if {$count == 0} {
    error "floorplan: no M5 strap pairs less than 3 um apart over the crossbar"
  }

  # The partition's abstract holds its own shapes, so that pins on its edges can be reached. The top keeps
  # off the rest of it below M7, within the rows that hold the partition's cells.
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ru_port"} {
      continue
    }
    set box [$inst getBBox]
    foreach name {M1 M2 M3 M4 M5 M6} {
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $name] [$box xMin] \
        [expr {[$box yMin] + [ord::microns_to_dbu 1.2]}] [$box xMax] [expr {[$box yMax] - [ord::microns_to_dbu 1.2]}]
    }
  }
}
