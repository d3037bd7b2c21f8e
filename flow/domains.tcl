# the clock port behind a register's clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver {}
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} { set driver $candidate }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} { set input [$inst findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

proc read_flop_list {file} {
  set names {}
  set listing [open $file]
  foreach line [split [string trim [read $listing]] \n] {
    lappend names [string map {[ \\[ ] \\]} [regsub {^ldt/} $line {}]]
  }
  close $listing
  return $names
}
