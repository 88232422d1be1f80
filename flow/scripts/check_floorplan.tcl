set level $::env(LEVEL)
set database $::env(DATABASE)
source flow/$level/setup.tcl
read_db $database
set block [ord::get_db_block]
set passed 0
set failed 0
set open 0

# misses that signoff/pending lists as known, under keys such as floorplan.ru_port.utilization
set pending {}
if {[file exists signoff/pending]} {
  foreach line [split [read [open signoff/pending]] "\n"] {
    if {[regexp "^floorplan\\.$level\\.(\\w+)\\s" $line -> name]} {
      lappend pending $name
    }
  }
}

proc result {name ok detail} {
  set listed [expr {$name in $::pending}]
  if {$ok && $listed} {
    incr ::failed
    puts "FAIL $name: $detail, but signoff/pending still lists it"
  } elseif {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } elseif {$listed} {
    incr ::open
    puts "OPEN $name: $detail, listed in signoff/pending"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc physical_only {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

proc side_of {bterm} {
  set die [$::block getDieArea]
  set box [$bterm getBBox]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc centre_x {bterm} {
  set box [$bterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# routing layers against the locked limit
set limits [read [open signoff/$level.limits.toml]]
regexp {top_layer\s*=\s*"(\w+)"} $limits -> top_layer
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
result routing_layer [expr {$max_routing_layer eq $top_layer}] "flow routes to $max_routing_layer, the limit is $top_layer"

set high_pins {}
set off_layer_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
      if {[$layer getName] ni $pin_layers} {
        lappend off_layer_pins [$bterm getName]
      }
    }
  }
}
result pin_layers [expr {[llength $high_pins] + [llength $off_layer_pins] == 0}] \
  "[llength $high_pins] pins above $top_layer, [llength $off_layer_pins] pins off $pin_layers"

if {$level eq "ru_port"} {
  set high_straps 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox getTechLayer] ne "NULL" && [[$sbox getTechLayer] getRoutingLevel] > $top_level} {
          incr high_straps
        }
      }
    }
  }
  result grid_layers [expr {$high_straps == 0}] "$high_straps supply shapes above $top_layer, where the top routes over the partition"
}

# placement state
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set logic_area 0.0
set logic_cells 0
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  set logic_area [expr {$logic_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  incr logic_cells
  if {[$inst isPlaced]} {
    incr placed_cells
  }
}
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
set measured [expr {$logic_area / ($core_area - $macro_area)}]
set placed [expr {$placed_cells == $logic_cells && $logic_cells > 0}]
puts [format "note: %d of %d logic cells placed, utilization %.1f%% of the free core area" \
  $placed_cells $logic_cells [expr {100 * $measured}]]

# outline and starting utilization of the partition
if {$level eq "ru_port"} {
  result aspect [expr {abs([$core dy] / double([$core dx]) - 2.0) <= 0.02}] \
    [format "core %.2f x %.2f um, height to width %.3f (1:2 within 1%%)" [um [$core dx]] [um [$core dy]] \
      [expr {[$core dy] / double([$core dx])}]]
  if {!$placed} {
    result utilization [expr {$measured >= 0.57 && $measured <= 0.59 && $utilization == 0.58}] \
      [format "starting utilization %.1f%%, setting %.0f%% (58%% within 1 point)" [expr {100 * $measured}] \
        [expr {100 * $utilization}]]
  }
}

# pin sides
set wrong {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set side [side_of $bterm]
  if {$level eq "ru_port"} {
    set wanted [expr {[regexp {^ru_(rx|tx)_(block|clk)} $name] ? "south" : "north"}]
  } else {
    if {[regexp {^(du_|core_clk$|scan_clk$)} $name]} {
      set wanted north
    } elseif {[regexp {^(apb_|scan_|core_rst_n$)} $name]} {
      set wanted west
    } else {
      set wanted south
    }
  }
  if {$side ne $wanted} {
    lappend wrong "$name on $side, not $wanted"
  }
}
result pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] pins on the wrong edge [lrange $wrong 0 4]"

# macros: orientation and keep-outs
set macros {}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[[$inst getMaster] getName] eq "ru_port"} {
      lappend partitions $inst
    } else {
      lappend macros $inst
    }
  }
}
if {[llength $macros] + [llength $partitions] > 0} {
  set turned {}
  set facing {}
  foreach inst $macros {
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
      lappend turned "[$inst getName] $orient"
    }
    dict incr facing "[[$inst getMaster] getName] $orient"
  }
  foreach inst $partitions {
    if {[$inst getOrient] ni {R0 MY}} {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
  }
  set unpaired {}
  foreach master [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] {
    set west [expr {[dict exists $facing "$master R0"] ? [dict get $facing "$master R0"] : 0}]
    set east [expr {[dict exists $facing "$master MY"] ? [dict get $facing "$master MY"] : 0}]
    if {$west != $east} {
      lappend unpaired "$master $west R0 against $east MY"
    }
  }
  result macro_orientation [expr {[llength $turned] + [llength $unpaired] == 0}] \
    "[llength $turned] turned off their pin edge [lrange $turned 0 3], mirrored pairs: [expr {$unpaired eq {} ? "all" : $unpaired}]"

  set no_halo {}
  set intruders 0
  foreach inst [concat $macros $partitions] {
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      lappend no_halo [$inst getName]
      continue
    }
    if {!$placed} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - [$halo xMin]}]
    set y0 [expr {[$box yMin] - [$halo yMin]}]
    set x1 [expr {[$box xMax] + [$halo xMax]}]
    set y1 [expr {[$box yMax] + [$halo yMax]}]
    foreach other [$block getInsts] {
      set master [$other getMaster]
      if {[$master isBlock] || [physical_only $master]} continue
      set cell [$other getBBox]
      if {[$cell xMin] < $x1 && [$cell xMax] > $x0 && [$cell yMin] < $y1 && [$cell yMax] > $y0} {
        incr intruders
      }
    }
  }
  result keep_outs [expr {[llength $no_halo] == 0 && $intruders == 0}] \
    "[llength $no_halo] macros without a halo [lrange $no_halo 0 3], $intruders cells inside a halo"
}

# partition row of the top
if {$level eq "thames_fhm"} {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
  set names [lmap inst $row {$inst getName}]
  set problems {}
  if {$names ne {u_port0 u_port1 u_port2 u_port3}} {
    lappend problems "order $names"
  }
  for {set i 0} {$i < [llength $row] - 1} {incr i} {
    set gap [um [expr {[[[lindex $row [expr {$i + 1}]] getBBox] xMin] - [[[lindex $row $i] getBBox] xMax]}]]
    if {$gap > 12.0} {
      lappend problems [format "channel %.2f um after %s" $gap [lindex $names $i]]
    }
  }
  set die [$block getDieArea]
  foreach inst $row {
    set strip [um [expr {[[$inst getBBox] yMin] - [$die yMin]}]]
    if {$strip < 4.0 || $strip > 7.0} {
      lappend problems [format "%s %.2f um above the south edge" [$inst getName] $strip]
    }
  }
  result partition_row [expr {[llength $row] == 4 && [llength $problems] == 0}] \
    "[llength $row] partitions; [expr {$problems eq {} ? "west to east, channels of 12 um at most, a south strip of 4 to 7 um" : $problems}]"

  set astray {}
  foreach inst $row {
    set lane [string index [$inst getName] end]
    set box [$inst getBBox]
    foreach name [list ru_rx_clk$lane ru_rx_block$lane* ru_tx_block$lane*] {
      foreach bterm [$block getBTerms] {
        if {[string match $name [$bterm getName]]} {
          set x [centre_x $bterm]
          if {$x < [$box xMin] || $x > [$box xMax]} {
            lappend astray [$bterm getName]
          }
        }
      }
    }
  }
  set tx_clock [$block findBTerm ru_tx_clk]
  if {[llength $row] == 4} {
    set x [centre_x $tx_clock]
    if {$x < [[[lindex $row 1] getBBox] xMax] || $x > [[[lindex $row 2] getBBox] xMin]} {
      lappend astray ru_tx_clk
    }
  }
  result lane_pins [expr {[llength $astray] == 0}] "[llength $astray] lane pins away from their port [lrange $astray 0 4]"
}

# scan chains, once stitched
if {$placed} {
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set scan_flops [$inst getName] $inst
    }
  }

  proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL"} {
        return [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
      }
      set master [[$driver getMaster] getName]
      if {[regexp {^(BUF|INV|ICG|CKINV|HB)} $master]} {
        set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
      } else {
        return [$driver getName]
      }
    }
    return NULL
  }

  # the scan flops and output ports that a net reaches, through buffers and inverters
  proc chain_loads {net} {
    set flops {}
    set ports {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|INV)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lassign [chain_loads [[$inst findITerm Y] getNet]] more_flops more_ports
        lappend flops {*}$more_flops
        lappend ports {*}$more_ports
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    return [list $flops $ports]
  }

  set broken {}
  set chains 0
  foreach {clock scan_in scan_out} $scan_chains {
    set net [[$block findBTerm $scan_in] getNet]
    set length 0
    set roots {}
    set last {}
    while 1 {
      lassign [chain_loads $net] flops ports
      if {[llength $flops] == 0} {
        if {$scan_out ni $ports} {
          lappend broken "$scan_in ends at [expr {$ports eq {} ? "no port" : $ports}] after $length flops"
        }
        break
      }
      if {[llength $flops] > 1} {
        lappend broken "$scan_in forks after $length flops"
        break
      }
      set flop [lindex $flops 0]
      if {![dict exists $scan_flops [$flop getName]]} {
        lappend broken "$scan_in meets [$flop getName] twice"
        break
      }
      dict unset scan_flops [$flop getName]
      dict set roots [clock_root $flop] 1
      set last [$flop getName]
      incr length
      set net [[$flop findITerm QN] getNet]
    }
    if {[dict size $roots] > 1} {
      lappend broken "$scan_in crosses clock roots [dict keys $roots]"
    }
    if {[string match $sync_first_stage $last]} {
      lappend broken "$scan_in ends on synchronizer stage $last"
    }
    if {$length == 0} {
      lappend broken "$scan_in holds no flop"
    }
    puts "note: chain $scan_in to $scan_out on $clock, $length flops, clock root [dict keys $roots]"
    incr chains
  }
  if {[dict size $scan_flops] > 0} {
    lappend broken "[dict size $scan_flops] scan flops on no chain, first [lindex [dict keys $scan_flops] 0]"
  }
  result scan_chains [expr {[llength $broken] == 0}] \
    "$chains chains; [expr {$broken eq {} ? "each in one clock domain, none ends on a first stage, every scan flop on one" : [lrange $broken 0 4]}]"

  if {$level eq "thames_fhm"} {

    # the terminals that a net reaches through buffers and inverters
    proc reached {net} {
      set found [lmap bterm [$net getBTerms] {$bterm getName}]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && [[$inst findITerm Y] getNet] ne "NULL"} {
          lappend found {*}[reached [[$inst findITerm Y] getNet]]
        }
      }
      return $found
    }

    set unthreaded {}
    foreach inst $partitions {
      set lane [string index [$inst getName] end]
      for {set chain 0} {$chain < 3} {incr chain} {
        set port [expr {4 + 3 * $lane + $chain}]
        set input [[$block findBTerm "scan_in\[$port\]"] getNet]
        if {$input eq "NULL" || "[$inst getName]/scan_in\[$chain\]" ni [reached $input]} {
          lappend unthreaded "[$inst getName]/scan_in\[$chain\]"
        }
        set output [[$inst findITerm "scan_out\[$chain\]"] getNet]
        if {$output eq "NULL" || "scan_out\[$port\]" ni [reached $output]} {
          lappend unthreaded "[$inst getName]/scan_out\[$chain\]"
        }
      }
    }
    result partition_chains [expr {[llength $partitions] == 4 && [llength $unthreaded] == 0}] \
      "[llength $unthreaded] partition scan pins not on their top ports [lrange $unthreaded 0 3]"
  }
}

puts "$passed passed, $failed failed, $open open"
if {$failed > 0} {
  exit 1
}
