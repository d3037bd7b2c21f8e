set build $::env(BUILD)
read_db $build/pdn.odb
source flow/corners.tcl
source flow/domains.tcl
source flow/settings.tcl
set ::ldt_flow 1
read_sdc constraints/ldt_func.sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

buffer_ports -inputs -outputs
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# clock gates
# A clock gate is placed at the centroid of the registers that it clocks, so
# that the gated net is short. Where that leaves more than 1 mm of wire
# from its enable's driver, the gate moves from the centroid toward the
# driver just far enough to bring the enable wire to 1 mm, and it stays in
# the box of its clock domain's registers.
# The tree stage feeds each gate 0.5 to 1 ns ahead of its registers, so an
# enable launched by them has about 7 ns to the gating check at slow, where
# a buffered millimetre of Metal2/3 takes about 0.5 ns; a gate may therefore
# lie up to 1 mm from its enable's driver.
set enable_reach [expr {1000.0 * $dbu}]
set domain_boxes {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} continue
  set domain [clock_source $clock_pin]
  if {$domain eq ""} continue
  set box [$inst getBBox]
  if {[dict exists $domain_boxes $domain]} {
    lassign [dict get $domain_boxes $domain] x0 y0 x1 y1
    dict set domain_boxes $domain [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  } else {
    dict set domain_boxes $domain [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc centre_of {object} {
  set box [expr {[string match *BTerm* $object] ? [[lindex [$object getBPins] 0] getBBox] : [[$object getInst] getBBox]}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || [$gate getGroup] ne "NULL"} continue
  set enable [[$gate findITerm GATE] getNet]
  set gated [[$gate findITerm GCLK] getNet]
  if {$enable eq "NULL" || $gated eq "NULL"} continue
  set driver [$enable getFirstOutput]
  if {$driver eq "NULL"} { set driver [lindex [$enable getBTerms] 0] }
  set sinks [lmap iterm [$gated getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
  if {$driver eq "" || ![llength $sinks]} continue

  set cx 0.0
  set cy 0.0
  foreach sink $sinks {
    lassign [centre_of $sink] x y
    set cx [expr {$cx + $x / [llength $sinks]}]
    set cy [expr {$cy + $y / [llength $sinks]}]
  }
  lassign [centre_of $driver] dx dy
  set span [expr {abs($cx - $dx) + abs($cy - $dy)}]
  if {$span > $enable_reach} {
    set pull [expr {1.0 - $enable_reach / $span}]
    set cx [expr {$cx + $pull * ($dx - $cx)}]
    set cy [expr {$cy + $pull * ($dy - $cy)}]
  }
  set domain [clock_source [$gate findITerm CLK]]
  if {[dict exists $domain_boxes $domain]} {
    lassign [dict get $domain_boxes $domain] x0 y0 x1 y1
    set cx [expr {min(max($cx, $x0), $x1)}]
    set cy [expr {min(max($cy, $y0), $y1)}]
  }

  lassign [centre_of [$gate findITerm CLK]] gx gy
  set master [$gate getMaster]
  $gate setLocation [expr {round($cx - [$master getWidth] / 2.0)}] [expr {round($cy - [$master getHeight] / 2.0)}]
  puts [format "clock gate %s (%s): moved %.1f um, %d registers, enable %.1f um from %s" [$gate getName] $domain \
    [expr {(abs($cx - $gx) + abs($cy - $gy)) / $dbu}] [llength $sinks] \
    [expr {(abs($cx - $dx) + abs($cy - $dy)) / $dbu}] [expr {[string match *BTerm* $driver] ? [$driver getName] : [[$driver getInst] getName]}]]
}

# a cell whose centre global placement left inside a macro halo moves just
# outside it, to the nearest edge that opens on free ground rather than on
# a channel, so that the placed design keeps the halos before legalization
proc in_blockage {x y} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    set area [$blockage getBBox]
    if {$x > [$area xMin] && $x < [$area xMax] && $y > [$area yMin] && $y < [$area yMax]} { return 1 }
  }
  return 0
}
set core [$block getCoreArea]
set halos [lmap blockage [$block getBlockages] { expr {[$blockage isSoft] ? [continue] : [$blockage getBBox]} }]
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set width [$box getDX]
  set height [$box getDY]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach halo $halos {
    if {$x <= [$halo xMin] || $x >= [$halo xMax] || $y <= [$halo yMin] || $y >= [$halo yMax]} continue
    set exits {}
    foreach {distance x0 y0} [list \
      [expr {$x - [$halo xMin]}] [expr {[$halo xMin] - $width - 1}] [$box yMin] \
      [expr {[$halo xMax] - $x}] [expr {[$halo xMax] + 1}] [$box yMin] \
      [expr {$y - [$halo yMin]}] [$box xMin] [expr {[$halo yMin] - $height - 1}] \
      [expr {[$halo yMax] - $y}] [$box xMin] [expr {[$halo yMax] + 1}]] {
      if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x0 + $width > [$core xMax] || $y0 + $height > [$core yMax]} continue
      lappend exits [list [expr {$distance + ([in_blockage [expr {$x0 + $width / 2}] [expr {$y0 + $height / 2}]] ? 1e9 : 0)}] $x0 $y0]
    }
    lassign [lindex [lsort -real -index 0 $exits] 0] distance x0 y0
    $inst setLocation $x0 $y0
    incr moved
    break
  }
}
puts "cells moved out of the macro halos: $moved"

# read capture registers against their macro's pin edge, each under its
# read data pin, since placement alone left them up to 1.3 mm away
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

set captures {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set edge [dict get {R0 south MX north R90 east R270 west} [$macro getOrient]]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    switch $edge {
      south { set y [expr {[$box yMin] - 12 * $dbu}] }
      north { set y [expr {[$box yMax] + 8 * $dbu}] }
      west  { set x [expr {[$box xMin] - 20 * $dbu}] }
      east  { set x [expr {[$box xMax] + 20 * $dbu}] }
    }
    foreach load [capture_pins [$iterm getNet]] {
      set inst [$load getInst]
      dict set captures [$inst getName] 1
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    }
  }
}
puts "read capture registers moved to their pins: [dict size $captures]"

# buffers that timing-driven placement put on the read nets while the capture
# registers were still far off stay there after the move, up to 900 um from
# the pin, so they are removed and the repair after legalization buffers
# again only where a net needs it
proc read_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend found $inst {*}[read_buffers [[$inst findITerm X] getNet]]
    }
  }
  return $found
}

set detours {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set count 0
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    foreach buffer [read_buffers [$iterm getNet]] {
      dict set detours [$buffer getName] 1
      incr count
    }
  }
  if {$count} { puts "read net buffers on [$macro getName]: $count" }
}

# remove_buffers takes every buffer in the design, the port buffers included,
# when its argument is empty or matches nothing, and it reads a single list
# argument as one name. The names are therefore matched first and passed
# one by one, and the instance count must drop by exactly their number.
if {[dict size $detours]} {
  set patterns [lmap name [dict keys $detours] { string map {[ \\[ ] \\]} $name }]
  if {[llength [get_cells -quiet $patterns]] != [llength $patterns]} {
    puts "ERROR: [llength [get_cells -quiet $patterns]] of [llength $patterns] read net buffers found by name"
    exit 1
  }
  set before [llength [$block getInsts]]
  remove_buffers {*}$patterns
  if {[llength [$block getInsts]] != $before - [llength $patterns]} {
    puts "ERROR: remove_buffers took [expr {$before - [llength [$block getInsts]]}] cells, not the [llength $patterns] read net buffers"
    exit 1
  }
}
set left 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  foreach iterm [$macro getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      incr left [llength [read_buffers [$iterm getNet]]]
    }
  }
}
puts "read net buffers removed: [expr {[dict size $detours] - $left}], left: $left"

# memory test stage flops beside the BIST pins that they drive, one row
# further out than the capture registers
set staged 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} continue
  set box [$macro getBBox]
  set edge [dict get {R0 south MX north R90 east R270 west} [$macro getOrient]]
  foreach iterm [$macro getITerms] {
    if {![string match A_BIST_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
    if {$driver eq "NULL" || [[$driver getInst] findITerm CLK] eq "NULL"} continue
    set inst [$driver getInst]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    switch $edge {
      south { set y [expr {[$box yMin] - 24 * $dbu}] }
      north { set y [expr {[$box yMax] + 20 * $dbu}] }
      west  { set x [expr {[$box xMin] - 40 * $dbu}] }
      east  { set x [expr {[$box xMax] + 40 * $dbu}] }
    }
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    dict set captures [$inst getName] 1
    incr staged
  }
}
puts "memory test stage flops moved to their pins: $staged"

# scan chain heads and tails: for each chain two clk flops near its channel
# mouth, the ones with most slack, move into a region beside its pins
set synchronizers [read_flop_list $build/synth/synchronizers.txt]
estimate_parasitics -placement
set candidates {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
  if {[$inst getName] in $synchronizers || [dict exists $captures [$inst getName]]} continue
  if {[clock_source [$inst findITerm CLK]] ne "clk"} continue
  lassign [$inst getLocation] x y
  lappend candidates [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# south channels between the 10 um side halos; the chains of a channel share
# its strip of chain ends, one band of rows each, since a scan flop is 16.8 um wide
set south_top 0.0
set edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
    set south_top [expr {max($south_top, [[$inst getBBox] yMax] / double($dbu))}]
    lappend edges [list [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] xMax] / double($dbu)}]]
  }
}
set edges [lsort -real -index 0 $edges]
set channels {}
for {set k 0} {$k < [llength $edges] - 1} {incr k} {
  lappend channels [list [expr {[lindex $edges $k 1] + 10.0}] [expr {[lindex $edges [expr {$k + 1}] 0] - 10.0}]]
}
set core_y0 [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# the south channels hold only port buffers and chain ends: any other cell
# that placement left in one, a synchronizer beside its reset pin among
# them, moves to the channel's mouth, except the drivers of output ports
set cleared 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match sg13g2_buf_* [$master getName]] || [$inst getGroup] ne "NULL"} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$y >= $south_top} continue
  if {![llength [lmap channel $channels {expr {$x > [lindex $channel 0] && $x < [lindex $channel 1] ? 1 : [continue]}}]]} continue
  set drives_port 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} { set drives_port 1 }
  }
  if {$drives_port} continue
  $inst setLocation [$box xMin] [expr {round(($south_top + 5.0) * $dbu)}]
  incr cleared
}
puts "cells moved out of the south channels: $cleared"
set slices {}
for {set chain 0} {$chain < 10} {incr chain} {
  set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set k [lsearch -exact [lmap channel $channels {expr {$x > [lindex $channel 0] && $x < [lindex $channel 1]}}] 1]
  if {$k < 0} {
    puts "ERROR: scan_in\[$chain\] is not in a south channel"
    exit 1
  }
  dict lappend slices $k $chain
}

set taken {}
for {set chain 0} {$chain < 10} {incr chain} {
  set pin_x {}
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] {
    set box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
  set x [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2.0}]
  set nearest [lrange [lsort -real -index 1 [lmap candidate $candidates {
    lassign $candidate inst cx cy
    if {[dict exists $taken $inst]} continue
    list $inst [expr {abs($cx - $x) + abs($cy - $south_top)}]
  }]] 0 39]
  set ranked [lsort -real -decreasing -index 1 [lmap entry $nearest {
    set name [[lindex $entry 0] getName]
    list [lindex $entry 0] [expr {min([get_property [get_pins $name/D] slack_max], [get_property [get_pins $name/Q] slack_max])}]
  }]]
  set region [odb::dbRegion_create $block scan_ends_$chain]
  $region setRegionType EXCLUSIVE
  dict for {k members} $slices {
    if {$chain in $members} {
      lassign [lindex $channels $k] left right
      set height [expr {40.0 / [llength $members]}]
      set index [lsearch -exact $members $chain]
    }
  }
  set x0 [expr {round($left * $dbu)}]
  set x1 [expr {round($right * $dbu)}]
  set y0 [expr {round(($core_y0 + 110.0 + $index * $height) * $dbu)}]
  set y1 [expr {round(($core_y0 + 110.0 + ($index + 1) * $height) * $dbu)}]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region scan_ends_$chain]
  foreach entry [lrange $ranked 0 1] role {head tail} {
    set inst [lindex $entry 0]
    dict set taken $inst 1
    $group addInst $inst
    $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    puts "chain $chain $role [$inst getName]"
  }
}

# buffers and latches added here take their supplies
global_connect

write_db $build/global.odb
