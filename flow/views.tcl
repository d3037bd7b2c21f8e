set views $::env(VIEWS_DIR)
set view $::env(VIEW)
set source_db $::env(FINAL_ODB)

proc check_written {file} {
  if {![file exists $file] || [file size $file] == 0} {
    error "$file is missing or empty"
  }
  puts "wrote $file"
}

proc prepend_line {file line} {
  set input [open $file]
  set text [read $input]
  close $input
  set output [open $file w]
  puts $output $line
  puts -nonewline $output $text
  close $output
}

read_db $source_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set generator "written by flow/views.tcl from $source_db"

switch $view {
  layout {
    # abstract: pins and supply taps from the tool, obstructions written here
    set scratch $views/ldt_abstract.tmp
    write_abstract_lef -bloat_occupied_layers $scratch
    set abstract [open $scratch]
    set text [read $abstract]
    close $abstract
    file delete $scratch
    set obstruction_at [string first "\n  OBS\n" $text]
    if {$obstruction_at < 0} {
      error "the abstract has no obstruction section"
    }
    set supplies 0
    foreach net [$block getNets] {
      if {![$net isSpecial]} continue
      foreach terminal [$net getBTerms] {
        if {![regexp "\n  PIN [$terminal getName]\n" $text]} {
          error "supply pin [$terminal getName] is missing from the abstract"
        }
        incr supplies
      }
    }
    if {!$supplies} {
      error "the database has no supply pins"
    }

    # Metal1 to Metal5 are blocked over the whole outline. On TopMetal1 and
    # TopMetal2 only the block's own ring and stripes are blocked, grown by the
    # layer's spacing, so the chip can route in the tracks between them.
    # TopMetal2 shapes wider than 5 um are grown by 5 um for rule TM2.bR.
    set outline [format "%.3f %.3f %.3f %.3f" 0 0 $die_width $die_height]
    set lines [list "  OBS"]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
      lappend lines "    LAYER $layer ;" "      RECT $outline ;"
    }
    foreach layer {TopMetal1 TopMetal2} {
      set spacing [[$tech findLayer $layer] getSpacing]
      set shapes 0
      lappend lines "    LAYER $layer ;"
      foreach net [$block getNets] {
        foreach swire [$net getSWires] {
          foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
            set margin $spacing
            if {$layer eq "TopMetal2" && min([$box getDX], [$box getDY]) > 5 * $dbu} {
              set margin [expr {5 * $dbu}]
            }
            set x0 [expr {max(0, [$box xMin] - $margin) / double($dbu)}]
            set y0 [expr {max(0, [$box yMin] - $margin) / double($dbu)}]
            set x1 [expr {min([$die xMax], [$box xMax] + $margin) / double($dbu)}]
            set y1 [expr {min([$die yMax], [$box yMax] + $margin) / double($dbu)}]
            lappend lines [format "      RECT %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
            incr shapes
          }
        }
      }
      if {!$shapes} {
        error "no supply shapes on $layer"
      }
      puts "$layer: $shapes shapes blocked"
    }
    lappend lines "  END" "END ldt" "" "END LIBRARY"
    set output [open $views/ldt.lef w]
    puts $output "# $generator"
    puts -nonewline $output [string range $text 0 $obstruction_at]
    puts $output [join $lines \n]
    close $output
    check_written $views/ldt.lef

    # netlists, plain and with supplies, without filler cells
    set fillers {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] eq "CORE_SPACER"} {
          lappend fillers [$master getName]
        }
      }
    }
    write_verilog -remove_cells $fillers $views/ldt.v
    write_verilog -include_pwr_gnd -remove_cells $fillers $views/ldt_pg.v
    foreach file [list $views/ldt.v $views/ldt_pg.v] {
      check_written $file
      prepend_line $file "// $generator"
    }

    # pin order: each edge counted from its west or south end
    set rows {}
    foreach terminal [$block getBTerms] {
      if {[$terminal getSigType] in {POWER GROUND}} continue
      set pins [$terminal getBPins]
      if {[llength $pins] != 1} {
        error "port [$terminal getName] has [llength $pins] pins"
      }
      set boxes [[lindex $pins 0] getBoxes]
      if {[llength $boxes] != 1} {
        error "port [$terminal getName] has [llength $boxes] shapes"
      }
      set box [lindex $boxes 0]
      if {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } else {
        error "port [$terminal getName] is not on an edge"
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set along [expr {$edge in {west east} ? $y : $x}]
      lappend rows [list $edge $along [$terminal getName] [string tolower [$terminal getIoType]] \
        [[$box getTechLayer] getName] $x $y [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]
    }
    set output [open $views/ldt_pins.txt w]
    puts $output "# $generator"
    puts $output "# edge order port direction layer x_um y_um width_um height_um"
    foreach edge {west south east north} {
      set order 0
      foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
        lassign $row edge along name direction layer x y width height
        puts $output [format "%-5s %3d %-18s %-6s %-9s %9.3f %9.3f %6.3f %6.3f" \
          $edge $order $name $direction $layer $x $y $width $height]
        incr order
      }
    }
    close $output
    check_written $views/ldt_pins.txt

    # supply taps
    set output [open $views/ldt_supply_taps.txt w]
    puts $output "# $generator"
    puts $output "# net edge layer x_um y_um width_um height_um"
    set taps 0
    foreach net {VDD VSS} {
      set terminal [$block findBTerm $net]
      if {$terminal eq "NULL"} {
        error "no supply port $net"
      }
      set entries {}
      foreach pin [$terminal getBPins] {
        foreach box [$pin getBoxes] {
          set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
          set edge [expr {$y > $die_height / 2 ? "north" : "south"}]
          lappend entries [list $edge $x [format "%-3s %-5s %-9s %9.3f %9.3f %6.3f %6.3f" $net $edge \
            [[$box getTechLayer] getName] $x $y [expr {[$box getDX] / double($dbu)}] [expr {[$box getDY] / double($dbu)}]]]
          incr taps
        }
      }
      foreach entry [lsort -index 0 [lsort -real -index 1 $entries]] {
        puts $output [lindex $entry 2]
      }
    }
    close $output
    check_written $views/ldt_supply_taps.txt
    puts "supply taps: $taps"
  }

  corner {
    source flow/corner_one.tcl

    # extraction needs wires on every signal net
    set unrouted 0
    foreach net [$block getNets] {
      if {[$net isSpecial]} continue
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      if {[$net getWire] eq "NULL"} {
        incr unrouted
      }
    }
    if {$unrouted} {
      error "$unrouted signal nets have no wires, so the database is not routed"
    }

    # the extraction rules are nominal. Sign-off's extraction scales
    # capacitance by 1.12 at the slow corner and 0.88 at the fast corner and
    # keeps resistance nominal (its SPEF header's C_UNIT); the view follows.
    set rc_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $session_corner]
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file /opt/orfs/flow/platforms/ihp-sg13g2/rcx_patterns.rules
    adjust_rc -res_factor 1.0 -cc_factor $rc_scale -gndc_factor $rc_scale
    set spef $views/ldt_$session_corner.spef
    write_spef $spef
    check_written $spef
    prepend_line $spef "// $generator, capacitance scaled by $rc_scale"
  }

  model {
    set mode $::env(MODE)
    source flow/corner_one.tcl
    read_spef $views/ldt_$session_corner.spef

    # the mode's timing without port drivers. write_timing_model adds the
    # clock port's driving cell to every arc, and the chip adds its own.
    set ::clock_tree_built 1
    rename set_driving_cell set_driving_cell_sdc
    proc set_driving_cell {args} {}
    read_sdc constraints/ldt_$mode.sdc
    rename set_driving_cell {}
    rename set_driving_cell_sdc set_driving_cell
    set liberty $views/ldt_${mode}_$session_corner.lib
    write_timing_model -scene $session_corner -library_name ldt_${mode}_$session_corner -cell_name ldt $liberty
    check_written $liberty
    set input [open $liberty]
    set text [read $input]
    close $input
    if {![regsub {comment +: "";} $text "comment : \"$generator, mode $mode\";" text]} {
      error "$liberty has no comment attribute"
    }

    # the model lists the supply ports as plain inputs: make them supply pins
    if {![regexp {nom_voltage +: ([0-9.]+);} $text -> voltage]} {
      error "$liberty has no nominal voltage"
    }
    regsub {(nom_voltage +: [0-9.]+;\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text
    foreach {net type} {VDD primary_power VSS primary_ground} {
      set pattern "pin\\(\"$net\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
      set replacement "pg_pin(\"$net\") {\n      voltage_name : $net;\n      pg_type : $type;\n    }"
      if {![regsub $pattern $text $replacement text]} {
        error "$liberty has no plain pin $net to turn into a supply pin"
      }
    }
    set output [open $liberty w]
    puts -nonewline $output $text
    close $output
  }

  sdc {
    # the mode's constraints as read at the slow and fast corners and written
    # back by the tool, so that each port budget names its register clock
    # pin and the view needs none of the sign-off command's procedures
    set mode $::env(MODE)
    source flow/corners.tcl
    read_spef -corner slow $views/ldt_slow.spef
    read_spef -corner fast $views/ldt_fast.spef
    set ::clock_tree_built 1
    read_sdc constraints/ldt_$mode.sdc
    write_sdc -no_timestamp $views/ldt_$mode.sdc
    check_written $views/ldt_$mode.sdc
    prepend_line $views/ldt_$mode.sdc "# $generator: constraints/ldt_$mode.sdc as read at the slow and fast corners"
  }

  default {
    error "VIEW is '$view', not layout, corner, model or sdc"
  }
}
