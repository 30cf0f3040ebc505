# Rangeley-VDP: the specification's limits for the flat block vdp

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # ceiling: twice the 32,000-cell estimate

[limits]
ir_drop_pct = 3.0              # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# Clocks: the control clock is the core clock divided by two

[[timing.clock]]
name = ["clk_ctrl"]
modes = ["func"]
period_ns = 14.28
uncertainty_ns = [0.05, 0.43]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.14
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.43]

# Port budgets in functional mode

[[timing.port]]
name = ["bundle_*", "clk_ctrl_en"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]         # bundle_ready returns to the decode unit with the flags

[[timing.port]]
name = ["flags_*"]
modes = ["func"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["dma_*"]
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Port budgets in scan shift, against the 25 MHz test clock

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drive and load of every port

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Throughput of the sustained SAD search workload

[[goal]]
figure = "bench_sad_cycles_per_candidate"
max = 64

# Outline fixed at RTL freeze: 1.6:1 at 46% utilization of the area measured
# after the tree and hold repair, 2,064 um by 1,290 um

[[goal]]
figure = "die_area_um2"
max = 2662560.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.59
max = 1.61
