# Estampie-LDT lane-marking tracker, flat block, limits of the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size, corrected at first synthesis with 16 scorer lanes: about
# 53,000 synthesized cells and 63,000 placed instances; the size check allows
# 1.5 times this setting
cells = 64000

[limits]
# 2% of the supply at 1.25 times the heavier workload's power, stated at 1.0 times (static drop is linear in current)
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# clocks, each with its modes
[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "mbist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func", "capture", "mbist"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk", "axi_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["jtag_tck"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

# port budgets by interface
[[timing.port]]
name = ["s_pix_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["m_st_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["s_axil_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]

[[timing.port]]
name = ["jtag_tms", "jtag_tdi"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["jtag_tdo", "jtag_tdo_en"]
modes = ["func", "shift", "capture", "mbist"]
output_ns = [0.0, 18.0]

[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# drivers and loads of every port
[[timing.port]]
name = ["clk", "axi_clk", "jtag_tck"]
driver = "sg13g2_buf_8"
load_ff = 20.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# sustained rate, frame loop and memory test, from the bench's FIGURE lines
[[goal]]
figure = "bench_max_row_cycles"
max = 80

[[goal]]
figure = "bench_max_frame_loop_cycles"
max = 6000

[[goal]]
figure = "bench_max_mbist_cycles"
max = 50000

# outline fixed at RTL freeze: 2:1, core 25 um inside the die, 56% utilization
# from the first routed run's cell area, die 2,706 x 1,353 um
[[goal]]
figure = "die_area_um2"
min = 3650000
max = 3662000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.995
max = 2.005
