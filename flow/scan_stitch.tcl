set build $::env(BUILD)
read_db $build/global.odb
source flow/corners.tcl
source flow/domains.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set chains 10
set max_hop 200.0

proc location {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc port_location {name} {
  global block dbu
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc output_net {inst} {
  global block
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# chain ends: the two flops that placement holds beside each chain's pins
set ends {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set group [$block findGroup scan_ends_$chain]
  if {$group eq "NULL" || [llength [$group getInsts]] != 2} {
    puts "ERROR: chain $chain has no pair of end flops"
    exit 1
  }
  lappend ends {*}[lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$group getInsts]]
}

# synchronizers stay whole: a first stage is followed by its second
set synchronizers {}
foreach name [read_flop_list $build/synth/synchronizers.txt] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "ERROR: synchronizer flop $name not in the design"
    exit 1
  }
  dict set synchronizers $inst 1
}
set follower {}
set second_stages {}
dict for {inst flag} $synchronizers {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set next [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [dict exists $synchronizers $next]} {
      dict set follower $inst $next
      dict set second_stages $next 1
    }
  }
}

# waypoints: the cell strip between the covariance macro and the north row
# lies a macro height, over 200 um, from the centre band, so four clk flops
# from each channel mouth under the strip move into the channel, two near
# its foot and two near its head, where the chains that enter or leave the
# strip pass them
set core [$block getCoreArea]
set north {}
set cover {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "R0"} continue
  set box [$inst getBBox]
  if {[$box yMax] == [$core yMax]} {
    set cover [list [expr {[$box xMin] / double($dbu) - 150.0}] [expr {[$box xMax] / double($dbu) + 150.0}]]
  } else {
    lappend north [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
      [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
set north [lsort -real -index 0 $north]
set moved 0
set waypoint_x {}
if {[llength $cover]} {
  set fixed [concat $ends [dict keys $synchronizers]]
  for {set k 0} {$k < [llength $north] - 1} {incr k} {
    set left [expr {[lindex $north $k 1] + 10.0}]
    set right [expr {[lindex $north [expr {$k + 1}] 0] - 10.0}]
    if {$left < [lindex $cover 0] || $right > [lindex $cover 1]} continue
    set bottom [lindex $north $k 2]
    set top [lindex $north $k 3]
    set mouth_x [expr {($left + $right) / 2.0}]
    lappend waypoint_x $mouth_x
    set strip_y [expr {$top + 5.0}]
    set nearest {}
    foreach inst [$block getInsts] {
      if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] || $inst in $fixed} continue
      if {[clock_source [$inst findITerm CLK]] ne "clk"} continue
      set macro_pin 0
      foreach pin {D Q} {
        set net [[$inst findITerm $pin] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
          if {[[[$iterm getInst] getMaster] isBlock]} { set macro_pin 1 }
        }
      }
      if {$macro_pin} continue
      lassign [location $inst] x y
      if {$y > $bottom} continue
      lappend nearest [list $inst [expr {abs($x - $mouth_x) + $bottom - $y}]]
    }
    # each pair is held by an exclusive region 20 um tall across the channel,
    # so that legalization and later repair keep it there; the channel's
    # blockage is cut around the region when it turns hard
    set groups {}
    foreach end {foot head} low [list [expr {$bottom + 15.0}] [expr {$top - 35.0}]] {
      set name scan_waypoints_${k}_$end
      set region [odb::dbRegion_create $block $name]
      $region setRegionType EXCLUSIVE
      odb::dbBox_create $region [expr {round($left * $dbu)}] [expr {round($low * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round(($low + 20.0) * $dbu)}]
      lappend groups [odb::dbGroup_create $region $name]
    }
    foreach entry [lrange [lsort -real -index 1 $nearest] 0 3] y [list [expr {$bottom + 20.0}] [expr {$bottom + 30.0}] \
      [expr {$top - 30.0}] [expr {$top - 20.0}]] group [concat [lrepeat 2 [lindex $groups 0]] [lrepeat 2 [lindex $groups 1]]] {
      set inst [lindex $entry 0]
      $inst setLocation [expr {round($mouth_x * $dbu)}] [expr {round($y * $dbu)}]
      $group addInst $inst
      lappend fixed $inst
      incr moved
      puts "waypoint [$inst getName] in the channel at [format %.1f $mouth_x] um"
    }
  }
}
puts "scan waypoints moved into the north channels: $moved"

# scan flops by domain, the units that the chains order
set units {}
set domains {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} continue
  set domain [clock_source [$inst findITerm CLK]]
  if {$domain ni {clk axi_clk}} {
    puts "ERROR: scan flop [$inst getName] is clocked by '$domain'"
    exit 1
  }
  dict set domains $inst $domain
  if {$inst in $ends || [dict exists $second_stages $inst]} continue
  set members [list $inst]
  if {[dict exists $follower $inst]} {
    lappend members [dict get $follower $inst]
  }
  lassign [location $inst] x y
  lappend units [list $members $x $y]
}
foreach inst $ends {
  if {[dict get $domains $inst] ne "clk" || [dict exists $synchronizers $inst]} {
    puts "ERROR: chain end [$inst getName] is no plain clk flop"
    exit 1
  }
}

# the chains share the flops near their channels and follow placement from
# their head back to their tail; chains whose pins lie together share a channel
set pins {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend pins [list $chain [lindex [port_location "scan_in\[$chain\]"] 0]]
}
set pins [lsort -real -index 1 $pins]
set channel 0
set previous [lindex $pins 0 1]
foreach entry $pins {
  lassign $entry chain x
  if {$x - $previous > 100.0} { incr channel }
  dict set chain_channel $chain $channel
  set previous $x
}
file mkdir $build/scan
set points [open $build/scan/points.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [location [lindex $ends [expr {2 * $chain}]]] x y
  puts $points "chain $chain [dict get $chain_channel $chain] $x $y"
}
if {[llength $waypoint_x]} {
  puts $points "strip $strip_y $waypoint_x"
}
foreach unit $units {
  puts $points "unit [llength [lindex $unit 0]] [lindex $unit 1] [lindex $unit 2]"
}
close $points
exec python3 flow/scan_order.py $build/scan/points.txt $build/scan/order.txt
set orders {}
set listing [open $build/scan/order.txt]
foreach line [split [string trim [read $listing]] \n] {
  dict set orders [lindex $line 0] [lmap index [lrange $line 1 end] {lindex $units $index}]
}
close $listing

# stitching: scan_in -> head -> ordered flops -> tail -> scan_out, with a lockup
# latch wherever the chain passes between clk and axi_clk
set scan_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set latches 0
set def [open $build/scan/chains.def w]
set hops [open $build/scan/hops.rpt w]
puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN ldt ;\n\nSCANCHAINS $chains ;"
set worst_hop 0.0
set lengths {}
set latch_rows {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set head [lindex $ends [expr {2 * $chain}]]
  set tail [lindex $ends [expr {2 * $chain + 1}]]
  set flops [list $head]
  foreach unit [dict get $orders $chain] {
    lappend flops {*}[lindex $unit 0]
  }
  lappend flops $tail
  lappend lengths [llength $flops]

  # scan input: the port net, or the output of its port buffer
  set scan_in "scan_in\[$chain\]"
  set net [[$block findBTerm $scan_in] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set net [[[$iterm getInst] findITerm X] getNet]
    }
  }
  [$head findITerm SCD] connect $net

  set previous $head
  set previous_location [port_location $scan_in]
  set chain_worst 0.0
  puts $hops "chain $chain"
  puts $def "- chain$chain\n  + START PIN $scan_in\n  + ORDERED"
  foreach inst $flops {
    if {$inst ne $head} {
      set net [output_net $previous]
      if {[dict get $domains $previous] ne [dict get $domains $inst]} {
        set latch [odb::dbInst_create $block $scan_master "scan_lockup_$latches"]
        set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_$latches"]
        set high [odb::dbNet_create $block "scan_lockup_high_$latches"]
        set shifted [odb::dbNet_create $block "scan_lockup_q_$latches"]
        [$tie findITerm L_HI] connect $high
        [$latch findITerm RESET_B] connect $high
        [$latch findITerm D] connect $net
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm Q] connect $shifted
        lassign [location $previous] x0 y0
        lassign [location $inst] x1 y1
        set x [expr {round(($x0 + $x1) / 2.0 * $dbu)}]
        set y [expr {round(($y0 + $y1) / 2.0 * $dbu)}]
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        puts $hops "  lockup [$latch getName] [dict get $domains $previous] -> [dict get $domains $inst]"
        lappend latch_rows [format "%-16s %5d %5d %-7s %s" [$latch getName] $chain [lsearch -exact $flops $previous] \
          [dict get $domains $previous] [dict get $domains $inst]]
        puts $def "    [$latch getName] ( IN D ) ( OUT Q )"
        set net $shifted
        incr latches
      }
      [$inst findITerm SCD] connect $net
    }
    set here [location $inst]
    set hop [expr {abs([lindex $here 0] - [lindex $previous_location 0]) + abs([lindex $here 1] - [lindex $previous_location 1])}]
    set chain_worst [expr {max($chain_worst, $hop)}]
    puts $hops [format "  %8.1f %s %s" $hop [dict get $domains $inst] [$inst getName]]
    puts $def "    [$inst getName] ( IN SCD ) ( OUT Q )"
    set previous $inst
    set previous_location $here
  }

  # scan output: the stage that the RTL tied low now takes the tail
  set scan_out "scan_out\[$chain\]"
  set net [[$block findBTerm $scan_out] getNet]
  set sink [$block findBTerm $scan_out]
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
      puts "ERROR: $scan_out has no driver"
      exit 1
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} break
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
  if {[[$inst getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} {
    puts "ERROR: $scan_out is driven by [$inst getName], not by a tie"
    exit 1
  }
  set tail_net [output_net $tail]
  if {[string match *BTerm* $sink]} {
    $sink connect $tail_net
  } else {
    $sink disconnect
    $sink connect $tail_net
  }
  set hop [expr {abs([lindex [port_location $scan_out] 0] - [lindex $previous_location 0]) + abs([lindex [port_location $scan_out] 1] - [lindex $previous_location 1])}]
  set chain_worst [expr {max($chain_worst, $hop)}]
  puts $hops [format "  %8.1f port %s" $hop $scan_out]
  puts $hops [format "  flops %d, longest hop %.1f um" [llength $flops] $chain_worst]
  puts $def "  + STOP PIN $scan_out ;"
  set worst_hop [expr {max($worst_hop, $chain_worst)}]
}
puts $def "END SCANCHAINS\n\nEND DESIGN"
close $def

# chain summary beside the definition: ends, lengths and lockup latches,
# each latch after the flop of that index, counted from 0 at the chain head
set chain_table [open $build/scan/chains.txt w]
puts $chain_table "# written by flow/scan_stitch.tcl, shift order in chains.def"
puts $chain_table "# chain scan_in scan_out flops lockup_latches"
for {set chain 0} {$chain < $chains} {incr chain} {
  puts $chain_table [format "%5d %-12s %-13s %5d %5d" $chain "scan_in\[$chain\]" "scan_out\[$chain\]" \
    [lindex $lengths $chain] [llength [lsearch -all -index 1 $latch_rows $chain]]]
}
puts $chain_table "# lockup_latch chain after_flop from to"
foreach row $latch_rows {
  puts $chain_table $row
}
close $chain_table

set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
set summary [format "chains %d, flops %s, spread %d, lockup latches %d, longest hop %.1f um" $chains [join $lengths " "] $spread $latches $worst_hop]
puts $hops $summary
close $hops
puts $summary

# no dangling scan input; balance and hops are reported here and held by the placed checks
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdfrbpq_* $master] && [[$inst findITerm SCD] getNet] eq "NULL"} {
    puts "ERROR: [$inst getName] has no scan input"
    exit 1
  }
}
if {$spread > 5 || $worst_hop > $max_hop} {
  puts "WARNING: chains out of balance or a hop over $max_hop um"
}

# buffers and latches added here take their supplies
global_connect

write_db $build/stitch.odb
