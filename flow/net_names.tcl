# A Verilog module holds wires and cells in one name space, so a net that
# bears an instance's name cannot stand beside it in a netlist: every
# reader of that netlist stops on it. The ECO's clock_leaves round names a
# new driver and its output net alike (eco_clock_N).

# the names that a net and an instance of the block share
proc shared_names {block} {
  set shared {}
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} { lappend shared [$net getName] }
  }
  return $shared
}

# each net that bears an instance's name takes that name with _net, and
# with more underscores while that too is taken; the renames are printed.
# Fails if a shared name is left.
proc names_apart {block} {
  foreach name [shared_names $block] {
    set net [$block findNet $name]
    set new ${name}_net
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} { append new _ }
    if {![$net rename $new]} { error "net $name could not be renamed to $new" }
    puts "net $name renamed to $new, apart from the instance of that name"
  }
  set left [shared_names $block]
  if {[llength $left]} { error "nets that still bear an instance's name: $left" }
}
