proc vt_share {} {
  set counts {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  return [list $total $counts]
}

# timing and size figures of a stage, also kept as one line for the run table
proc report_stage {stage} {
  set file $::build/$stage.timing.rpt
  report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $file
  report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file

  set setup_wns [sta::worst_slack -max -corner slow]
  set setup_tns [sta::total_negative_slack -max -corner slow]
  set hold_wns [sta::worst_slack -min -corner fast]
  lassign [vt_share] cells counts
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_um2 [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  # cells over the rows left free by macros and partitions
  set cell_um2 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set um2 [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set core_um2 [expr {$core_um2 - $um2}]
    } else {
      set cell_um2 [expr {$cell_um2 + $um2}]
    }
  }
  set line [format "%s,%s,%.1f,%.1f,%.1f,%d,%.1f,%.1f,%.1f" $::level $stage $setup_wns $setup_tns $hold_wns $cells \
    $cell_um2 [expr {100.0 * $cell_um2 / $core_um2}] [expr {100.0 * [dict get $counts SL] / max($cells, 1)}]]
  puts "figures: level,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,cells,area_um2,utilization_pct,slvt_pct"
  puts "figures: $line"
  set out [open $::build/$stage.figures w]
  puts $out $line
  close $out
}

# insertion delay and skew of each clock at its registers, beside the level's budget
proc report_clock_latency_figures {budgets} {
  dict for {name budget} $budgets {
    if {[get_clocks -quiet $name] eq {}} {
      continue
    }
    puts "clock: $name, insertion budget $budget ps"
    report_clock_latency -clocks [get_clocks $name] -scenes slow -include_internal_latency -digits 1
  }
}
