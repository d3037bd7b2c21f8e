# Diagnostic of the twenty-sixth run, not part of the build or of CI
# (runs/twentysixth_run.rst): writes one net's wire again from the listing
# of runs/twentysixth_wire_dump.tcl (DUMP), patches left out, with one
# segment split in two at a point when SPLIT gives 'layer x y1 y2 ym',
# then extracts the database and writes that net's parasitics to OUT.
read_db $::env(DB)
source flow/corners.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set net [$block findNet $::env(NET)]
set paths {}
set cur {}
foreach line [split [string trim [exec cat $::env(DUMP)]] "\n"] {
  set f [lrange $line 1 end]
  switch -- [lindex $f 0] {
    PATH { if {$cur ne ""} { lappend paths $cur }; set cur [list [lindex $f 1]] }
    POINT { lappend cur [list P [lindex $f 1] [lindex $f 2]] }
    POINT_EXT { lappend cur [list E [lindex $f 1] [lindex $f 2] [lindex $f 3]] }
    TECH_VIA { lappend cur [list V [lindex $f 1]] }
    RECT {}
    default {}
  }
}
if {$cur ne ""} { lappend paths $cur }
# split: layer x y1 y2 ym -> two segments
if {[info exists ::env(SPLIT)]} {
  lassign $::env(SPLIT) sl sx sy1 sy2 sym
  set new {}
  foreach p $paths {
    if {[lindex $p 0] eq $sl && [llength $p] == 3 && [lindex $p 1] eq [list P $sx $sy1] && [lindex $p 2] eq [list P $sx $sy2]} {
      lappend new [list $sl [list P $sx $sy1] [list P $sx $sym]] [list $sl [list P $sx $sym] [list P $sx $sy2]]
      puts "split the $sl segment at $sx $sym"
    } else { lappend new $p }
  }
  set paths $new
}
odb::dbWire_destroy [$net getWire]
set wire [odb::dbWire_create $net]
set enc [odb::dbWireEncoder]
$enc begin $wire
foreach p $paths {
  $enc newPath [$tech findLayer [lindex $p 0]] ROUTED
  foreach e [lrange $p 1 end] {
    switch [lindex $e 0] {
      P { $enc addPoint [lindex $e 1] [lindex $e 2] }
      E { $enc addPoint [lindex $e 1] [lindex $e 2] [lindex $e 3] }
      V { $enc addTechVia [$tech findVia [lindex $e 1]] }
    }
  }
}
$enc end
puts "paths written: [llength $paths]"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef -nets $::env(NET) $::env(OUT)
