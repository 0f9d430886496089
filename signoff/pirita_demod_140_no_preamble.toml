# Pirita-DEMOD release 2.2, 140 MHz grade, on the ECO layout shared with the 120 MHz grade
include = ["signoff/pirita_demod_140.limits.toml", "signoff/pirita_demod.feed.toml", "signoff/pirita_demod.common.toml",
  "signoff/pirita_demod_no_preamble.layout.toml"]

[[mode]]
name = "func"
sdc = ["constraints/pirita_demod_140_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pirita_demod_scan.sdc"]

# power on the sustained workload, with the bench's clock at this grade's period; every run of
# the ECO's bench names its copy of the cases
[power]
mode = "func"
workload = "case_folder=cases,test=workload +period_ns=7.142"
