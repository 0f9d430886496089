# Pirita-DEMOD release 2.2, 120 MHz grade (release 1.0's limits), on the ECO layout shared with the
# 140 MHz grade
include = ["signoff/pirita_demod.limits.toml", "signoff/pirita_demod.feed.toml", "signoff/pirita_demod.common.toml",
  "signoff/pirita_demod_no_preamble.layout.toml"]

[[mode]]
name = "func"
sdc = ["constraints/pirita_demod_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pirita_demod_scan.sdc"]

# power on the sustained workload, with the bench's clock at this grade's period; every run of
# the ECO's bench names its copy of the cases
[power]
mode = "func"
workload = "case_folder=cases,test=workload"
