set build $::env(BUILD)
read_db $build/eco.odb
source flow/corners.tcl
source flow/settings.tcl
source flow/summary.tcl
source flow/eco_reroute.tcl
set ::ldt_flow 1
set ::clock_tree_built 1
read_sdc constraints/ldt_func.sdc

# no net may bear an instance's name in the netlists (flow/net_names.tcl)
source flow/net_names.tcl
names_apart [ord::get_db_block]

global_connect
check_placement -verbose
check_antennas -report_file $build/reports/final_antenna.rpt

# hand-off views, written ahead of the extraction, which drops the router's patches
file mkdir $build/final
write_db $build/final/ldt.odb
write_def $build/final/ldt.def
set fillers {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
write_verilog -remove_cells $fillers $build/final/ldt.v
write_verilog -include_pwr_gnd -remove_cells $fillers $build/final/ldt_supplies.v

read_extracted final
# the nets that the extraction must show whole, for the open check of
# make own-checks
write_routed_net_list [ord::get_db_block] $build/final_nets.txt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/reports/final_setup.rpt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded > $build/reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/final_electrical.rpt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner > $build/reports/final_latency_$corner.rpt
}
write_summary final [macro_advance_lines]
