set build $::env(BUILD)
set stage $::env(STAGE)
read_db $build/$stage.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# the net at the head of a buffer's input: through buffers and delay cells
# to the first other driver, or to a port
proc root_net {inst} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} { return "-" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [$net getName] }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} { return [$net getName] }
  }
  return "-"
}

set list [open $::env(OUT) w]
puts $list [format "core %.4f" [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match sg13g2_fill* $name] || [string match sg13g2_decap* $name]} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set root [expr {[regexp {^sg13g2_(buf|dlygate)} $name] ? [root_net $inst] : "-"}]
  puts $list "[$inst getName] $name [format %.4f $area] [expr {[$master isBlock] ? 1 : 0}] $root"
}
close $list
