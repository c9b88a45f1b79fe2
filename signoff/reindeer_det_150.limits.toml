kind = "block"
kit = "ihp-sg13g2"
cells = 31000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 6.667
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = ["pix_valid", "pix_sol", "pix_sof", "pix_data*"]
modes = ["func"]
input_ns = [0.0, 4.333]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["evt_valid", "evt_ready", "evt_data*"]
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["mbist_done", "mbist_fail"]
modes = ["func"]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_pixels_per_cycle"
min = 0.96

[[goal]]
figure = "bench_adaptation_pixels"
max = 5

# the outline frozen with the RTL of release 2.0: a die of 1,823.04 x 1,224.72 um (2,232,713.5488 um2)
[[goal]]
figure = "die_area_um2"
min = 2232713
max = 2232714
