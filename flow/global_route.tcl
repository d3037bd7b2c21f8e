set build $::env(BUILD)
read_db $build/cts.odb
source flow/corners.tcl
source flow/settings.tcl
source flow/summary.tcl
set ::ldt_flow 1
set ::clock_tree_built 1
read_sdc constraints/ldt_func.sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# cells are mirrored here and not at the end of the tree stage, where the
# choice between mirror images of equal wire length changed from run to run
# on the same database. On a freshly read database the choice repeats.
optimize_mirroring

# antenna diodes at the macros: one beside each macro input and one beside
# each gate that a macro output drives. A driver or diode protects a gate
# only through the metal that joins it up to the layer being charged, and
# an SRAM's own wire inside the macro adds to the ratio of the gates behind
# its pins, which neither the router's check nor its repair sees; the final
# GDS is measured with both by flow/checks/antenna_strict.py.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc add_diode {net x y} {
  global block diode diodes
  set inst [odb::dbInst_create $block $diode antenna_macro_$diodes]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
  incr diodes
}

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      # beside the pin, on the side of the macro's edge that the pin is on
      set pin [$iterm getBBox]
      set y [expr {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax] ? [$box yMin] - 7 * $dbu : [$box yMax] + 6 * $dbu}]
      add_diode $net [$pin xMin] $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        lassign [[$load getInst] getLocation] x y
        add_diode $net $x $y
      }
    }
  }
}
puts "antenna diodes at the macros: $diodes"

set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# routing resources: Metal2 and Metal3 kept freer for pin access, Metal5
# carries the macro straps and the band read bits
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
global_route -congestion_iterations 50 -congestion_report_file $build/reports/groute_congestion.rpt -verbose

file mkdir $build/reports
set comparison [open $build/reports/groute_estimates.rpt w]
puts $comparison [join [estimate_comparison_lines 30] \n]
close $comparison

# no repair on global-route parasitics here: on the same worst endpoints
# they read about 1.5 ns below the extracted routed slack, where the
# placement estimate came within 0.2 ns, and repair_design on them ran for
# over 40 minutes without ending its first pass. Repair is done after the
# tree on the placement estimate and after routing on extracted wires.

# remaining antenna violations by the route's estimate
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
check_antennas -report_file $build/reports/groute_antenna.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/reports/groute_setup.rpt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded > $build/reports/groute_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/groute_electrical.rpt
write_summary groute [concat [list "antenna diodes at the macros $diodes"] [macro_advance_lines]]

write_db $build/groute.odb
