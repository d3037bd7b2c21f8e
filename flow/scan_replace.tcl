set build $::env(BUILD)
read_db $build/floorplan.odb
source flow/corners.tcl
source flow/domains.tcl

set block [ord::get_db_block]

# the test access port keeps plain flops and stays off the chains: every
# flop on jtag_tck, under u_tap or synthesized from its source
set tap_names [read_flop_list $build/synth/tap_flops.txt]
foreach name $tap_names {
  if {[$block findInst $name] eq "NULL"} {
    puts "ERROR: TAP flop $name not in the netlist"
    exit 1
  }
}
set tap_flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_dfrbpq_* [[$inst getMaster] getName]]} continue
  if {[clock_source [$inst findITerm CLK]] eq "jtag_tck" || [string match u_tap.* [$inst getName]]
      || [$inst getName] in $tap_names} {
    $inst setDoNotTouch 1
    lappend tap_flops $inst
  }
}

scan_replace

foreach inst $tap_flops {
  $inst setDoNotTouch 0
}

# every scan flop takes its enable now, its scan data when stitched
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  puts "ERROR: no scan_en net"
  exit 1
}
set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdfrbpq_* $master]} {
    [$inst findITerm SCE] connect $scan_en
    incr scan_flops
  } elseif {[string match sg13g2_dfrbp* $master]} {
    lappend plain [$inst getName]
  }
}
puts "scan flops $scan_flops, plain flops [llength $plain] ([llength $tap_flops] in the TAP)"
if {[llength $plain] != [llength $tap_flops]} {
  puts "ERROR: flops left plain outside the TAP: [lrange $plain 0 20]"
  exit 1
}

write_db $build/scan.odb
