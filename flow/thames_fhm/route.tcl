# The band between the partitions and the banks carries the downlink buses to all four partitions. At 9 um,
# after three rounds on the clock-tree database, global routing left 4,230 overflows there and in the macro
# band, with 30% of all tracks in use, and the top kept no reserve. With the band at 20 um (from run r33) the
# top keeps 10% of M2 to M6, so that global routing spreads the wires the detailed router has to finish; M7 is
# a third obstructed already. Overflow is still let through to the detailed router.
set routing_adjustments {M2 0.10 M3 0.10 M4 0.10 M5 0.10 M6 0.10 M7 0.0}
set route_allow_congestion 1
set route_congestion_iterations 20

# On the routed database of run r32 the worst setup path at SS (-206.0 ps) ran behind a BUFx2 that drove 56 fF
# at a slew of 372 ps, over the 320 ps limit, which the repair on global-route estimates had not seen, so that
# repair kept 20% off the slew and load limits. Run r39 still routed 104 pins over the limit at SS, up to 389.5 ps,
# about 1.52 times the 256 ps that the repair had left at most, on long nets of the downlink bus; a repair after
# detailed routing made it worse (run r40). The repair keeps 35% off (208 ps at most on the global routes).
set repair_slew_margin 35

# the buffer put halfway in front of a partition input pin whose slew is still over that margin after the repair
set block_input_buffer BUFx4f_ASAP7_75t_R

# Setup at SS fell 19 ps from the repaired global routes to the extraction in run r34 (-26.1 to -45.3 ps), so
# repair on the global routes keeps 20 ps rather than the clock tree stage's 10.
set setup_margin 20

# In run r33 the first setup move of the repair on the global routes stopped with GRT-0229 (an edge usage of
# 65535) inside the flow's incremental session, before any hold repair, so the top's repairs run in the
# resizer's own incremental routing and the flow's session wraps only the detailed placement after them.
set route_repair_outside_incremental 1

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

# Detailed routing of the top took 25 to 30 minutes a pass on 8 threads in runs r31 and r32, which stopped after
# six passes with thousands of violations left. With the DU pins spread (run r34) the passes took 24, 20, 13, 6, 3
# and 1 minutes and left 89 violations after the sixth. Resumed from that run's repaired database with the limit
# raised, the router reached 0 violations in its 43rd pass, the passes after the sixth taking about 30 minutes in
# all beside other runs, so it now runs to its own end.
set route_end_iterations 64

# The router writes its markers only at its end, and run r44's late passes took 12 to 29 minutes each on one or
# two workers whose places were never seen. The markers are written after every pass.
set_debug_level DRT report 1
