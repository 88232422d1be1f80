# insertion budgets at top registers and macros, ps
set clock_insertion_max {core_clk 350 ru_tx_clk 350 ru_rx_clk0 350 ru_rx_clk1 350 ru_rx_clk2 350 ru_rx_clk3 350 apb_clk 350}

# chains stitched again after the tree, neighbours on one leaf, so that shift paths do not cross the skew
# between leaves (19,183 hold misses at FF without it)
set restitch_chains 1

# repair margins in ps; the SRAM pins need room for their flat typical-only hold figure
set hold_margin 15
set setup_margin 10

# Shift-mode hold at FF fell 24 ps from the shift stage to the final layout in run r36 (+12.8 to -11.4 ps), on a
# path from a partition whose scan_clk pin was reached 250 ps before the top's registers, which the balanced trunk
# removes from run r37. At 35 ps the repair put 27,396 delay cells on the scan paths (a first try of run r37), and
# at 20 ps 15,250 in run r37 and 15,002 in run r38, whose detailed routes still held 249 and 345 violations after
# 12 and 13 passes of about 100 minutes. On run r38's clock-tree database 15 ps takes 374 cells and leaves +14.9 ps
# at the stage (257 endpoints under the margin), as run r36's 1,131 cells at 15 ps did before a detailed route of
# 88 minutes.
set shift_hold_margin 15

# The top builds its own trees, as the partition does. The tree builder put the clock gates, SRAMs and
# partitions on one tree and the registers on another, and balanced the two with delay buffers, which left
# the registers 485 to 800 ps after the pin. Here every register and SRAM sits the same number of stages
# below its mux, a clock gate standing in for a leaf buffer, and the port nets get trunks placed by hand.
set clock_roots {
  core_clk u_core_clock_mux.u_mux
  apb_clk  u_apb_clock_mux.u_mux
}

# Tree cells and clock gates are SLVT, about 2% of the cells. A register clock pin loads 0.5 fF, a buffer or gate input
# 2.5 fF and an SRAM clock pin 25 fF, so each SRAM takes a leaf buffer of its own.
set clock_leaf_buffer BUFx16f_ASAP7_75t_SL
set clock_branch_buffer BUFx24_ASAP7_75t_SL
set clock_gate_cell ICGx4_ASAP7_75t_SL
set clock_mux_cell AO22x2_ASAP7_75t_SL
# A leaf of 32 registers over about 17 x 20 um under the DU pins gave 10 clock pins 71.0 ps of slew at TT on the
# final layout of run r36 (limit 60 ps), where the routed leaf nets run longer than their estimates; leaves of
# 24 keep room for them.
set clock_leaf_size 24
set clock_leaf_span 45
set clock_branch_size 12
set clock_branch_span 80

# Above the last stage of clock_branch_size loads, each buffer drives the loads of one sixth of its area. In
# quarters the tree of run r36 took seven stages below the mux (24 buffers at the third stage, then 6 and 2), and
# its registers were clocked at 355.6 to 419.3 ps at SS on the shift stage's database, against 350 ps.
set clock_top_fanout 6

# Trunks of the port nets, as nested buffers: each node is a place in um and the pins or nodes that it drives.
# core_clk and scan_clk enter side by side on the north edge straight above the core clock mux, which stands in the
# logic channel of the east downlink pair near the centre of the top's registers. Each reaches the partitions'
# north-edge pins through two corner buffers at the height of the mux, in the logic channels west of the port 1
# banks and east of the port 2 banks, and a node in the band above the partition row for each pair of pins. The
# wires thus cross the banks on M6 and come down beside them, and the band, which carries the downlink crossbar,
# holds only the last 35 um to each pin: a split inside the band took detours there on the global routes, up to
# 38 ps at the pins. scan_clk drives its corners from the pin buffer, one stage fewer than core_clk, whose buffer
# above the mux keeps the pin's long wire off the mux. scan_clk also has a branch west to the APB clock mux.
# ru_tx_clk enters in the middle of the south strip and splits west and east to the partitions' south-edge pins.
set clock_mux_places {
  u_core_clock_mux.u_mux {169.7 188.8}
  u_apb_clock_mux.u_mux {3.0 120.4}
}
set clock_trunks {
  core_clk {
    {168.7 250.0} {
      {{169.7 190.8} {
        u_core_clock_mux.u_mux/A1
        {{75.5 190.8} {
          {{78.7 120.5} {u_port0/core_clk u_port1/core_clk}}
        }}
        {{216.1 190.8} {
          {{216.1 120.5} {u_port2/core_clk u_port3/core_clk}}
        }}
      }}
    }
  }
  ru_tx_clk {
    {145.0 3.0} {
      {{76.3 3.0} {u_port0/ru_tx_clk u_port1/ru_tx_clk}}
      {{213.7 3.0} {u_port2/ru_tx_clk u_port3/ru_tx_clk}}
    }
  }
  scan_clk {
    {170.7 250.0} {
      u_core_clock_mux.u_mux/B1
      {{75.5 193.5} {
        {{78.7 123.5} {u_port0/scan_clk u_port1/scan_clk}}
      }}
      {{216.1 193.5} {
        {{216.1 123.5} {u_port2/scan_clk u_port3/scan_clk}}
      }}
      {{90.0 250.0} {
        {{5.0 200.0} {
          {{3.0 121.0} {u_apb_clock_mux.u_mux/B1}}
        }}
      }}
    }
  }
}

# The partitions' registers sit a view's internal latency (155 to 211 ps at SS) below their pins. The trunk's
# hub reached them at 198 ps in run r29, while the tree clocked the top's own registers at 394 to 494 ps, and
# the partitions' outputs into the alignment FIFO took chains of hold cells that cost 244 ps of setup at SS. A
# chain of buffers after the hub holds the partition pins back, 22 ps for each BUFx24 in a trial on the r29 tree.
# Two of them put the partitions' registers at 414.7 to 467.5 ps against the top's 354.4 to 419.6 ps on the final
# layout of run r36, 113.1 ps across the hierarchy, the partitions the later, so one is kept.
set clock_trunk_delays {
  scan_clk {3.0 121.0} {
    BUFx4f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
  }
}

# In shift mode scan_clk reaches the APB registers through the APB clock mux, whose tree has four stages over
# 48 registers, and the core registers through the core clock mux and its tree of eight stages. On the clock-tree
# database of run r34 the APB registers were clocked at 218 to 269 ps at SS (median 245 ps) and the core's leaf
# registers at 408 to 497 ps (median 452 ps), and sign-off read shift hold -180.2 ps at SS from the APB's held
# write data into its core capture registers, and output hold misses at the APB read data, whose budget refers
# to scan_clk's mean arrival. A chain on the scan_clk branch into the APB mux alone, which functional mode does
# not pass, holds the APB registers back to the core's median: a BUFx4f of SLVT added 14.8 ps at SS in a trial
# of eight on that database, and the chain's node buffer about 20 ps. The chain is of the tree's own kind of
# cell, so that it follows the core tree across the corners. It has two buffers, since the pin buffer's net,
# which also drives the corner buffers of the partitions' trunks, holds the branch back by about one more.
#
# A clock gate drives its registers like a leaf buffer, so a gate with more registers than a leaf, or with
# registers spread over the die (the framer's message buffer takes 1,830 behind one), is copied. Each copy
# drives at most clock_gate_sinks registers of one area, found by halving the group across its longer side.
# The copies share the enable net, which repair then buffers. An ICGx4 drives less than a leaf's BUFx16f: with up
# to 32 registers over 50 um, sign-off read 82.1 ps of clock pin slew at TT (limit 60 ps) on 99 pins behind ten
# copies in run r34, 19 to 32 registers over 28 to 49 um each, and none behind a leaf buffer. Half that load
# and span per copy halves the gate's load.
set clock_gate_sinks 16
set clock_gate_span 30

proc split_sinks {members} {
  set xs {}
  set ys {}
  foreach member $members {
    lappend xs [lindex $member 1]
    lappend ys [lindex $member 2]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
  if {[llength $members] <= $::clock_gate_sinks && $span <= $::clock_gate_span || [llength $members] == 1} {
    return [list $members]
  }
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $axis $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

proc split_clock_gates {} {
  set block [ord::get_db_block]
  set copies 0
  set gates 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} {
      continue
    }
    set output [[$inst findITerm GCLK] getNet]
    set members {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend members [list $iterm $x $y]
      }
    }
    set groups [split_sinks $members]
    if {[llength $groups] == 1} {
      continue
    }
    incr gates
    set first 1
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach member $group {
        incr sum_x [lindex $member 1]
        incr sum_y [lindex $member 2]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      if {$first} {
        set first 0
        $inst setLocation $x $y
        continue
      }
      set name [$inst getName]_copy$copies
      set copy [odb::dbInst_create $block $master $name]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block ${name}_clock]
      [$copy findITerm GCLK] connect $net
      foreach member $group {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  puts "clock: $gates clock gates over $::clock_gate_sinks registers or $::clock_gate_span um split into $copies more copies"
}

# The copies share their gate's enable, which then reached 82 gates across the die and left the gating checks
# 860 ps short before repair. Each group of nearby copies gets an enable buffer of its own. The copies share
# the test enable (SE) too, whose slew sign-off read at 1.93 ns at SS in run r32 (69 copies of one gate on a
# leaf of the scan-enable tree): the flow's timing holds scan_en constant and never repairs that net, so the
# SE pins are grouped the same way.
set enable_buffer BUFx4f_ASAP7_75t_R
set enable_group_size 8
set enable_group_span 40

proc buffer_gate_enables {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::enable_buffer]
  set nets 0
  set buffers 0
  foreach {net pin_name} [concat {*}[lmap net [$block getNets] {list $net ENA $net SE}]] {
    set gate_pins {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq $pin_name && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gate_pins [pin_item $iterm]
      }
    }
    if {[llength $gate_pins] <= $::enable_group_size} {
      continue
    }
    incr nets
    set loads $gate_pins
    set span $::enable_group_span
    while {[llength $loads] > $::enable_group_size} {
      set inputs {}
      foreach group [clock_clusters $loads $::enable_group_size $span] {
        set inst [odb::dbInst_create $block $master enable_buffer_[incr ::enable_buffer_count]]
        set output [odb::dbNet_create $block enable_net_$::enable_buffer_count]
        set sum_x 0
        set sum_y 0
        foreach load $group {
          lassign $load x y iterm
          $iterm disconnect
          $iterm connect $output
          incr sum_x $x
          incr sum_y $y
        }
        [$inst findITerm Y] connect $output
        [$inst findITerm A] connect $net
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        lappend inputs [pin_item [$inst findITerm A]]
        incr buffers
      }
      set loads $inputs
      set span 1e9
    }
  }
  puts "clock: $nets enable and test-enable nets of gate copies buffered with $buffers buffers"
}
set enable_buffer_count 0

# A buffer beside every data port, so that no port's wire reaches logic across the die (555 ports met logic
# directly in run r32). buffer_ports leaves out the clock inputs and the inputs that the flow's constraints hold
# constant (scan_en, scan_mode and the scan inputs); those get one by insert_buffer beside their pin, so that
# repair sees the nets behind them. Repair on the global routes then buffers those nets.
set port_buffer_cell BUFx4f_ASAP7_75t_R

proc buffer_top_ports {} {
  set block [ord::get_db_block]
  set cell [lindex [get_lib_cells */$::port_buffer_cell] 0]
  buffer_ports -inputs -outputs -buffer_cell $cell
  set held 0
  foreach port [get_ports -quiet {scan_en scan_mode scan_in*}] {
    set bterm [$block findBTerm [get_full_name $port]]
    set loads {}
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    set box [$bterm getBBox]
    set label port_buffer_[regsub -all {\W} [get_full_name $port] _]
    insert_buffer -buffer_cell $cell -load_pins $loads \
      -location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
      -buffer_name $label -net_name ${label}_net
    incr held
  }
  puts "clock: port buffers, $held of them on ports that the constraints hold constant"
}

# The constraints hold scan_mode and scan_en constant, so timing gives their nets no slew and repair never
# buffers them, while sign-off reads them as any other net: 2.66 ns at SS at the core clock mux select in run r33,
# from one port buffer driving the muxes and the four partitions across the die, and with that repaired in run r34,
# 1.38 ns at the inputs of the scan-enable tree's top buffers. Repair sees both nets with their case analysis
# lifted, and the constraints are read again after the tree.
proc repair_scan_mode {} {
  unset_case_analysis [get_ports {scan_mode scan_en}]
  estimate_parasitics -placement
  repair_design
}

proc before_clock_tree {} {
  buffer_top_ports
  split_clock_gates
  buffer_gate_enables
  repair_scan_mode
}

proc after_clock_tree {} {}

# The top routes no horizontal wire over a partition: M4 and M6 are blocked there, and M7 runs vertical. Its
# registers lie in four regions (the band above the partition row, the margins west and east of it and the
# strip south of it), which such a wire cannot join except around the row. In run r30's first global route a
# stage-4 buffer in the west margin drove a stage-3 buffer above the row and another in the south strip, and
# its wires took 97 and 107 ps at SS against 59 ps estimated, so that top registers were clocked at 373 to
# 716 ps. Leaves and branches therefore group loads of one region only, and a buffer whose loads lie in more
# than one region stands in the band above the row, from where vertical wires reach the others.
proc clock_region {x y} {
  if {![info exists ::clock_row]} {
    set boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq "ru_port"} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$boxes eq {}} {
      error "clock: no partition row found"
    }
    set ::clock_row [list [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 0}]] [tcl::mathfunc::min {*}[lmap b $boxes {lindex $b 1}]] \
      [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 2}]] [tcl::mathfunc::max {*}[lmap b $boxes {lindex $b 3}]]]
  }
  lassign $::clock_row left bottom right top
  if {$y >= $top} {
    return upper
  } elseif {$y < $bottom} {
    return south
  } elseif {$x < $left} {
    return west
  } elseif {$x > $right} {
    return east
  }
  return inner
}

# groups of at most size items {x y payload} and at most span um across, split at the median of the longer
# side; with a span, split first by region
proc clock_clusters {items size {span 1e9}} {
  set count [llength $items]
  if {$span < 1e9 && $count > 1} {
    set regions {}
    foreach item $items {
      dict lappend regions [clock_region {*}[lrange $item 0 1]] $item
    }
    if {[dict size $regions] > 1} {
      return [concat {*}[lmap {region members} $regions {clock_clusters $members $size $span}]]
    }
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $size && [ord::dbu_to_microns [expr {$width + $height}]] <= $span || $count == 1} {
    return [list $items]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $items]
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set split [expr {$count * (($groups + 1) / 2) / $groups}]
  return [concat [clock_clusters [lrange $sorted 0 $split-1] $size $span] [clock_clusters [lrange $sorted $split end] $size $span]]
}

proc pin_item {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}

# A row that ends beside a macro is fed only from the straps that cross it, since its rails end at the macro's
# halo. In run r35 the static drop peaked at 12.9 mV on VSS (2.045%) where two branch buffers stood at such a
# rail's end, 0.5 to 2 um past the last strap of an 8 um row between two banks, and the next four points were
# clock buffers at row ends beside banks too. A buffer that the tree places itself therefore stands between the
# first and the last strap that its row reaches, where the rails are fed from both sides.
proc clock_fed_spans {} {
  set block [ord::get_db_block]
  set layer [lindex $::strap_connects 1]
  set straps {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  if {$straps eq {}} {
    error "clock: no $layer straps on VDD or VSS"
  }
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set xs {}
    foreach strap $straps {
      lassign $strap x bottom top
      if {$x >= [$box xMin] && $x <= [$box xMax] && $bottom <= [$box yMin] && $top >= [$box yMax]} {
        lappend xs $x
      }
    }
    if {$xs ne {}} {
      set ::clock_fed_height [expr {[$box yMax] - [$box yMin]}]
      dict lappend spans [expr {[$box yMin] / $::clock_fed_height}] \
        [list [$box xMin] [$box xMax] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
    }
  }
  set ::clock_fed $spans
  puts "clock: rows on [dict size $spans] sites' heights reach a $layer strap"
}

# the place (centre, dbu) moved along its row into the span between the row's first and last strap
proc clock_fed_place {place} {
  if {![info exists ::clock_fed]} {
    clock_fed_spans
  }
  lassign $place x y
  set key [expr {$y / $::clock_fed_height}]
  if {![dict exists $::clock_fed $key]} {
    return $place
  }
  foreach span [dict get $::clock_fed $key] {
    lassign $span left right first last
    if {$x >= $left && $x <= $right} {
      if {$x < $first || $x > $last} {
        incr ::clock_fed_moved
      }
      return [list [expr {min(max($x, $first), $last)}] $y]
    }
  }
  return $place
}

# One buffer at the centre of its loads, or at a given place; returns its input pin. The net takes another
# name than the buffer, since a parasitics file names a net's inner nodes NET:N and the reader then takes them
# for pins of an instance of that name.
proc clock_buffer {name master loads {place {}}} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block [regsub {^clkbuf} $name clknet]]
  $net setSigType CLOCK
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load x y iterm
    $iterm disconnect
    $iterm connect $net
    incr sum_x $x
    incr sum_y $y
  }
  [$inst findITerm Y] connect $net
  if {$place eq {}} {
    set place [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
    set regions [lsort -unique [lmap load $loads {clock_region {*}[lrange $load 0 1]}]]
    if {[llength $regions] > 1} {
      set band [expr {[lindex $::clock_row 3] + [ord::microns_to_dbu 1.35]}]
      lset place 1 [expr {max([lindex $place 1], $band)}]
    }
    set place [clock_fed_place $place]
  }
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {[lindex $place 0] - $width / 2}] [expr {[lindex $place 1] - $height / 2}]
  $inst setPlacementStatus PLACED
  return [$inst findITerm A]
}

# buffers over groups of loads; returns their input pins as loads of the stage above
proc clock_stage {name master loads size {span 1e9}} {
  set inputs {}
  foreach group [clock_clusters $loads $size $span] {
    lappend inputs [pin_item [clock_buffer ${name}_[llength $inputs] $master $group]]
  }
  return $inputs
}

# one trunk node: a buffer at its place over its pins and the inputs of the nodes below; returns its input
proc trunk_node {port place children} {
  set block [ord::get_db_block]
  set loads {}
  foreach child $children {
    if {[llength $child] == 2} {
      lappend loads [pin_item [trunk_node $port {*}$child]]
      continue
    }
    regexp {^(.+)/([^/]+)$} $child -> inst_name pin_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
      error "clock: no pin $child on $port"
    }
    set iterm [$inst findITerm $pin_name]
    if {[$iterm getNet] ne [[$block findBTerm $port] getNet]} {
      error "clock: $child is not on the net of $port"
    }
    lappend loads [pin_item $iterm]
  }
  set name clkbuf_${port}_trunk[incr ::clock_trunk_count]
  return [clock_buffer $name $::clock_branch_buffer $loads [lmap value $place {ord::microns_to_dbu $value}]]
}

proc port_trunk {port node} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set ::clock_trunk_count 0
  set input [trunk_node $port {*}$node]
  foreach iterm [$net getITerms] {
    error "clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] left on the port net $port"
  }
  $input connect $net
  puts "clock: $port trunk of $::clock_trunk_count buffers"
}

# a chain of delay buffers between the trunk buffer at a place (within 2 um) and its loads, stacked a row
# apart above it
proc trunk_delay {port place masters} {
  set block [ord::get_db_block]
  lassign [lmap value $place {ord::microns_to_dbu $value}] x y
  set driver {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_${port}_trunk* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y) <= 2000} {
      lappend driver $inst
    }
  }
  if {[llength $driver] != 1} {
    error "clock: [llength $driver] trunk buffers of $port at $place"
  }
  set net [[$driver findITerm Y] getNet]
  set step 0
  foreach master $masters {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [pin_item $iterm] : [continue]}}]
    incr step
    set row [ord::microns_to_dbu [expr {0.27 * $step}]]
    set input [clock_buffer clkbuf_${port}_delay$step $master $loads [list $x [expr {$y + $row}]]]
    $input connect $net
    set net [[[$input getInst] findITerm Y] getNet]
  }
  puts "clock: $port trunk held back by [llength $masters] buffers at $place"
}

# Each branch buffer above the leaves stands at the point of its loads' box nearest its driver, and a repeater
# halfway between the root and its load, so that every path from the mux to a leaf runs straight towards the leaf.
# Placed at the centre of their loads, a west stage-4 buffer fed loads back east past its own repeater, and the
# latest registers were clocked 38 ps later at SS.
proc straight_place {inst place} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  $inst setLocation [expr {[lindex $place 0] - $width / 2}] [expr {[lindex $place 1] - $height / 2}]
}

proc straight_branch {clock inst from} {
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? [pin_item $iterm] : [continue]}}]
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  lassign $from x y
  set place [list [expr {min(max($x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}] \
                  [expr {min(max($y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]]
  set regions [lsort -unique [lmap load $loads {clock_region {*}[lrange $load 0 1]}]]
  if {[llength $regions] > 1} {
    lset place 1 [expr {max([lindex $place 1], [lindex $::clock_row 3] + [ord::microns_to_dbu 1.35])}]
  }
  set place [clock_fed_place $place]
  straight_place $inst $place
  incr ::clock_straightened
  straight_below $clock $inst $place
}

proc straight_below {clock inst place} {
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[regexp "^clkbuf_${clock}_top_" [$load getName]]} {
      # repeater: its load first, then halfway
      set next [[[$load findITerm Y] getNet] getITerms]
      foreach child $next {
        if {[$child isInputSignal]} {
          set below [$child getInst]
        }
      }
      if {[regexp "^clkbuf_${clock}_(\\d+)_" [$below getName]]} {
        straight_branch $clock $below $place
      }
      set input [$below findITerm A]
      if {$input eq "NULL"} {
        set input [$below findITerm CLK]
      }
      lassign [pin_item $input] x y
      straight_place $load [clock_fed_place [list [expr {([lindex $place 0] + $x) / 2}] [expr {([lindex $place 1] + $y) / 2}]]]
    } elseif {[regexp "^clkbuf_${clock}_(\\d+)_" [$load getName] -> stage] && $stage >= 2} {
      straight_branch $clock $load $place
    }
  }
}

proc straighten_tree {clock root} {
  set ::clock_straightened 0
  lassign [pin_item [$root findITerm A]] x y
  straight_below $clock $root [list $x $y]
  puts "clock: $clock branch buffers placed towards their drivers, $::clock_straightened of them"
}

proc clock_domain_tree {clock mux} {
  set block [ord::get_db_block]
  set mux_inst [$block findInst $mux]
  $mux_inst swapMaster [[ord::get_db] findMaster $::clock_mux_cell]
  set mux_output [$mux_inst findITerm Y]
  set root [$mux_output getNet]
  set stages {}

  # registers on the mux, in leaf groups, and each SRAM on a leaf of its own
  set registers {}
  set gates {}
  set macros {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      lappend gates [$iterm getInst]
    } elseif {[string match fakeram* $master]} {
      lappend macros [pin_item $iterm]
    } else {
      lappend registers [pin_item $iterm]
    }
  }
  set leaves [clock_stage clkbuf_${clock}_leaf $::clock_leaf_buffer $registers $::clock_leaf_size $::clock_leaf_span]
  foreach macro $macros {
    set name clkbuf_${clock}_[regsub -all {\W} [[[lindex $macro 2] getInst] getName] _]
    lappend leaves [pin_item [clock_buffer $name $::clock_leaf_buffer [list $macro]]]
  }
  dict set stages 1 $leaves

  # each gate drives its registers directly from the centre of them, and so stands on the level of a leaf
  foreach gate $gates {
    $gate swapMaster [[ord::get_db] findMaster $::clock_gate_cell]
    set gated [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? [pin_item $iterm] : [continue]}
    }]
    set x [expr {[tcl::mathfunc::round [expr {[::tcl::mathop::+ 0 {*}[lmap item $gated {lindex $item 0}]] / double([llength $gated])}]]}]
    set y [expr {[tcl::mathfunc::round [expr {[::tcl::mathop::+ 0 {*}[lmap item $gated {lindex $item 1}]] / double([llength $gated])}]]}]
    $gate setLocation [expr {$x - [[$gate getMaster] getWidth] / 2}] [expr {$y - [[$gate getMaster] getHeight] / 2}]
    dict lappend stages 1 [pin_item [$gate findITerm CLK]]
  }

  # branches, one stage at a time, up to a single buffer beside the mux
  set stage 1
  while {1} {
    if {![dict exists $stages $stage]} {
      incr stage
      continue
    }
    set loads [dict get $stages $stage]
    if {$stage == [tcl::mathfunc::max {*}[dict keys $stages]] && [llength $loads] <= $::clock_top_fanout} {
      # The last loads lie up to 230 um from the mux, too far for one buffer (257 ps of slew at SS), so
      # each gets a repeater halfway.
      lassign [pin_item $mux_output] x y
      set repeaters {}
      foreach load $loads {
        set place [list [expr {($x + [lindex $load 0]) / 2}] [expr {($y + [lindex $load 1]) / 2}]]
        set name clkbuf_${clock}_top_[llength $repeaters]
        lappend repeaters [pin_item [clock_buffer $name $::clock_branch_buffer [list $load] $place]]
      }
      [clock_buffer clkbuf_${clock}_root $::clock_branch_buffer $repeaters [list $x $y]] connect $root
      straighten_tree $clock [[ord::get_db_block] findInst clkbuf_${clock}_root]
      incr stage
      break
    }
    if {[llength $loads] > $::clock_top_fanout * $::clock_branch_size} {
      set inputs [clock_stage clkbuf_${clock}_[expr {$stage + 1}] $::clock_branch_buffer $loads $::clock_branch_size $::clock_branch_span]
    } else {
      set inputs [clock_stage clkbuf_${clock}_[expr {$stage + 1}] $::clock_branch_buffer $loads $::clock_top_fanout]
    }
    incr stage
    dict lappend stages $stage {*}$inputs
  }
  puts "clock: $clock tree of [expr {$stage + 1}] stages below $mux, [llength $registers] registers,\
    [llength $macros] SRAMs and [llength $gates] gates on the mux"
}

proc build_clock_tree {} {
  set block [ord::get_db_block]
  dict for {mux place} $::clock_mux_places {
    set inst [$block findInst $mux]
    lassign [lmap value $place {ord::microns_to_dbu $value}] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  }
  dict for {port node} $::clock_trunks {
    port_trunk $port $node
  }
  foreach {port place masters} $::clock_trunk_delays {
    trunk_delay $port $place $masters
  }
  set ::clock_fed_moved 0
  foreach {clock mux} $::clock_roots {
    clock_domain_tree $clock $mux
  }
  puts "clock: $::clock_fed_moved tree buffers moved along their rows between the straps"
}

# Subtrees whose registers are clocked early get a smaller driver, one size a round, starting from the highest
# early cell, as long as the slew at its loads stays within the limit and the subtree does not become the latest.
set clock_ladders {
  {BUFx24 BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx3 BUFx2}
  {ICGx4 ICGx3 ICGx2 ICGx1}
}
set clock_balance_tolerance 6
# read at SS on placement estimates, with room for the routed wires at TT (see the partition's clock file)
set clock_slew_limit 35

# each round times the whole tree again, over a minute at the top, so the rounds are few
set clock_balance_rounds 8

proc tree_output {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm GCLK] : [$inst findITerm Y]}]
}

# latest register arrival below each tree cell, and the slew at its loads
proc subtree_timing {inst timing_name} {
  upvar $timing_name timing
  set latest 0.0
  set slew 0.0
  foreach iterm [[[tree_output $inst] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set pin [get_pins [$load getName]/[[$iterm getMTerm] getName]]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
    if {[string match clkbuf_* [$load getName]] || [string match ICG* [[$load getMaster] getName]]} {
      set latest [expr {max($latest, [lindex [subtree_timing $load timing] 0])}]
    } else {
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  dict set timing $inst [list $latest $slew]
  return [list $latest $slew]
}

proc smaller_master {inst} {
  regexp {^(.+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt
  foreach ladder $::clock_ladders {
    set step [lsearch $ladder $size]
    if {$step >= 0 && $step + 1 < [llength $ladder]} {
      return [[ord::get_db] findMaster [lindex $ladder $step+1]_ASAP7_75t_$vt]
    }
  }
  return NULL
}

proc balance_clock_tree {} {
  set block [ord::get_db_block]
  set frozen {}
  set resized 0
  for {set round 0} {$round < $::clock_balance_rounds} {incr round} {
    set changed {}
    foreach {clock mux} $::clock_roots {
      set timing {}
      foreach iterm [[[[$block findInst $mux] findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set root [$iterm getInst]
        }
      }
      set latest [lindex [subtree_timing $root timing] 0]

      # the highest early cells: early, with a parent that is not
      dict for {inst figures} $timing {
        if {$inst eq $root || [dict exists $frozen $inst] || [lindex $figures 0] > $latest - $::clock_balance_tolerance} {
          continue
        }
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        set parent_early 0
        foreach iterm [[$input getNet] getITerms] {
          set driver [$iterm getInst]
          if {[$iterm isOutputSignal] && [dict exists $timing $driver] && ![dict exists $frozen $driver] &&
              [lindex [dict get $timing $driver] 0] <= $latest - $::clock_balance_tolerance &&
              [smaller_master $driver] ne "NULL"} {
            set parent_early 1
          }
        }
        set smaller [smaller_master $inst]
        if {$parent_early || $smaller eq "NULL"} {
          continue
        }
        lappend changed [list $inst $latest [$inst getMaster]]
        $inst swapMaster $smaller
      }
    }
    if {$changed eq {}} {
      break
    }

    # a step too far goes back, and that cell stays as it is. A swapped master drops the estimated parasitics
    # of its nets, so they are estimated again before each reading.
    estimate_parasitics -placement
    set reverted 0
    foreach entry $changed {
      lassign $entry inst latest previous
      set timing {}
      lassign [subtree_timing $inst timing] arrival slew
      if {$slew > $::clock_slew_limit || $arrival > $latest} {
        $inst swapMaster $previous
        dict set frozen $inst 1
        incr reverted
      } else {
        incr resized
      }
    }
    if {$reverted > 0} {
      estimate_parasitics -placement
    }
    puts "clock: balance round $round, [llength $changed] cells made smaller, $reverted of them restored"
  }
  puts "clock: $resized tree cells made smaller in $round rounds"
  delay_early_subtrees
}

# The partitions' registers sit 188 to 225 ps below their pins, so the top's earliest registers count against
# the partitions' latest across the hierarchy. Balancing by size alone leaves the registers near the mux about
# 85 ps before the latest at SS. The highest cell of each subtree that lies wholly more than the window below the
# latest gets a buffer in front of its input, once a round. A buffer that takes its subtree past the latest of
# the round before goes out again, and that cell keeps its input, so the window may be about one buffer's delay.
set clock_delay_cell BUFx2_ASAP7_75t_SL
set clock_delay_window 25
set clock_delay_rounds 3

proc remove_delay_buffer {buffer input net} {
  set output [[$buffer findITerm Y] getNet]
  $input disconnect
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  $input connect $net
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}

proc delay_early_subtrees {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_delay_cell]
  set added 0
  set kept {}
  for {set round 0} {$round < $::clock_delay_rounds} {incr round} {
    set inserted {}
    foreach {clock mux} $::clock_roots {
      foreach iterm [[[[$block findInst $mux] findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set root [$iterm getInst]
        }
      }
      set timing {}
      set latest [lindex [subtree_timing $root timing] 0]
      set floor [expr {$latest - $::clock_delay_window}]
      set early {}
      dict for {inst figures} $timing {
        if {$inst ne $root && ![dict exists $kept $inst] && [lindex $figures 0] < $floor} {
          lappend early $inst
        }
      }
      foreach inst $early {
        set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        set net [$input getNet]
        set parent_early 0
        foreach iterm [$net getITerms] {
          set driver [$iterm getInst]
          if {[$iterm isOutputSignal] && [dict exists $timing $driver] && $driver ne $root &&
              ![dict exists $kept $driver] && [lindex [dict get $timing $driver] 0] < $floor} {
            set parent_early 1
          }
        }
        if {$parent_early} {
          continue
        }
        set name clkbuf_${clock}_hold[incr ::clock_delay_count]
        set buffer [odb::dbInst_create $block $master $name]
        set output [odb::dbNet_create $block [regsub {^clkbuf} $name clknet]]
        $output setSigType CLOCK
        $input disconnect
        $input connect $output
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend inserted [list $buffer $inst $input $net $latest]
      }
    }
    if {$inserted eq {}} {
      break
    }
    estimate_parasitics -placement
    set removed 0
    foreach entry $inserted {
      lassign $entry buffer inst input net latest
      set timing {}
      if {[lindex [subtree_timing $buffer timing] 0] > $latest} {
        remove_delay_buffer $buffer $input $net
        dict set kept $inst 1
        incr removed
      }
    }
    if {$removed > 0} {
      estimate_parasitics -placement
    }
    incr added [expr {[llength $inserted] - $removed}]
    puts "clock: delay round $round, [llength $inserted] early subtrees held back, $removed of them restored"
  }
  puts "clock: $added delay buffers in front of early subtrees"
}
set clock_delay_count 0

# The shift stage leaves the nets into every endpoint with less functional setup slack than this alone, in ps.
# The hold misses of shift mode were up to 205 ps at SS and 175 ps at FF in run r33, and a delay cell takes
# about twice as long at SS as at FF (75 and 40 ps for HB4xp67 in the partition's ECO).
set shift_setup_room 300
