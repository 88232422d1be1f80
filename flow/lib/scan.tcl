proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc remove_unloaded_ties {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
    }
  }
}

# DFFHQN and SDFH share D, CLK and QN, so the swap keeps every functional connection
# swapMaster refuses masters with more pins, so each flop is made again under its own name
proc scan_swap {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable [port_net $enable_port]
  set swapped 0
  set gates 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $name -> drive vt]} {
      set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
      set name [$inst getName]
      set pins {}
      foreach pin {D CLK QN} {
        lappend pins $pin [[$inst findITerm $pin] getNet]
      }
      odb::dbInst_destroy $inst
      set scan_inst [odb::dbInst_create $block $scan_master $name]
      foreach {pin net} $pins {
        if {$net ne "NULL"} {
          [$scan_inst findITerm $pin] connect $net
        }
      }
      [$scan_inst findITerm SE] connect $enable
      incr swapped
    } elseif {[string match ICG* $name]} {
      # inferred gates come with the test enable tied low, and shift needs them open
      set test_enable [$inst findITerm SE]
      set net [$test_enable getNet]
      if {$net eq "NULL" || [tie_driven $net]} {
        $test_enable disconnect
        $test_enable connect $enable
        incr gates
      }
    }
  }
  remove_unloaded_ties
  puts "scan: $swapped flops swapped, $gates clock gates opened by $enable_port"
}

proc chain_order {insts band} {
  set rows {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend rows [list [expr {int($y / $band)}] $x $inst]
  }
  set ordered {}
  set forward 1
  set current {}
  set current_row {}
  foreach entry [lsort -integer -index 0 -decreasing [lsort -integer -index 1 $rows]] {
    lassign $entry row x inst
    if {$row ne $current_row && $current ne {}} {
      lappend ordered {*}[expr {$forward ? $current : [lreverse $current]}]
      set forward [expr {!$forward}]
      set current {}
    }
    set current_row $row
    lappend current $inst
  }
  lappend ordered {*}[expr {$forward ? $current : [lreverse $current]}]
  return $ordered
}

proc connect_chain_end {net port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set driver NULL
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $net
  } else {
    $bterm disconnect
    $bterm connect $net
  }
}

# chains: clock, scan input, scan output; chains of one clock split its flops by location
proc scan_stitch {chains enable_port sync_pattern} {
  set block [ord::get_db_block]
  set scan_flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set scan_flops [$inst getName] $inst
    }
  }

  set by_clock {}
  foreach {clock scan_in scan_out} $chains {
    dict lappend by_clock $clock [list $scan_in $scan_out]
  }
  set band [ord::microns_to_dbu 5.4]
  set stitched 0
  dict for {clock ports} $by_clock {
    set members {}
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered] {
      set name [[sta::sta_to_db_inst $cell] getName]
      if {[dict exists $scan_flops $name]} {
        dict set members $name [dict get $scan_flops $name]
      }
    }
    set ordered [chain_order [dict values $members] $band]
    set count [llength $ordered]
    if {$count == 0} {
      error "scan: no flops on $clock"
    }
    set chain_count [llength $ports]
    for {set chain 0} {$chain < $chain_count} {incr chain} {
      lassign [lindex $ports $chain] scan_in scan_out
      set first [expr {$chain * $count / $chain_count}]
      set last [expr {($chain + 1) * $count / $chain_count - 1}]
      set segment [lrange $ordered $first $last]

      # a chain must not end on a synchronizer's first stage
      set tail [llength $segment]
      while {[incr tail -1] >= 0 && [string match $sync_pattern [[lindex $segment $tail] getName]]} {}
      if {$tail < 0} {
        error "scan: chain $scan_out holds synchronizer first stages only"
      }
      set segment [concat [lreplace $segment $tail $tail] [list [lindex $segment $tail]]]

      set previous [port_net $scan_in]
      foreach inst $segment {
        if {[dict exists $scan_flops [$inst getName]] == 0} {
          error "scan: [$inst getName] on two chains"
        }
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "scan_[$inst getName]"]
          $output connect $previous
        }
        dict unset scan_flops [$inst getName]
        incr stitched
      }
      connect_chain_end $previous $scan_out
      puts "scan: chain $scan_in to $scan_out on $clock, [llength $segment] flops"
    }
  }
  remove_unloaded_ties
  if {[dict size $scan_flops] > 0} {
    error "scan: [dict size $scan_flops] scan flops on no chain, first [lindex [dict keys $scan_flops] 0]"
  }
  puts "scan: $stitched flops stitched"
}

# The enable reaches every scan flop, so it gets a tree of buffers by tiles, leaves first. The buffers are
# made in the database directly, since insert_buffer takes seconds a call on a net of 20,000 loads.
proc buffer_tree {port buffer tile levels} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer]
  set net [port_net $port]
  for {set level 0} {$level < $levels} {incr level} {
    set size [ord::microns_to_dbu [expr {$tile * pow(4, $level)}]]
    set groups {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend groups "[expr {$x / $size}],[expr {$y / $size}]" [list $iterm $x $y]
    }
    if {[dict size $groups] <= 1} {
      break
    }
    set count 0
    dict for {key members} $groups {
      if {[llength $members] < 2} {
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member iterm x y
        incr sum_x $x
        incr sum_y $y
      }
      set name ${port}_tree_${level}_$count
      set inst [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block $name]
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $branch
      foreach member $members {
        set iterm [lindex $member 0]
        $iterm disconnect
        $iterm connect $branch
      }
      $inst setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $inst setPlacementStatus PLACED
      incr count
    }
    puts "scan: $port tree level $level, $count buffers"
  }
}
