# settings.tcl loops over a variable named corner, so this one is named apart
set session_corner $::env(CORNER)
if {$session_corner ni {slow fast}} {
  error "CORNER is '$session_corner', not slow or fast"
}

# corners.tcl and settings.tcl set up both corners. Their calls for the other
# corner are dropped here, because a timing view written with both corners
# loaded takes the slow corner's clock latency into the fast one.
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
