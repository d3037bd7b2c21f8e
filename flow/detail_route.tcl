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
route_with_fill route
write_db $build/route.odb

# timing on extracted wires; the extraction comes after the database is
# written because it drops the router's patches
read_extracted route
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/reports/route_setup.rpt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded > $build/reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/route_electrical.rpt
write_summary route [macro_advance_lines]
