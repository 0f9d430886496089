# Pirita-DEMOD: targets of the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# scan shift, every clock from the tester
[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# channelizer samples, west edge
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]

# burst descriptors, west edge
[[timing.port]]
name = "desc_*"
modes = ["func"]
input_ns = [0.0, 3.75]
output_ns = [0.0, 3.75]

# decoded stream, east edge
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# register interface, north edge
[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# sustained workload: cycles between burst completions
[[goal]]
figure = "bench_burst_cycles"
max = 9400

# outline fixed at RTL freeze: core 1,825.92 x 1,406.16 um (1.3:1 at 46%), die 1,846.08 x 1,428.84 um
[[goal]]
figure = "die_area_um2"
max = 2637800
