set build $::env(BUILD)
read_db $build/groute.odb
source flow/corners.tcl
source flow/settings.tcl
source flow/summary.tcl
set ::ldt_flow 1
set ::clock_tree_built 1
read_sdc constraints/ldt_func.sdc

# filler cells go in ahead of the router, which then routes around their
# shapes; decap cells are left out
set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fillers
global_connect
check_placement -verbose

set route_options [list -output_drc $build/reports/route_drc.rpt -verbose 1]
detailed_route {*}$route_options

# antenna repair needs free sites, so the fillers make room for each round
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  remove_fillers
  repair_antennas sg13g2_antennanp -iterations 1
  filler_placement $fillers
  global_connect
  detailed_route {*}$route_options
}
check_antennas -report_file $build/reports/route_antenna.rpt
check_placement -verbose
write_db $build/route.odb

# timing on extracted wires; the extraction comes after the database is
# written because it drops the router's patches
read_extracted route
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/reports/route_setup.rpt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded > $build/reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/route_electrical.rpt
write_summary route [macro_advance_lines]
