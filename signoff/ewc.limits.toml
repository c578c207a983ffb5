# CarabidBeetle-EWC edge-width checker channel: the specification's limits.
# One flat level, ewc. Modes: func (clk 142 MHz, axi_clk 71 MHz) and shift (25 MHz).

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                      # twice the planned 32,000; size_ratio makes it the ceiling

[[corner]]
name = "slow_1p08V_125C"

[[corner]]
name = "typ_1p20V_25C"

[[corner]]
name = "fast_1p32V_m40C"

[limits]
ir_drop_pct = 3.0                  # static drop per rail
size_ratio = 1.0                   # synthesized logic cells at most cells

[routing]
top_layer = "Metal5"               # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"     # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

[timing]
max_delay_ns = 7.04                # reset inputs to their synchronizers

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.04
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 14.08
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

# Functional ports
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = ["edge_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = ["rec_*"]
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sg13g2_buf_4"
load_ff = 30

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 20

# Throughput of the sustained workload
[[goal]]
figure = "bench_pixels_per_clock"
min = 4.0

# Outline, fixed at RTL freeze: die 2,089.79 x 1,313.62 um (core 2,069.28 x 1,288.98 um, 1.61:1, 52% at the floorplan)
[[goal]]
figure = "die_area_um2"
max = 2745200
