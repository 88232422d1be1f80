set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)
source flow/$level/setup.tcl
source flow/lib/check.tcl

# the kit's libraries carry output-port timing groups and arcs missing between corners
suppress_message STA 1212
suppress_message STA 1111

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
foreach block $blocks {
  read_lef $::env(BLOCK_VIEWS)/$block.lef
}

# timing views, slow corner first; a view of the block is written with its corner alone
set kit_corners {slow SS typical TT fast FF}
if {[info exists ::env(VIEW_CORNER)]} {
  set corners [list $::env(VIEW_CORNER) [dict get $kit_corners $::env(VIEW_CORNER)]]
} else {
  set corners {slow SS fast FF}
}
define_corners {*}[dict keys $corners]
foreach {corner kit_corner} $corners {
  foreach vt $vts {
    foreach name [list AO_${vt}VT_${kit_corner}_nldm_211120 INVBUF_${vt}VT_${kit_corner}_nldm_220122 \
                    OA_${vt}VT_${kit_corner}_nldm_211120 SIMPLE_${vt}VT_${kit_corner}_nldm_211120] {
      read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$name.lib.gz
    }
    read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${kit_corner}_nldm_220123.lib
  }
  # the kit's SRAM views exist at the typical corner only, so each corner reads a renamed run-time copy
  foreach macro $macros {
    file mkdir $build/lib
    set source [open $platform/lib/NLDM/$macro.lib]
    set text [read $source]
    close $source
    regsub {library *\( *([A-Za-z0-9_]+) *\)} $text "library (\\1_$corner)" text
    set copy [open $build/lib/${macro}_$corner.lib w]
    puts -nonewline $copy $text
    close $copy
    read_liberty -corner $corner $build/lib/${macro}_$corner.lib
  }
  foreach block $blocks {
    read_liberty -corner $corner $::env(BLOCK_VIEWS)/${block}_$corner.lib
  }
}

set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

proc load_design {db} {
  read_db $db
  read_constraints $::env(SDC_FILE)
  set_dont_use $::dont_use
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc save_design {name} {
  write_db $::build/$name.odb.new
  file rename -force $::build/$name.odb.new $::build/$name.odb
}
