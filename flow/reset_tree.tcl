set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# nets whose every driver input lies in the set, grown from the seeds
proc reach {seeds known} {
  set reached {}
  foreach net $seeds { dict set reached $net 1 }
  set queue $seeds
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set inside 1
      foreach pin [$inst getITerms] {
        if {![$pin isInputSignal]} continue
        set other [$pin getNet]
        if {$other eq "NULL" || !([dict exists $reached $other] || [dict exists $known $other])} {
          set inside 0
          break
        }
      }
      set output [output_net $inst]
      if {$inside && $output ne "NULL" && ![dict exists $reached $output]} {
        dict set reached $output 1
        lappend queue $output
      }
    }
  }
  return $reached
}

# loads beyond the buffers on a net, and the buffers
proc sinks {net} {
  set loads {}
  set buffers {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend buffers $inst
        lappend queue [output_net $inst]
      } else {
        lappend loads $iterm
      }
    }
  }
  return [list $loads $buffers]
}

# groups of 8 at most: each cut along the longer side splits the group count in two
proc cluster {nodes} {
  set groups [expr {([llength $nodes] + 7) / 8}]
  if {$groups <= 1} { return [list $nodes] }
  set xs [lmap node $nodes { lindex $node 1 }]
  set ys [lmap node $nodes { lindex $node 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set nodes [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $nodes]
  set first [expr {($groups + 1) / 2}]
  set count [expr {round([llength $nodes] * $first / double($groups))}]
  return [concat [cluster [lrange $nodes 0 $count-1]] [cluster [lrange $nodes $count end]]]
}

# a buffer over a macro moves to the nearest side of it
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc clear_spot {x y} {
  global block dbu macro_boxes
  set gap [expr {3 * $dbu}]
  foreach box $macro_boxes {
    lassign $box x0 y0 x1 y1
    set x0 [expr {$x0 - $gap}]
    set y0 [expr {$y0 - $gap}]
    set x1 [expr {$x1 + $gap}]
    set y1 [expr {$y1 + $gap}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] + $gap), [$core xMax] - $gap)}]
  set y [expr {min(max($y, [$core yMin] + $gap), [$core yMax] - $gap)}]
  return [list $x $y]
}

# a buffer centred on a spot, driving the given pins from the net. The net
# takes a name of its own: a net named as an instance makes its SPEF nodes
# read as that instance's pins
proc add_buffer {name net iterms x y} {
  global block
  set master [[ord::get_db] findMaster sg13g2_buf_2]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $output
  return $inst
}

# each level groups the one below by location, so every sink sees the same
# number of buffers. The old buffers go by hand rather than by
# remove_buffers, which takes away every buffer in the design when its
# argument matches nothing, clock trees included.
proc build_tree {driver name} {
  set net [output_net $driver]
  lassign [sinks $net] loads buffers
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst $buffers {
    set output [output_net $inst]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }

  set nodes [lmap iterm $loads { list $iterm {*}[center [$iterm getInst]] }]
  set tree {}
  set level 0
  while {[llength $nodes] > 8} {
    incr level
    set index 0
    set next {}
    foreach group [cluster $nodes] {
      set x [expr {round([tcl::mathop::+ {*}[lmap node $group { lindex $node 1 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap node $group { lindex $node 2 }]] / double([llength $group]))}]
      lassign [clear_spot $x $y] x y
      set inst [add_buffer reset_${name}_level${level}_$index $net [lmap node $group { lindex $node 0 }] $x $y]
      lappend tree [$inst getName]
      lappend next [list [$inst findITerm A] $x $y]
      incr index
    }
    set nodes $next
  }
  return [list $name $driver [llength $loads] [llength $buffers] $level $tree 0]
}

proc worst_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# reset cones: the synchronizer's output through the test_mode selection.
# Nets that hang on test_mode and the reset ports alone take part as constants.
set constants [reach [lmap port {test_mode rst_n axi_rst_n} { [$block findBTerm $port] getNet }] {}]
set core_sync [$block findInst u_core_reset_sync.second_reg]
set axi_first [$block findInst u_axi_reset_sync.first_reg]
if {$core_sync eq "NULL" || $axi_first eq "NULL"} { error "reset synchronizers not found" }
set axi_sync ""
foreach iterm [[output_net $axi_first] getITerms] {
  if {[[$iterm getMTerm] getName] eq "D"} { set axi_sync [$iterm getInst] }
}
if {$axi_sync eq ""} { error "second register of the AXI reset synchronizer not found" }

# The test_mode side of the AXI reset is constant in func mode, where
# repair_design leaves it alone, and gets a tree of its own as well.
set trees {}
foreach {name sync} [list core $core_sync axi $axi_sync test ""] {
  set cone [expr {$sync eq "" ? $constants : [reach [list [output_net $sync]] $constants]}]
  set roots {}
  dict for {net flag} $cone {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [is_buffer [$driver getInst]] || [$driver getInst] eq $sync} continue
    if {[llength [lindex [sinks $net] 0]] > 8} { lappend roots [$driver getInst] }
  }
  if {![llength $roots] && $sync ne ""} { error "reset $name: no net of the reset cone drives more than 8 loads" }
  set index 0
  foreach root $roots {
    set label [expr {[llength $roots] > 1 ? "${name}$index" : $name}]
    puts "reset $label: tree from [$root getName] ([[$root getMaster] getName]) on [[output_net $root] getName]"
    lappend trees [build_tree $root $label]
    incr index
  }
}

# sizes: each buffer grows until its loads' slew at slow stays below 0.8 ns,
# a third under the limit, for the detours that routing adds. A gate that
# cannot drive its top level then gets a buffer beside it.
set target 0.8
set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
for {set round 0} {$round < 8} {incr round} {
  estimate_parasitics -placement
  set changed 0
  set grown {}
  foreach tree $trees {
    lassign $tree name gate count removed levels buffers rooted
    set resized 0
    foreach buffer $buffers {
      set inst [$block findInst $buffer]
      set size [lsearch $sizes [[$inst getMaster] getName]]
      if {$size < [llength $sizes] - 1 && [worst_slew [output_net $inst]] > $target} {
        replace_cell [sta::find_instance $buffer] [lindex $sizes $size+1]
        incr resized
      }
    }
    set net [output_net $gate]
    if {!$resized && !$rooted && [worst_slew $net] > $target} {
      lassign [center $gate] x y
      lassign [clear_spot $x $y] x y
      set root [add_buffer reset_${name}_root $net [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] $x $y]
      lappend buffers [$root getName]
      incr levels
      set rooted 1
      incr resized
    }
    incr changed $resized
    lappend grown [list $name $gate $count $removed $levels $buffers $rooted]
  }
  set trees $grown
  if {!$changed} break
}

# the trees are kept as built: dont_touch stops repair_design and
# repair_timing from rebuffering or resizing them, which would unbalance the
# levels. global_connect skips dont_touch cells, so the supplies go first.
global_connect
foreach tree $trees {
  lassign $tree name gate count removed levels buffers rooted
  set nets [list [output_net $gate]]
  foreach buffer $buffers { lappend nets [output_net [$block findInst $buffer]] }
  set_dont_touch [lmap buffer $buffers { sta::find_instance $buffer }]
  set_dont_touch [lmap net $nets { sta::find_net [$net getName] }]
  set worst [tcl::mathfunc::max {*}[lmap net $nets { worst_slew $net }]]
  set counts {}
  foreach buffer $buffers { dict incr counts [[[$block findInst $buffer] getMaster] getName] }
  puts [format "reset %s: %d sinks, %d levels, %d buffers (%s), %d earlier buffers removed, worst slew %.3f ns at slow" \
    $name $count $levels [llength $buffers] $counts $removed $worst]
}
