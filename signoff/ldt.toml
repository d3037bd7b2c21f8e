include = "signoff/ldt.limits.toml"
design = "design.json"
patience = 4
# axi_clk is clk divided by two in the chip, rising with every other clk edge
related_clocks = [["axi_clk", "clk"]]

[vars]
build = "build"
workload = "test=workload"

[files]
synth = "$build/synth/ldt.v"
odb = "$build/final/ldt.odb"
gds = "$build/final/ldt.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ldt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ldt_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ldt_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/ldt_mbist.sdc"]

# outside shift the scan ports carry no data; the specification budgets them
# in shift only, and the other modes give them the SDC's nominal 1 ns
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the ports stand in the RTL with outputs tied low"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "negative-level lockup latches where a scan chain passes between clk and axi_clk flops"

[[allow]]
what = "constant_output"
names = ["s_axil_bresp", "s_axil_rresp"]
reason = "every AXI4-Lite response is OKAY"

[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "registers are 32 bits wide and address bits 1:0 are ignored"

[power]
workload = "$workload"
sources.VDD = [["TopMetal2", 451.09, 1345.78], ["TopMetal2", 1353.00, 1345.78], ["TopMetal2", 2254.91, 1345.78], ["TopMetal2", 901.91, 7.46], ["TopMetal2", 1804.09, 7.46]]
sources.VSS = [["TopMetal2", 901.91, 1332.78], ["TopMetal2", 1804.09, 1332.78], ["TopMetal2", 451.09, 20.46], ["TopMetal2", 1353.00, 20.46], ["TopMetal2", 2254.91, 20.46]]

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_reg", "u_core_reset_sync.second_reg"]
modes = ["func", "mbist"]
reason = "core reset, asserted asynchronously and released through two clk flops"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.first_reg"]
modes = ["func", "mbist"]
reason = "AXI reset, synchronized on both edges by two axi_clk flops and taken synchronously"

[[crossing]]
scheme = "reset"
from = ["jtag_trst_n"]
to = ["u_tap.u_reset_sync.first_reg", "u_tap.u_reset_sync.second_reg"]
reason = "test reset, asserted asynchronously and released through two jtag_tck flops"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_request_reg", "mbist_select_reg"]
reason = "memory test request toggle and instruction select from jtag_tck into clk, two flops each"

[[crossing]]
scheme = "synchroniser"
from = ["mbist_acknowledge_reg"]
reason = "memory test acknowledge toggle from clk into jtag_tck, two flops"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.g_compare_512x32[*].u_compare.fail_reg", "u_mbist.u_compare_64x64.fail_reg"]
to = ["u_tap.dr[*]_reg"]
reason = "fail bits are held from the end of a run and read through the data register only once the acknowledge has crossed"

[[crossing]]
scheme = "other"
from = ["jtag_trst_n"]
modes = ["shift", "capture"]
reason = "in shift and capture test_mode takes the test reset straight from its port to every TAP register, and the tester holds it static"
