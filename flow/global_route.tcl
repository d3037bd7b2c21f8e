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

# no diodes are placed beside the macros: the SRAM LEFs state each pin's
# gate area and ratio limit, so the router's check and its repair below
# see the macro pins. On the eighth run's routed database without its 2,501
# diodes beside the macros, check_antennas found 9 nets over their ratio and
# the kit's antenna deck found none.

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
write_summary groute [macro_advance_lines]

write_db $build/groute.odb
