# Self-test of the ECO's choice of nets to route again (flow/eco_reroute.tcl)
# on a small routed layout: a wire of net n1 on Metal1 between two buffers,
# and a tie cell beside it on no net of its own. Moving the tie cell onto
# the wire must put n1 among the nets to route again, although neither n1's
# pins nor its cells changed; moving it along the row clear of the wire must
# not. Each result is a PASS or FAIL line; any FAIL ends with exit status 1.
#
#   openroad -exit flow/checks/eco_reroute_case.tcl   (CASE_DIR: a scratch folder)
source flow/eco_reroute.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
set folder $::env(CASE_DIR)
file mkdir $folder
set def [open $folder/case.def w]
puts $def {VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN reroute_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 7560 ) ;
ROW row_0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 0 3780 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
- u1 sg13g2_buf_1 + PLACED ( 960 0 ) N ;
- u2 sg13g2_buf_1 + PLACED ( 40320 0 ) N ;
- tie sg13g2_tiehi + PLACED ( 20160 3780 ) FS ;
END COMPONENTS
NETS 1 ;
- n1 ( u1 X ) ( u2 A )
  + ROUTED Metal1 ( 2400 1900 ) ( 40800 * ) ;
END NETS
END DESIGN}
close $def
read_lef $kit/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell.lef
read_def $folder/case.def
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failed 0
proc verdict {ok text} {
  global failed
  puts "[expr {$ok ? "PASS" : "FAIL"}] eco_reroute: $text"
  if {!$ok} { set failed 1 }
}
set tie [$block findInst tie]
set n1 [$block findNet n1]
verdict [expr {[$n1 getWire] ne "NULL"}] "n1 is routed in the case layout"

# nothing moved: nothing to route again
set cells [cells_as_routed $block]
set pins [pins_as_routed $block]
verdict [expr {[llength [nets_to_route $block $cells $pins]] == 0}] "no net to route again when no cell changed"

# the tie cell moved along its row to the right, clear of n1's wire
$tie setLocation [expr {44 * $dbu}] [expr {round(3.78 * $dbu)}]
verdict [expr {[llength [nets_to_route $block $cells $pins]] == 0}] "no net to route again when the tie cell moves clear of every wire"

# the tie cell moved into the bottom row, over n1's wire at y = 1.9 um,
# as the ECO's legalization moved a tie cell onto a diode's wire
$tie setOrient R0
$tie setLocation [expr {20 * $dbu}] 0
set chosen [lmap net [nets_to_route $block $cells $pins] { $net getName }]
verdict [expr {$chosen eq {n1}}] "n1 routed again when the tie cell lands on its wire (chosen: [expr {$chosen eq {} ? {none} : $chosen}])"

# a buffer of n1 resized in place: n1 is routed again for its pin
$tie setLocation [expr {round(20.16 * $dbu)}] [expr {round(3.78 * $dbu)}]
$tie setOrient MX
set cells [cells_as_routed $block]
[$block findInst u2] swapMaster [[ord::get_db] findMaster sg13g2_buf_2]
set chosen [lmap net [nets_to_route $block $cells $pins] { $net getName }]
verdict [expr {$chosen eq {n1}}] "n1 routed again when one of its cells is resized (chosen: [expr {$chosen eq {} ? {none} : $chosen}])"

if {$failed} { puts "FAIL eco_reroute self-test"; exit 1 }
puts "PASS eco_reroute self-test"
