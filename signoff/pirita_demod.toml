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

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[extra_bench]]
top = "network_tb"
files = ["tb/network_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+test=dense_stalls"]

[[extra_bench]]
top = "worker_tb"
files = ["tb/worker_tb.sv"]
plusargs = ["+test=stall_sweep"]
