switch $ldt_mode {
  shift   { set clk_period 40.0; set axi_period 40.0 }
  default { set clk_period 8.695; set axi_period 17.39 }
}

# clk
create_clock -name clk -period $clk_period [get_ports clk]

# axi_clk: the chip's divider delivers it 0 to 0.5 ns after clk, timed synchronously with it
create_clock -name axi_clk -period $axi_period [get_ports axi_clk]
set_clock_latency -source -early 0.0 [get_clocks axi_clk]
set_clock_latency -source -late 0.5 [get_clocks axi_clk]

# jtag_tck, asynchronous to both
create_clock -name jtag_tck -period 50.0 [get_ports jtag_tck]

set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode: test_mode selects the resets from their ports, scan_en shifts the
# chains. The flow leaves scan_en free so that the shift paths get repaired too.
switch $ldt_mode {
  func    { set test_mode 0; set scan_en 0 }
  shift   { set test_mode 1; set scan_en 1 }
  capture { set test_mode 1; set scan_en 0 }
  mbist   { set test_mode 0; set scan_en 0 }
}
# static test controls of the mode. The flow leaves test_mode free too:
# synthesis folds the reset muxes into their loads, so nets that switch only
# in test would be constant in func and never repaired.
if {![info exists ::ldt_flow]} {
  set_case_analysis $test_mode [get_ports test_mode]
}
if {![info exists ::ldt_flow] && $ldt_mode ne "shift"} {
  # the shift enable of the mode
  set_case_analysis $scan_en [get_ports scan_en]
}
# in shift, scan_en is timed as a data input at the shift clock, so that its
# buffer tree to about 8,000 scan enable and clock gate pins is checked for
# setup against its 16 ns budget and for hold at the fast corner
if {$test_mode} {
  # the tester holds the core and AXI resets released while the chains shift
  # and capture, because in test_mode they reach every register and the AXI
  # outputs straight from their ports
  set_case_analysis 1 [get_ports {rst_n axi_rst_n}]
}
if {$ldt_mode eq "mbist"} {
  # the macros take their BIST port for the whole run
  set_case_analysis 1 [get_pins */A_BIST_EN]
}

# drivers and loads
set clock_ports [get_ports {clk axi_clk jtag_tck}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]
# data transition limit: below the Liberty's last characterized input slew
# but one (1.263 ns), so that no delay is read from the tables' outer edge
set_max_transition 1.2 [current_design]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

# clk: pixel stream, state stream
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 3.9 [get_ports {s_pix_tdata* s_pix_tvalid s_pix_tlast s_pix_tuser}]
set_input_delay {*}$outside -min 0.0 [get_ports {s_pix_tdata* s_pix_tvalid s_pix_tlast s_pix_tuser}]
set_output_delay {*}$outside -max 3.9 [get_ports s_pix_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_pix_tready]
set_input_delay {*}$outside -max 3.5 [get_ports m_st_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_st_tready]
set_output_delay {*}$outside -max 3.5 [get_ports {m_st_tdata* m_st_tvalid m_st_tlast}]
set_output_delay {*}$outside -min 0.0 [get_ports {m_st_tdata* m_st_tvalid m_st_tlast}]

# clk: scan and test ports. Scan ports are budgeted 16 ns while shifting;
# outside shift they carry no data and keep a nominal 1 ns outside delay, so
# that they stay timed without an exception.
set scan_budget [expr {$ldt_mode eq "shift" ? 16.0 : 1.0}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in* scan_en}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in* scan_en}]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
if {[info exists ::ldt_flow] && $ldt_mode eq "func"} {
  # the flow leaves scan_en free in func, where it would meet the core clock.
  # It only switches while shifting, with 24 ns of the 40 ns shift period left
  # after its budget, so the flow gives it that time and keeps its hold check.
  set_input_delay {*}$outside -max [expr {$clk_period - 24.0}] [get_ports scan_en]
}
set_input_delay {*}$outside -max 0.0 [get_ports test_mode]
set_input_delay {*}$outside -min 0.0 [get_ports test_mode]

# axi_clk: AXI4-Lite
set outside [at_mean_arrival axi_clk]
set axil_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set_input_delay {*}$outside -max 7.8 $axil_inputs
set_input_delay {*}$outside -min 0.0 $axil_inputs
set_output_delay {*}$outside -max 7.8 $axil_outputs
set_output_delay {*}$outside -min 0.0 $axil_outputs

# jtag_tck: TMS and TDI in, TDO and its pad enable out (launched on the falling edge)
set outside [at_mean_arrival jtag_tck]
set_input_delay {*}$outside -max 20.0 [get_ports {jtag_tms jtag_tdi}]
set_input_delay {*}$outside -min 0.0 [get_ports {jtag_tms jtag_tdi}]
set_output_delay {*}$outside -max 18.0 [get_ports {jtag_tdo jtag_tdo_en}]
set_output_delay {*}$outside -min 0.0 [get_ports {jtag_tdo jtag_tdo_en}]

# jtag_tck and clk are asynchronous. Their crossings go through two-stage
# synchronizers or carry held data, so each direction is bounded to one core
# clock period to keep the synchronizer input settled and the held data skew
# small, and hold is not checked across.
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks jtag_tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks jtag_tck] -to [get_clocks clk]
set_max_delay 8.695 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks jtag_tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks jtag_tck]

# resets are asserted asynchronously and released through synchronizers.
# Each port is referred to its own clock so that the synchronizer's first
# stage has a check, bounded to one core clock period, and hold is not checked.
set reset_ports [get_ports {rst_n axi_rst_n jtag_trst_n}]
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock axi_clk [get_ports axi_rst_n]
set_input_delay 0.0 -clock jtag_tck [get_ports jtag_trst_n]
set_max_delay 8.695 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

if {[info exists ::ldt_flow]} {
  # test_mode is free in the flow only so that its nets are repaired. Every
  # mode holds it by case analysis, so no path from it is ever timed in
  # sign-off, and the flow times none either: hold repair once put a 1.3 ns
  # delay cell on it and turned its paths into setup misses. With test_mode
  # free the reset ports also reach the AXI4-Lite outputs through the test
  # legs of the reset muxes, paths that shift and capture, which hold the
  # resets released, never time.
  set_false_path -from [get_ports test_mode]
  set_false_path -from [get_ports {rst_n axi_rst_n}] -to [all_outputs]
}
