set build $::env(BUILD)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist} {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
source flow/corners.tcl
read_verilog $build/synth/ldt.v
link_design ldt

# outline: a 2:1 die with the core 25 um inside
set die_width $::env(DIE_WIDTH)
set die_height [expr {$die_width / 2.0}]
set margin 25.0
initialize_floorplan -site CoreSite -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]

# tracks on the cell grid: 0.48 um across, 0.42 um up, offset to the first row
set row_origin [[lindex [$block getRows] 0] getOrigin]
set x_offset [expr {fmod([lindex $row_origin 0] / double($dbu), 0.48)}]
set y_offset [expr {fmod([lindex $row_origin 1] / double($dbu), 0.42)}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset $x_offset -x_pitch 0.48 -y_offset $y_offset -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# macro rows flush on the north and south core edges, channels between
proc find_macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "$name.*" [$inst getName]] && [[$inst getMaster] isBlock]} {
      return $inst
    }
  }
  error "macro $name not found"
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

set bank_width [expr {[[[find_macro u_band_bank0] getMaster] getWidth] / double($dbu)}]
set bank_height [expr {[[[find_macro u_band_bank0] getMaster] getHeight] / double($dbu)}]
set channel [expr {($core_width - 5 * $bank_width) / 4.0}]
if {$channel < 40.0} {
  puts "ERROR: macro row does not fit: core width [format %.2f $core_width] um leaves channels of [format %.2f $channel] um, 40 um needed"
  exit 1
}
puts "macro channels [format %.2f $channel] um"

# covariance macro flush on the north core edge, pins down. It blocks Metal1
# to Metal4 over 784 um and Metal5 runs along it, so no wire crosses it: a
# strip of ten free rows between its 5 um pin halo and the 10 um halo on the
# back of the north row holds its capture, hold and memory test stages, and
# the north row sits against that strip. The macro's middle lies over the
# middle of u_band_bank3, so the channels on both sides of that bank lead its
# wires into the centre band.
set cov [find_macro u_kalman_cov]
set cov_width [expr {[[$cov getMaster] getWidth] / double($dbu)}]
set cov_height [expr {[[$cov getMaster] getHeight] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set cov_y [snap [expr {$core_y1 - $cov_height}] 0.005]
set strip_top [expr {$core_y0 + floor(($cov_y - 5.0 - $core_y0) / $row_height) * $row_height}]
set strip_bottom [expr {$strip_top - 10 * $row_height}]
set north_top [expr {floor(($strip_bottom - 10.0) / 0.005) * 0.005}]
set cov_centre [expr {$core_x0 + 3 * ($bank_width + $channel) + $bank_width / 2.0}]
set cov_x [expr {$core_x0 + [snap [expr {$cov_centre - $cov_width / 2.0 - $core_x0}] 0.48]}]
puts [format "covariance macro at %.2f um, cell strip %.2f to %.2f um, north row top %.2f um" \
  $cov_x $strip_bottom $strip_top $north_top]
$cov setOrient R0
$cov setLocation [expr {round($cov_x * $dbu)}] [expr {round($cov_y * $dbu)}]
$cov setPlacementStatus FIRM

# macro rows on the south core edge and against the strip, channels between
set rows {
  north R0 {u_band_bank0 u_band_bank1 u_band_bank2 u_band_bank3 u_win_table0}
  south MX {u_band_bank4 u_band_bank5 u_band_bank6 u_band_bank7 u_win_table1}
}
foreach {side orient names} $rows {
  set y [expr {$side eq "north" ? $north_top - $bank_height : $core_y0}]
  set index 0
  foreach name $names {
    set x [expr {$core_x0 + $index * ($bank_width + $channel)}]
    if {$index == 4} {
      set x [expr {$core_x1 - $bank_width}]
    } elseif {$index > 0} {
      set x [expr {$core_x0 + [snap [expr {$x - $core_x0}] 0.48]}]
    }
    set inst [find_macro $name]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round([snap $y 0.005] * $dbu)}]
    $inst setPlacementStatus FIRM
    incr index
  }
}

# halos: 5 um on the pin edge, 10 um on the others, none on a core edge
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set y0 [expr {[$box yMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  set y1 [expr {[$box yMax] / double($dbu)}]
  set edge [expr {[$inst getOrient] eq "MX" ? "north" : "south"}]
  set width {}
  foreach side {west south east north} on_core [list [expr {abs($x0 - $core_x0) < 0.01}] [expr {abs($y0 - $core_y0) < 0.01}] \
    [expr {abs($x1 - $core_x1) < 0.01}] [expr {abs($y1 - $core_y1) < 0.01}]] {
    dict set width $side [expr {$on_core ? 0.0 : $side eq $edge ? 5.0 : 10.0}]
  }
  create_blockage -region [list [expr {$x0 - [dict get $width west]}] [expr {$y0 - [dict get $width south]}] \
    [expr {$x1 + [dict get $width east]}] [expr {$y1 + [dict get $width north]}]]
}
cut_rows -halo_width_x 10 -halo_width_y 5

# channel blockages: soft, except in the south channels a 35 um strip at the
# pins for their buffers. Placement later moves the scan chain heads and tails
# into regions 110 to 150 um up, within a hop of both the pins and the centre band.
set south_top [expr {$core_y0 + $bank_height}]
set north_bottom [expr {$north_top - $bank_height}]
set channel_boxes {}
for {set k 0} {$k < 4} {incr k} {
  set left [find_macro [lindex {u_band_bank0 u_band_bank1 u_band_bank2 u_band_bank3} $k]]
  set right [find_macro [lindex {u_band_bank1 u_band_bank2 u_band_bank3 u_win_table0} $k]]
  set x0 [expr {[[$left getBBox] xMax] / double($dbu) + 10.0}]
  set x1 [expr {[[$right getBBox] xMin] / double($dbu) - 10.0}]
  create_blockage -soft -region [list $x0 $north_bottom $x1 $north_top]
  set left [find_macro [lindex {u_band_bank4 u_band_bank5 u_band_bank6 u_band_bank7} $k]]
  set right [find_macro [lindex {u_band_bank5 u_band_bank6 u_band_bank7 u_win_table1} $k]]
  set x0 [expr {[[$left getBBox] xMax] / double($dbu) + 10.0}]
  set x1 [expr {[[$right getBBox] xMin] / double($dbu) - 10.0}]
  create_blockage -soft -region [list $x0 [expr {$core_y0 + 35.0}] $x1 $south_top]
  lappend channel_boxes [list $x0 $core_y0 $x1 $south_top]
}

# above the lowered north row only the strip and 150 um beside each end of
# the macro take cells; the rest would reach the logic only through the channels
set open_x0 [expr {max($core_x0, $cov_x - 150.0)}]
set open_x1 [expr {min($core_x1, $cov_x + $cov_width + 150.0)}]
if {$open_x0 > $core_x0 + 1.0} {
  create_blockage -soft -region [list $core_x0 $north_top $open_x0 $core_y1]
}
if {$open_x1 < $core_x1 - 1.0} {
  create_blockage -soft -region [list $open_x1 $north_top $core_x1 $core_y1]
}

# pins, each interface together on its edge in bit order
proc bus_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      lappend bits [list $base $index $name]
    } else {
      lappend bits [list $name -1 $name]
    }
  }
  return [lmap bit [lsort -integer -index 1 [lsort -index 0 $bits]] {lindex $bit 2}]
}

proc place_row {names layer edge start step} {
  global die_width die_height
  set position $start
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position]; set size {0.8 0.3} }
      east  { set location [list $die_width $position]; set size {0.8 0.3} }
      south { set location [list $position 0]; set size {0.3 0.8} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

set horizontal_step 3.36
set vertical_step 2.88

set west {}
foreach pattern {s_pix_tdata* s_pix_tvalid s_pix_tready s_pix_tlast s_pix_tuser} {
  lappend west {*}[bus_bits $pattern]
}
set middle [expr {($core_y0 + $core_y1) / 2.0}]
place_row $west Metal3 west [snap [expr {$middle - [llength $west] * $horizontal_step / 2.0}] 0.42] $horizontal_step

set east_upper {}
foreach pattern {s_axil_aw* s_axil_w* s_axil_b* s_axil_ar* s_axil_r*} {
  lappend east_upper {*}[bus_bits $pattern]
}
lappend east_upper axi_clk axi_rst_n
set east_lower {}
foreach pattern {m_st_tdata* m_st_tvalid m_st_tready m_st_tlast} {
  lappend east_lower {*}[bus_bits $pattern]
}
place_row $east_upper Metal3 east [snap [expr {$north_bottom - 40.0 - [llength $east_upper] * $horizontal_step}] 0.42] $horizontal_step
place_row $east_lower Metal3 east [snap [expr {$south_top + 60.0}] 0.42] $horizontal_step

# south channels: chains 0 to 2, clock and reset with chains 3 and 4,
# JTAG with chains 5 and 6, chains 7 to 9
set chain_channel {0 0 0 1 1 2 2 3 3 3}
set south {{} {} {} {}}
for {set chain 0} {$chain < 10} {incr chain} {
  set k [lindex $chain_channel $chain]
  lset south $k [concat [lindex $south $k] [list "scan_in\[$chain\]" "scan_out\[$chain\]"]]
}
lset south 1 [concat {clk rst_n scan_en test_mode} [lindex $south 1]]
lset south 2 [concat {jtag_tck jtag_trst_n jtag_tms jtag_tdi jtag_tdo jtag_tdo_en} [lindex $south 2]]
for {set k 0} {$k < 4} {incr k} {
  lassign [lindex $channel_boxes $k] x0 y0 x1 y1
  set names [lindex $south $k]
  set start [expr {($x0 + $x1) / 2.0 - ([llength $names] - 1) * $vertical_step / 2.0}]
  if {$start < $x0} {
    puts "ERROR: [llength $names] pins do not fit the south channel [expr {$k + 1}]"
    exit 1
  }
  place_row $names Metal2 south [snap $start 0.48] $vertical_step
}

set unplaced {}
foreach bterm [$block getBTerms] {
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  puts "ERROR: pins without a place: $unplaced"
  exit 1
}

write_db $build/floorplan.odb
