# Self-test of the final stage's renaming of nets that bear an instance's
# name (flow/net_names.tcl) on a small layout: buffer eco_clock_0 drives a
# net of its own name, as the ECO's clock_leaves round leaves it, and a net
# eco_clock_0_net already stands. The shared name must be found before the
# rename and none after it, the net must keep its pins under its new name,
# and the name taken must be free. Each result is a PASS or FAIL line; any
# FAIL ends with exit status 1.
#
#   openroad -exit flow/checks/net_names_case.tcl   (CASE_DIR: a scratch folder)
source flow/net_names.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
set folder $::env(CASE_DIR)
file mkdir $folder
set def [open $folder/case.def w]
puts $def {VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN names_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 3780 ) ;
ROW row_0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
- u1 sg13g2_buf_1 + PLACED ( 960 0 ) N ;
- eco_clock_0 sg13g2_buf_1 + PLACED ( 9600 0 ) N ;
- u2 sg13g2_buf_1 + PLACED ( 20160 0 ) N ;
END COMPONENTS
NETS 3 ;
- n1 ( u1 X ) ( eco_clock_0 A ) ;
- eco_clock_0 ( eco_clock_0 X ) ( u2 A ) ;
- eco_clock_0_net ( u2 X ) ;
END NETS
END DESIGN}
close $def
read_lef $kit/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell.lef
read_def $folder/case.def
set block [ord::get_db_block]
set failed 0
proc verdict {ok text} {
  global failed
  if {$ok} { puts "PASS $text" } else { puts "FAIL $text"; set failed 1 }
}
set before [shared_names $block]
verdict [expr {$before eq "eco_clock_0"}] "the shared name is found before the rename (found: [expr {$before eq "" ? "none" : $before}])"
names_apart $block
set after [shared_names $block]
verdict [expr {$after eq ""}] "no shared name after the rename (found: [expr {$after eq "" ? "none" : $after}])"
set net [$block findNet eco_clock_0_net_]
set pins [expr {$net eq "NULL" ? {} : [lsort [lmap it [$net getITerms] { string cat [[$it getInst] getName]/[[$it getMTerm] getName] }]]}]
verdict [expr {$pins eq {eco_clock_0/X u2/A}}] "the renamed net eco_clock_0_net_ keeps its pins (pins: [expr {$pins eq "" ? "none" : $pins}])"
set other [$block findNet eco_clock_0_net]
verdict [expr {$other ne "NULL" && [llength [$other getITerms]] == 1}] "the net that held eco_clock_0_net keeps it"
if {$failed} { puts "FAIL net_names self-test"; exit 1 }
puts "PASS net_names self-test"
