set views $::env(VIEWS_DIR)
set view $::env(VIEW)

proc check_written {file} {
  if {![file exists $file] || [file size $file] == 0} {
    error "$file is missing or empty"
  }
  puts "wrote $file"
}

read_db $::env(FINAL_ODB)
set block [ord::get_db_block]

switch $view {
  layout {
    # abstract, with each layer in use blocked over the whole block
    write_abstract_lef -bloat_occupied_layers $views/ldt.lef
    check_written $views/ldt.lef
    set abstract [open $views/ldt.lef]
    set text [read $abstract]
    close $abstract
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

    # netlists, plain and with supplies
    write_verilog $views/ldt.v
    check_written $views/ldt.v
    write_verilog -include_pwr_gnd $views/ldt_pg.v
    check_written $views/ldt_pg.v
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

    # the extraction rules are nominal. Sign-off extracts the slow corner at
    # maximum RC and the fast corner at minimum RC, 11% either side.
    set rc_scale [dict get {slow 1.11 fast 0.89} $session_corner]
    define_process_corner -ext_model_index 0 nominal
    extract_parasitics -ext_model_file /opt/orfs/flow/platforms/ihp-sg13g2/rcx_patterns.rules
    adjust_rc -res_factor $rc_scale -cc_factor $rc_scale -gndc_factor $rc_scale
    write_spef $views/ldt_$session_corner.spef
    check_written $views/ldt_$session_corner.spef
    read_spef $views/ldt_$session_corner.spef

    # functional timing without port drivers. write_timing_model adds the
    # clock port's driving cell to every arc, and the chip adds its own.
    set ::clock_tree_built 1
    rename set_driving_cell set_driving_cell_sdc
    proc set_driving_cell {args} {}
    read_sdc constraints/ldt_func.sdc
    rename set_driving_cell {}
    rename set_driving_cell_sdc set_driving_cell
    write_timing_model -scene $session_corner -library_name ldt_$session_corner -cell_name ldt \
      $views/ldt_$session_corner.lib
    check_written $views/ldt_$session_corner.lib
  }

  sdc {
    set mode $::env(MODE)
    source flow/corners.tcl
    read_spef -corner slow $views/ldt_slow.spef
    read_spef -corner fast $views/ldt_fast.spef
    set ::clock_tree_built 1
    read_sdc constraints/ldt_$mode.sdc
    write_sdc -no_timestamp $views/ldt_$mode.sdc
    check_written $views/ldt_$mode.sdc
  }

  default {
    error "VIEW is '$view', not layout, corner or sdc"
  }
}
