proc fail {message} {
  write_db $::build/$::env(STAGE).failed.odb
  error "check: $message"
}

# read constraints and fail on any command that matched nothing
proc read_constraints {file} {
  utl::redirectStringBegin
  set code [catch {read_sdc $file} result]
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if {$code} {
    error $result
  }
  set misses [regexp -all -line {^\[?(Warning|WARNING|ERROR)} $output]
  if {$misses > 0} {
    error "check: $misses constraints in $file match nothing or were refused"
  }
}

proc check_constraints {} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if {[string trim $output] ne {}} {
    fail "check_setup reports problems"
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      fail "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
          [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  puts "check: [expr {[llength $boxes] / 2}] macros legal"
}

# before legal placement only fixed cells are held to the grid
proc check_supplies {{legal 1}} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
        if {$open <= 5} {
          puts "check: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
        }
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins unconnected"
  }
  set mode [expr {$legal ? {} : {-floorplanning}}]
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$mode -error_file $::build/$::env(STAGE).$net.grid.rpt} result]} {
      fail "power grid of $net: $result"
    }
  }
}

# The constraints hold scan_mode, scan_en and the scan inputs constant in functional mode, so timing gives their
# nets and the scan inputs that they reach no slew, and repair never buffers them, while sign-off reads them as
# any other net (557.1 ps at SS at the first scan input of a top chain, driven from its port buffer across the
# die, in run r36). Repair sees them with the case analysis lifted; the caller reads the constraints again.
proc repair_test_nets {parasitics} {
  set held [get_ports -quiet {scan_mode scan_en scan_in*}]
  unset_case_analysis $held
  estimate_parasitics $parasitics
  repair_design
  puts "check: test nets repaired with the case analysis lifted on [llength $held] ports"
}
