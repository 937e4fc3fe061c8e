# Media-cache engine (mce), 133 MHz grade: the specification's limits
# The grade keeps the 120 MHz grade's outline, pins, macros, modes and port budgets.
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                     # twice the planned 31,000 standard cells

[limits]
ir_drop_pct = 3                   # static drop per rail

[routing]
top_layer = "Metal5"              # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"    # TopMetal2 belongs to the chip

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.5                   # 133 MHz grade
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["chan_clk"]
modes = ["func"]
period_ns = 10.0                  # fastest zone, 100 MHz
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0                  # 25 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["bm_*"]                   # buffer manager, north edge; its 3.8 ns holds at 133 MHz
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["fmt_*"]                  # formatter, south edge, at 100 MHz
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[goal]]
figure = "bench_sector_chan_cycles"           # FIGURE sector_chan_cycles, workload run
max = 1024

[[goal]]
figure = "bench_max_commit_visible_cycles"    # FIGURE commit_visible_cycles, worst over all runs
max = 5

[[goal]]
figure = "bench_sector_chan_cycles_60mhz"     # FIGURE sector_chan_cycles_60mhz, slowest zone
max = 1024

[[goal]]
figure = "die_area_um2"                       # the 120 MHz grade's outline: 3,634.08 x 926.10 um
min = 3365000
max = 3366000
