# tree cells, first flavour of the level
set clock_buffers [list BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L]
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_sink_cluster 20
set clock_sink_diameter 50

# insertion budgets at top registers and macros, ps
set clock_insertion_max {core_clk 350 ru_tx_clk 350 ru_rx_clk0 350 ru_rx_clk1 350 ru_rx_clk2 350 ru_rx_clk3 350 apb_clk 350}

# repair margins in ps; the SRAM pins need room for their flat typical-only hold figure
set hold_margin 15
set setup_margin 10

# The tree builder would put the SRAMs on a macro tree of their own, clocked well ahead of the registers
# that read them. Their clock pins leave the net during the build and join the leaf of their nearest
# register after it.
proc before_clock_tree {} {
  set ::sram_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
      continue
    }
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    set neighbours {}
    foreach iterm [$net getITerms] {
      if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        lappend neighbours [$iterm getInst]
      }
    }
    if {$neighbours eq {}} {
      error "clock: no register shares the clock of [$inst getName]"
    }
    lappend ::sram_clock_pins $pin $neighbours
    $pin disconnect
  }
}

proc after_clock_tree {} {
  foreach {pin neighbours} $::sram_clock_pins {
    lassign [[$pin getInst] getLocation] x y
    set best {}
    foreach flop $neighbours {
      lassign [$flop getLocation] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $flop]
      }
    }
    $pin connect [[[lindex $best 1] findITerm CLK] getNet]
  }
  puts "clock: [expr {[llength $::sram_clock_pins] / 2}] SRAM clock pins hung on register leaves"
}
