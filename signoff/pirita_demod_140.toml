# Pirita-DEMOD, 140 MHz grade, on the layout shared with the 120 MHz grade
include = ["signoff/pirita_demod_140.limits.toml", "signoff/pirita_demod.feed.toml", "signoff/pirita_demod.common.toml",
  "signoff/pirita_demod.layout.toml"]

[[mode]]
name = "func"
sdc = ["constraints/pirita_demod_140_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pirita_demod_scan.sdc"]

# power on the sustained workload, with the bench's clock at this grade's period
[power]
mode = "func"
workload = "test=workload +period_ns=7.142"

# release 3.0: at most 0.9 times release 2.2's 67.1 mW on this workload, rounded down
[[goal]]
figure = "power_mw"
max = 60.3
