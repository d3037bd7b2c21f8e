# The macro antenna diodes of a database, one line each: name, lower left
# corner in um, orientation and net, into the file OUT, for
# flow/checks/diodes_kept.py.
#
#   LAYOUT_DB=DB OUT=FILE openroad -exit flow/checks/diode_places.tcl
read_db $::env(LAYOUT_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set listing [open $::env(OUT) w]
set count 0
foreach inst [$block getInsts] {
  if {![string match antenna_macro_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set net [[$inst findITerm A] getNet]
  puts $listing [format "%s %.3f %.3f %s %s" [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [$inst getOrient] [expr {$net eq "NULL" ? "-" : [$net getName]}]]
  incr count
}
close $listing
puts "macro antenna diodes listed: $count"
