# pin-to-register budget of core_clk inside the partition, fixed for the top by the partition's Liberty
set clock_insertion_max {core_clk 250 ru_rx_clk 350 ru_tx_clk 200}

# repair margins in ps, and the setup and hold slack below which detailed routing does not start
set hold_margin 8
set setup_margin 10
set route_slack_floor {-20 -10}

# The partition builds its own trees, one per clock mux. The tree builder's gated subtrees took three levels
# each and its latency balancing added four to eight buffers ahead of the ungated registers, which put core_clk
# at 267 to 350 ps. Here every register sits the same number of stages below its mux, and the clock gates
# count as one stage.
set clock_roots {
  core_clk  u_core_clock_mux.u_mux
  ru_rx_clk u_rx_clock_mux.u_mux
  ru_tx_clk u_tx_clock_mux.u_mux
}

# Tree cells are SLVT, under 2% of the cells against the 28% share limit. A clock pin loads 0.5 fF and a
# buffer or gate input 2.5 fF.
set clock_leaf_buffer BUFx16f_ASAP7_75t_SL
set clock_branch_buffer BUFx24_ASAP7_75t_SL
set clock_gate_cell ICGx4_ASAP7_75t_SL
set clock_mux_cell AO22x2_ASAP7_75t_SL
# Leaves of 24 registers put the partition's registers 32 ps later on average than leaves of 32 in a trial of run
# r37, and the port_rst crossing then missed its 800 ps bound by 4.9 ps. The routed slew of the leaves is mended
# in the ECO stage instead.
set clock_leaf_size 32
set clock_leaf_span 45
set clock_branch_size 12

# a clock gate drives at most this many buffers, since its output is weaker than a BUFx16f
set clock_gate_fanout 3

proc before_clock_tree {} {}
proc after_clock_tree {} {}

# scan chains are stitched again by clock leaf once the tree stands
set restitch_chains 1

# The lane inputs may change 50 ps before ru_rx_clk at the pin, and their registers are clocked 100 to 150 ps
# after it, so each input first gets a chain of the kit's slowest delay cell. The setup side has over 1 ns to
# spare. Hold repair then trims what is left with the smallest delay cell.
set lane_inputs {ru_rx_block*}
set lane_delay_cell HB4xp67_ASAP7_75t_R
set lane_hold_left -25

proc before_hold_repair {} {
  set cell [lindex [get_lib_cells */$::lane_delay_cell] 0]
  set inserted 0
  foreach port [get_ports $::lane_inputs] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    set loads {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + [ord::dbu_to_microns $x]}]
        set sum_y [expr {$sum_y + [ord::dbu_to_microns $y]}]
      }
    }
    set place [list [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]]
    set count 0
    while {[get_property $port slack_min] < $::lane_hold_left && $count < 8} {
      set name lane_delay_[regsub -all {\W} [get_full_name $port] _]_[incr count]
      insert_buffer -buffer_cell $cell -load_pins $loads -location $place -buffer_name $name -net_name ${name}_net
      incr inserted
    }
  }
  puts "clock: $inserted delay cells on the lane inputs"
}

# groups of at most size items {x y payload} and at most span um across, split at the median of the longer side
proc clock_clusters {items size {span 1e9}} {
  set count [llength $items]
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

proc clock_domain_tree {clock mux} {
  set block [ord::get_db_block]
  set mux_inst [$block findInst $mux]
  $mux_inst swapMaster [[ord::get_db] findMaster $::clock_mux_cell]
  set mux_output [$mux_inst findITerm Y]
  set root [$mux_output getNet]
  set stages {}

  # registers on the mux, in leaf groups
  set registers {}
  set gates {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      lappend gates [$iterm getInst]
    } else {
      lappend registers [pin_item $iterm]
    }
  }
  dict set stages 1 [clock_stage clkbuf_${clock}_leaf $::clock_leaf_buffer $registers $::clock_leaf_size $::clock_leaf_span]

  # each gate drives a few buffers of its own subtree, so it stands as many stages up as that subtree is deep
  foreach gate $gates {
    $gate swapMaster [[ord::get_db] findMaster $::clock_gate_cell]
    set gated_net [[$gate findITerm GCLK] getNet]
    set gated {}
    foreach iterm [$gated_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend gated [pin_item $iterm]
      }
    }
    set name clkbuf_${clock}_[regsub -all {\W} [$gate getName] _]
    set loads [clock_stage ${name}_leaf $::clock_leaf_buffer $gated $::clock_leaf_size $::clock_leaf_span]
    set stage 1
    while {[llength $loads] > $::clock_gate_fanout} {
      set loads [clock_stage ${name}_[incr stage] $::clock_branch_buffer $loads $::clock_gate_fanout]
    }
    foreach load $loads {
      [lindex $load 2] connect $gated_net
    }
    dict lappend stages [expr {$stage + 1}] [pin_item [$gate findITerm CLK]]
  }

  # branches, one stage at a time, up to a single buffer beside the mux
  set stage 1
  while {1} {
    if {![dict exists $stages $stage]} {
      incr stage
      continue
    }
    set loads [dict get $stages $stage]
    if {$stage == [tcl::mathfunc::max {*}[dict keys $stages]] && [llength $loads] <= $::clock_branch_size} {
      set place [lrange [pin_item $mux_output] 0 1]
      [clock_buffer clkbuf_${clock}_root $::clock_branch_buffer $loads $place] connect $root
      break
    }
    set inputs [clock_stage clkbuf_${clock}_[expr {$stage + 1}] $::clock_branch_buffer $loads $::clock_branch_size]
    incr stage
    dict lappend stages $stage {*}$inputs
  }
  puts "clock: $clock tree of [expr {$stage + 1}] stages below $mux, [llength $registers] registers and [llength $gates] gates on the mux"
}

proc build_clock_tree {} {
  foreach {clock mux} $::clock_roots {
    clock_domain_tree $clock $mux
  }
}

# Subtrees whose registers are clocked early get a smaller driver, one size a round, starting from the highest
# early cell, as long as the slew at its loads stays within the limit and the subtree does not become the latest.
set clock_ladders {
  {BUFx24 BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx3 BUFx2}
  {ICGx4 ICGx3 ICGx2 ICGx1}
}
set clock_balance_tolerance 6
# The limit is read at SS on placement estimates. At 50 ps, buffers made smaller here reached 60 to 68 ps at TT
# once routed (run r17), and at 35 ps the early subtrees could not be held back (core_clk at 141.5 to 224.9 ps
# against 162.7 to 224.1 ps in run r34, in a trial of run r37), which cost the crossbar inputs 58 ps of setup.
# The ECO stage enlarges the tree cells whose routed slew is over its own limit instead.
set clock_slew_limit 50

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
  for {set round 0} {$round < 20} {incr round} {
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
  }
  puts "clock: $resized tree cells made smaller in $round rounds"
}
