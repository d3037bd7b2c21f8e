set build $::env(BUILD)
read_db $build/route.odb
source flow/corners.tcl
source flow/settings.tcl
source flow/summary.tcl
set ::ldt_flow 1
set ::clock_tree_built 1
read_sdc constraints/ldt_func.sdc

# parasitics as the route stage extracted them: extracting here would alter
# the wires that the router then works on
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $build/route_$corner.spef
}
write_summary eco_input

# slew, capacitance and fanout misses as reported; the violation counters of
# this OpenSTA crash with two corners loaded
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_input_electrical.rpt
set listing [open $build/reports/eco_input_electrical.rpt]
set misses [regexp -all {VIOLATED} [read $listing]]
close $listing
foreach corner {slow fast} {
  foreach side {max min} {
    if {[sta::worst_slack_scene [sta::find_scene $corner] $side] < 0} { incr misses }
  }
}
if {!$misses} {
  puts "no timing or slew misses on the routed database"
  write_db $build/eco.odb
  write_summary eco
  exit
}

# cells and pins as routed
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# repairs on the extracted wires
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.03

# only the new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
  if {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# new wires for every net whose pins changed or moved
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set touched [expr {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne [lsort [lmap iterm [$net getITerms] { $iterm getName }]]}]
  foreach iterm [$net getITerms] {
    if {$touched} break
    set inst [$iterm getInst]
    set name [$inst getName]
    set touched [expr {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "nets to route again: $rerouted"
global_route -end_incremental

route_with_fill eco
write_db $build/eco.odb
  write_summary eco
  exit
}

# cells and pins as routed
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
}

# repairs on the extracted wires
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.03

# only the new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
  if {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# new wires for every net whose pins changed or moved
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set touched [expr {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne [lsort [lmap iterm [$net getITerms] { $iterm getName }]]}]
  foreach iterm [$net getITerms] {
    if {$touched} break
    set inst [$iterm getInst]
    set name [$inst getName]
    set touched [expr {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "nets to route again: $rerouted"
global_route -end_incremental

set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
set route_options [list -output_drc $build/reports/eco_drc.rpt -verbose 1]
detailed_route {*}$route_options
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  filler_placement $fillers
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $build/reports/eco_antenna.rpt
check_placement -verbose
write_db $build/eco.odb

read_extracted eco
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded > $build/reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_electrical.rpt
write_summary eco [macro_advance_lines]
