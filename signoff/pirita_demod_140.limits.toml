# Pirita-DEMOD, 140 MHz speed grade: targets of the specification
# Same block, macros, outline and pins as the 120 MHz grade. The core clock is
# 7.142 ns, above the worker SRAM's slow-corner access of at most 6.73 ns.
# External delays keep their nanoseconds, set by the neighbours' logic and wires.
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
period_ns = 7.142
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

# sustained workload: cycles between burst completions (67.1 us at 140 MHz)
[[goal]]
figure = "bench_burst_cycles"
max = 9400

# outline of the 120 MHz grade, fixed at its RTL freeze: die 1,846.08 x 1,428.84 um
[[goal]]
figure = "die_area_um2"
max = 2637800
