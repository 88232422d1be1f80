add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}
foreach {layer width spacing pitch offset} $straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
foreach {lower upper cut_pitch} $strap_connects {
  if {$cut_pitch eq {}} {
    add_pdn_connect -grid core -layers [list $lower $upper]
  } else {
    add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $cut_pitch
  }
}

# memories and hardened blocks
if {[info exists macro_grids]} {
  foreach {cells halo connects} $macro_grids {
    set grid macro_[lindex $cells 0]
    define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $cells -halo $halo
    foreach {lower upper cut_pitch} $connects {
      if {$cut_pitch eq {}} {
        add_pdn_connect -grid $grid -layers [list $lower $upper]
      } else {
        add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch $cut_pitch
      }
    }
  }
}

pdngen
