set build $::env(BUILD)
set round $::env(ECO_ROUND)
# a round that leaves nets unrouted or in pieces routes them again in a
# session of its own (ECO_MEND=1), from the round's own database: the
# extraction that finds them rewrites the wires in memory, so the session
# that ran it can no longer write a routed database
set mend [expr {[info exists ::env(ECO_MEND)] && $::env(ECO_MEND) eq "1"}]
read_db $build/[expr {$mend ? "eco_candidate" : "eco_accepted"}].odb
source flow/corners.tcl
source flow/settings.tcl
source flow/summary.tcl
source flow/eco_electrical.tcl
source flow/eco_reroute.tcl
set ::ldt_flow 1
set ::clock_tree_built 1
read_sdc constraints/ldt_func.sdc
file mkdir $build/reports

# the accepted database's own extraction; extracting here would alter the
# wires that the router then works on
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {!$mend} {
  foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_accepted_$corner.spef
  }
}

# a pin above this fraction of its limit at slow counts as near it
set near_fraction 0.9

# figures that decide whether a round is kept: setup at slow, hold at both
# corners, electrical misses by the reported list, and the router's markers
proc eco_figures {name drc_report} {
  global build
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $build/reports/eco_${name}_electrical.rpt
  set listing [open $build/reports/eco_${name}_electrical.rpt]
  set electrical 0
  set diode_fanout 0
  set section ""
  foreach line [split [read $listing] \n] {
    regexp {^max (slew|capacitance|fanout)} $line -> section
    if {![string match *VIOLATED* $line]} continue
    incr electrical
    if {$section eq "fanout" && [regexp {^(\S+)\s} $line -> name] && [fanout_without_diodes $name] <= 8} { incr diode_fanout }
  }
  close $listing
  set markers 0
  if {$drc_report ne ""} {
    if {![file exists $drc_report]} { error "router report $drc_report missing" }
    set listing [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $listing]]
    close $listing
  }
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  set near [llength [near_limit_pins $::near_fraction]]
  set clock_slew [tcl::mathfunc::max 0.0 {*}[lmap pair [register_clock_slews] { lindex $pair 0 }]]
  return [dict create near $near diode_fanout $diode_fanout clock_slew $clock_slew \
    setup [expr {1e9 * [sta::worst_slack_scene $slow max]}] \
    setup_tns [expr {1e9 * [sta::total_negative_slack_scene_cmd $slow max]}] \
    hold_slow [expr {1e9 * [sta::worst_slack_scene $slow min]}] \
    hold_fast [expr {1e9 * [sta::worst_slack_scene $fast min]}] \
    hold_tns [expr {1e9 * ([sta::total_negative_slack_scene_cmd $slow min] + [sta::total_negative_slack_scene_cmd $fast min])}] \
    electrical $electrical markers $markers]
}

# each register's clock pin with its slew at slow, in ns. Clock gates are
# left out, as sign-off's clock-pin slew check leaves them out.
proc register_clock_slews {} {
  global block
  set slews {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || [string match *lgcp* [$master getName]]} continue
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend slews [list [get_property [iterm_pin $iterm] slew_max] $iterm]
  }
  return $slews
}

# the lower left corner and orientation of the free sites nearest to (x, y)
# um in the rows within reach um of it that fit the master with two sites
# clear on either side, in database units; empty when there are none.
# Cells, macros and hard blockages take sites.
proc free_sites_near {x y master reach} {
  global block dbu
  set window [expr {$reach * $dbu}]
  set px [expr {round($x * $dbu)}]
  set py [expr {round($y * $dbu)}]
  set width [$master getWidth]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] < $py - $window || [$box yMin] > $py + $window} continue
    if {[$box xMax] < $px - $window || [$box xMin] > $px + $window} continue
    lappend rows $row
  }
  set taken {}
  set boxes [lmap inst [$block getInsts] { expr {[$inst getPlacementStatus] in {PLACED LOCKED FIRM COVER} ? [$inst getBBox] : [continue]} }]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} { lappend boxes [$blockage getBBox] }
  }
  foreach box $boxes {
    if {[$box xMax] < $px - 2 * $window || [$box xMin] > $px + 2 * $window} continue
    if {[$box yMax] < $py - 2 * $window || [$box yMin] > $py + 2 * $window} continue
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set best {}
  foreach row $rows {
    set box [$row getBBox]
    set site [[$row getSite] getWidth]
    set x0 [[$row getBBox] xMin]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set busy [lsort -integer -index 0 [lmap t $taken { lassign $t a b c d; expr {$b < $y1 && $d > $y0 ? [list $a $c] : [continue]} }]]
    set from [$box xMin]
    foreach span [concat $busy [list [list [$box xMax] [$box xMax]]]] {
      lassign $span left right
      # sites from..left are free
      set first [expr {$x0 + (($from - $x0 + $site - 1) / $site + 2) * $site}]
      set last [expr {$x0 + (($left - $x0) / $site - 2) * $site - $width}]
      if {$last >= $first} {
        set cx [expr {min(max($px - $width / 2, $first), $last)}]
        set cx [expr {$x0 + (($cx - $x0) / $site) * $site}]
        if {$cx < $first} { incr cx $site }
        # cells beyond twice the reach were not read, so a place beyond
        # the reach is not known to be free
        if {$cx <= $last && abs($cx + $width / 2 - $px) <= $window} {
          set cost [expr {abs($cx + $width / 2 - $px) + abs(($y0 + $y1) / 2 - $py)}]
          if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $cx $y0 [$row getOrient]] }
        }
      }
      set from [expr {max($from, $right)}]
    }
  }
  if {$best eq ""} { return "" }
  return [lrange $best 1 end]
}

proc fanout_without_diodes {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} { error "fanout violator $name is not a pin" }
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} { return 1000 }
  set net [$iterm getNet]
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} { incr loads }
  }
  return $loads
}

proc figure_line {label figures} {
  return [format "%-22s setup %.3f ns (tns %.2f), hold slow %.3f fast %.3f ns (tns %.2f), electrical %d (within 10%%: %d), router markers %d, register clock slew %.3f ns" \
    $label [dict get $figures setup] [dict get $figures setup_tns] [dict get $figures hold_slow] \
    [dict get $figures hold_fast] [dict get $figures hold_tns] [dict get $figures electrical] [dict get $figures near] [dict get $figures markers] \
    [dict get $figures clock_slew]]
}

# paths within this of a setup miss at slow, in ns, for the last round
set path_margin 0.05
# an output that slews slower than this, in ns at slow, over a net that
# reaches this far from it, in um, counts as driving a long net
set slow_slew 0.6
set long_span 150.0

# a register's clock pin may slew this much at slow, in ns. Sign-off limits
# clock pins to 150 ps at every corner, and typical binds: the twentieth
# run's final database read 0.249 ns here on four registers 350 to 382 um
# from their leaf buffer, which sign-off read at 181 ps at typical, and
# 0.212 ns on two that it read at 154 ps, while every pin at 0.186 ns or
# less here stayed under 150 ps there
set clock_slew_limit 0.19

# the hold round works until hold at both corners reaches this, in ns: on a
# copy of the eleventh run's routed database, design_hold left hold at fast
# at +0.003 ns, under the +0.05 ns that sign-off is aimed at, and a round
# that ran only on a miss had no work
set hold_aim 0.03

set drc_stage [expr {$mend ? "eco_${round}_mend" : "eco_$round"}]
if {$mend} {
  # the figures before the round and the nets to route again, from the
  # round's first session
  source $build/eco_mend_state.tcl
  set record [open $build/reports/eco_rounds.txt a]
  remove_fillers
  global_route -start_incremental
  foreach name $mend_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "net $name to route again is not in the database" }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental
} else {
set before [eco_figures ${round}_before ""]
set record [open $build/reports/eco_rounds.txt a]
puts $record [figure_line "$round before" $before]

set needed [switch $round {
  design_hold { expr {[dict get $before electrical] > 0 || [dict get $before hold_slow] < 0 || [dict get $before hold_fast] < 0} }
  hold { expr {[dict get $before hold_slow] < $::hold_aim || [dict get $before hold_fast] < $::hold_aim} }
  setup - setup_last { expr {[dict get $before setup] < 0} }
  setup_paths { expr {[dict get $before setup] < $::path_margin} }
  electrical - electrical_again - electrical_last { expr {[dict get $before electrical] > 0} }
  electrical_margin { expr {[dict get $before electrical] > 0 || [dict get $before near] > 0} }
  clock_leaves { expr {[dict get $before clock_slew] > $::clock_slew_limit} }
  default { error "unknown ECO round $round" }
}]
if {!$needed} {
  puts $record "$round: nothing to repair, database kept"
  close $record
  exit
}

# registers, latches and clock gates keep their size in every round. A
# larger register seldom fits beside its neighbours, which stay locked in
# legalization, and its clock leaf does not follow it: in the fifth run
# repair_design upsized 8 of u_band_bank7's read capture registers,
# legalization took them up to 82 um away, one to 111.9 um from its macro
# pin, and their clock pins' slew at typical rose to 176 ps against 150 ps.
# Holding only the setup round's choice (set_dont_touch) did not stop it,
# and dont_touch on the registers stops repair_design from buffering their
# pins (RSZ-3006); kept out of every choice, a register's overloaded output
# gets a buffer instead.
set state_cells [lmap cell [get_lib_cells */sg13g2_*] { expr {[regexp {^sg13g2_(s?df|dl[hl]|s?lgcp)} [get_name $cell]] ? $cell : [continue]} }]
if {[llength $state_cells] == 0} { error "no flip-flop, latch or clock gate found in the libraries" }
set_dont_use $state_cells
puts "cells kept out of the repairs' choice: [llength $state_cells] library cells of registers, latches and clock gates"

# cells and pins as routed, and the nets that the accepted database's
# extraction already shows unrouted or in pieces
set cells [cells_as_routed $block]
set pins [pins_as_routed $block]
set opens_before [open_nets $block $build/eco_accepted_slow.spef]

# repairs on the extracted wires
remove_fillers
global_route -start_incremental
if {$round eq "design_hold"} {
  # the macros' clock advance and then the cause of each pin over its
  # limit, while every net still has its extracted parasitics
  macro_advance_repair
  electrical_repair design
  # antenna diodes count as loads, so a net with a diode can seem to drive
  # over its fanout and would get a buffer on its path. They are taken off
  # for the repair and put back on the net of the pin that each one guards.
  set guarded {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    set diode [$inst findITerm A]
    set net [$diode getNet]
    if {$net eq "NULL"} continue
    lassign [$inst getLocation] x y
    set nearest {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $diode || ![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
      set box [$iterm getBBox]
      set gap [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
      if {$nearest eq "" || $gap < [lindex $nearest 1]} { set nearest [list $iterm $gap] }
    }
    if {$nearest eq ""} continue
    lappend guarded [list $diode [lindex $nearest 0]]
    $diode disconnect
  }
  repair_design -slew_margin 15 -cap_margin 15
  foreach pair $guarded {
    lassign $pair diode pin
    $diode connect [$pin getNet]
  }
  puts "antenna diodes taken off and put back: [llength $guarded]"
  repair_timing -hold -hold_margin 0.05
} elseif {$round eq "setup"} {
  # no buffer removal: on the routed database of 06b985d, after a kept
  # design_hold round, the first removal that repair_timing tried stopped the
  # round with RSZ-0074 (the incremental global route of the merged net
  # reached 1 of its 3 pin positions). Sizing and pin swaps alone took the
  # same database from -0.490 to +0.002 ns in the repair's own view.
  repair_timing -setup -repair_tns 100 -skip_buffering -skip_buffer_removal
} elseif {$round eq "hold"} {
  # hold alone, with no change to the macros' clock feeds, for a database
  # whose design_hold round was dropped: in the tenth run that round's feed
  # changes cost 0.24 ns of setup, and the routed database's hold misses at
  # fast (-0.017 ns) were left with no round to mend them
  repair_timing -hold -hold_margin 0.05
} elseif {$round eq "setup_last"} {
  # no electrical round follows, so the pins that the sizing pushes over a
  # limit are mended in the same round: on the seventh run's database the
  # setup round's sizing took the flow's count from 18 to 25 pins, nearly
  # all slews of 1.21 to 1.28 ns on nets whose loads it had made larger.
  # No buffer removal, as in the setup round.
  repair_timing -setup -repair_tns 100 -skip_buffering -skip_buffer_removal
  electrical_repair setup_last
} elseif {$round eq "setup_paths"} {
  # the buffers on the paths that are still within the margin of a setup
  # miss take sg13g2_buf_4 where they are smaller. Sizing down at the tree
  # stage had left u_band_bank3's read path from A_DOUT[31] with a buf_1 and
  # a buf_2 that the setup rounds did not size back, and sign-off read it at
  # -0.027 ns where the flow read -0.050 ns (ninth run).
  # First, a gate on such a path whose output slews slowly over a long net
  # gets a sg13g2_buf_8 beside it for the whole net. The sizing rounds
  # never buffer, and the window writer's carry chain runs across a gap of
  # about 280 um between its cells: in the twentieth run an a21oi_2 drove
  # 0.18 pF across it at a 1.16 ns slew and 0.90 ns of delay, on the path
  # that ended the ECO at -0.235 ns.
  set wire_buffered 0
  set seen {}
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $path_margin -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < $slow_slew} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [holds_state $inst] || [drives_clock $inst]} continue
      if {[regexp {^(reset_|input[0-9]|output[0-9])} [$inst getName]]} continue
      if {[regexp {^sg13g2_buf_(8|16)$} [[$inst getMaster] getName]]} continue
      set driver [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
      set net [$driver getNet]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      lassign [iterm_location $driver] x y
      set span 0.0
      foreach iterm [$net getITerms] {
        lassign [iterm_location $iterm] lx ly
        set span [expr {max($span, abs($lx - $x) + abs($ly - $y))}]
      }
      if {$span < $long_span} continue
      insert_buffer -buffer_cell sg13g2_buf_8 -net [net_object [$net getName]] -location [list $x $y] \
        -buffer_name eco_wire_$wire_buffered -net_name eco_wire_$wire_buffered
      incr wire_buffered
    }
  }
  puts "gates on paths within $path_margin ns of a setup miss given a buffer for a long net: $wire_buffered"
  set resized 0
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $path_margin -group_path_count 200 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [holds_state $inst] || [drives_clock $inst]} continue
      # the reset trees keep their balanced sizes and the ports their buffers
      if {[regexp {^(reset_|input[0-9]|output[0-9])} [$inst getName]]} continue
      if {![regexp {^sg13g2_buf_[12]$} [[$inst getMaster] getName]]} continue
      replace_cell [sta::find_instance [$inst getName]] sg13g2_buf_4
      incr resized
    }
  }
  puts "buffers on paths within $path_margin ns of a setup miss taken to sg13g2_buf_4: $resized"
} elseif {$round eq "clock_leaves"} {
  # registers over the clock-pin slew limit that stand over 200 um from
  # the buffer that drives them get a driver near them. The tree stage
  # gives such a buffer to registers over 350 um from their leaf, but
  # legalization after it can take a leaf buffer or its registers across
  # that distance, as it did in the twentieth run, and in the twenty-fourth
  # run two registers 290 and 320 um from their leaf read 192.74 ps at
  # typical at sign-off. Registers nearer their leaf that are over the limit
  # slew from the leaf's drive alone, evenly over its eight loads, and up to
  # 0.243 ns here they passed sign-off at typical in that run; they are
  # left as they are.
  #
  # The far registers of a net are taken in clusters of 80 um. Where the
  # leaf is a buffer, a cluster that holds all the leaf's registers takes
  # the leaf itself, and any other cluster gets a copy of the leaf on the
  # leaf's own input net, so that its registers keep the leaf's depth: a
  # buffer behind the leaf came one stage later and cost setup on the paths
  # that they launch (twenty-third run: -0.050 to -0.094 ns). The leaf or
  # its copy stands on the nearest free sites to the cluster's centre and
  # is locked there in legalization. A buffer left free at the centre of
  # registers on both sides of a macro, as in the twenty-fourth run, was
  # legalized far from them and took the worst clock-pin slew from 0.261
  # to 0.321 ns.
  set far_reach [expr {200 * $dbu}]
  set cluster_reach [expr {80 * $dbu}]
  set groups {}
  foreach pair [register_clock_slews] {
    lassign $pair slew iterm
    if {$slew <= $clock_slew_limit} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [[$iterm getInst] getLocation] x y
    lassign [[$driver getInst] getLocation] dx dy
    if {abs($x - $dx) + abs($y - $dy) <= $far_reach} continue
    dict lappend groups [[$iterm getNet] getName] $iterm
  }
  set count 0
  set moved_leaves 0
  set copies 0
  set fixed_drivers {}
  dict for {name iterms} $groups {
    set net [$block findNet $name]
    set leaf [[$net getFirstOutput] getInst]
    set master [$leaf getMaster]
    set registers [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] ? $iterm : [continue]} }]
    set others [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isSequential] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp" ? $iterm : [continue]} }]
    # clusters: each far register joins the first cluster whose first
    # register lies within 80 um of it
    set clusters {}
    foreach iterm $iterms {
      lassign [[$iterm getInst] getLocation] x y
      set joined 0
      for {set i 0} {$i < [llength $clusters]} {incr i} {
        lassign [[[lindex $clusters $i 0] getInst] getLocation] cx cy
        if {abs($x - $cx) + abs($y - $cy) <= $cluster_reach} {
          lset clusters $i [concat [lindex $clusters $i] [list $iterm]]
          set joined 1
          break
        }
      }
      if {!$joined} { lappend clusters [list $iterm] }
    }
    foreach cluster $clusters {
      set x [expr {[tcl::mathop::+ {*}[lmap iterm $cluster { lindex [iterm_location $iterm] 0 }]] / [llength $cluster]}]
      set y [expr {[tcl::mathop::+ {*}[lmap iterm $cluster { lindex [iterm_location $iterm] 1 }]] / [llength $cluster]}]
      if {![regexp {^sg13g2_buf_[0-9]+$} [$master getName]]} {
        set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_buf_4 -net [net_object $name] \
          -load_pins [lmap iterm $cluster { iterm_pin $iterm }] -location [list $x $y] -buffer_name eco_clock_$count -net_name eco_clock_$count]]
        [[$buffer findITerm X] getNet] setSigType CLOCK
        puts "clock net $name: [llength $cluster] registers behind a buffer at ($x, $y) um, the net's driver [$leaf getName] being no buffer"
        incr count
        continue
      }
      set spot ""
      foreach reach {40 80 160} {
        set spot [free_sites_near $x $y $master $reach]
        if {$spot ne ""} break
      }
      if {$spot eq ""} { error "clock net $name: no free sites for a driver within 160 um of ($x, $y) um" }
      lassign $spot sx sy orient
      if {[llength $cluster] == [llength $registers] && [llength $others] == 0} {
        set driver $leaf
        incr moved_leaves
        set what "[$leaf getName] moved"
      } else {
        set driver [odb::dbInst_create $block $master eco_clock_$count]
        set buffered [odb::dbNet_create $block eco_clock_$count]
        $buffered setSigType CLOCK
        [$driver findITerm A] connect [[$leaf findITerm A] getNet]
        [$driver findITerm X] connect $buffered
        foreach iterm $cluster {
          $iterm disconnect
          $iterm connect $buffered
        }
        incr copies
        incr count
        set what "a copy of [$leaf getName] on [[[$leaf findITerm A] getNet] getName]"
      }
      $driver setOrient $orient
      $driver setLocation $sx $sy
      $driver setPlacementStatus PLACED
      lappend fixed_drivers $driver
      puts "clock net $name: [llength $cluster] of [llength $registers] registers over $clock_slew_limit ns and 200 um from [$leaf getName] ([$master getName]), $what to ([expr {$sx / double($dbu)}], [expr {$sy / double($dbu)}]) um, their centre ($x, $y) um"
    }
  }
  puts "far registers' clock pins given a driver near them: [tcl::mathop::+ 0 {*}[lmap {name iterms} $groups { llength $iterms }]] on [dict size $groups] nets, $copies copies of a leaf, $moved_leaves leaves moved, [expr {$count - $copies}] buffers behind a leaf"
  # the registers' clock arrival changes, which moves hold on the paths into
  # them. On a copy of the twentieth run's database after the setup_paths
  # round, a buffer behind the leaf took hold at fast from +0.045 to
  # +0.018 ns without a repair, and to the same +0.018 ns with this one, on
  # a path into a register of the new buffers that the repair's estimate of
  # their wires read over the margin; a margin of 0.1 ns took 613 hold
  # buffers
  repair_timing -hold -hold_margin 0.05
} elseif {$round eq "electrical"} {
  electrical_repair final
} elseif {$round eq "electrical_again"} {
  # the nets that the first electrical round's new cells and wires pushed
  # over a limit (4 pins at 302 to 315 fF and one macro input's slew in the
  # fourth run) are repaired once more
  electrical_repair again
} elseif {$round eq "electrical_margin"} {
  # and the pins within 10% of a limit, which sign-off's own extraction
  # may read over it
  electrical_repair margin $near_fraction
} else {
  # last, the pins that the margin round's cells and wires pushed over a
  # limit: in the run at bdeda67 it took 35 pins within 10% to 5 and left
  # u_band_bank3's A_BIST_ADDR[0] at 0.62 ns against 0.5952 ns, behind a
  # placement buffer 430 um from the pin
  electrical_repair last
}

# only the new and resized cells and the combinational cells within about
# 10 um of them move, so that a resized cell is legalized where it stands
# and not where the next free gap happens to be. Registers, latches, clock
# gates and clock buffers stay where they were routed: in the fourth run,
# freed neighbours took a macro's read capture register from 40.1 to 116.9 um
# of its pin and moved clock buffers of another macro's capture registers.
# The antenna diodes beside the macros' pins stay too, wherever the round
# changed cells: they protect the gates behind those pins only from where
# global routing put them, and the rows along the pin edges are packed, so
# a legalization free to move them takes them far from the pins. A diode
# has no padding, as at global routing.
set grid [expr {10 * $dbu}]
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [[$inst getMaster] getName]} continue
  lassign [$inst getLocation] x y
  dict set changed [expr {$x / $grid}],[expr {$y / $grid}] 1
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells $name]} continue
  if {[lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} continue
  set near 0
  if {![holds_state $inst] && ![drives_clock $inst]} {
    lassign [$inst getLocation] x y
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        if {[dict exists $changed [expr {$x / $grid + $dx}],[expr {$y / $grid + $dy}]]} { set near 1 }
      }
    }
  }
  if {$near && ![string match antenna_macro_* $name]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# the clock_leaves round's new drivers stand on free sites already
if {[info exists fixed_drivers]} {
  foreach inst $fixed_drivers {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set placed [llength [lmap inst [$block getInsts] { expr {[$inst getPlacementStatus] in {PLACED LOCKED} ? 1 : [continue]} }]]
puts "cells free to move in legalization: [expr {$placed - [llength $locked]}] of $placed"
set_placement_padding -global -left 1 -right 1
set_placement_padding -masters sg13g2_antennanp -left 0 -right 0
detailed_placement
set_placement_padding -global -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# new wires for every net whose pins changed or moved, and for every net
# whose wire lies under a cell that the round placed, moved or resized
set rerouted 0
foreach net [nets_to_route $block $cells $pins] {
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
puts "nets to route again: $rerouted"
global_route -end_incremental
}

route_with_fill $drc_stage
write_db $build/eco_candidate.odb
read_extracted eco_candidate
set after [eco_figures ${round}_after $build/reports/${drc_stage}_drc.rpt]
# a net that the round leaves unrouted or in pieces drops the round: the
# router's markers do not count an open
set opens_after [open_nets $block $build/eco_candidate_slow.spef]
set opens_added [lmap name $opens_after { expr {$name in $opens_before ? [continue] : $name} }]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} \
  -format full_clock_expanded > $build/reports/eco_${round}_setup.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format full_clock_expanded > $build/reports/eco_${round}_hold.rpt
puts $record [figure_line "$round after" $after]
puts $record "$round nets unrouted or in pieces: [llength $opens_before] before, [llength $opens_after] after[expr {[llength $opens_added] ? ", added: [join $opens_added { }]" : ""}][expr {$mend ? ", after routing them again" : ""}]"
if {!$mend && [llength $opens_added]} {
  set state [open $build/eco_mend_state.tcl w]
  puts $state [list set before $before]
  puts $state [list set opens_before $opens_before]
  puts $state [list set mend_nets $opens_added]
  close $state
  puts $record "$round: routed again in a session of its own"
  close $record
  exit
}

# a round is kept only if setup is no worse, no hold, electrical or routing
# miss and no open net is added, and the round mended what it was for. The worst register
# clock-pin slew judges the clock_leaves round alone, which follows every
# other: a repeat of the twentieth run's ECO that judged each round by it
# dropped the electrical round, whose new wires took that slew from 0.243
# to 0.249 ns, and left 129 pins over a limit to the rounds after it. An
# electrical round may give up 20 ps of the flow's setup at slow: a pin over
# its limit fails
# sign-off outright, and the flow's slow view read setup 0.28 ns below
# sign-off's in the fourth run (-0.119 against +0.157 ns)
set margin 0.005
set setup_margin [expr {[string match electrical* $round] ? 0.020 : $margin}]
# the hold and electrical rounds may take setup down to -0.3 ns, the target
# before the ECO: their buffers load paths that a setup round then sizes back
# (on one run from -0.200 to -0.012 ns), and a round dropped for that leaves
# hold or electrical limits unrepaired (in one run hold at fast -0.027 ns and
# 168 pins, for 0.18 and 0.06 ns of setup)
set setup_floor [expr {$round eq "design_hold" || [string match electrical* $round] ? -0.3 : 0.0}]
# the hold round's buffers sit on hold paths, which repair_timing keeps from
# a setup miss in its own view; routing them may cost the tightest paths a
# little, which the setup_last round sizes back
if {$round eq "hold"} { set setup_floor -0.1 }
# below the floor, the hold and electrical rounds may still give up 0.05 ns:
# in the eleventh run routing left setup at -0.406 ns, and design_hold, which
# took hold at fast from -0.038 to +0.003 ns and the pins over a limit from
# 147 to 42 for 0.026 ns of setup, was dropped, leaving the macros' clock
# advance unset (band bank 3 at 0.624 ns) and the hold misses to later rounds
set setup_allowance [expr {$round in {design_hold hold} || [string match electrical* $round] ? 0.05 : 0.0}]
# design_hold alone sets the macros' clock advance, so it may give up 0.10 ns:
# at 660d1a2 routing left setup at -0.289 ns, design_hold cost 0.068 ns and
# was dropped, and u_kalman_cov and u_win_table1 stayed 0.288 and 0.287 ns
# ahead of their capture registers against 0.3 ns; the setup round that
# followed took -0.289 to -0.029 ns
if {$round eq "design_hold"} { set setup_allowance 0.10 }
# The first setup round and the hold round may add pins over a limit, since
# four electrical rounds follow them: on the seventh run's database the setup
# round took setup from -0.255 to +0.006 ns and the count from 18 to 25, and
# in the seventeenth run the hold round took hold at fast from -0.046 to
# +0.048 ns and the count from 127 to 129; each was dropped for that.
set electrical_added [expr {$round ni {setup hold} && [dict get $after electrical] > [dict get $before electrical]}]
# the last round counts no net whose fanout is over the limit only with its
# antenna diodes, which sign-off sets aside: in the ninth run setup_last and
# the first try of this round were dropped for one such net each
if {$round eq "setup_paths"} {
  set electrical_added [expr {[dict get $after electrical] - [dict get $after diode_fanout] > [dict get $before electrical] - [dict get $before diode_fanout]}]
}
set worse [expr {[dict get $after setup] < min($setup_floor, [dict get $before setup] - $setup_allowance) - $setup_margin
  || ($round eq "clock_leaves" && [dict get $after clock_slew] > max($clock_slew_limit, [dict get $before clock_slew]) + $margin)
  || [dict get $after hold_slow] < min(0.0, [dict get $before hold_slow]) - $margin
  || [dict get $after hold_fast] < min(0.0, [dict get $before hold_fast]) - $margin
  || $electrical_added
  || [dict get $after markers] > 0
  || [llength $opens_added] > 0}]
set hold_better [expr {$round eq "hold" && min([dict get $after hold_slow], [dict get $after hold_fast]) > min([dict get $before hold_slow], [dict get $before hold_fast]) + $margin}]
set better [expr {$hold_better || [dict get $after setup] > [dict get $before setup] + $margin
  || [dict get $after setup_tns] > [dict get $before setup_tns] + $margin
  || [dict get $after hold_tns] > [dict get $before hold_tns] + $margin
  || [dict get $after electrical] < [dict get $before electrical]
  || [dict get $after near] < [dict get $before near]
  || ([dict get $before clock_slew] > $clock_slew_limit && [dict get $after clock_slew] < [dict get $before clock_slew] - $margin)}]
if {!$worse && $better} {
  file rename -force $build/eco_candidate.odb $build/eco_accepted.odb
  foreach corner {slow fast} {
    file rename -force $build/eco_candidate_$corner.spef $build/eco_accepted_$corner.spef
  }
  puts $record "$round: kept"
} else {
  file delete $build/eco_candidate.odb
  puts $record "$round: dropped, the routed database stays as it was"
}
close $record
