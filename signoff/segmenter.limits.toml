# Array-region segmenter: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # ceiling: twice the 32,000-cell estimate

[limits]
ir_drop_pct = 3                # per rail, the whole drop of this flat level

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

# Clocks
# clk at the 160 MHz speed grade of release 1.4 (137 MHz, 7.30 ns, before it)
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Ports
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 2.55]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# Throughput, from the sustained workload's FIGURE lines
[[goal]]
figure = "bench_pixels_per_cycle"
min = 4.0

[[goal]]
figure = "bench_decision_cycles"
max = 8

# Outline at RTL freeze: 52% utilization of the free core
[[goal]]
figure = "die_area_um2"
max = 2896000                  # die 1,740.96 x 1,663.20 um
