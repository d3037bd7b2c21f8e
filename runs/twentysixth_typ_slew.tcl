# Diagnostic of the twenty-sixth run, not part of the build or of CI
# (runs/twentysixth_run.rst): the register clock-pin slews at the typical
# corner, on a database (DB) with its slow extraction (SPEF) read back at
# nominal capacitance; prints the 25 worst. Run with openroad -exit from
# the repository.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach m {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${m}_typ_1p20V_25C.lib
}
read_db $::env(DB)
set ::ldt_flow 1
set ::clock_tree_built 1
read_sdc constraints/ldt_func.sdc
set src [open $::env(SPEF)]; set dst [open /tmp/typ_nominal.spef w]
while {[gets $src line] >= 0} { if {[regexp {^\*C_UNIT} $line]} { set line "*C_UNIT 1 PF" }; puts $dst $line }
close $src; close $dst
read_spef /tmp/typ_nominal.spef
set block [ord::get_db_block]
set slews {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match *lgcp* [$master getName]]} continue
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set pin [get_pins [$inst getName]/CLK]
  lappend slews [list [get_property $pin slew_max] [$inst getName] [[$iterm getNet] getName]]
}
foreach s [lrange [lsort -real -decreasing -index 0 $slews] 0 24] { puts [format "%.4f %s %s" {*}$s] }
