# Edisto-SR anchored-regression upscaler, 125 MHz derivative with two 2048-word coefficient banks: the specification's limits for the block edisto_sr_125_two_bank
kind = "block"
kit = "ihp-sg13g2"

# planned size: twice the estimate of about 30,000 cells
cells = 60000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock, 125 MHz
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.3]

# AXI4-Lite clock, core divided by two (62.5 MHz)
[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.5]

# scan shift, 25 MHz on both clock ports
[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["axi_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# pixel input from the adjacent AGC
[[timing.port]]
name = ["pix_*"]
modes = ["func", "shift"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10.0

# detail output to the scaler across the die
[[timing.port]]
name = ["det_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 20.0

# AXI4-Lite configuration port
[[timing.port]]
name = ["cfg_*"]
modes = ["func", "shift"]
input_ns = [0.0, 8.5]
output_ns = [0.0, 8.5]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10.0

# scan and test ports, a quarter of the period either side
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]
against = "mean"
driver = "sg13g2_buf_4"
load_ff = 10.0

# clocks from the chip's divider
[[timing.port]]
name = ["core_clk", "axi_clk"]
modes = ["func", "shift"]
driver = "sg13g2_buf_8"

# asynchronous resets
[[timing.port]]
name = ["core_rst_n", "axi_rst_n"]
modes = ["func", "shift"]
driver = "sg13g2_buf_4"

# sustained all-textured workload, core cycles per input pixel:
# 25 frames/s of 320x240 at 125 MHz is 65.1 cycles a pixel
[[goal]]
figure = "bench_cycles_per_pixel"
max = 65.1

# the two-bank outline, 1.4:1: 7.7% below the 3,248,735 um2 of the compact outline
[[goal]]
figure = "die_area_um2"
max = 3000000.0
