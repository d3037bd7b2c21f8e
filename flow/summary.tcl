# register clock pins of a clock, macros left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} { lappend pins $pin }
  }
  return $pins
}

proc mean {values} {
  if {![llength $values]} { return 0.0 }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# late arrivals at the slow corner and early ones at the fast corner, from
# the clock's rising edge also where a register takes the inverted clock
proc arrivals {pins corner} {
  set side [expr {$corner eq "slow" ? "max" : "min"}]
  return [lmap pin $pins {
    expr {min([get_property $pin arrival_${side}_rise], [get_property $pin arrival_${side}_fall])}
  }]
}

# the stage's figures, one line each, into reports/STAGE_summary.txt
proc write_summary {stage {extra {}}} {
  global build
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0
  set buffers 0
  set cell_area 0.0
  set macro_area 0.0
  set counts {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match sg13g2_fill_* [$master getName]] || [$master getType] eq "CORE_ANTENNACELL"} {
      dict incr counts [$master getName]
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match {sg13g2_buf_*} [$master getName]] || [string match {sg13g2_dlygate*} [$master getName]]} {
      incr buffers
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]

  set summary [open $build/reports/${stage}_summary.txt w]
  puts $summary [format "cells %d (buffers and delay cells %d), cell area %.0f um2, utilization %.1f%%" \
    $cells $buffers $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  dict for {master count} $counts {
    puts $summary "$master $count"
  }
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $summary [format "%s: setup wns %.3f ns, tns %.2f ns; hold wns %.3f ns, tns %.2f ns" $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}]]
  }
  foreach clock {clk axi_clk jtag_tck} {
    set pins [register_clock_pins $clock]
    foreach corner {slow fast} {
      set times [arrivals $pins $corner]
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      puts $summary [format "%s %s: %d registers, insertion delay %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" \
        $clock $corner [llength $pins] $low $high [mean $times] [expr {$high - $low}]]
    }
  }
  foreach line $extra {
    puts $summary $line
  }
  close $summary
}

# each macro's clock against the registers that capture its read data
proc macro_advance_lines {} {
  set lines {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set capture {}
    foreach end [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat] {
      set clock_pin [[sta::sta_to_db_inst [$end instance]] findITerm CLK]
      if {$clock_pin ne "NULL"} { lappend capture [get_pins [[$clock_pin getInst] getName]/CLK] }
    }
    set line [format "%-24s %3d capture registers" $name [llength $capture]]
    foreach corner {slow fast} {
      set registers [mean [arrivals $capture $corner]]
      set macro [lindex [arrivals [get_pins $name/A_CLK] $corner] 0]
      append line [format ", %s %.3f ns ahead (macro %.3f, registers %.3f)" $corner [expr {$registers - $macro}] $macro $registers]
    }
    lappend lines $line
  }
  return $lines
}

# parasitics from the routed wires: one nominal extraction, read at the slow
# corner with capacitance 1.12 times and at the fast corner 0.88 times
# nominal, resistance nominal, as the sign-off extraction scales its corners
# (its SPEF header's C_UNIT). adjust_rc left the extracted values nominal at
# both corners, so the flow read 12% less capacitance at slow than sign-off.
proc read_extracted {name} {
  global build
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $build/${name}_nominal.spef
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set source [open $build/${name}_nominal.spef]
    set target [open $build/${name}_$corner.spef w]
    set scaled 0
    while {[gets $source line] >= 0} {
      if {!$scaled && [regexp {^\*C_UNIT 1 PF$} $line]} {
        set line "*C_UNIT $scale PF"
        set scaled 1
      }
      puts $target $line
    }
    close $source
    close $target
    if {!$scaled} { error "no C_UNIT line in $build/${name}_nominal.spef" }
    read_spef -corner $corner $build/${name}_$corner.spef
  }
  file delete $build/${name}_nominal.spef
}

# detailed routing around filler cells, then rounds of antenna repair; the
# fillers make room for the diodes in each round
proc route_with_fill {stage} {
  global build
  set fillers {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  filler_placement $fillers
  global_connect
  set options [list -output_drc $build/reports/${stage}_drc.rpt -verbose 1]
  detailed_route {*}$options
  for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1
    filler_placement $fillers
    global_connect
    detailed_route {*}$options
  }
  check_antennas -report_file $build/reports/${stage}_antenna.rpt
  check_placement -verbose
}

# worst setup endpoints under global-route parasitics against the placement
# estimate of the same endpoints, to judge the wire RC used before routing
proc estimate_comparison_lines {count} {
  estimate_parasitics -global_routing
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [list [get_property $path endpoint] [get_property $path slack]]
  }
  set ends [lrange [lsort -real -index 1 $ends] 0 [expr {$count - 1}]]
  estimate_parasitics -placement
  set lines [list [format "%-60s %10s %10s" "endpoint" "placement" "groute"]]
  set total_placement 0.0
  set total_route 0.0
  foreach end $ends {
    lassign $end pin route
    set placement [get_property $pin slack_max]
    lappend lines [format "%-60s %10.3f %10.3f" [get_full_name $pin] $placement $route]
    set total_placement [expr {$total_placement + $placement}]
    set total_route [expr {$total_route + $route}]
  }
  if {[llength $ends]} {
    lappend lines [format "mean of %d endpoints: placement %.3f ns, global route %.3f ns" \
      [llength $ends] [expr {$total_placement / [llength $ends]}] [expr {$total_route / [llength $ends]}]]
  }
  estimate_parasitics -global_routing
  return $lines
}
