# Pirita-DEMOD two-worker derivative: targets of the specification
# The four-worker block's function, ports, clocks and port budgets, at two workers
# with one 1024x64 macro a worker and one 512x16 macro a bank, at 120 MHz only.
# Cells: twice the two-worker estimate of about 21,000.
kind = "block"
kit = "ihp-sg13g2"
cells = 42000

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

# sustained workload: cycles between burst completions, half the four-worker block's rate
[[goal]]
figure = "bench_burst_cycles"
max = 18800
