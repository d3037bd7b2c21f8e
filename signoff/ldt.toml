include = "signoff/ldt.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/ldt.v"
odb = "build/final/ldt.odb"
gds = "build/final/ldt.gds"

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

[power]
sources.VDD = [["TopMetal2", 440.09, 1311.76], ["TopMetal2", 1320.00, 1311.76], ["TopMetal2", 2199.91, 1311.76], ["TopMetal2", 879.91, 7.46], ["TopMetal2", 1760.09, 7.46]]
sources.VSS = [["TopMetal2", 879.91, 1298.76], ["TopMetal2", 1760.09, 1298.76], ["TopMetal2", 440.09, 20.46], ["TopMetal2", 1320.00, 20.46], ["TopMetal2", 2199.91, 20.46]]
