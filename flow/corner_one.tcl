# settings.tcl loops over a variable named corner, so this one is named apart
set session_corner $::env(CORNER)
if {$session_corner ni {slow typ fast}} {
  error "CORNER is '$session_corner', not slow, typ or fast"
}

# corners.tcl and settings.tcl set up the slow and the fast corner. Their
# calls for any other corner are dropped here, because a timing view written
# with several corners loaded takes the slow corner's clock latency into the
# fast one.
proc this_corner_only {command args} {
  set at [lsearch -exact $args -corner]
  if {$at >= 0 && [lindex $args $at+1] ne $::session_corner} {
    return
  }
  uplevel 1 [list ${command}_both {*}$args]
}
proc define_corners_one {args} {
  define_corners_both $::session_corner
}

foreach command {read_liberty set_layer_rc set_wire_rc define_corners} {
  rename $command ${command}_both
}
foreach command {read_liberty set_layer_rc set_wire_rc} {
  interp alias {} $command {} this_corner_only $command
}
interp alias {} define_corners {} define_corners_one

source flow/corners.tcl
source flow/settings.tcl

foreach command {read_liberty set_layer_rc set_wire_rc define_corners} {
  rename $command {}
  rename ${command}_both $command
}

# typical corner: the kit's 1.2 V, 25 C views. It gets no wire estimates,
# because the views extract every net.
if {$session_corner eq "typ"} {
  read_liberty -corner typ $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  foreach macro $macros {
    read_liberty -corner typ $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
  }
}
