include = "signoff/pirita_demod.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth/pirita_demod.v"
def = "build/flow/final/pirita_demod.def"
gds = "build/flow/final/pirita_demod.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pirita_demod_func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/pirita_demod_scan.sdc"]

[power]
mode = "func"
workload = "test=workload"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, so the RTL has no chain"
