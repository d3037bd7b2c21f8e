yosys -import

set out $::env(SYNTH_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macro_libs [list \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib]
# ABC sees neither wires nor clock-to-output, setup, uncertainty and derates,
# which take about a third of the period after placement, so it maps for
# two thirds of the period; with the full period it recovers area by turning
# wide adders into ripple chains
set clock_ps [expr {round($::env(CLOCK_PERIOD_NS) * 1000 * 2 / 3)}]

# cells that mapping must not pick
set dont_use {}
foreach cell {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_dfrbpq_2
              sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
              sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1 sg13g2_antennanp
              sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
              sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1} {
  lappend dont_use -dont_use $cell
}

# kit cells and macros stay black boxes
read_liberty -lib $cell_lib
foreach lib $macro_libs {
  read_liberty -lib $lib
}

read_slang -f $::env(FILE_LIST) --top ldt
hierarchy -check -top ldt
yosys proc

# synchronizer flops are kept whole and marked for scan stitching
select -set sync_files a:src=*ldt_sync2.sv* a:src=*ldt_reset_sync.sv* %u
select -set sync_flops @sync_files t:\$adff t:\$dff t:\$aldff %u %i
setattr -set keep 1 -set ldt_synchronizer 1 @sync_flops
select -clear

# every register stays a flop of its own name. Copies that hold the same
# value would otherwise be merged under one of their names, and the rtl
# check can then pair neither them nor the registers they feed.
setattr -set keep 1 t:\$*dff*

synth -top ldt -run coarse:fine

# generic gates, adders as Han-Carlson parallel prefix trees
opt -fast -full
memory_map
opt -full
techmap -map +/choices/han-carlson.v -map +/techmap.v
opt -fast
opt -purge

# flops take the name of the register they hold
yosys rename -wire -suffix _reg t:\$_*DFF*
dfflibmap -liberty $cell_lib {*}$dont_use
opt

# logic mapping for the slow corner. ABC buffers high fanout only so that it
# sees real loads while sizing; those buffers are taken out again below,
# since placement buffers by distance.
set script [open $out/ldt.abc w]
puts $script "strash\ndch\nmap -D $clock_ps\ntopo\nbuffer -p -N 8\nupsize -D $clock_ps\ndnsize -D $clock_ps\nstime -p"
close $script
set constr [open $out/ldt.constr w]
puts $constr "set_driving_cell sg13g2_buf_4\nset_load 6.0"
close $constr
setundef -zero

# the Kalman engine's carry-propagate adds are mapped first and for half the
# period: 48 bits between the multiplier's carry-save registers and the
# product registers, and the 96-bit accumulate. Mapped with the rest at
# 2798b02, ABC read the first within two thirds of the period, and the routed
# path took 8.4 ns of logic at the slow corner, 0.61 ns short, which sizing in
# the ECO took only to -0.45 ns. The accumulate, 64 bits then, had 0.14 ns
# left at placement.
set cpa_ps [expr {round($::env(CLOCK_PERIOD_NS) * 1000 / 2)}]
set script [open $out/cpa.abc w]
puts $script "strash\ndch\nmap -D $cpa_ps\ntopo\nbuffer -p -N 8\nupsize -D $cpa_ps\ndnsize -D $cpa_ps\nstime -p"
close $script
select -set cpa {c:u_kalman_engine.product*_reg} {c:u_kalman_engine.accumulator*_reg} %u {%ci1:+[D]} %cie* {t:$_*} %i
abc -liberty $cell_lib {*}$dont_use -script $out/cpa.abc -constr $out/ldt.constr @cpa
select -clear

abc -liberty $cell_lib {*}$dont_use -script $out/ldt.abc -constr $out/ldt.constr

set unbuffer [open $out/unbuffer.v w]
puts $unbuffer "(* techmap_celltype = \"sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16\" *)\nmodule unbuffer (input A, output X);\n  assign X = A;\nendmodule"
close $unbuffer
techmap -map $out/unbuffer.v t:sg13g2_buf_*
opt_clean -purge

splitnets
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge
check -assert -mapped

# flop lists for scan, by source file
tee -q -o $out/synchronizers.txt select -list a:ldt_synchronizer
tee -q -o $out/tap_flops.txt select -list t:sg13g2_dfrbpq_1 a:src=*ldt_tap.sv* %i

tee -q -o $out/cells.rpt stat -liberty $cell_lib {*}[concat {*}[lmap lib $macro_libs {list -liberty $lib}]]
write_verilog -noattr -noexpr -nohex -nodec $out/ldt.v

# logic cells leave out buffers, ties and macros
set total 0
set logic 0
set area 0.0
set report [open $out/cells.rpt]
foreach line [split [read $report] \n] {
  if {[regexp {^\s+(\d+)\s+(\S+)\s+(sg13g2_\w+)$} $line -> count cell_area cell]} {
    incr total $count
    if {![regexp {^sg13g2_(buf|tie)} $cell]} {
      incr logic $count
      set area [expr {$area + $cell_area}]
    }
  }
}
close $report
set summary [open $out/cells.txt w]
puts $summary "cells $total\nlogic_cells $logic\nlogic_area_um2 [format %.0f $area]"
close $summary
