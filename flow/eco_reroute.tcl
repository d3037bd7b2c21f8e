# Which nets an ECO round routes again, and whether its extraction leaves a
# net unrouted or in pieces. Sourced by flow/eco.tcl and by the test
# flow/checks/eco_reroute_case.tcl.

# the layers where a cell's own shapes lie: a wire of another net there,
# under a cell that the round placed, moved or resized, is cut or shorted
set ::cell_layers {Metal1}

# cells as routed: name -> master, location, orientation
proc cells_as_routed {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# pins as routed: net name -> sorted pin names
proc pins_as_routed {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  return $pins
}

proc cell_changed {cells inst} {
  set name [$inst getName]
  return [expr {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]}]
}

# the boxes of the cells that are new, resized, moved or turned since
# routing, in a dict of 10 um bins: bin -> boxes {xmin ymin xmax ymax}
proc changed_cell_bins {block cells bin} {
  set bins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![cell_changed $cells $inst]} continue
    set box [$inst getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
      for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
        dict lappend bins $bx,$by $rect
      }
    }
  }
  return $bins
}

# true when a shape of the wire on one of the cell layers, or a via with
# its lower layer there, overlaps a box in the bins
proc wire_under_cells {wire bins bin} {
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set piece [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $piece]} {
      set shape [odb::dbWirePathShape_shape_get $piece]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ni $::cell_layers} continue
      } elseif {[[$shape getTechLayer] getName] ni $::cell_layers} {
        continue
      }
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      for {set bx [expr {$x1 / $bin}]} {$bx <= $x2 / $bin} {incr bx} {
        for {set by [expr {$y1 / $bin}]} {$by <= $y2 / $bin} {incr by} {
          if {![dict exists $bins $bx,$by]} continue
          foreach rect [dict get $bins $bx,$by] {
            lassign $rect cx1 cy1 cx2 cy2
            if {$x1 < $cx2 && $cx1 < $x2 && $y1 < $cy2 && $cy1 < $y2} { return 1 }
          }
        }
      }
    }
  }
  return 0
}

# the routed nets that need new wires: a net whose pins changed, a net with
# a cell that was placed, moved or resized, and a net whose wire on the cell
# layers lies under such a cell. The last kind keeps its pins and cells,
# yet the cell that legalization put over its wire cuts it: a tie cell
# moved onto a diode's wire left that wire an island in one run.
proc nets_to_route {block cells pins} {
  set bin [expr {10 * [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
  set bins [changed_cell_bins $block $cells $bin]
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set touched [expr {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne [lsort [lmap iterm [$net getITerms] { $iterm getName }]]}]
    foreach iterm [$net getITerms] {
      if {$touched} break
      set touched [cell_changed $cells [$iterm getInst]]
    }
    if {!$touched && [dict size $bins] > 0} {
      set touched [wire_under_cells [$net getWire] $bins $bin]
    }
    if {$touched} { lappend nets $net }
  }
  return $nets
}

# the signal nets with two or more pins, which an extraction must show
# whole, one name a line
proc write_routed_net_list {block file} {
  set listing [open $file w]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    puts $listing [$net getName]
  }
  close $listing
}

# nets that the extraction SPEF shows unrouted or in pieces, by
# flow/checks/spef_opens.py; a check that cannot run is an error
proc open_nets {block spef} {
  set listed [file rootname $spef]_nets.txt
  write_routed_net_list $block $listed
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  set status [catch {exec $python flow/checks/spef_opens.py $spef --nets $listed} output]
  set names {}
  foreach line [split $output \n] {
    if {[regexp {^FAIL spef_opens: net (\S+) (in pieces|unrouted)} $line -> name]} { lappend names $name }
  }
  # exec appends "child process exited abnormally" when the check fails
  set last ""
  foreach line [split $output \n] {
    if {[regexp {^(PASS|FAIL) spef_opens: \S+: [0-9]+ nets} $line]} { set last $line }
  }
  if {![regexp {^(PASS|FAIL) spef_opens: } $last -> verdict] || ($verdict eq "PASS") != ($status == 0)
      || ($verdict eq "FAIL") != ([llength $names] > 0)} {
    error "open check on $spef did not run: $output"
  }
  return $names
}
