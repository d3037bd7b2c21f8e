set build $::env(BUILD)
set mode $::env(MODE)
set database [expr {[info exists ::env(LAYOUT_DB)] ? $::env(LAYOUT_DB) : "$build/placed.odb"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/ldt_$mode.sdc"}]
foreach file [list $database $sdc] {
  if {![file readable $file]} {
    puts "FAIL clock slew $mode: $file missing"
    exit 1
  }
}
read_db $database
source flow/corners.tcl
source flow/settings.tcl
set ::clock_tree_built 1
read_sdc $sdc

# clock-path slew limits as the tool holds them, read back from its own SDC
set written /tmp/clock_slew_[pid].sdc
write_sdc $written
set listing [open $written]
set lines [split [read $listing] \n]
close $listing
file delete $written
set limits {}
foreach line $lines {
  if {![string match "set_max_transition*-clock_path*" $line]} continue
  if {![regexp {^set_max_transition\s+(?:-\S+\s+)*?([0-9.]+)\s+\[get_clocks\s+\{?([^\]\}]+)\}?\]} $line -> value clocks]} {
    puts "FAIL clock slew $mode: unparsed line: $line"
    exit 1
  }
  foreach clock $clocks {
    if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} { dict set limits $clock $value }
  }
}
if {![dict size $limits]} {
  puts "NOTE clock slew $mode: $sdc sets no set_max_transition -clock_path, so there is no clock slew limit to measure"
  exit 0
}

# parasitics: the final extraction of each corner (SPEF names the files, with
# CORNER in place of the corner), else an estimate from placement
if {[info exists ::env(SPEF)]} {
  foreach corner {slow fast} {
    set spef [string map [list CORNER $corner] $::env(SPEF)]
    if {![file readable $spef]} {
      puts "FAIL clock slew $mode: $spef missing"
      exit 1
    }
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
  puts "NOTE clock slew $mode: wires estimated from placement, no SPEF given"
}

# every pin of the clock network, buffers, gates, muxes and clock pins alike
set clock_pins {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} { lappend clock_pins $pin }
}
if {![llength $clock_pins]} {
  puts "FAIL clock slew $mode: no pin in the clock network"
  exit 1
}
set failures 0
foreach corner {slow fast} {
  set over {}
  set worst 0.0
  set measured 0
  foreach pin $clock_pins {
    set limit {}
    foreach clock [get_property $pin clocks] {
      set name [get_name $clock]
      if {[dict exists $limits $name] && ($limit eq "" || [dict get $limits $name] < $limit)} { set limit [dict get $limits $name] }
    }
    if {$limit eq ""} continue
    sta::redirect_string_begin
    report_slews -scenes $corner -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^\s+[0-9.]+:([0-9.]+)\s+v\s+[0-9.]+:([0-9.]+)} $text -> rise fall]} {
      puts "FAIL clock slew $mode $corner: unparsed slew of [get_full_name $pin]: $text"
      exit 1
    }
    incr measured
    set slew [expr {max($rise, $fall)}]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $limit} { lappend over [format "%s %.3f/%.3f" [get_full_name $pin] $slew $limit] }
  }
  if {[llength $over] || !$measured} {
    puts "FAIL clock slew $mode $corner: [llength $over] of $measured clock pins over the limit, worst [format %.3f $worst] ns [lrange $over 0 4]"
    incr failures
  } else {
    puts "PASS clock slew $mode $corner: $measured clock pins, worst [format %.3f $worst] ns"
  }
}
if {$failures} { exit 1 }
