# Electrical repair on the extracted routed wires. repair_design finds the
# pins over their limits on the extracted parasitics but sizes its new
# buffering by the placement estimate, which gives about half the
# capacitance per micron that extraction gives on long nets, and it sees no
# antenna diode (they are taken off while it runs). Each pin still over its
# slew, capacitance or fanout limit is then mended here at its cause:
# - a macro input pin gets a buffer beside it, so that the pin sees a short
#   wire whatever the net's diode branch and driver are;
# - a net with more than 8 loads is split into groups of 6, each behind a
#   buffer at the group's centre, every diode going with the load it guards;
# - any other net gets a stronger driver of the same function where the
#   library has one whose limit covers the net's capacitance 3 times (a
#   buf_2 at 0.4 pF took 1.2 ns a stage on the reset tree), or else a buffer
#   beside its driver (beside the pin for a macro output). Registers are not
#   resized: a larger flop would be legalized away from its place.

# largest output capacitance limit of each cell at the slow corner, in pF
proc cell_cap_limits {} {
  global kit
  set limits {}
  set listing [open $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
  set cell ""
  while {[gets $listing line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> name]} {
      set cell $name
    } elseif {$cell ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> limit]} {
      if {![dict exists $limits $cell] || $limit > [dict get $limits $cell]} { dict set limits $cell $limit }
    }
  }
  close $listing
  if {![dict size $limits]} { error "no capacitance limits read from the slow Liberty" }
  return $limits
}

# timer objects by exact name: database names may hold brackets and
# backslashes, which the matching commands read as patterns
proc iterm_pin {iterm} {
  set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {$pin eq "NULL" || $pin eq ""} { error "no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
  return $pin
}

proc net_object {name} {
  set net [sta::find_net $name]
  if {$net eq "NULL" || $net eq ""} { error "no timing net $name" }
  return $net
}

proc on_clock {net} {
  if {[$net getSigType] eq "CLOCK"} { return 1 }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return 1 }
  }
  return 0
}

# flip-flops, latches and clock gates of the kit
proc holds_state {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] || [regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [$master getName]]}]
}

# a cell that drives a clock net: tree and macro clock buffers, clock gates
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [on_clock $net]} { return 1 }
  }
  return 0
}

proc iterm_location {iterm} {
  global dbu
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# a point 8 um outside the macro edge nearest to its pin, in the first row
proc beside_macro_pin {iterm} {
  global dbu
  set box [[$iterm getInst] getBBox]
  lassign [iterm_location $iterm] x y
  if {$y - [$box yMin] / double($dbu) < [$box yMax] / double($dbu) - $y} {
    return [list $x [expr {[$box yMin] / double($dbu) - 8.0}]]
  }
  return [list $x [expr {[$box yMax] / double($dbu) + 8.0}]]
}

# pin names from the checks' report of violators at either corner
proc violating_pins {report} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set listing [open $report]
  set names {}
  foreach line [split [read $listing] \n] {
    # a fanout line gives limit and fanout, with the slack left blank
    if {[regexp {^(\S+)(?:\s+[-0-9.]+){2,3}\s+\(VIOLATED\)\s*$} $line -> name]} {
      dict set names $name 1
    } elseif {[string match *VIOLATED* $line]} {
      close $listing
      error "unparsed violator line in $report: $line"
    }
  }
  close $listing
  return [dict keys $names]
}

# pins within a fraction of their limit at slow: drivers whose net holds
# more than that fraction of the cell's capacitance limit, and macro inputs
# whose slew is above that fraction of the macros' 0.5952 ns limit (SRAM
# Liberty, slow corner). The fourth run's sign-off found 4 nets at 302 to
# 315 fF that the flow's last reading had put at or just under 300 fF.
set macro_slew_limit 0.5952
proc near_limit_pins {fraction} {
  global block cap_limits macro_slew_limit
  if {![info exists cap_limits]} { set cap_limits [cell_cap_limits] }
  set scene [sta::find_scene slow]
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [on_clock $net]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [string match sg13g2_tie* $master]} continue
    if {![dict exists $cap_limits $master]} { error "no capacitance limit for $master" }
    set cap [expr {1e12 * [[net_object [$net getName]] capacitance $scene max]}]
    if {$cap > $fraction * [dict get $cap_limits $master]} {
      lappend names [$inst getName]/[[$driver getMTerm] getName]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [on_clock [$iterm getNet]]} continue
      set slew [get_property [iterm_pin $iterm] slew_max]
      if {$slew > $fraction * $macro_slew_limit} {
        lappend names [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $names
}

# tag names the new cells; margin, if not 1, adds the pins within that
# fraction of their limit to the violators
proc electrical_repair {tag {margin 1.0}} {
  global build block dbu cap_limits
  if {![info exists cap_limits]} { set cap_limits [cell_cap_limits] }
  set scene [sta::find_scene slow]
  set macro_loads {}
  set driven {}
  set listed [violating_pins $build/reports/eco_${tag}_violators.rpt]
  if {$margin < 1.0} {
    set near [near_limit_pins $margin]
    puts "electrical repair $tag: [llength $listed] pins over their limits, [llength $near] within [expr {round(100 * (1 - $margin))}]% of them"
    set listed [lsort -unique [concat $listed $near]]
  }
  foreach name $listed {
    # a port is found as a pin too but has no instance terminal
    if {[$block findBTerm $name] ne "NULL"} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} { error "violator $name is neither a pin nor a port" }
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [on_clock $net]} continue
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      dict lappend macro_loads [$net getName] $iterm
    } elseif {![dict exists $driven [$net getName]]} {
      dict set driven [$net getName] [expr {1e12 * [[net_object [$net getName]] capacitance $scene max]}]
    }
  }

  set count 0
  set split 0
  set resized 0
  set buffered 0
  dict for {name iterms} $macro_loads {
    foreach iterm $iterms {
      insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [list [iterm_pin $iterm]] \
        -location [beside_macro_pin $iterm] -buffer_name eco_${tag}_pin_$count -net_name eco_${tag}_pin_$count
      incr count
    }
  }

  dict for {name cap} $driven {
    set net [$block findNet $name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_tie* $master]} continue
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    if {[llength $loads] > 8} {
      # groups of loads by position, each diode with its nearest load
      set diodes {}
      set plain {}
      foreach iterm $loads {
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} { lappend diodes $iterm } else { lappend plain $iterm }
      }
      set companions {}
      foreach diode $diodes {
        lassign [iterm_location $diode] dx dy
        set nearest ""
        foreach iterm $plain {
          lassign [iterm_location $iterm] x y
          set gap [expr {abs($x - $dx) + abs($y - $dy)}]
          if {$nearest eq "" || $gap < [lindex $nearest 1]} { set nearest [list $iterm $gap] }
        }
        if {$nearest ne ""} { dict lappend companions [lindex $nearest 0] $diode }
      }
      set ordered [lsort -real -index 1 [lmap iterm $plain { list $iterm {*}[iterm_location $iterm] }]]
      set group {}
      set size 0
      set groups {}
      foreach entry $ordered {
        set iterm [lindex $entry 0]
        set with [expr {[dict exists $companions $iterm] ? [dict get $companions $iterm] : {}}]
        if {$size + 1 + [llength $with] > 6 && [llength $group]} {
          lappend groups $group
          set group {}
          set size 0
        }
        lappend group $iterm {*}$with
        incr size [expr {1 + [llength $with]}]
      }
      if {[llength $group]} { lappend groups $group }
      foreach group $groups {
        set xs [lmap iterm $group { lindex [iterm_location $iterm] 0 }]
        set ys [lmap iterm $group { lindex [iterm_location $iterm] 1 }]
        insert_buffer -buffer_cell sg13g2_buf_4 -net [net_object $name] -load_pins [lmap iterm $group { iterm_pin $iterm }] \
          -location [list [mean $xs] [mean $ys]] -buffer_name eco_${tag}_split_$count -net_name eco_${tag}_split_$count
        incr count
      }
      incr split
      continue
    }
    set stronger ""
    set sequential [holds_state $inst]
    if {![[$inst getMaster] isBlock] && !$sequential && [regexp {^(.*)_([0-9]+)$} $master -> family drive]} {
      foreach candidate [dict keys $cap_limits] {
        if {[string first ${family}_ $candidate] != 0 || ![string is integer -strict [set strength [string range $candidate [string length ${family}_] end]]] || $strength <= $drive} continue
        if {[dict get $cap_limits $candidate] < 3.0 * $cap || [get_property [lindex [get_lib_cells */$candidate] 0] dont_use]} continue
        if {$stronger eq "" || $strength < [lindex $stronger 1]} { set stronger [list $candidate $strength] }
      }
    }
    if {$stronger ne ""} {
      replace_cell [sta::find_instance [$inst getName]] [lindex $stronger 0]
      incr resized
      continue
    }
    set cell [expr {$cap > 0.8 ? "sg13g2_buf_8" : "sg13g2_buf_4"}]
    if {[[$inst getMaster] isBlock]} {
      set location [beside_macro_pin $driver]
    } else {
      set location [iterm_location $driver]
    }
    insert_buffer -buffer_cell $cell -net [net_object $name] -location $location \
      -buffer_name eco_${tag}_drive_$count -net_name eco_${tag}_drive_$count
    incr count
    incr buffered
  }
  puts "electrical repair $tag: [dict size $macro_loads] macro input nets buffered at the pin, $split nets split, $resized drivers resized, $buffered drivers buffered"
}

# Each macro's clock comes from a tap buffer beside a tree net and a buffer
# beside its clock pins (flow/cts.tcl), chosen by the placement estimate.
# Routing moved the advance over the capture registers by -0.07 to +0.15 ns.
# Where the routed advance at slow leaves 0.33 to 0.47 ns, the two buffers
# take the sizes, among buf_2 to buf_16, that bring it nearest to 0.40 ns.
proc macro_advance_repair {} {
  global block
  set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set name [$macro getName]
    set wrapper [lindex [split $name .] 0]
    set tap [$block findInst clkbuf_macro_tap_$wrapper]
    set feed [$block findInst clkbuf_macro_$wrapper]
    if {$tap eq "NULL" || $feed eq "NULL"} { error "no clock feed buffers for $name" }
    set capture {}
    foreach end [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat] {
      set clock_pin [[sta::sta_to_db_inst [$end instance]] findITerm CLK]
      if {$clock_pin ne "NULL"} { lappend capture [iterm_pin $clock_pin] }
    }
    set clock_pin [get_pins $name/A_CLK]
    set advance [expr {[mean [arrivals $capture slow]] - [lindex [arrivals $clock_pin slow] 0]}]
    set start [list [[$tap getMaster] getName] [[$feed getMaster] getName] $advance]
    if {$advance >= 0.33 && $advance <= 0.47} {
      puts [format "clock advance of %s %.3f ns kept" $name $advance]
      continue
    }
    set best $start
    foreach first $sizes {
      foreach second $sizes {
        replace_cell [sta::find_instance [$tap getName]] $first
        replace_cell [sta::find_instance [$feed getName]] $second
        set advance [expr {[mean [arrivals $capture slow]] - [lindex [arrivals $clock_pin slow] 0]}]
        if {abs($advance - 0.40) < abs([lindex $best 2] - 0.40)} { set best [list $first $second $advance] }
      }
    }
    replace_cell [sta::find_instance [$tap getName]] [lindex $best 0]
    replace_cell [sta::find_instance [$feed getName]] [lindex $best 1]
    puts [format "clock advance of %s %.3f ns with %s and %s, now %.3f ns with %s and %s" $name \
      [lindex $start 2] [lindex $start 0] [lindex $start 1] [lindex $best 2] [lindex $best 0] [lindex $best 1]]
  }
}
