set build $::env(BUILD)
read_db $build/placed.odb
source flow/corners.tcl
source flow/settings.tcl
source flow/summary.tcl
set ::ldt_flow 1
read_sdc constraints/ldt_func.sdc

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
file mkdir $build/reports

# the reset trees are held as built through placement only; from here on a
# reset net that the tree or routing pushes over a limit can be repaired
set held 0
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    incr held
  }
}
puts "cells and nets released from dont_touch: $held"

# one tie cell drives every unused reset and byte mask pin after synthesis.
# repair_tie_fanout gives each load a copy of its own beside it: in the
# fourth run 1,605 tie-high cells (11,650 um2, 0.34% of the core), 833 of
# them with a single load. Loads whose copies stand in one 30 um square then
# share the first copy there, 8 loads at most (Liberty's fanout limit), and
# the other copies go.
repair_tie_fanout sg13g2_tiehi/L_HI
repair_tie_fanout sg13g2_tielo/L_LO
proc share_ties {master port} {
  global block dbu
  set grid [expr {30 * $dbu}]
  set squares {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    lassign [$inst getLocation] x y
    dict lappend squares [expr {$x / $grid}],[expr {$y / $grid}] $inst
  }
  set kept 0
  set removed 0
  dict for {square insts} $squares {
    set keep ""
    foreach inst $insts {
      set output [$inst findITerm $port]
      set net [$output getNet]
      set sinks [lmap iterm [$net getITerms] { expr {$iterm eq $output ? [continue] : $iterm} }]
      if {$keep ne "" && $loads + [llength $sinks] <= 8} {
        foreach iterm $sinks {
          $iterm disconnect
          $iterm connect $keep
        }
        incr loads [llength $sinks]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
      } else {
        set keep $net
        set loads [llength $sinks]
        incr kept
      }
    }
  }
  puts "$master: $kept tie cells kept, $removed removed, their loads joined to the kept cell in their square"
}
share_ties sg13g2_tiehi L_HI
share_ties sg13g2_tielo L_LO

# the macros' clock pins stay off the register tree and are fed ahead of it below
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
    foreach pin {A_CLK A_BIST_CLK} { [$inst findITerm $pin] disconnect }
  }
}

# register trees. Leaves take 8 sinks at most because Liberty's fanout limit of
# 8 covers clock nets too. Dummy loads are off: with both corners loaded the
# tree builder finds no master for them (CTS-0118). The release run's tree
# was 5% of the cell area: a buf_8 at each of 1,105 leaves that drive about
# 40 fF, and a buf_16 at each root and its copies (564), among them three at
# each of the 84 byte clocks of 8 registers. A buf_2 leaf (0.6 pF limit) and
# buf_8 roots drive those loads with 14.5 and 21.8 um2 less each.
repair_clock_inverters
clock_tree_synthesis -root_buf sg13g2_buf_8 -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_2 \
  -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
  -distance_between_buffers 200 -balance_levels -repair_clock_nets -apply_ndr none -dont_use_dummy_load
report_cts -out_file $build/reports/cts_tree.rpt

# the tree builder's delay buffers on clk balance the gated branches by its
# own estimate; they go, and the clock gates are fed below (see there)
set delay_buffers [lmap inst [$block getInsts] { expr {[regexp {^delaybuf_[0-9]+_clk$} [$inst getName]] ? [$inst getName] : [continue]} }]
if {[llength $delay_buffers]} {
  set before [llength [$block getInsts]]
  remove_buffers {*}$delay_buffers
  if {[llength [$block getInsts]] != $before - [llength $delay_buffers]} {
    puts "ERROR: remove_buffers took [expr {$before - [llength [$block getInsts]]}] cells, not the [llength $delay_buffers] delay buffers"
    exit 1
  }
}
puts "tree builder's delay buffers on clk removed: [llength $delay_buffers]"

# a small tree can leave its root driving more than 8 buffers: those get a
# level of buffers between, 8 loads each, in order across the die
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  set loads [lsort -integer -index 1 [lmap iterm [$net getITerms] {
    if {$iterm eq $driver} continue
    list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [lindex [[$iterm getInst] getLocation] 0] [lindex [[$iterm getInst] getLocation] 1]
  }]]
  if {[llength $loads] <= 8} continue
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set x [mean [lmap load $group { lindex $load 1 }]]
    set y [mean [lmap load $group { lindex $load 2 }]]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [$net getName] -load_pins [lmap load $group { lindex $load 0 }] \
      -location [list [expr {$x / $dbu}] [expr {$y / $dbu}]] -buffer_name clkbuf_split_[$net getName]_$first
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# macro clocks: each macro is fed by two buffers, one beside a clk tree net
# so that the trunk sees no long wire, one beside the macro's clock pins.
# The tap is the tree net whose estimate comes nearest to the set advance
# ahead of the registers that capture the macro's read data; each trial's
# measurement corrects the estimate, and the tap measured nearest is kept.
# The advance gives the macro inputs hold margin and the read path setup time.
# The target lies under the middle of the 0.3 to 0.5 ns window: routing
# added 0.00 to 0.11 ns to each macro's advance over the tree's estimate.
set advance 0.37
set trials 8
set tree {}
set queue [list [$block findNet clk]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    lappend tree [list $inst $output]
    lappend queue $output
  }
}

# estimate: two buffer delays and the wire between them; a net keeps room
# for one more load under the fanout limit
proc tap_estimate {driver location} {
  global dbu
  lassign $location x y
  lassign [$driver getLocation] dx dy
  set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu) / 1000.0}]
  return [expr {[get_property [get_pins [$driver getName]/X] arrival_max_rise] + 0.2 + 0.25 * $distance}]
}

# clock gates of the clk tree: the tree builder hangs each gate on a leaf
# and balances the gated branches by delay buffers on the other branches,
# from its own estimate. In the first run with 45 gates that put the clk
# registers 3.03 to 4.74 ns late at slow (2.06 to 2.42 ns without gates),
# their gates' means spreading from 3.21 to 4.66 ns. The delay buffers on
# clk therefore go, and each gate is fed
# from a buffer beside the tree net whose arrival brings its registers'
# mean to the ungated mean, measured and corrected over a few trials, so
# that the gated and free registers meet as one tree.
proc downstream_registers {net {through_gates 1}} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master]} {
      lappend pins {*}[downstream_registers [[$inst findITerm X] getNet] $through_gates]
    } elseif {$master eq "sg13g2_slgcp_1"} {
      if {$through_gates} { lappend pins {*}[downstream_registers [[$inst findITerm GCLK] getNet]] }
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
      lappend pins [get_pins [$inst getName]/CLK]
    }
  }
  return $pins
}

# sg13g2_slgcp_1 comes in one size only, and on the first run with taps the
# Kalman engine's gate took 0.74 ns at slow to drive its branch. Every gate
# of clk therefore drives a buffer beside it, which drives the branch.
set gate_outputs 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || [string match u_register_file.* [$gate getName]]} continue
  lassign [$gate getLocation] gx gy
  set output_net [[$gate findITerm GCLK] getNet]
  set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_8 -net [$output_net getName] \
    -buffer_name clkbuf_gate_out_$gate_outputs -location [list [expr {$gx / double($dbu)}] [expr {$gy / double($dbu)}]]]]
  foreach pin {A X} { [[$buffer findITerm $pin] getNet] setSigType CLOCK }
  incr gate_outputs
}
puts "clock gates with a buffer at their output: $gate_outputs"

# the tree builder gives each gated branch a tree of buf_8 of its own. In
# the tenth run the 56 branches of clk held 1,166 buf_8 (27,500 um2, 0.8
# points of the core) against 482 in the rest of clk: a root buffer alone
# below each gate's output buffer, and 624 leaves of buf_8 that drive 4 to 8
# registers each. The root goes, its loads hang on the gate's output
# buffer, and each leaf takes the size of the free tree's leaves,
# sg13g2_buf_2, or sg13g2_buf_4 where its net spans 80 to 250 um. A buffer
# between, whose net spans 150 um at most, takes sg13g2_buf_4.
proc input_loads {net} {
  return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}
proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
proc resize_gated_leaves {net} {
  global dbu
  set resized 0
  foreach iterm [input_loads $net] {
    set inst [$iterm getInst]
    if {![is_buffer $inst]} continue
    set output [[$inst findITerm X] getNet]
    set below [input_loads $output]
    if {[llength [lmap load $below { expr {[is_buffer [$load getInst]] ? 1 : [continue]} }]]} {
      incr resized [resize_gated_leaves $output]
      set box [$output getTermBBox]
      if {[[$inst getMaster] getName] eq "sg13g2_buf_8" && [$box dx] + [$box dy] <= 150 * $dbu} {
        $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_4]
        incr resized
      }
      continue
    }
    set box [$output getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
    # a leaf whose net spans over 250 um keeps its buf_8: in the eleventh
    # run a buf_4 leaf of a BIST compare drove 876 um to the compare's
    # check register, at 0.42 ns of slew at slow, and sign-off's clocks
    # check found 29 clock pins over 150 ps at typical
    if {$span > 250} continue
    set size [expr {$span <= 80 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]
    if {[[$inst getMaster] getName] ne "sg13g2_buf_8"} continue
    $inst swapMaster [[ord::get_db] findMaster $size]
    incr resized
  }
  return $resized
}
set roots_removed 0
set leaves_resized 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1" || [string match u_register_file.* [$gate getName]]} continue
  set outputs [input_loads [[$gate findITerm GCLK] getNet]]
  if {[llength $outputs] != 1 || ![string match clkbuf_gate_out_* [[[lindex $outputs 0] getInst] getName]]} {
    puts "ERROR: [$gate getName] does not drive its output buffer alone"
    exit 1
  }
  set branch [[[[lindex $outputs 0] getInst] findITerm X] getNet]
  set loads [input_loads $branch]
  if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
    set root [[lindex $loads 0] getInst]
    set root_net [[$root findITerm X] getNet]
    foreach iterm [input_loads $root_net] {
      $iterm disconnect
      $iterm connect $branch
    }
    odb::dbInst_destroy $root
    odb::dbNet_destroy $root_net
    incr roots_removed
  }
  incr leaves_resized [resize_gated_leaves $branch]
}
puts "gated branches: $roots_removed root buffers removed, $leaves_resized buffers resized from sg13g2_buf_8"

# registers over 350 um from the tree buffer that drives them get a buffer
# of their own on that buffer's net, beside them. At 660d1a2 the leaf of the
# BIST compare of band bank 3 drove its two capture registers within 160 um
# and its check and fail registers 675 to 700 um away, and sign-off read
# those clock pins at 155.66 ps of slew at typical against 150 ps. At
# b7415b7, which split at 500 um and only on nets of registers alone, a
# register of the window writer 454 um from a buf_8 that also drove four
# leaf buffers read 150.81 ps. A net whose loads are all such registers
# gets its own buffer moved among them instead, since the tree builder can
# leave a buffer far from every load: at 2798b02 it put the buffer of four
# BIST compare registers of u_kalman_cov 593 um from each of them.
set far_buffers 0
set moved_drivers 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clkbuf_* [[$driver getInst] getName]]} continue
  set loads [input_loads $net]
  lassign [[$driver getInst] getLocation] dx dy
  set far {}
  foreach iterm $loads {
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] || [string match *lgcp* [$master getName]]} continue
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $dx) + abs($y - $dy) > 350 * $dbu} { lappend far $iterm }
  }
  if {![llength $far]} continue
  set x [expr {round([mean [lmap iterm $far { lindex [[$iterm getInst] getLocation] 0 }]])}]
  set y [expr {round([mean [lmap iterm $far { lindex [[$iterm getInst] getLocation] 1 }]])}]
  if {[llength $far] == [llength $loads]} {
    [$driver getInst] setLocation $x $y
    puts "tree net [$net getName]: all [llength $loads] loads over 350 um from [[$driver getInst] getName], moved to ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um"
    incr moved_drivers
    continue
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] clkbuf_far_$far_buffers]
  set far_net [odb::dbNet_create $block clk_far_$far_buffers]
  $far_net setSigType CLOCK
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $far_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $far_net
  }
  puts "tree net [$net getName]: [llength $far] of [llength $loads] loads, registers over 350 um from [[$driver getInst] getName], on clkbuf_far_$far_buffers at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um"
  incr far_buffers
}
puts "registers' own buffers on far tree loads: $far_buffers, tree buffers moved to their far loads: $moved_drivers"

set tree_nets {}
foreach entry $tree { dict set tree_nets [[lindex $entry 1] getName] 1 }
set free_pins [downstream_registers [$block findNet clk] 0]
set gate_feeds {}
set gate_target [mean [arrivals $free_pins slow]]
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set clock_net [[$gate findITerm CLK] getNet]
  if {$clock_net eq "NULL" || ![dict exists $tree_nets [$clock_net getName]]} continue
  set registers [downstream_registers [[$gate findITerm GCLK] getNet]]
  if {![llength $registers]} continue
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set tap [odb::dbInst_create $block $master clkbuf_gate_tap_[llength $gate_feeds]]
  $tap setPlacementStatus PLACED
  set feed [odb::dbNet_create $block clk_gate_feed_[llength $gate_feeds]]
  $feed setSigType CLOCK
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect $feed
  [$tap findITerm X] connect $feed
  $tap setLocation {*}[[[$clock_net getFirstOutput] getInst] getLocation]
  [$tap findITerm A] connect $clock_net
  lappend gate_feeds [list $gate $tap $registers $clock_net {} {} {}]
}
puts "clock gates fed from the clk tree: [llength $gate_feeds], ungated registers' mean [format %.3f $gate_target] ns"

# a gate hangs on the trunk only, never on a leaf net of sg13g2_buf_2: in
# the tenth run's tree stage and its repeat, gates on leaf nets, up to four
# on one, put their registers 0.3 to 0.6 ns after the ungated ones, since
# each tap loads the weak leaf and the trials measured the leaf with fewer taps
proc trunk_net {net} {
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_buf_8"}]
}

# a tap may lie 1,200 um from its gate: within 800 um the gates in the die's
# corners (band banks 0 and 4 and their memory BIST compares) found only
# trunk nets of the fourth level, at 1.77 ns, and their registers came
# 0.45 ns after the ungated ones; the trunk's first levels, at 0.97 ns, lie
# 1,045 um from them
proc gate_tap {location target correction tried} {
  global tree dbu
  lassign $location x y
  set best {}
  foreach entry $tree {
    lassign $entry driver net
    if {[llength [$net getITerms]] > 8 || [$net getName] in $tried || ![trunk_net $net]} continue
    lassign [$driver getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) > 1200 * $dbu} continue
    set miss [expr {abs([get_property [get_pins [$driver getName]/X] arrival_max_rise] + $correction - $target)}]
    if {$best eq "" || $miss < [lindex $best 2]} { set best [list $driver $net $miss] }
  }
  return $best
}

# a tree net takes 8 loads at most (Liberty's fanout limit): a tap is
# disconnected before its next net is chosen, and the measured net that a
# gate or macro keeps must still have room, since other taps may have taken
# it since it was measured (in a trial, two trunk nets came to 10 and 12
# loads that way)
proc has_room {net} {
  return [expr {[llength [$net getITerms]] <= 8}]
}
proc nearest_measured {measured} {
  foreach entry [lsort -real -index 1 [lmap entry $measured { list [lindex $entry 0] [expr {abs([lindex $entry 1])}] }]] {
    set net [lindex $entry 0]
    if {[has_room $net]} { return [list [[$net getFirstOutput] getInst] $net] }
  }
  return {}
}

for {set trial 1} {$trial <= $trials} {incr trial} {
  estimate_parasitics -placement
  # the taps load the trunk, so the ungated registers' mean is measured again
  set gate_target [mean [arrivals $free_pins slow]]
  set next {}
  foreach feed $gate_feeds {
    lassign $feed gate tap registers net offsets tried measured
    set tap_arrival [get_property [get_pins [$tap getName]/A] arrival_max_rise]
    set miss [expr {[mean [arrivals $registers slow]] - $gate_target}]
    puts [format "%s: %+.3f ns from the ungated mean on %s" [$gate getName] $miss [$net getName]]
    lappend offsets [expr {[mean [arrivals $registers slow]] - $tap_arrival}]
    lappend tried [$net getName]
    if {[trunk_net $net]} { lappend measured [list $net $miss] }
    [$tap findITerm A] disconnect
    set choice {}
    if {$trial < $trials && (![llength $measured] || abs($miss) > 0.05)} {
      set choice [gate_tap [$gate getLocation] [expr {$gate_target - [mean $offsets]}] 0.0 $tried]
    }
    if {$choice eq ""} { set choice [nearest_measured $measured] }
    if {$choice eq ""} { set choice [gate_tap [$gate getLocation] [expr {$gate_target - [mean $offsets]}] 0.0 {}] }
    if {$choice eq ""} {
      puts "ERROR: no trunk net of clk with room within reach of [$gate getName]"
      exit 1
    }
    lassign $choice driver net
    $tap setLocation {*}[$driver getLocation]
    [$tap findITerm A] connect $net
    lappend next [list $gate $tap $registers $net $offsets $tried $measured]
  }
  set gate_feeds $next
}

# the last trial's moves have no wires yet: without them the macro targets
# below read the gated capture registers 0.28 ns early in the tenth run, and
# the macros came 0.43 to 0.68 ns ahead of them
estimate_parasitics -placement
foreach feed $gate_feeds {
  lassign $feed gate tap registers net
  puts [format "%s: %+.3f ns from the ungated mean on %s, kept" [$gate getName] \
    [expr {[mean [arrivals $registers slow]] - $gate_target}] [$net getName]]
}

proc next_tap {location target correction tried} {
  global tree dbu
  lassign $location x y
  set best {}
  foreach entry $tree {
    lassign $entry driver net
    if {[llength [$net getITerms]] > 8 || [$net getName] in $tried} continue
    lassign [$driver getLocation] dx dy
    if {abs($dx - $x) + abs($dy - $y) > 1500 * $dbu} continue
    set miss [expr {abs([tap_estimate $driver $location] + $correction - $target)}]
    if {$best eq "" || $miss < [lindex $best 2]} { set best [list $driver $net $miss] }
  }
  return $best
}

set feeds {}
foreach macro $macros {
  set name [$macro getName]
  set capture {}
  foreach end [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat] {
    set clock_pin [[sta::sta_to_db_inst [$end instance]] findITerm CLK]
    if {$clock_pin ne "NULL"} { lappend capture [get_pins [[$clock_pin getInst] getName]/CLK] }
  }
  set target [expr {[mean [arrivals $capture slow]] - $advance}]

  set pin_box [[$macro findITerm A_CLK] getBBox]
  set bist_box [[$macro findITerm A_BIST_CLK] getBBox]
  set macro_box [$macro getBBox]
  set x [expr {([$pin_box xMin] + [$bist_box xMin]) / 2}]
  set y [$pin_box yMin]
  if {$y - [$macro_box yMin] < [$macro_box yMax] - $y} {
    set y [expr {[$macro_box yMin] - 8 * $dbu}]
  } else {
    set y [expr {[$macro_box yMax] + 8 * $dbu}]
  }
  set wrapper [lindex [split $name .] 0]
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set tap [odb::dbInst_create $block $master clkbuf_macro_tap_$wrapper]
  set buffer [odb::dbInst_create $block $master clkbuf_macro_$wrapper]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $tap setPlacementStatus PLACED
  set feed [odb::dbNet_create $block clk_macro_feed_$wrapper]
  set net [odb::dbNet_create $block clk_macro_$wrapper]
  $feed setSigType CLOCK
  $net setSigType CLOCK
  [$tap findITerm X] connect $feed
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  foreach pin {A_CLK A_BIST_CLK} { [$macro findITerm $pin] connect $net }
  set choice [next_tap [list $x $y] $target 0.0 {}]
  $tap setLocation {*}[[lindex $choice 0] getLocation]
  [$tap findITerm A] connect [lindex $choice 1]
  lappend feeds [list $macro $tap [list $x $y] $target $choice {} {} {}]
}

for {set trial 1} {$trial <= $trials} {incr trial} {
  estimate_parasitics -placement
  set next {}
  foreach feed $feeds {
    lassign $feed macro tap location target choice errors tried measured
    lassign $choice driver net
    set arrival [get_property [get_pins [$macro getName]/A_CLK] arrival_max_rise]
    set miss [expr {$arrival - $target}]
    puts [format "%s: %+.3f ns from the target on %s" [$macro getName] $miss [$net getName]]
    lappend errors [expr {$arrival - [tap_estimate $driver $location]}]
    lappend tried [$net getName]
    lappend measured [list $net $miss]
    [$tap findITerm A] disconnect
    set choice {}
    if {$trial < $trials && abs($miss) > 0.03} {
      set choice [next_tap $location $target [mean $errors] $tried]
    }
    if {$choice eq ""} { set choice [nearest_measured $measured] }
    if {$choice eq ""} {
      puts "ERROR: no clk tree net with room for the clock tap of [$macro getName]"
      exit 1
    }
    $tap setLocation {*}[[lindex $choice 0] getLocation]
    [$tap findITerm A] connect [lindex $choice 1]
    lappend next [list $macro $tap $location $target $choice $errors $tried $measured]
  }
  set feeds $next
}
estimate_parasitics -placement

# axi_clk: a chain at its root brings its registers to the mean insertion
# delay of clk at the slow corner, so that the two clocks meet as the
# constraints' source latency of axi_clk assumes
set root [[[lindex [[$block findNet axi_clk] getITerms] 0] getInst] getLocation]
set clk_mean [mean [arrivals [register_clock_pins clk] slow]]
set stage_delay 0.0
for {set count 0} {$count < 24} {incr count} {
  set gap [expr {$clk_mean - [mean [arrivals [register_clock_pins axi_clk] slow]]}]
  if {$gap < 0.5 * $stage_delay || $gap < 0.02} break
  insert_buffer -buffer_cell sg13g2_buf_4 -net axi_clk -buffer_name clkbuf_axi_delay_$count -net_name axi_clk_delay \
    -location [list [expr {[lindex $root 0] / double($dbu) - 10.0}] [expr {[lindex $root 1] / double($dbu)}]]
  estimate_parasitics -placement
  set stage_delay [expr {$gap - ($clk_mean - [mean [arrivals [register_clock_pins axi_clk] slow]])}]
}

set_placement_padding -global -left 1 -right 1
detailed_placement
global_connect

# timing with the tree: port delays now refer to the registers' mean arrival
set ::clock_tree_built 1
read_sdc constraints/ldt_func.sdc
estimate_parasitics -placement
write_summary cts_tree [macro_advance_lines]

repair_design
estimate_parasitics -placement
repair_timing -setup -repair_tns 100

# sizing down off the critical paths, then the limits that it breaks
repair_timing -recover_power 100 -setup_margin 0.1
repair_design

# long nets alone are repaired again with a margin: in the eighth run nets
# over 200 um routed with up to twice their estimated slew (detours past
# the macros), and shorter nets within a fifth of it
set short_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net isDoNotTouch]} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] < 200 * $dbu} {
    $net setDoNotTouch 1
    lappend short_nets $net
  }
}
repair_design -slew_margin 33 -cap_margin 33
foreach net $short_nets { $net setDoNotTouch 0 }

# in the eighth run the repairs after this one and routing took the worst
# hold endpoint at fast from the margin's +0.050 ns to -0.027 ns
repair_timing -hold -hold_margin 0.05

# hold buffers and legalization each cost setup on the tightest paths, so
# sizing repairs them again, twice, each time followed by legalization
for {set pass 0} {$pass < 2} {incr pass} {
  estimate_parasitics -placement
  repair_timing -setup -repair_tns 100 -skip_buffering
  detailed_placement
}

# the pins that sizing and legalization pushed over a limit
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 30 -endpoint_path_count 1 -format full_clock_expanded > $build/reports/cts_hold.rpt
foreach corner {slow fast} {
  report_clock_latency -scenes $corner > $build/reports/cts_latency_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/cts_electrical.rpt
write_summary cts [macro_advance_lines]

write_db $build/cts.odb
