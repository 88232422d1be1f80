# The band between the partitions and the banks is 9 um tall and carries the downlink buses to all four
# partitions. After three rounds on the clock-tree database, global routing left 4,230 overflows there and in
# the macro band, with 30% of all tracks in use, so the top keeps no reserve and the detailed router takes
# what global routing leaves.
set routing_adjustments {M2 0.0 M3 0.0 M4 0.0 M5 0.0 M6 0.0 M7 0.0}
set route_allow_congestion 1
set route_congestion_iterations 20
