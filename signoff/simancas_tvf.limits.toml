# Simancas-TVF: the specification's limits for the block simancas_tvf
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                    # twice the planned 31,000 standard cells

[timing]
max_delay_ns = 8.5               # crossings and asynchronous inputs, within one pix_clk period

# functional clocks: 3% setup uncertainty, 50 ps hold
[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 8.51                 # 117.5 MHz
uncertainty_ns = [0.05, 0.256]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 6.666                # 150 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 40.0                 # 25 MHz
uncertainty_ns = [0.05, 1.2]

# scan shift at 25 MHz on every clock port
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# port budgets in functional mode
[[timing.port]]
name = "thermal_*"
modes = ["func"]
input_ns = [0.0, 3.8]

[[timing.port]]
name = "visible_*"
modes = ["func"]
input_ns = [0.0, 4.25]

[[timing.port]]
name = "fused_*"
modes = ["func"]
output_ns = [0.0, 3.4]

[[timing.port]]
name = "dma_*"
modes = ["func"]
input_ns = [0.0, 3.65]
output_ns = [0.0, 3.35]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"          # TopMetal2 belongs to the chip's grid
top_supply_layer = "TopMetal1"

# sustained workload: fused pixels per 1000 cycles over one whole frame
[[goal]]
figure = "bench_pixels_per_kcycle"
min = 1000

# outline fixed at RTL freeze: 52% starting utilization of the frozen netlist (cells and macros over the core),
# core 1934.40 x 2320.92 um, die 1942.08 x 2328.48 um = 4,522,055 um2
[[goal]]
figure = "die_area_um2"
max = 4530000

# rectangle of 1.2:1, height to width
[[goal]]
figure = "die_aspect"
value = "die_height_um / die_width_um"
min = 1.19
max = 1.21
