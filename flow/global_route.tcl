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
#
# Each diode takes the place nearest to its pin that no other diode or
# fixed cell holds, within eight rows of the pin's row, and stays there
# while legalization moves the cells that it overlaps: the rows along the
# macros' pin edges are packed with the capture and memory test registers,
# and legalization that moved the diodes instead took most of them 50 to
# 240 um from their pins. A diode has no padding.
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode getWidth]
set diodes 0
set row_segments {}
set row_height 0
set site_width 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  lappend row_segments [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [expr {[$box xMin] - $site_width}] [expr {[$box xMax] + $site_width}]]
}
dict for {y spans} $occupied { dict set occupied $y [lsort -integer -index 0 $spans] }

proc snap_up {x origin} {
  global site_width
  return [expr {$origin + (($x - $origin + $site_width - 1) / $site_width) * $site_width}]
}

proc add_diode {net tx ty} {
  global block diode diodes diode_width row_segments occupied row_height site_width
  set best {}
  foreach segment $row_segments {
    lassign $segment y x0 x1 orient
    set dy [expr {abs($y - $ty)}]
    if {$dy > 8 * $row_height || ($best ne "" && $dy >= [lindex $best 0])} continue
    set spans [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
    set gap_start $x0
    foreach span [concat $spans [list [list $x1 $x1]]] {
      lassign $span s0 s1
      if {$s0 > $gap_start && $s0 > $x0} {
        set lo [snap_up $gap_start $x0]
        set gap_end [expr {min($s0, $x1)}]
        set hi [expr {$x0 + (($gap_end - $diode_width - $x0) / $site_width) * $site_width}]
        if {$lo <= $hi} {
          set x [snap_up [expr {$tx - $diode_width / 2}] $x0]
          set x [expr {$x < $lo ? $lo : $x > $hi ? $hi : $x}]
          set cost [expr {$dy + abs($x + $diode_width / 2 - $tx)}]
          if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $x $y $orient] }
        }
      }
      if {$s1 > $gap_start} { set gap_start $s1 }
      if {$gap_start >= $x1} break
    }
  }
  if {$best eq ""} { error "no free place for an antenna diode within eight rows of ($tx, $ty)" }
  lassign $best cost x y orient
  set inst [odb::dbInst_create $block $diode antenna_macro_$diodes]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  [$inst findITerm A] connect $net
  dict set occupied $y [lsort -integer -index 0 [concat [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}] \
    [list [list $x [expr {$x + $diode_width}]]]]]
  incr diodes
  return $cost
}

set displacement 0
set macro_halo [expr {5 * $dbu}]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      # beside the pin, in the first row past the halo of the pin's edge
      set pin [$iterm getBBox]
      set tx [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set ty [expr {[$pin yMin] - [$box yMin] < [$box yMax] - [$pin yMax] ? [$box yMin] - $macro_halo - $row_height : [$box yMax] + $macro_halo}]
      set displacement [expr {max($displacement, [add_diode $net $tx $ty])}]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal] || [[[$load getInst] getMaster] isBlock]} continue
        set pin [$load getBBox]
        set tx [expr {([$pin xMin] + [$pin xMax]) / 2}]
        set ty [[[$load getInst] getBBox] yMin]
        set displacement [expr {max($displacement, [add_diode $net $tx $ty])}]
      }
    }
  }
}
puts "antenna diodes at the macros: $diodes, farthest [format %.1f [expr {$displacement / double($dbu)}]] um from its pin"

set_placement_padding -global -left 1 -right 1
set_placement_padding -masters sg13g2_antennanp -left 0 -right 0
detailed_placement

# the cells that the diodes pushed aside cost setup: on the tree stage's
# database of 8d99a28 the placement estimate went from -0.01 to -0.09 ns
# (total -0.04 to -1.14 ns), and one pass of sizing, as at the tree stage,
# took it to 0.00 ns; the diodes stay in place meanwhile
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -skip_buffering
detailed_placement
# the diodes stay where they are unless a later legalization needs them moved
foreach inst [$block getInsts] {
  if {[string match antenna_macro_* [$inst getName]]} { $inst setPlacementStatus PLACED }
}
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
