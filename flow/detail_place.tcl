set build $::env(BUILD)
read_db $build/stitch.odb
source flow/corners.tcl
source flow/settings.tcl
set ::ldt_flow 1
read_sdc constraints/ldt_func.sdc
source flow/reset_tree.tcl

# the stitched chains bring new loads and the lockup latches
estimate_parasitics -placement
repair_design

# the channel blockages turn hard for legalization, which then moves out the
# few cells that global placement left in them, except over the regions of
# the chain ends
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strips {}
foreach region [$block getRegions] {
  foreach area [$region getBoundaries] {
    lappend strips [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set pieces [list [list [$box yMin] [$box yMax]]]
  foreach strip $strips {
    lassign $strip sx0 sy0 sx1 sy1
    if {$sx1 <= $x0 || $sx0 >= $x1} continue
    set cut {}
    foreach piece $pieces {
      lassign $piece low high
      if {$sy1 <= $low || $sy0 >= $high} {
        lappend cut $piece
        continue
      }
      if {$sy0 > $low} { lappend cut [list $low $sy0] }
      if {$sy1 < $high} { lappend cut [list $sy1 $high] }
    }
    set pieces $cut
  }
  odb::dbBlockage_destroy $blockage
  foreach piece $pieces {
    lassign $piece low high
    create_blockage -region [list [expr {$x0 / double($dbu)}] [expr {$low / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$high / double($dbu)}]]
  }
}

set_placement_padding -global -left 1 -right 1
detailed_placement

# setup repair on the placed wires, then legal again
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
file mkdir $build/reports
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/reports/placed_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 > $build/reports/placed_hold.rpt
report_design_area > $build/reports/placed_area.rpt

set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set summary [open $build/reports/placed_summary.txt w]
puts $summary [format "die %.2f x %.2f um, core %.2f x %.2f um" \
  [expr {[[$block getDieArea] dx] / double($dbu)}] [expr {[[$block getDieArea] dy] / double($dbu)}] \
  [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
puts $summary [format "cells %d, cell area %.0f um2, macro area %.0f um2, utilization %.1f%%" \
  $cells $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "setup: wns %.3f ns, tns %.1f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $summary [format "hold: wns %.3f ns, tns %.1f ns" [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $summary

# buffers and latches added here take their supplies
global_connect

write_db $build/placed.odb
