# Pirita-DEMOD, 120 MHz grade (release 1.0's limits), on the layout shared with the 140 MHz grade
include = ["signoff/pirita_demod.limits.toml", "signoff/pirita_demod.feed.toml", "signoff/pirita_demod.common.toml",
  "signoff/pirita_demod.layout.toml"]

[[mode]]
name = "func"
sdc = ["constraints/pirita_demod_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pirita_demod_scan.sdc"]

# power on the sustained workload, with the bench's clock at this grade's period
[power]
mode = "func"
workload = "test=workload"

# release 3.0: at most 0.9 times release 2.2's 57.6 mW on this workload, rounded down
[[goal]]
figure = "power_mw"
max = 51.8
