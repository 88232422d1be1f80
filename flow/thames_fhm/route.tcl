# The band between the partitions and the banks is 9 um tall and carries the downlink buses to all four
# partitions. After three rounds on the clock-tree database, global routing left 4,230 overflows there and in
# the macro band, with 30% of all tracks in use, so the top keeps no reserve and the detailed router takes
# what global routing leaves.
set routing_adjustments {M2 0.0 M3 0.0 M4 0.0 M5 0.0 M6 0.0 M7 0.0}
set route_allow_congestion 1
set route_congestion_iterations 20

# The partition's pins lie on its own M5 tracks, so a partition must start on a multiple of the 48 nm track
# pitch, or the detailed router finds no access point to its pins (DRT-0073). The floorplan leaves them up to
# 42 nm off the grid, and they move left onto it here, which keeps every channel under 12 um.
set track_pitch [ord::microns_to_dbu 0.048]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "ru_port"} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x / $track_pitch * $track_pitch}] $y
  $inst setPlacementStatus FIRM
}
detailed_placement

# Detailed routing of the top took 25 to 30 minutes a pass on 8 threads and fell slowly after its first pass
# (89,123, 28,664 and 26,128 violations in run r31), so it stops after the pass numbered 5, the sixth, and the
# violations that remain are reported by the stage and by sign-off. In run r32 the passes took 29, 26, 20, 20, 14
# and 13 minutes and left 72,350, 27,471, 25,129, 11,208, 9,065 and 7,688 violations.
set route_end_iterations 5
