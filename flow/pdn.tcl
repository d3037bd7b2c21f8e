set build $::env(BUILD)
read_db $build/scan.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# supplies of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# core grid: rails on Metal1, TopMetal1 up and TopMetal2 across, ring on both.
# The top stripes stay 5 um wide and every TopMetal2 neighbour of the 8 um
# ring is kept 5 um from it (TM2.bR).
define_pdn_grid -name core -voltage_domains Core
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 8.0 -spacings 5.0 -core_offsets 2.0
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 5.0 -spacing 25.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 5.0 -spacing 25.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# macros: Metal5 straps across their upright Metal4 supply pins, tied to TopMetal1
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} \
  -halo {5.0 5.0 5.0 5.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 4.0 -pitch 24.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# supply taps on the TopMetal2 ring: VDD three north and two south, VSS the reverse
proc ring_segment {net side} {
  global block dbu
  set best {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      set width [expr {[$box xMax] - [$box xMin]}]
      set height [expr {[$box yMax] - [$box yMin]}]
      if {$width < 10 * $height} continue
      set y [$box yMin]
      if {$best eq "" || ($side eq "north" && $y > [lindex $best 1]) || ($side eq "south" && $y < [lindex $best 1])} {
        set best [list [$box xMin] $y [$box xMax] [$box yMax]]
      }
    }
  }
  return $best
}

set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set taps {
  VDD north {0.1667 0.5 0.8333}
  VDD south {0.3333 0.6667}
  VSS north {0.3333 0.6667}
  VSS south {0.1667 0.5 0.8333}
}
set tap_report [open $build/supply_taps.txt w]
foreach {net side fractions} $taps {
  set segment [ring_segment $net $side]
  if {$segment eq ""} {
    puts "ERROR: no $side TopMetal2 ring segment on $net"
    exit 1
  }
  lassign $segment x0 y0 x1 y1
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create [$block findNet $net] $net]
    $bterm setSigType [expr {$net eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  # tap centres on the 5 nm manufacturing grid
  foreach fraction $fractions {
    set x [expr {5 * round($fraction * $die_width * $dbu / 5.0)}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer TopMetal2] [expr {$x - 10 * $dbu}] $y0 [expr {$x + 10 * $dbu}] $y1
    $bpin setPlacementStatus FIRM
    puts $tap_report [format "%s TopMetal2 %.2f %.2f" $net [expr {$x / double($dbu)}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
  }
}
close $tap_report

write_db $build/pdn.odb
