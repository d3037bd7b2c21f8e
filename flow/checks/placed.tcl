set build $::env(BUILD)

# the placed database by default; LAYOUT_DB and LAYOUT_STAGE take the final one
set database [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$build/placed.odb"}]
set stage [expr {[info exists ::env(LAYOUT_STAGE)] ? $::env(LAYOUT_STAGE) : "placed"}]
if {![file readable $database]} {
  puts "ERROR: $database missing"
  exit 1
}
read_db $database
source flow/corners.tcl
source flow/domains.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

# items that signoff/pending lists as open are reported, not failed
set pending {}
if {[file exists signoff/pending]} {
  set listing [open signoff/pending]
  foreach line [split [read $listing] \n] {
    if {[regexp {^(\S+)\s} $line -> key]} { dict set pending $key 1 }
  }
  close $listing
}
set failed_keys {}
set checked_keys {}

proc result {item ok text} {
  global failures pending failed_keys checked_keys stage
  set key ${stage}_$item
  dict set checked_keys $key 1
  if {$ok} {
    puts "PASS $text"
  } elseif {[dict exists $pending $key]} {
    puts "OPEN $text (signoff/pending: $key)"
    dict set failed_keys $key 1
  } else {
    puts "FAIL $text"
    dict set failed_keys $key 1
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc mean {values} {
  return [expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# outline: 2:1 die, core 25 um inside on the site and row grid
set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]
set core_box [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]]
lassign $die_box dx0 dy0 dx1 dy1
lassign $core_box cx0 cy0 cx1 cy1
set aspect [expr {($dx1 - $dx0) / ($dy1 - $dy0)}]
result outline [expr {abs($aspect - 2.0) < 0.001}] [format "outline: die %.2f x %.2f um, aspect %.4f" [expr {$dx1 - $dx0}] [expr {$dy1 - $dy0}] $aspect]
set margins [list [expr {$cx0 - $dx0}] [expr {$cy0 - $dy0}] [expr {$dx1 - $cx1}] [expr {$dy1 - $cy1}]]
result outline [expr {[tcl::mathfunc::min {*}$margins] >= 25.0 && [tcl::mathfunc::max {*}$margins] < 25.0 + 3.78}] \
  "core margins [join [lmap m $margins {format %.2f $m}] { }] um"

# utilization, cells and macros over the core, filler and decap cells left out
set core_area [expr {($cx1 - $cx0) * ($cy1 - $cy0)}]
set cell_area 0.0
set macro_area 0.0
set macros {}
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr instances
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($utilization - 56.0) <= 2.0}] \
  [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target 56 +- 2%%" $utilization $cell_area $macro_area $core_area]

# size: about 63,000 placed instances besides the macros, the plan as
# corrected at first synthesis (first estimate about 32,000), within 10%
set size_text [format "placed instances %d besides the macros, planned about 63,000 (56,700 to 69,300)" $instances]
if {$stage in {placed stitch}} {
  result cells [expr {$instances >= 56700 && $instances <= 69300}] $size_text
} else {
  puts "NOTE $size_text; the plan counts placed instances, so after routing this is not judged"
}

# macros: legal, on grid, orientation and row by name. The covariance macro
# sits flush on the north core edge, and the north row against a strip of
# cell rows under its pins.
proc find_macro {name} {
  global macros
  foreach inst $macros {
    if {[string match "$name.*" [$inst getName]]} { return $inst }
  }
  return ""
}
proc pin_edge {orient} {
  return [expr {$orient eq "MX" ? "north" : $orient eq "R0" ? "south" : "none"}]
}

set grid [expr {round(0.005 * $dbu)}]
set expected [list \
  u_band_bank0 R0 north u_band_bank1 R0 north u_band_bank2 R0 north u_band_bank3 R0 north u_win_table0 R0 north \
  u_band_bank4 MX south u_band_bank5 MX south u_band_bank6 MX south u_band_bank7 MX south u_win_table1 MX south \
  u_kalman_cov R0 covariance]
set boxes {}
foreach {name orient row} $expected {
  set found [find_macro $name]
  if {$found eq ""} {
    result macros 0 "macro $name missing"
    continue
  }
  set box [$found getBBox]
  set b [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  lassign $b x0 y0 x1 y1
  set ok [expr {[$found getOrient] eq $orient && [$found getPlacementStatus] in {FIRM LOCKED COVER}}]
  set ok [expr {$ok && [$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set ok [expr {$ok && $x0 >= $cx0 && $x1 <= $cx1 && $y0 >= $cy0 && $y1 <= $cy1}]
  if {$row eq "south"} { set ok [expr {$ok && abs($y0 - $cy0) < 0.01}] }
  if {$row eq "covariance"} { set ok [expr {$ok && abs($y1 - $cy1) < 0.01}] }
  result macros $ok [format "macro %s %s %s at (%.2f %.2f) %s" $name [[$found getMaster] getName] [$found getOrient] $x0 $y0 [$found getPlacementStatus]]

  # signal pins face the centre band
  set pin_x {}
  set pin_y {}
  foreach iterm [$found getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [[$iterm getMTerm] getMPins] eq ""} continue
    set pin [$iterm getBBox]
    lappend pin_x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
    lappend pin_y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  }
  set facing none
  if {[llength $pin_y]} {
    set across [expr {([mean $pin_x] - ($x0 + $x1) / 2.0) / ($x1 - $x0)}]
    set up [expr {([mean $pin_y] - ($y0 + $y1) / 2.0) / ($y1 - $y0)}]
    if {abs($across) > abs($up)} {
      set facing [expr {$across > 0 ? "east" : "west"}]
    } else {
      set facing [expr {$up > 0 ? "north" : "south"}]
    }
  }
  result macros [expr {$facing eq [pin_edge $orient] && $facing ne "none"}] \
    "macro $name: [llength $pin_y] signal pins face $facing"
  foreach {other ob} $boxes {
    if {[overlap $b $ob]} { result macros 0 "macro $name overlaps $other" }
  }
  lappend boxes $name $b
}

# the north row: one top edge, against a strip of free cell rows 30 to 40 um
# deep under the covariance macro's pins, counted at the macro's middle
set north {u_band_bank0 u_band_bank1 u_band_bank2 u_band_bank3 u_win_table0}
set south_row {u_band_bank4 u_band_bank5 u_band_bank6 u_band_bank7 u_win_table1}
set tops [lsort -unique -real [lmap name $north {
  if {![dict exists $boxes $name]} continue
  format %.3f [lindex [dict get $boxes $name] 3]
}]]
if {[llength $tops] != 1 || ![dict exists $boxes u_kalman_cov]} {
  result macros 0 "north row tops [join $tops { }] um, covariance macro [expr {[dict exists $boxes u_kalman_cov] ? "found" : "missing"}]"
} else {
  lassign [dict get $boxes u_kalman_cov] kx0 ky0 kx1 ky1
  set middle [expr {($kx0 + $kx1) / 2.0}]
  set blocked {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  set depth 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] rx0 ry0 rx1 ry1
    if {$rx0 > $middle || $rx1 < $middle || $ry0 < $tops - 0.01 || $ry1 > $ky0 + 0.01} continue
    set free 1
    foreach area $blocked {
      if {[overlap [list [expr {$middle - 0.01}] $ry0 [expr {$middle + 0.01}] $ry1] $area]} { set free 0 }
    }
    if {$free} { set depth [expr {$depth + $ry1 - $ry0}] }
  }
  result macros [expr {$depth >= 30.0 - 0.01 && $depth <= 40.0 + 0.01}] \
    [format "north row top %.2f um against the strip under u_kalman_cov (%.2f um), free cell rows %.2f um deep, 30 to 40 wanted" $tops $ky0 $depth]
}

# channels between the macros of each row
foreach row [list $north $south_row] {
  set previous {}
  foreach name $row {
    if {![dict exists $boxes $name]} continue
    set b [dict get $boxes $name]
    if {$previous ne ""} {
      set channel [expr {[lindex $b 0] - [lindex [dict get $boxes $previous] 2]}]
      result macros [expr {$channel >= 40.0}] [format "channel %s to %s %.2f um" $previous $name $channel]
    }
    set previous $name
  }
}

# keep-outs: no cell in a macro halo, only port buffers and chain ends in
# the channels, whose blockages lie between the macros
set halos {}
set soft {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set b [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  set on_macro 0
  foreach {name mb} $boxes {
    if {[overlap $b $mb]} { set on_macro 1 }
  }
  if {$on_macro} { lappend halos $b } else { lappend soft $b }
}
result keepouts [expr {[llength $halos] == [llength $macros]}] "halos [llength $halos] for [llength $macros] macros, channel blockages [llength $soft]"

# halo widths: 5 um on the pin edge, 10 um on the other edges, none on a core edge
foreach {name mb} $boxes {
  lassign $mb x0 y0 x1 y1
  set halo {}
  foreach h $halos {
    lassign $h hx0 hy0 hx1 hy1
    if {$hx0 <= $x0 && $hy0 <= $y0 && $hx1 >= $x1 && $hy1 >= $y1} { set halo $h }
  }
  if {$halo eq ""} {
    result keepouts 0 "macro $name has no halo"
    continue
  }
  lassign $halo hx0 hy0 hx1 hy1
  set pin_edge [pin_edge [[find_macro $name] getOrient]]
  set widths {}
  set ok 1
  foreach edge {west south east north} width [list [expr {$x0 - $hx0}] [expr {$y0 - $hy0}] [expr {$hx1 - $x1}] [expr {$hy1 - $y1}]] \
    core_edge [list [expr {abs($x0 - $cx0) < 0.01}] [expr {abs($y0 - $cy0) < 0.01}] [expr {abs($x1 - $cx1) < 0.01}] [expr {abs($y1 - $cy1) < 0.01}]] {
    set want [expr {$core_edge ? 0.0 : $edge eq $pin_edge ? 5.0 : 10.0}]
    if {abs($width - $want) > 0.01} { set ok 0 }
    lappend widths [format "%s %.2f" $edge $width]
  }
  result keepouts $ok "halo of $name: [join $widths {, }] um"
}
# the south channels carry the south pins and hold only their buffers and
# the chain ends; elsewhere the soft blockages steer global placement, and
# the scan waypoints stand in the north channels by design. Before
# legalization a cell is in a halo only if its centre is.
set south_top [lindex [dict get $boxes u_band_bank4] 3]
set legal [expr {$stage ne "stitch"}]
set in_halo {}
set in_channel {}
set elsewhere 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} continue
  set box [$inst getBBox]
  set b [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {!$legal} {
    set cx [expr {([lindex $b 0] + [lindex $b 2]) / 2.0}]
    set cy [expr {([lindex $b 1] + [lindex $b 3]) / 2.0}]
    set b [list $cx $cy $cx $cy]
  }
  # before legalization the resizer's buffers stand where it made them
  if {$legal || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    foreach h $halos {
      if {[overlap $b $h]} { lappend in_halo [$inst getName] }
    }
  }
  if {[$inst getGroup] ne "NULL" || [string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  foreach s $soft {
    if {![overlap $b $s]} continue
    if {[lindex $s 3] <= $south_top + 0.01} {
      lappend in_channel [$inst getName]
    } else {
      incr elsewhere
    }
  }
}
result keepouts [expr {![llength $in_halo]}] "no cell in a macro halo[expr {$legal ? {} : { (cell centres, before legalization)}}] [lrange $in_halo 0 4]"
result keepouts [expr {![llength $in_channel]}] "no cell but buffers and chain ends in the south channels [lrange $in_channel 0 4]"
puts "NOTE $elsewhere cells under the soft blockages of the north channels and above the north row, scan waypoints among them"

# read capture: every read data bit of every macro reaches a register
# through buffers or delay cells only, and that register stands within
# 100 um of the pin. A buffer or delay cell on the way to a capture register
# stands within 50 um of the pin, and one that serves logic loads alone
# stands no more than 50 um beyond the farthest of them, since u_kalman_cov
# feeds logic over 1 mm away directly and that wire needs its buffers.
proc capture_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      lappend found {*}[capture_pins [[$inst findITerm X] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}
proc centre {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc read_path_cells {net px py} {
  set cells {}
  set to_register 0
  set reach 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    lassign [centre [$inst getBBox]] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
      lassign [read_path_cells [[$inst findITerm X] getNet] $px $py] below below_register below_reach
      lappend cells [list [$inst getName] $distance $below_register $below_reach] {*}$below
      set to_register [expr {$to_register || $below_register}]
      set reach [expr {max($reach, $below_reach)}]
    } else {
      if {[[$iterm getMTerm] getName] eq "D" && [$inst findITerm CLK] ne "NULL"} { set to_register 1 }
      set reach [expr {max($reach, $distance)}]
    }
  }
  return [list $cells $to_register $reach]
}
set capture {}
foreach {name mb} $boxes {
  set inst [find_macro $name]
  set bits 0
  set missing {}
  set registers {}
  set worst {0.0 "" ""}
  set cells {}
  set farthest {0.0 "" ""}
  set beyond {0.0 "" ""}
  set logic_side 0.0
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match {A_DOUT*} $pin]} continue
    incr bits
    set net [$iterm getNet]
    set found [expr {$net eq "NULL" ? {} : [capture_pins $net]}]
    if {![llength $found]} {
      lappend missing $pin
      continue
    }
    lassign [centre [$iterm getBBox]] px py
    foreach cell [lindex [read_path_cells $net $px $py] 0] {
      lassign $cell cell_name distance to_register reach
      dict set cells $cell_name 1
      if {$to_register && $distance > [lindex $farthest 0]} { set farthest [list $distance $pin $cell_name] }
      if {!$to_register && $distance - $reach > [lindex $beyond 0]} { set beyond [list [expr {$distance - $reach}] $pin $cell_name] }
      if {!$to_register && $distance > $logic_side} { set logic_side $distance }
    }
    foreach load $found {
      set register [[$load getInst] getName]
      dict set registers $register 1
      lassign [centre [$load getBBox]] rx ry
      set distance [expr {abs($rx - $px) + abs($ry - $py)}]
      if {$distance > [lindex $worst 0]} { set worst [list $distance $pin $register] }
    }
  }
  dict set capture $name [dict keys $registers]
  lassign $worst distance pin register
  lassign $farthest reach cell_pin cell
  lassign $beyond overshoot logic_pin logic_cell
  result capture [expr {$bits > 0 && ![llength $missing] && $distance <= 100.0 && $reach <= 50.0 && $overshoot <= 50.0}] \
    [format "capture %s: %d read bits, %d capture registers, farthest %.1f um (%s to %s), 100 um allowed; %d buffers or delay cells, farthest %.1f um toward the registers%s, 50 um allowed, farthest %.1f um toward logic alone and %.1f um beyond its loads%s, 50 um allowed%s" \
      $name $bits [dict size $registers] $distance $pin $register [dict size $cells] $reach \
      [expr {$cell eq "" ? "" : " ($cell_pin to $cell)"}] $logic_side $overshoot \
      [expr {$logic_cell eq "" ? "" : " ($logic_pin to $logic_cell)"}] \
      [expr {[llength $missing] ? ", no register behind [lrange $missing 0 4]" : ""}]]
}

# clock advance: once a clock tree is built, each macro's clock pin against
# the mean clock arrival of its capture registers, late at the slow corner.
# Parasitics come from the stage's slow extraction where it was written.
set clocked 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} { set clocked 1; break }
}
if {$clocked} {
  source flow/settings.tcl
  set ::ldt_flow 1
  set ::clock_tree_built 1
  read_sdc constraints/ldt_func.sdc
  set spef [expr {[info exists ::env(SPEF)] ? [string map {CORNER slow} $::env(SPEF)] : "$build/${stage}_slow.spef"}]
  if {[file readable $spef]} {
    read_spef -corner slow $spef
    set wires "extracted ([file tail $spef])"
  } else {
    estimate_parasitics -placement
    set wires "estimated from placement"
  }
  foreach {name mb} $boxes {
    set inst [find_macro $name]
    set clock_pins [lmap register [dict get $capture $name] { get_pins -quiet $register/CLK }]
    set macro_pin [get_pins -quiet [$inst getName]/A_CLK]
    if {![llength $clock_pins] || $macro_pin eq ""} {
      result advance 0 "clock advance $name: no capture register or clock pin"
      continue
    }
    set registers [mean [lmap pin $clock_pins { get_property $pin arrival_max_rise }]]
    set macro [get_property $macro_pin arrival_max_rise]
    set advance [expr {$registers - $macro}]
    result advance [expr {$advance >= 0.3 && $advance <= 0.5}] \
      [format "clock advance %s: %.3f ns at slow (macro %.3f ns, %d capture registers %.3f ns), 0.3 to 0.5 ns wanted, wires %s" \
        $name $advance $macro [llength $clock_pins] $registers $wires]
  }
} else {
  puts "NOTE clock advance not measured: no clock tree in $database"
}

# pins: side by interface, bit order along the edge, south pins in the channels
proc pin_place {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]]
}
set sides {
  west  {s_pix_*}
  east  {m_st_* s_axil_* axi_clk axi_rst_n}
  south {jtag_* scan_* test_mode clk rst_n}
}
set wrong {}
set layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [pin_place $bterm] x y layer
  dict set layers $layer 1
  set side [expr {$x <= $dx0 + 1.0 ? "west" : $x >= $dx1 - 1.0 ? "east" : $y <= $dy0 + 1.0 ? "south" : "north"}]
  set want ""
  foreach {edge patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set want $edge }
    }
  }
  if {$want ne $side} { lappend wrong "$name:$side" }
  if {$side eq "south"} {
    set clear 0
    foreach {macro b} $boxes {
      if {$x > [lindex $b 0] && $x < [lindex $b 2] && [lindex $b 1] < $cy0 + 1.0} { set clear 1 }
    }
    if {$clear} { lappend wrong "$name:under_$macro" }
  }
}
result pins [expr {![llength $wrong]}] "pin sides [lrange $wrong 0 9]"

# south pins by channel, counted from the west between the south row's macros
proc south_channel {name} {
  if {[regexp {^scan_(in|out)\\?\[(\d+)\\?\]$} $name -> direction chain]} {
    return [dict get {0 1 1 1 2 1 3 2 4 2 5 3 6 3 7 4 8 4 9 4} $chain]
  }
  if {$name in {clk rst_n scan_en test_mode}} { return 2 }
  if {[string match jtag_* $name]} { return 3 }
  return 0
}
set misplaced {}
set channel_edges {}
foreach name {u_band_bank4 u_band_bank5 u_band_bank6 u_band_bank7 u_win_table1} {
  if {[dict exists $boxes $name]} { lappend channel_edges [lindex [dict get $boxes $name] 0] [lindex [dict get $boxes $name] 2] }
}
set groups {west {} upper {} lower {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [pin_place $bterm] x y
  if {[string match s_pix_* $name]} { dict lappend groups west $y }
  if {[string match m_st_* $name]} { dict lappend groups lower $y }
  if {[string match s_axil_* $name] || $name in {axi_clk axi_rst_n}} { dict lappend groups upper $y }
  set want [south_channel $name]
  if {!$want} continue
  set channel 0
  for {set index 1} {$index < [llength $channel_edges] / 2} {incr index} {
    if {$x > [lindex $channel_edges [expr {2 * $index - 1}]] && $x < [lindex $channel_edges [expr {2 * $index}]]} { set channel $index }
  }
  if {$channel != $want} { lappend misplaced "$name:$channel" }
}
result pins [expr {[llength $channel_edges] == 10 && ![llength $misplaced]}] "south pins in their channels [lrange $misplaced 0 9]"
set west [dict get $groups west]
set upper [dict get $groups upper]
set lower [dict get $groups lower]
if {[llength $west] && [llength $upper] && [llength $lower] && [dict exists $boxes u_band_bank0] && [dict exists $boxes u_band_bank4]} {
  set centre [expr {[::tcl::mathop::+ {*}$west] / double([llength $west]) - ($cy0 + $cy1) / 2.0}]
  set upper_gap [expr {[lindex [dict get $boxes u_band_bank0] 1] - [tcl::mathfunc::max {*}$upper]}]
  set lower_gap [expr {[tcl::mathfunc::min {*}$lower] - [lindex [dict get $boxes u_band_bank4] 3]}]
  # within one pin pitch, since pins sit on tracks
  result pins [expr {abs($centre) < 3.36 && $upper_gap > 40.0 - 3.36 && $lower_gap > 60.0 - 3.36 && [tcl::mathfunc::min {*}$upper] > [tcl::mathfunc::max {*}$lower]}] \
    [format "pin groups: west %.2f um off mid-height, east upper %.2f um below the north row, east lower %.2f um above the south row" $centre $upper_gap $lower_gap]
} else {
  result pins 0 "pin groups west and east not found"
}
result pins [expr {[lsort [dict keys $layers]] eq {Metal2 Metal3}}] "pin layers [lsort [dict keys $layers]]"
set disorder {}
foreach bus {s_pix_tdata m_st_tdata s_axil_awaddr s_axil_wdata s_axil_wstrb s_axil_araddr s_axil_rdata scan_in scan_out} {
  set places {}
  for {set bit 0} {[$block findBTerm "$bus\[$bit\]"] ne "NULL"} {incr bit} {
    lassign [pin_place [$block findBTerm "$bus\[$bit\]"]] x y
    lappend places [expr {$x + $y}]
  }
  # a bus is in bit order when its pins run one way along the edge
  set rising [lsort -real $places]
  if {$places ne $rising && $places ne [lreverse $rising]} { lappend disorder $bus }
}
result pins [expr {![llength $disorder]}] "bus pins in bit order [lrange $disorder 0 4]"

# routing layers: signals and clocks on Metal2 to Metal5 in the flow settings
# and in the wires, Metal1 only inside the pins of the net's cells
set settings [open flow/settings.tcl]
set layer_settings [regexp {set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5} [read $settings]]
close $settings
set above {}
set metal1 {}
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  incr routed
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [$iterm getBBox] }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $piece]} {
      set shape [$piece cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        if {[[$via getTopLayer] getRoutingLevel] > 5} { lappend above [$net getName] }
        continue
      }
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level > 5} { lappend above [$net getName] }
      if {$level != 1} continue
      set inside 0
      foreach pin $pins {
        if {[$shape xMin] >= [$pin xMin] && [$shape yMin] >= [$pin yMin] && [$shape xMax] <= [$pin xMax] && [$shape yMax] <= [$pin yMax]} { set inside 1 }
      }
      if {!$inside} { lappend metal1 [$net getName] }
    }
  }
}
set above [lsort -unique $above]
set metal1 [lsort -unique $metal1]
result layers [expr {$layer_settings && ![llength $above] && ![llength $metal1]}] \
  "signal routing layers Metal2 to Metal5 in the flow settings, $routed routed nets, [llength $above] above Metal5 [lrange $above 0 4], [llength $metal1] on Metal1 beyond pins [lrange $metal1 0 4]"

# supplies: every cell and macro supply pin on VDD or VSS, both grids whole
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $want} { lappend open "[$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
result supplies [expr {![llength $open]}] "supply pins connected [lrange $open 0 4]"
foreach net {VDD VSS} {
  if {$stage eq "stitch"} {
    puts "NOTE power grid $net not checked before legalization, since cells are off their rows"
    continue
  }
  result supplies [expr {![catch {check_power_grid -net $net -error_file $build/reports/${stage}_power_grid_$net.rpt}]}] "power grid $net whole"
}

# TopMetal2: 5 um between shapes that run side by side over 50 um where either is wider than 5 um
set shapes {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} continue
      lappend shapes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
}
set close {}
for {set i 0} {$i < [llength $shapes]} {incr i} {
  lassign [lindex $shapes $i] ax0 ay0 ax1 ay1
  for {set j [expr {$i + 1}]} {$j < [llength $shapes]} {incr j} {
    lassign [lindex $shapes $j] bx0 by0 bx1 by1
    set wide [expr {min($ax1 - $ax0, $ay1 - $ay0) > 5.0 || min($bx1 - $bx0, $by1 - $by0) > 5.0}]
    set run_x [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
    set run_y [expr {min($ay1, $by1) - max($ay0, $by0)}]
    set gap_x [expr {-$run_x}]
    set gap_y [expr {-$run_y}]
    if {$wide && (($run_x > 50.0 && $gap_y > 0 && $gap_y < 5.0) || ($run_y > 50.0 && $gap_x > 0 && $gap_x < 5.0))} {
      lappend close [list [lindex $shapes $i] [lindex $shapes $j]]
    }
  }
}
result tm2 [expr {![llength $close]}] "TopMetal2 spacing of wide shapes ([llength $shapes] shapes) [lrange $close 0 1]"

# scan chains traced from their ports: balance, hops, lockups, ends
proc position {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
# scan inputs, lockup latches and scan outputs that a net reaches through
# buffers and hold delay cells
proc scan_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD" || ($pin eq "D" && $master eq "sg13g2_dllrq_1")} {
      lappend found $iterm
    } elseif {$pin eq "A" && ([string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master])} {
      lappend found {*}[scan_sinks [[$inst findITerm X] getNet]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found $bterm }
  }
  return $found
}
set synchronizers [read_flop_list $build/synth/synchronizers.txt]
set first_stages {}
foreach name $synchronizers {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  set driver ""
  foreach iterm [[[$inst findITerm D] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
  }
  if {$driver ni $synchronizers} { lappend first_stages $name }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} { incr scan_flops }
}
set lengths {}
set visited 0
set worst 0.0
set bad {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [$port getNet]
  lassign [pin_place $port] px py
  set here [list $px $py]
  set count 0
  set domain ""
  set latched 0
  set last ""
  while 1 {
    set next [scan_sinks $net]
    if {[llength $next] != 1} {
      lappend bad "chain $chain broken after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
      break
    }
    if {[string match *BTerm* [lindex $next 0]]} {
      if {[[lindex $next 0] getName] ne "scan_out\[$chain\]"} { lappend bad "chain $chain ends on [[lindex $next 0] getName]" }
      lassign [pin_place [lindex $next 0]] px py
      set hop [expr {abs($px - [lindex $here 0]) + abs($py - [lindex $here 1])}]
      set worst [expr {max($worst, $hop)}]
      if {$hop > 200.0} { lappend bad [format "hop %.1f um to scan_out\[%d\]" $hop $chain] }
      break
    }
    set iterm [lindex $next 0]
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdfrbpq_* $master]} {
      set where [position $inst]
      set hop [expr {abs([lindex $where 0] - [lindex $here 0]) + abs([lindex $where 1] - [lindex $here 1])}]
      set worst [expr {max($worst, $hop)}]
      if {$hop > 200.0} { lappend bad [format "hop %.1f um to %s" $hop [$inst getName]] }
      set clock [clock_source [$inst findITerm CLK]]
      if {$domain ne "" && $clock ne $domain && !$latched} { lappend bad "no lockup before [$inst getName]" }
      set domain $clock
      set latched 0
      set here $where
      set last $inst
      incr count
      set net [[$inst findITerm Q] getNet]
    } elseif {$master eq "sg13g2_dllrq_1"} {
      set latched 1
      set net [[$inst findITerm Q] getNet]
    }
    if {$count > $scan_flops} { lappend bad "chain $chain loops"; break }
  }
  if {$last ne "" && [$last getName] in $first_stages} { lappend bad "chain $chain ends on synchronizer [$last getName]" }
  lappend lengths $count
  incr visited $count
}
set spread [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] : 0}]
result scan_chains [expr {[llength $lengths] == 10 && $visited == $scan_flops && $spread <= 5 && ![llength $bad]}] \
  [format "scan chains %d (%s flops, spread %d), %d of %d scan flops, longest hop %.1f um %s" \
    [llength $lengths] [join $lengths " "] $spread $visited $scan_flops $worst [lrange $bad 0 4]]

dict for {key flag} $pending {
  if {[dict exists $checked_keys $key] && ![dict exists $failed_keys $key]} {
    puts "NOTE signoff/pending lists $key, which passes now: remove the row"
  }
}
if {$failures} {
  puts "ERROR: $failures checks failed"
  exit 1
}
