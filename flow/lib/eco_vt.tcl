# Setup repair on a routed database by Vt swap alone, sourced by the ECO stage for a level that sets eco_vt_swap.
# The kit's three Vt flavours of a cell differ only in their implant layers, so a swapped cell keeps its outline
# and pins, and every wire stays as the detailed router left it.
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# The resizer's swaps took the wires off the swapped cells' nets (136 to 172 nets in run r36, with global-route or
# placement estimates), and outside an incremental global route a swap stopped the program in the global router's
# callback. So the cells are swapped here directly, inside an incremental global route that is never ended, and
# every net keeps its extraction. Each round moves the cells of every path under the margin to SLVT.
global_route -start_incremental
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]
for {set round 1} {$round <= 8 && [sta::worst_slack -max] < $eco_setup_margin} {incr round} {
  set moved 0
  foreach path [find_timing_paths -path_delay max -slack_max $eco_setup_margin -group_path_count 1000 \
                  -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.+_ASAP7_75t_)(L|R)$} $master -> stem] || [[$inst getMaster] isSequential]} {
        continue
      }
      set faster [[ord::get_db] findMaster ${stem}SL]
      if {$faster ne "NULL"} {
        $inst swapMaster $faster
        incr moved
      }
    }
  }
  puts "eco: round $round, $moved cells to SLVT, setup [format %.1f [sta::worst_slack -max]] ps"
  if {$moved == 0} {
    break
  }
}

# anything but a change of flavour would need new wires
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco: $name was added by the Vt repair"
  }
  set old [dict get $before $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} {
    continue
  }
  set old_master [[ord::get_db] findMaster $old]
  if {[regsub {_(L|R|SL)$} $old {}] ne [regsub {_(L|R|SL)$} $new {}] ||
      [$old_master getWidth] != [[$inst getMaster] getWidth] ||
      [$old_master getHeight] != [[$inst getMaster] getHeight]} {
    error "eco: $name changed from $old to $new, not a Vt flavour of the same cell"
  }
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $before]} {
  error "eco: the Vt repair removed cells"
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
      [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "eco: $unrouted signal nets without wires after the Vt repair"
}
puts "eco: $swapped cells swapped to another Vt; setup [format %.1f $setup_before] to\
  [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f $hold_before] to [format %.1f [sta::worst_slack -min]] ps"

save_design eco
eco_extract_apart $build/eco.odb eco
