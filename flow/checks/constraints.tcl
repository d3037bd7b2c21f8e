set build $::env(BUILD)
set mode $::env(MODE)
read_db [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$build/placed.odb"}]
source flow/corners.tcl
source flow/settings.tcl
read_sdc constraints/ldt_$mode.sdc

if {[check_setup -verbose]} {
  puts "PASS constraints $mode: every endpoint constrained, no loop, no unclocked register"
} else {
  puts "FAIL constraints $mode: check_setup reports the items above"
  exit 1
}
